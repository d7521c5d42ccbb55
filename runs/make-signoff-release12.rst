================================================================================
Release 1.2: make signoff of all seven configurations and the square's --release
================================================================================

One ``make signoff`` on a fresh clone of commit 59c8bb7, with an empty
build folder, an empty HOME and the locked files beside the clone from the
start, rebuilt every level of the frozen design, of the version with the
late change, of the 1.1 GHz grade and of the square cluster, wrote the
hand-off views of all four, checked that the square's slices are the
changed slice's hand-off views, and ran the sign-off command on all seven
configurations and the project's checks on every version. Later commits
change records, documents, the square's picture target, CI's schedule
(``tests/ci.sh``) and the thread count of the slice's early check in CI.

make signoff
============

::

  ok   slice-layout (67 s)
  ok   cluster-layout (73 s)
  ok   eco-slice-layout (369 s)
  ok   eco-cluster-layout (30 s)
  ok   fast-slice-layout (68 s)
  ok   fast-cluster-layout (70 s)
  ok   square-layout (63 s)
  ok   handoff (9 s)
  ok   square-slice-views (27 s)
  ok   slice-signoff (660 s): SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ok   cluster-signoff (1762 s): SIGNOFF PASS tc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   eco-slice-signoff (636 s): SIGNOFF PASS tc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   eco-cluster-signoff (1668 s): SIGNOFF PASS tc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  ok   fast-slice-signoff (560 s): SIGNOFF PASS tc_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   fast-cluster-signoff (1689 s): SIGNOFF PASS tc_cluster_fast: 31 passed; not applicable: antenna, rebuilt, faults
  ok   square-signoff (1562 s): SIGNOFF PASS tc_cluster_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   checks (454 s)
  ok   eco-checks (394 s)
  ok   fast-checks (445 s)
  ok   square-checks (386 s)
  ok   flat (71 s)
  ok   flat-eco (74 s)
  ok   flat-fast (66 s)
  ok   flat-square (64 s)
  make signoff: 0 of 24 steps failed

All seven configurations gave SIGNOFF PASS and every project check passed,
in 188 minutes. The locked files were beside the clone from the start,
so every configuration's ``lock`` check compared them and passed, and
``record`` passed in all seven, every figure within 2% of
``runs/signoff.csv``.

The rebuilt layouts equal the project's own build: the final DEF and
netlist of release 1.0's and 1.1's six levels equal those of release 1.1's
fresh clone (``cmp``), and the square's final DEF, netlist and SPEF equal
run 6 of ``runs/square-layout.rst``. Release 1.0's and 1.1's configurations
gave their figures again.

Release 1.2 changes layout scripts that the earlier levels use too
(``flow/cluster.mk``, ``flow/tc_cluster/``, ``flow/lib/scan.tcl``,
``flow/lib/views.tcl``) in ways that leave their stages doing what they did. It adds
``SYMMETRY X`` to the changed slice's abstract, which is the one change to
release 1.0's views.

The square's spine has 10,153 cells as placed and 17,006 routed, beside
eight changed slices of 30,260 routed cells each (259,086 in all). Sign-off
counts 8,011 cells in its spine and 217,994 in all, and the cells are 2.0%
SLVT. The die is 421 x 374 um (157,576 um2, 1.13 to 1).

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
   * - tc_cluster_square
     - +75.9 ps
     - +15.8 ps
     - 340.6 mW

The square's sign-off, as its run printed the drop and the DRC::

  PASS  ir           2 of 2 items passed
        drop/VDD: 1.0801 % (at most 1.5), 7.56 mV at u_slice7 (356.08, 93.798)
        drop/VSS: 1.0396 % (at most 1.5), 7.28 mV at u_slice6 (355.888, 280.314)
  PASS  drc          3 of 3 items passed, 1557 s
        note: the deck ran on 327 of the die's 1634 windows; --seed draws others
        note: 116815 markers lie in 13 rules that stock blocks break too, and are not judged

