=====================================================================
make signoff of commit af69740, not a release: the metal cluster
=====================================================================

One ``make signoff`` on a fresh clone of commit af69740, with an empty
build folder, an empty HOME and the locked files beside the clone, rebuilt
every level of all eight versions with the directory's hold, the derived
slice budgets and the ECO's stronger clock leaf (``runs/relayout-mend.rst``),
wrote their hand-off views, and ran the sign-off command on the fifteen
configurations (``SIGNOFF_FLAGS=--record``, ``SIGNOFF_RELEASE=tc_slice_half``)
and the project's checks. Fourteen configurations gave SIGNOFF PASS. The
metal cluster failed sign-off's setup at SS by 3.5 ps, so the run is no
release. Commit 85da069 mends that cluster's layout, and its whole run
passes (below); release 1.5 needs one more ``make signoff`` on that commit.

make signoff
============

::

  ok   sources (0 s)
  ok   slice-layout (55 s)
  ok   eco-slice-layout (173 s)
  ok   cluster-layout (53 s)
  ok   eco-cluster-layout (27 s)
  ok   fast-slice-layout (70 s)
  ok   lp-slice-layout (46 s)
  ok   fast-cluster-layout (59 s)
  ok   lp-cluster-layout (52 s)
  ok   square-layout (55 s)
  ok   spare-slice-layout (44 s)
  ok   spare-cluster-layout (51 s)
  ok   metal-slice-layout (43 s)
  ok   metal-cluster-layout (52 s)
  ok   half-slice-layout (37 s)
  ok   half-cluster-layout (49 s)
  ok   handoff (18 s)
  ok   square-slice-views (25 s)
  ok   cluster-signoff (2920 s): SIGNOFF PASS tc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ok   eco-cluster-signoff (2871 s): SIGNOFF PASS tc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  ok   square-signoff (2894 s): SIGNOFF PASS tc_cluster_square: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ok   fast-cluster-signoff (2866 s): SIGNOFF PASS tc_cluster_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
  ok   lp-cluster-signoff (3187 s): SIGNOFF PASS tc_cluster_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
  ok   spare-cluster-signoff (3135 s): SIGNOFF PASS tc_cluster_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
  FAIL metal-cluster-signoff (3047 s): SIGNOFF FAIL tc_cluster_metal (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
  ok   half-cluster-signoff (2609 s): SIGNOFF PASS tc_cluster_half: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ok   slice-signoff (840 s): SIGNOFF PASS tc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ok   eco-slice-signoff (951 s): SIGNOFF PASS tc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ok   fast-slice-signoff (931 s): SIGNOFF PASS tc_slice_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ok   lp-slice-signoff (1035 s): SIGNOFF PASS tc_slice_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ok   spare-slice-signoff (1054 s): SIGNOFF PASS tc_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ok   metal-slice-signoff (987 s): SIGNOFF PASS tc_slice_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  ok   half-slice-signoff (795 s): SIGNOFF PASS tc_slice_half: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ok   checks (325 s)
  ok   fast-checks (318 s)
  ok   lp-checks (321 s)
  ok   spare-checks (320 s)
  ok   metal-checks (1141 s)
  ok   eco-checks (308 s)
  ok   square-checks (301 s)
  ok   half-checks (6328 s)
  ok   flat (103 s)
  ok   flat-eco (103 s)
  ok   flat-fast (91 s)
  ok   flat-lp (83 s)
  ok   flat-spare (81 s)
  FAIL flat-metal (0 s): not run: it needs the build of metal-cluster-signoff, which failed
  ok   flat-square (94 s)
  ok   flat-half (64 s)
  make signoff: 2 of 49 steps failed

The run took 294 minutes (17,639 s of wall time), over the four hours that
the requirements aim at. The derivative's checks were the last step: its 27
hand mutants, two at a time, took most of its 6,328 s, and it started only
at 11,310 s, when the threads of the cluster runs came free. ``flat-metal``
did not run, since it needs the metal cluster's passing run. Beside it
ran the derivative's two release runs (below), the metal cluster's new
layout, whole run, ``make metal-checks`` and ``make flat-metal`` in the
scratch clone, and the directory's proofs at the lowest priority, all of
which slowed it. Its layouts equal, byte for byte (``cmp`` of
final DEF and netlist of fourteen levels), those of the scratch clone in
which the stopped run of commit 433be0a and the ECO's mend were made
(``runs/make-signoff-relayout.rst``). The square differs there, since that
clone's square was built on the changed slice before the mend.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (SS), hold
     - power
     - IR drop
   * - tc_slice
     - SIGNOFF PASS
     - +80.2, +6.2 ps
     - 41.04 mW
     - 0.25%
   * - tc_cluster
     - SIGNOFF PASS
     - +60.7, +17.4 ps
     - 341.37 mW
     - 1.25%
   * - tc_slice_eco
     - SIGNOFF PASS
     - +68.1, +8.0 ps
     - 41.28 mW
     - 0.25%
   * - tc_cluster_eco
     - SIGNOFF PASS
     - +60.7, +17.4 ps
     - 343.30 mW
     - 1.26%
   * - tc_slice_fast
     - SIGNOFF PASS
     - +17.8, +9.2 ps
     - 45.53 mW
     - 0.33%
   * - tc_cluster_fast
     - SIGNOFF PASS
     - +26.3, +12.0 ps
     - 376.97 mW
     - 1.39%
   * - tc_cluster_square
     - SIGNOFF PASS
     - +68.5, +17.2 ps
     - 340.70 mW
     - 1.08%
   * - tc_slice_lp
     - SIGNOFF PASS
     - +59.7, +12.2 ps
     - 25.33 mW
     - 0.20%
   * - tc_cluster_lp
     - SIGNOFF PASS
     - +63.0, +4.3 ps
     - 215.30 mW
     - 0.77%
   * - tc_slice_spare
     - SIGNOFF PASS
     - +50.3, +9.8 ps
     - 25.46 mW
     - 0.28%
   * - tc_cluster_spare
     - SIGNOFF PASS
     - +84.4, +3.3 ps
     - 216.37 mW
     - 0.77%
   * - tc_slice_metal
     - SIGNOFF PASS
     - +45.3, +12.5 ps
     - 25.40 mW
     - 0.29%
   * - tc_cluster_metal
     - SIGNOFF FAIL (slack)
     - -3.5, +3.4 ps
     - 215.81 mW
     - 0.77%
   * - tc_slice_half
     - SIGNOFF PASS, ``--release``
     - +66.5, +9.2 ps
     - 25.55 mW
     - 0.24%
   * - tc_cluster_half
     - SIGNOFF PASS
     - +67.5, +13.3 ps
     - 218.52 mW
     - 1.13%

The thinnest margins are hold at FF on port paths: +3.3 ps in the spare
cluster (``scan_in[49]`` to a miss skid's spare flop in the spine), +3.4 and
+4.3 ps in the metal and low-power clusters (``req_valid[1]`` and
``req_valid[3]`` into their slices), and +6.2 ps in the frozen slice
(``fill_kind[1]`` to the fill input's beat register). Each starts at a port
with a minimum delay of 0 and ends at the first register behind it. They
were not traced further. Flat hold at FF is +4.4 ps in the spare
version and 8.4 to 12.8 ps in the others.

The flat checks of every version passed (``make flat*``, with
``flat-clock-flow``): every insertion delay is within 600 ps and every skew
within 100 ps on both levels' sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - version
     - flat setup (SS), hold (FF)
     - insertion delay, skew at SS, sign-off's parasitics (the flow's)
     - at FF
   * - frozen
     - +64.8, +12.8 ps
     - 557.8, 50.8 (524.8, 48.5)
     - 394.6, 38.7 (349.1, 37.2)
   * - with the late change
     - +56.9, +11.1 ps
     - 581.0, 68.5 (550.5, 68.8)
     - 412.5, 53.2 (368.6, 53.2)
   * - 1.1 GHz grade
     - +30.4, +8.4 ps
     - 550.9, 43.8 (518.7, 44.1)
     - 390.2, 33.0 (346.2, 34.1)
   * - square
     - +56.9, +11.1 ps
     - 478.0, 77.8 (463.8, 80.0)
     - 326.6, 51.0 (303.5, 51.0)
   * - low-power
     - +63.9, +9.1 ps
     - 562.4, 65.6 (526.5, 63.3)
     - 396.0, 44.6 (348.4, 43.0)
   * - spare
     - +47.6, +4.4 ps
     - 540.4, 48.3 (507.9, 46.3)
     - 384.7, 35.4 (339.7, 34.2)
   * - metal (commit 85da069)
     - +49.0, +12.6 ps
     - 556.1, 49.2 (525.0, 49.8)
     - 390.6, 35.2 (346.5, 35.0)
   * - half-capacity
     - +50.6, +9.9 ps
     - 502.9, 34.8 (479.2, 35.5)
     - 352.0, 21.9 (318.3, 23.0)

``make flat-metal`` of commit af69740 did not run, because it needs the
metal cluster's passing sign-off run.

The metal cluster
=================

The metal cluster's whole run failed one check::

  FAIL  slack        35 of 36 items passed, 310 s
          fail setup/func/SS: -0.003493 ns (at least 0), l2_fill_data[108] to u_spine.u_fill_broadcast.input_data_q[108]$_DFF_P_/D; 9 of 9997 endpoints miss, by 0.01101 ns in all

Each of the nine inputs passes four hold cells (337 ps at SS on
``l2_fill_data[108]``) on its way to the fill broadcast's input register.
This is the fault that release 1.4 found in the spare and metal clusters
(``runs/spare-signoff.rst``) and that the half-capacity cluster mended
(``runs/half-cluster-layout.rst``): the port budgets' reference register was
chosen on a clock tree without wire delays, and each leaf's spine registers
were balanced only within 30 ps, so hold repair gave the L2 fill inputs more
delay than sign-off asks. The metal cluster, laid out afresh on the spare
cluster's settings, had neither mend. Commit 85da069 gives it its own
settings (``flow/tc_cluster_metal/setup.tcl``: ``reference_on_delays`` and a
``clock_max_skew`` of 10 ps) over the spare cluster's. The spare cluster,
which has the same settings, met timing on its layout (+84.4 ps, worst on
``l2_fill_data[167]``) and keeps them.

.. list-table::
   :header-rows: 1

   * - metal cluster
     - flow's final setup, hold
     - sign-off setup (SS), hold (FF)
   * - commit af69740
     - +17.4, -0.9 ps
     - -3.5, +3.4 ps
   * - commit 85da069
     - +60.9, +16.3 ps
     - +56.2, +16.0 ps

The metal cluster of commit 85da069 was laid out in the scratch clone (its
slice's layout equals this run's), and sign-off's whole run with
``--record`` gave::

  SIGNOFF PASS tc_cluster_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
  figures: ... power_mw=216.35 period_ns=1 setup_slack_ns=0.056169 hold_slack_ns=0.016 ...

in 3,115 s at four threads, beside ``make signoff``'s last steps. Its worst
setup path is ``l2_fill_data[249]`` into the fill broadcast's input
register (+56.2 ps) and its worst hold path ``req_valid[5]`` into slice 5
(+16.0 ps); the drop is 0.77% and the power 216.35 mW. Its levels check read
the metal slice's whole run of the scratch clone (commit 433be0a's
configuration, on a metal slice equal to this run's, SIGNOFF PASS). In the
same clone ``make metal-checks`` (scan through every chain, four-state and
the drop-in check, 4,189 items) and ``make flat-metal`` passed on the new
cluster.

The derivative's release runs
=============================

``signoff run --release`` on ``tc_slice_half`` and then on
``tc_cluster_half`` ran in a second fresh clone of commit af69740 while
``make signoff`` went, on the threads that its waits left idle, after its
half-capacity layouts were made again there (equal, byte for byte, to this
run's). They took 1,264 s and 3,600 s::

  SIGNOFF PASS tc_slice_half: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tc_cluster_half: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports have ``release`` true and nothing not run. Their ``record``
checks compared the figures that commit 04be69d records and passed (19 and
18 items); the cluster's power there was 218.52 mW against 218.32 mW
recorded. The half-capacity slice also ran with ``--release`` inside
``make signoff`` and passed.

What was not run or is open
===========================

- Release 1.5 is not made: the metal cluster of commit af69740 failed, and
  no ``make signoff`` of commit 85da069 has run.
- The metal cluster's figures of commit 85da069 come from its whole run and
  ``make flat-metal`` in the scratch clone, not from a ``make signoff``.
- ``runs/signoff.csv`` holds this run's figures for fourteen configurations
  and the metal cluster's from its run on commit 85da069.
