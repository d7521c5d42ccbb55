=============================================================================
Release 1.1: make signoff of all six configurations and the grade's --release
=============================================================================

One ``make signoff`` on a fresh clone of commit 3345e31, with an empty
build folder and an empty HOME, rebuilt both levels of the frozen design,
of the version with the late change and of the 1.1 GHz grade, wrote the
hand-off views of all three, and ran the sign-off command on all six
configurations and the project's checks on every version. Later commits
change records, documents and the picture targets only.

make signoff
============

::

  ok   slice-layout (51 s), see build/make_signoff/slice-layout.log
  ok   cluster-layout (53 s), see build/make_signoff/cluster-layout.log
  ok   eco-slice-layout (337 s), see build/make_signoff/eco-slice-layout.log
  ok   eco-cluster-layout (28 s), see build/make_signoff/eco-cluster-layout.log
  ok   fast-slice-layout (62 s), see build/make_signoff/fast-slice-layout.log
  ok   fast-cluster-layout (70 s), see build/make_signoff/fast-cluster-layout.log
  ok   handoff (7 s), see build/make_signoff/handoff.log
  ok   slice-signoff (544 s): SIGNOFF PASS tc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  ok   cluster-signoff (1596 s): SIGNOFF PASS tc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   eco-slice-signoff (566 s): SIGNOFF PASS tc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   eco-cluster-signoff (1621 s): SIGNOFF PASS tc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  ok   fast-slice-signoff (546 s): SIGNOFF PASS tc_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   fast-cluster-signoff (1765 s): SIGNOFF PASS tc_cluster_fast: 31 passed; not applicable: antenna, rebuilt, faults
  ok   checks (421 s), see build/make_signoff/checks.log
  ok   eco-checks (400 s), see build/make_signoff/eco-checks.log
  ok   fast-checks (400 s), see build/make_signoff/fast-checks.log
  ok   flat (78 s), see build/make_signoff/flat.log
  ok   flat-eco (81 s), see build/make_signoff/flat-eco.log
  ok   flat-fast (74 s), see build/make_signoff/flat-fast.log
  make signoff: 0 of 19 steps failed

All six configurations gave SIGNOFF PASS and every project check passed,
in 145 minutes. The grade's checks, as ``fast-checks`` and ``flat-fast``
printed them::

  SCAN PASS tc_slice
  SCAN PASS tc_cluster
  check_dropin: 825 passed, 0 failed
  check_dropin: 4189 passed, 0 failed
  func SS: setup wns 32.5 ps tns 0.0 ps (boundary 56.9 ps); hold wns 32.4 ps tns 0.0 ps (boundary 51.8 ps)
  func FF: setup wns 215.8 ps tns 0.0 ps (boundary 263.7 ps); hold wns 12.1 ps tns 0.0 ps (boundary 12.8 ps)
  shift SS: setup wns 5511.9 ps tns 0.0 ps (boundary 5511.9 ps); hold wns 32.4 ps tns 0.0 ps (boundary 51.8 ps)
  shift FF: setup wns 5718.7 ps tns 0.0 ps (boundary 5718.7 ps); hold wns 12.1 ps tns 0.0 ps (boundary 12.8 ps)
    insertion 522.9 ps (latest late arrival, at u_spine.u_fill_broadcast.u_stage2.out_beat[0]$_DFF_P_/CLK)
    skew 73.8 ps over 65553 registers (spread of the means, 417.6 to 491.3); with the SRAMs 73.8 ps

The four-state runs passed at three seeds on the RTL of both levels and on
the grade slice's synthesized netlist, and the scan shift went through all
6 chains of the slice and all 50 of the cluster.

The locked files were linked beside the clone a few minutes after the run
began, so the first configuration's ``lock`` check found none and was not
applicable there; every later configuration compared them and passed.
``record`` passed in all six, every figure within 2% of
``runs/signoff.csv``.

