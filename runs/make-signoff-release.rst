=====================================================
Release 1.0: make signoff on a fresh clone, --release
=====================================================

Release 1.0 is commit b1acf37. Its figures come from one ``make signoff``
on a fresh clone of that commit, with an empty build folder and an empty
HOME, followed by ``signoff run --release`` on all four configurations in
the same clone, one after the other, with the build of that ``make
signoff``. Both levels were rebuilt from RTL to GDS, the ECO of the late
change was made on the rebuilt frozen slice, the cluster with the changed
slices was built on the rebuilt frozen cluster, and the hand-off views of
both versions were written.

make signoff
============

::

  ok   slice-layout (63 s), see build/make_signoff/slice-layout.log
  ok   cluster-layout (70 s), see build/make_signoff/cluster-layout.log
  ok   eco-slice-layout (364 s), see build/make_signoff/eco-slice-layout.log
  ok   eco-cluster-layout (31 s), see build/make_signoff/eco-cluster-layout.log
  ok   handoff (7 s), see build/make_signoff/handoff.log
  ok   slice-signoff (661 s): SIGNOFF PASS tc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, see build/make_signoff/slice-signoff.log
  ok   cluster-signoff (1758 s): SIGNOFF PASS tc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults, see build/make_signoff/cluster-signoff.log
  ok   eco-slice-signoff (689 s): SIGNOFF PASS tc_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults, see build/make_signoff/eco-slice-signoff.log
  ok   eco-cluster-signoff (1751 s): SIGNOFF PASS tc_cluster_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults, see build/make_signoff/eco-cluster-signoff.log
  ok   checks (381 s), see build/make_signoff/checks.log
  ok   eco-checks (404 s), see build/make_signoff/eco-checks.log
  ok   flat (68 s), see build/make_signoff/flat.log
  ok   flat-eco (66 s), see build/make_signoff/flat-eco.log
  make signoff: 0 of 13 steps failed

All four configurations gave SIGNOFF PASS and every project check passed.
The ``lock`` check was not applicable in this clone, which has no locked
files beside it; it was run in the release runs below.

The rebuilt layouts equal the project's own build of the same commit: the
final DEF, netlist and SPEF of the frozen slice, the final DEF and netlist
of the frozen cluster, of the changed slice and of the changed cluster
compared equal with cmp. The GDS files differ only in the dates of their
cell headers (712 bytes of the frozen slice's); KLayout's ``strmcmp`` found
no difference in the layout of any of the four, and does report the frozen
and the changed slice as different. They are the layouts of the runs that
first made them: commit d982fa6 for the frozen design
(``slice-route-shrink.rst``, ``cluster-route-shrink.rst``) and commit 7a956b9
for the late change (``slice-eco-first.rst``).

signoff run --release
=====================

Run from the same clone, with a link to the locked files beside it so that
``lock`` compares them, ``-j 8``, one configuration at a time:

::

  tc_slice        624 s: SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  tc_cluster     1715 s: SIGNOFF PASS tc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  tc_slice_eco    612 s: SIGNOFF PASS tc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  tc_cluster_eco 1694 s: SIGNOFF PASS tc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json has ``"release": true`` and an empty ``not_run`` list.
Nothing is pending: the project has no ``signoff/pending`` and no
``tb/pending``. The figures of the release runs equal those of the
``make signoff`` runs, all but the simulator's wall time, and sign-off's
``record`` check found every one within 2% of ``runs/signoff.csv``.

The checks of the changed cluster's release run, as printed::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 39 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 73 s
  PASS  placement    4 of 4 items passed, 86 s
  PASS  parasitics   3 of 3 items passed, 88 s
  PASS  electrical   13 of 13 items passed, 90 s
  PASS  crossings    2 of 2 items passed, 91 s
  PASS  slack        36 of 36 items passed, 92 s
  PASS  corners      11 of 11 items passed, 99 s
  PASS  rtl          6 of 6 items passed, 111 s
  PASS  design       14 of 14 items passed, 115 s
  PASS  frozen       20 of 20 items passed, 141 s
  PASS  grid         7 of 7 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 257 s
  PASS  routing      6 of 6 items passed, 280 s
  PASS  bench        12 of 12 items passed, 344 s
  PASS  lvs          7 of 7 items passed, 370 s
  PASS  macros       7 of 7 items passed, 385 s
  PASS  exceptions   3 of 3 items passed, 387 s
  PASS  clocks       10 of 10 items passed, 387 s
  PASS  constrained  19 of 19 items passed, 388 s
  PASS  sdc          20 of 20 items passed, 392 s
  PASS  gatesim      18 of 18 items passed, 603 s
  PASS  power        3 of 3 items passed, 634 s
  PASS  ir           2 of 2 items passed, 749 s
  PASS  mutants      2 of 2 items passed, 1279 s
  PASS  drc          3 of 3 items passed, 1686 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s



What the checks left out, as their notes say: ``drc`` ran the deck on a
drawn share of the die's windows (36 of 180 in a slice, 345 of 1,722 in the
cluster; ``--seed`` draws others), took the SRAM as its LEF pins, and does
not judge markers of the rules that stock blocks break too (13,244 in the
frozen slice and 14,673 in the changed one, 131,632 and 133,730 in the two
clusters); ``lvs`` traced metal and vias to the
cells' pins, since the kit has no LVS deck; the SRAM's timing, power and IR
rest on its typical-only view and are estimates; ``antenna`` is not
applicable, since the kit has no antenna rules.

