==========================================================================================
Release 1.3: make signoff of all nine configurations and the low-power version's --release
==========================================================================================

One ``make signoff`` on a fresh clone of commit 4bd83f1, with an empty
build folder, an empty HOME and the locked files beside the clone from the
start, rebuilt every level of the frozen design, of the version with the
late change, of the 1.1 GHz grade, of the low-power version and of the
square cluster, wrote the hand-off views of all five, checked that the
square's slices are the changed slice's hand-off views, and ran the
sign-off command on all nine configurations and the project's checks on
every version. It was the first ``make signoff`` to run its steps side by
side (``tests/make_signoff.sh``). ``signoff run --release`` ran on
``tc_slice_lp`` and ``tc_cluster_lp`` in the same clone beside it, each with
an ``--out`` folder of its own, once ``make signoff``'s whole run of the
slice had passed; ``make signoff``'s own run of ``tc_cluster_lp`` passed
after the cluster's release run. Later commits change records, documents, the
picture targets, the tool notes in ``tools/README.rst`` and the number of
cluster runs that ``make signoff`` lets go at once (from two to three).

make signoff
============

::

  ok   sources (0 s)
  ok   slice-layout (56 s)
  ok   eco-slice-layout (351 s)
  ok   cluster-layout (62 s)
  ok   eco-cluster-layout (32 s)
  ok   fast-slice-layout (78 s)
  ok   lp-slice-layout (59 s)
  ok   fast-cluster-layout (75 s)
  ok   lp-cluster-layout (72 s)
  ok   square-layout (73 s)
  ok   handoff (16 s)
  ok   square-slice-views (30 s)
  ok   cluster-signoff (3515 s): SIGNOFF PASS tc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   eco-cluster-signoff (3614 s): SIGNOFF PASS tc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  ok   square-signoff (3298 s): SIGNOFF PASS tc_cluster_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   fast-cluster-signoff (3659 s): SIGNOFF PASS tc_cluster_fast: 31 passed; not applicable: antenna, rebuilt, faults
  ok   lp-cluster-signoff (3321 s): SIGNOFF PASS tc_cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
  ok   slice-signoff (1019 s): SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ok   eco-slice-signoff (1113 s): SIGNOFF PASS tc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   fast-slice-signoff (1058 s): SIGNOFF PASS tc_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   lp-slice-signoff (1018 s): SIGNOFF PASS tc_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   checks (455 s)
  ok   fast-checks (414 s)
  ok   lp-checks (466 s)
  ok   eco-checks (473 s)
  ok   square-checks (432 s)
  ok   flat (81 s)
  ok   flat-eco (84 s)
  ok   flat-fast (95 s)
  ok   flat-lp (84 s)
  ok   flat-square (84 s)
  make signoff: 0 of 31 steps failed

All nine configurations gave SIGNOFF PASS and every project check passed,
in 192 minutes. The locked files were beside the clone from the start, so
every configuration's ``lock`` check compared them and passed, and
``record`` passed in all nine, every figure within 2% of
``runs/signoff.csv``.

The steps ran within 15 threads: the ten layouts one after another at
eight threads each (14 minutes in all), and beside them the sign-off runs
at four threads each, at most two of a cluster at once, and the project's
checks at four. The run was no faster than release 1.2's 188 minutes in
series for seven configurations, for two reasons. Two ``--release`` runs
and, at the end, a CI run shared the machine with it. And the two-cluster
limit set the time: a cluster's run took 48
to 59 minutes at four threads beside the others (``cluster-signoff``
3,515 s), against 28 minutes alone at eight, and the last cluster run,
``lp-cluster-signoff``, could start only at 8,204 s. The memory in use
stayed under 28 GB with three cluster runs going (two of this run and the
``--release`` run below), so three at once fit the machine.

The rebuilt layouts equal the project's own build. The final DEF, netlist
and SPEF of all nine levels equal those of the build folder on which the
whole runs of ``runs/lp-signoff.rst`` and this session's work ran
(``cmp``). The earlier releases' layouts are those that they signed off:
the final DEFs of the frozen and the changed cluster equal those of their
whole runs of release 1.0, those of the grade's slice and cluster those of
release 1.1's whole runs, and the square's final DEF and synthesized
netlist, and the changed slice's abstract and three timing views, have the
checksums that release 1.2's ``make signoff`` recorded for them. The GDS
files differ from earlier builds only in their dates.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (SS)
     - hold
     - power
   * - tc_slice
     - +74.9 ps
     - +10.3 ps
     - 40.97 mW
   * - tc_cluster
     - +79.7 ps
     - +9.1 ps
     - 341.24 mW
   * - tc_slice_eco
     - +74.9 ps
     - +9.7 ps
     - 41.24 mW
   * - tc_cluster_eco
     - +61.8 ps
     - +9.1 ps
     - 343.36 mW
   * - tc_slice_fast
     - +20.7 ps
     - +7.7 ps
     - 45.48 mW
   * - tc_cluster_fast
     - +32.1 ps
     - +10.9 ps
     - 376.99 mW
   * - tc_cluster_square
     - +75.9 ps
     - +15.8 ps
     - 340.63 mW
   * - tc_slice_lp
     - +78.1 ps
     - +12.2 ps
     - 25.41 mW
   * - tc_cluster_lp
     - +38.6 ps
     - +1.0 ps
     - 216.95 mW

The low-power version adds repair settings to the scripts of every level,
each off by default, and moves the SRAM clock leaf script beside the slice's
stages. Every earlier configuration gave its release's figures again.

The low-power version's own checks, as ``lp-checks`` and ``flat-lp`` gave
them, and its cells (counted as in ``runs/make-signoff-release.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flat timing, SS setup and FF hold
     - +41.2 ps, +4.9 ps
   * - insertion delay, skew at SS
     - 525.4 ps, 61.1 ps
   * - SLVT share
     - 1.8%
   * - slice cells, as placed and routed
     - 26,889 and 29,753
   * - spine cells, as placed and routed
     - 11,922 and 17,759
   * - cluster cells, routed
     - 255,783
   * - sign-off's count (slice, spine, all)
     - 26,003, 8,034, 216,058

The release runs
================

``signoff run signoff/tc_slice_lp.toml --release -j 3 --out
build/signoff/release13/tc_slice_lp`` ran while ``make signoff`` was still
going, after its ``lp-slice-signoff`` step had ended, and took 25 minutes.
``signoff run signoff/tc_cluster_lp.toml --release -j 4 --out
build/signoff/release13/tc_cluster_lp`` ran beside it, reading the slice's
whole run of ``make signoff`` for its levels check, and took 63 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed
        all 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
  PASS  levels       1 of 1 items passed, 0 s
        tc_slice build/signoff/tc_slice_lp/report.json says PASS
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tc_cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults

  SIGNOFF PASS tc_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports have ``release`` true and nothing not run, and nothing is
pending. Their figures equal those of the whole runs in
``runs/lp-signoff.rst``: 25.406 mW, +78.1 ps and +12.2 ps for the slice;
216.95 mW, +38.6 ps and +1.0 ps for the cluster. The slice's mutant draw
caught 27 of 30 and 18 of 20, as in its whole runs.

What was not run
================

The DRC deck ran on its drawn share of each die's windows, as in every
release, and no further draw was made for the low-power version. The SRAM
is a black box in DRC and LVS, and its timing, power and drop rest on its
typical-only view.

CI
==

At this release, with CI alone but for one sign-off run at four threads,
its 20 steps took 15 minutes 18 seconds within 15 threads.