The rebuilt layouts equal the project's own build of the same commit: the
final DEF and netlist of all six levels and the SPEF of the grade's two
compared equal with cmp. The grade's layouts are those of commit c8bd0c6
(run 7 of ``runs/fast-layout.rst``, and ``runs/fast-signoff.rst``). Release
1.0's four configurations gave the figures of release 1.0
(``runs/make-signoff-release.rst``), so the hooks that the grade added to the
levels' scripts changed none of its layouts.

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
     - 341.2 mW
   * - tc_slice_eco
     - +74.9 ps
     - +9.7 ps
     - 41.24 mW
   * - tc_cluster_eco
     - +61.8 ps
     - +9.1 ps
     - 343.4 mW
   * - tc_slice_fast
     - +20.7 ps
     - +7.7 ps
     - 45.48 mW
   * - tc_cluster_fast
     - +32.1 ps
     - +10.9 ps
     - 377.0 mW

Cells of the grade, counted as in ``runs/make-signoff-release.rst``:

.. list-table::
   :header-rows: 1

   * - level
     - as placed
     - routed
     - sign-off's count, without buffers and ties
   * - slice
     - 27,690
     - 30,356
     - 26,652
   * - spine
     - 11,305
     - 17,580
     - 8,152
   * - cluster
     - 232,825
     - 260,428
     - 221,368

signoff run --release
=====================

Run from the same clone, with the locked files linked beside it, ``-j 8``,
one configuration at a time, on the build of that ``make signoff``::

  tc_slice_fast     598 s: SIGNOFF PASS tc_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  tc_cluster_fast  1804 s: SIGNOFF PASS tc_cluster_fast: 31 passed; not applicable: antenna, rebuilt, faults

Each report.json has ``"release": true`` and an empty ``not_run`` list.
Nothing is pending: the project has no ``signoff/pending`` and no
``tb/pending``. The figures equal those of the ``make signoff`` runs, and
``record`` found every one within 2% of ``runs/signoff.csv``. The checks of
the grade cluster's release run, as printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 33 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    2 of 2 items passed, 91 s
  PASS  equiv        6 of 6 items passed, 97 s
  PASS  placement    4 of 4 items passed, 97 s
  PASS  design       14 of 14 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 114 s
  PASS  electrical   13 of 13 items passed, 118 s
  PASS  slack        36 of 36 items passed, 119 s
  PASS  corners      11 of 11 items passed, 129 s
  PASS  frozen       4 of 4 items passed, 140 s
  PASS  rtl          6 of 6 items passed, 144 s
  PASS  grid         7 of 7 items passed, 294 s
  PASS  coverage     3 of 3 items passed, 308 s
  PASS  power        3 of 3 items passed, 356 s
  PASS  bench        12 of 12 items passed, 408 s
  PASS  lvs          7 of 7 items passed, 432 s
  PASS  macros       7 of 7 items passed, 461 s
  PASS  ir           2 of 2 items passed, 619 s
  PASS  routing      6 of 6 items passed, 637 s
  PASS  gatesim      18 of 18 items passed, 718 s
  PASS  exceptions   3 of 3 items passed, 806 s
  PASS  clocks       10 of 10 items passed, 806 s
  PASS  constrained  19 of 19 items passed, 806 s
  PASS  sdc          20 of 20 items passed, 810 s
  PASS  mutants      2 of 2 items passed, 1289 s
  PASS  drc          3 of 3 items passed, 1795 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

What the checks left out, as their notes say: ``drc`` ran the deck on a
drawn share of the die's windows (36 of 180 in the slice, 345 of 1,722 in
the cluster), took the SRAM as its LEF pins, and does not judge markers of
the rules that stock blocks break too; ``lvs`` traced metal and vias to the
cells' pins, since the kit has no LVS deck; the SRAM's timing, power and
drop rest on its typical-only view and are estimates; ``antenna`` is not
applicable, since the kit has no antenna rules. No further ``drc`` draw was
run on the grade.