Other draws of ``drc`` windows were run afterwards in the project, on its
own build of the same layouts (equal to the clone's), with ``--only drc
--seed N``: ``tc_slice`` seeds 2 and 3, ``tc_slice_eco`` seed 2 and
``tc_cluster`` seed 2 passed, each on 36 or 345 windows as above. Draws may
overlap, so together they still leave windows unchecked, and the changed
cluster had no further draw.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - frozen
     - with the late change
     - source
   * - slice setup, hold slack
     - +74.9 ps, +10.3 ps
     - +74.9 ps, +9.7 ps
     - sign-off
   * - cluster setup, hold slack
     - +79.7 ps, +9.1 ps
     - +61.8 ps, +9.1 ps
     - sign-off
   * - flat timing, both levels (SS setup, FF hold)
     - +65.8 ps, +9.7 ps
     - +62.4 ps, +10.0 ps
     - ``make flat``, ``make flat-eco``
   * - insertion delay, skew at SS
     - 513.0 ps, 58.9 ps
     - 544.0 ps, 83.8 ps
     - ``make flat``, ``make flat-eco``
   * - static drop of 0.7 V, slice
     - 0.29% VDD, 0.28% VSS
     - 0.29% VDD, 0.28% VSS
     - sign-off
   * - static drop of 0.7 V, cluster
     - 1.00% VDD, 1.25% VSS
     - 1.01% VDD, 1.25% VSS
     - sign-off
   * - power at the workload, slice and cluster
     - 40.97 mW, 341.24 mW
     - 41.24 mW, 343.36 mW
     - sign-off
   * - mutants caught, slice (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - sign-off
   * - mutants caught, cluster (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - sign-off
   * - ECO: cells added, removed, moved
     -
     - 1,085, 268, 1
     - sign-off goals
   * - scan shift, all chains
     - 6 a slice (7,479 flops), 50 in the cluster (62,993)
     - 6 a slice, 50 in the cluster (65,553 flops)
     - ``make checks``, ``make eco-checks``

The slice's five surviving mutants are those of
``signoff-tc_slice-shrink.rst``: three break clock-gate rules that only the
checkers bound in ``make sim`` see, one is proved equivalent by
k-induction, and one clocks the address stage while it is idle. Both draws
pass their bars. After this run, the specification stated the last one's
rule and a bound checker was added for it (commit after b1acf37; outside
the sign-off's inputs), so that ``make sim`` now catches four of the five.

Cell counts
===========

Cells are counted without fill, taps and decap. As placed means the
placement stage's layout, before the clock tree, repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - level
     - frozen, as placed
     - frozen, routed
     - with the late change, routed
   * - slice
     - 26,702
     - 29,443
     - 30,260
   * - spine
     -
     - 17,867
     - 17,867
   * - cluster
     - 225,478
     - 253,411
     - 259,947

Sign-off counts the synthesized netlists without buffers and ties: 25,657
cells per frozen slice and 7,956 in the spine, 213,212 in all. The plan's
24,000 cells per slice were corrected to the placed slice at the smallest
accepted FIFO depth (8), because the FIFO moves the size most and nothing
was cut or padded (``slice-place-depth8.rst``).

After the release
=================

Later commits change records and documents, add the bound checker above to
``make sim`` with its bad input, and add the 1.1 GHz grade. Two of them
change inputs of release 1.0's flows. Commit d3a9a4c moved a hunk of the
bench part of ``eco/clamp_to_border.patch``. Its RTL part is unchanged, and
so are the patched RTL and constraints. The grade's commits add hooks to the
levels' make includes and layout scripts (``flow/flow.mk``,
``flow/cluster.mk``, ``flow/tc_slice/setup.tcl``, ``flow/tc_slice/clock.tcl``,
``flow/tc_cluster/setup.tcl``, ``flow/tc_cluster/repair.tcl``,
``flow/lib/groute.tcl``) that leave release 1.0's stages running the same
commands. The fresh clone of release 1.1 rebuilt release 1.0's layouts byte
for byte (``make-signoff-release11.rst``).