with a clock latency of 432.0 ps, a register skew of 46.7 ps at this
level and a port skew of 24.4 ps. The square's own checks, as
``square-checks``, ``square-slice-views`` and ``flat-square`` printed them
(the four-state runs passed at three seeds on the RTL of both levels and
on the changed slice's synthesized netlist, of which one line is shown)::

  SCAN PASS tc_slice
  SCAN PASS tc_cluster
  PASS scan_out[48] from scan_in[48]: 1565 flops, true, 543 bits intact
  PASS scan_out[49] from scan_in[49]: 1596 flops, true, 512 bits intact
  PASS tc_cluster_rtl seed 1, 0.8 s: tc_cluster_fourstate_tb: 162 requests, 96 beats, 90 L2 requests, 74 fills, 2 packets, 14041 checks
  check_slice_views: 16 passed, 0 failed
  func SS: setup wns 41.2 ps tns 0.0 ps (boundary 41.2 ps); hold wns 33.2 ps tns 0.0 ps (boundary 88.6 ps)
  func FF: setup wns 235.6 ps tns 0.0 ps (boundary 298.0 ps); hold wns 8.3 ps tns 0.0 ps (boundary 26.1 ps)
  shift SS: setup wns 5441.2 ps tns 0.0 ps (boundary 5441.2 ps); hold wns 33.2 ps tns 0.0 ps (boundary 88.6 ps)
  shift FF: setup wns 5698.0 ps tns 0.0 ps (boundary 5698.0 ps); hold wns 8.3 ps tns 0.0 ps (boundary 26.1 ps)
    insertion 468.0 ps (latest late arrival, at u_spine.u_fill_broadcast.u_stage3.out_data[227]$_DFF_P_/CLK)
    skew 86.7 ps over 65553 registers (spread of the means, 351.5 to 438.2); with the SRAMs 86.7 ps
  check_floorplan: all targets met in build/eco/tc_slice/final.def
  check_floorplan: all targets met in build/square/tc_cluster/final.def

signoff run --release
=====================

Run from the same clone, with the locked files beside it, ``-j 8``, on the
build of that ``make signoff``, while its last project checks ran::

  tc_cluster_square  1628 s: SIGNOFF PASS tc_cluster_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks, as printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  parasitics   3 of 3 items passed, 82 s
  PASS  electrical   13 of 13 items passed, 82 s
  PASS  slack        36 of 36 items passed, 82 s
  PASS  corners      11 of 11 items passed, 86 s
  PASS  crossings    2 of 2 items passed, 95 s
  PASS  placement    4 of 4 items passed, 96 s
  PASS  grid         7 of 7 items passed, 111 s
  PASS  rtl          6 of 6 items passed, 126 s
  PASS  routing      6 of 6 items passed, 245 s
  PASS  lvs          7 of 7 items passed, 334 s
  PASS  macros       7 of 7 items passed, 344 s
  PASS  bench        12 of 12 items passed, 395 s
  PASS  power        3 of 3 items passed, 429 s
  PASS  coverage     3 of 3 items passed, 443 s
  PASS  exceptions   3 of 3 items passed, 503 s
  PASS  clocks       10 of 10 items passed, 503 s
  PASS  constrained  19 of 19 items passed, 503 s
  PASS  sdc          20 of 20 items passed, 506 s
  PASS  gatesim      18 of 18 items passed, 605 s
  PASS  ir           2 of 2 items passed, 628 s
  PASS  mutants      2 of 2 items passed, 1211 s
  PASS  drc          3 of 3 items passed, 1620 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

The report.json has ``"release": true`` and an empty ``not_run`` list.
Nothing is pending: the project has no ``signoff/pending`` and no
``tb/pending``. The figures equal those of the ``make signoff`` run.

Further DRC draws
=================

Sign-off's ``drc`` runs the deck on a drawn share of the die's windows. Two
further draws on the square's layout of run 6 (the same layout, in the
project's own build), ``signoff run signoff/tc_cluster_square.toml --only
drc --seed 2`` and ``--seed 3``, each ran on 327 of the 1,634 windows and
passed. Draws overlap, so windows remain unchecked.
