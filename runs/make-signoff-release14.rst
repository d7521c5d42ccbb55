======================================================================================================
Release 1.4: make signoff of all thirteen configurations and the spare and metal versions' --release
======================================================================================================

One ``make signoff`` on a fresh clone of commit 0aa913b, with an empty
build folder, an empty HOME and the locked files beside the clone from the
start, rebuilt every level of the frozen design, of the version with the
late change, of the 1.1 GHz grade, of the square cluster, of the low-power
version, of the spare version and of the metal version (the metal-only
change on the rebuilt spare slice), wrote the hand-off views of all seven,
checked that the square's slices are the changed slice's hand-off views,
and ran the sign-off command on all thirteen configurations and the
project's checks on every version. ``signoff run --release`` ran on
``tc_slice_spare``, ``tc_slice_metal``, ``tc_cluster_spare`` and
``tc_cluster_metal`` in the same clone beside it, each with an ``--out``
folder of its own. Commit d148f8e, after the release, adds to the
floorplan check a trace of each spare flop's clock and to ``make
spare-bad`` and ``make metal-bad`` new bad inputs (below); later commits
change records and documents.

make signoff
============

::

  ok   sources (0 s)
  ok   slice-layout (51 s)
  ok   eco-slice-layout (294 s)
  ok   cluster-layout (51 s)
  ok   eco-cluster-layout (25 s)
  ok   fast-slice-layout (60 s)
  ok   lp-slice-layout (48 s)
  ok   fast-cluster-layout (65 s)
  ok   lp-cluster-layout (54 s)
  ok   square-layout (57 s)
  ok   spare-slice-layout (53 s)
  ok   spare-cluster-layout (53 s)
  ok   metal-slice-layout (117 s)
  ok   metal-cluster-layout (18 s)
  ok   handoff (18 s)
  ok   square-slice-views (26 s)
  ok   cluster-signoff (3286 s): SIGNOFF PASS tc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   eco-cluster-signoff (3214 s): SIGNOFF PASS tc_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  ok   square-signoff (3065 s): SIGNOFF PASS tc_cluster_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  ok   fast-cluster-signoff (3339 s): SIGNOFF PASS tc_cluster_fast: 31 passed; not applicable: antenna, rebuilt, faults
  ok   lp-cluster-signoff (3334 s): SIGNOFF PASS tc_cluster_lp: 31 passed; not applicable: antenna, rebuilt, faults
  ok   spare-cluster-signoff (3421 s): SIGNOFF PASS tc_cluster_spare: 31 passed; not applicable: antenna, rebuilt, faults
  ok   metal-cluster-signoff (3329 s): SIGNOFF PASS tc_cluster_metal: 31 passed; not applicable: antenna, rebuilt, faults
  ok   slice-signoff (879 s): SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ok   eco-slice-signoff (999 s): SIGNOFF PASS tc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   fast-slice-signoff (939 s): SIGNOFF PASS tc_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   lp-slice-signoff (997 s): SIGNOFF PASS tc_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   spare-slice-signoff (1033 s): SIGNOFF PASS tc_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   metal-slice-signoff (1091 s): SIGNOFF PASS tc_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ok   checks (380 s)
  ok   fast-checks (392 s)
  ok   lp-checks (385 s)
  ok   spare-checks (377 s)
  ok   metal-checks (1422 s)
  ok   eco-checks (366 s)
  ok   square-checks (363 s)
  ok   flat (71 s)
  ok   flat-eco (66 s)
  ok   flat-fast (69 s)
  ok   flat-lp (79 s)
  ok   flat-spare (79 s)
  ok   flat-metal (64 s)
  ok   flat-square (58 s)
  make signoff: 0 of 43 steps failed

All thirteen configurations gave SIGNOFF PASS and every project check
passed, in 195 minutes (``time``: 195m2s real). The locked files were beside
the clone from the start, so every configuration's ``lock`` check compared
them and passed, and ``record`` passed in all thirteen, every figure within
2% of ``runs/signoff.csv``. ``metal-checks`` also ran ``make
tc_slice_metal-check``, ``tc_cluster_metal-same``, ``tc_slice_metal-equiv``
and ``metal-mutants`` (11 of 11 caught).

The steps ran within 15 threads (``tests/make_signoff.sh``): the thirteen
layouts one after another at eight threads (16 minutes in all), and beside
them the sign-off runs at four threads each, at most three of a cluster at
once, and the project's checks at four. A cluster's run took 51 to 57
minutes at four threads beside the others. The schedule
(``build/make_signoff/schedule.txt``) shows where the time went: from
1,945 s three cluster runs held twelve threads, so no slice run of four
could start until a cluster run ended at 4,216 s, and each later slice run
waited for the next cluster to end. The metal slice's run started at
7,281 s and its cluster's at 8,372 s, which ended at 11,701 s, the last
sign-off run. Three threads stood idle in those waits; the slice
``--release`` runs below took them.

Beside it ran the four ``--release`` runs below and, at the start, ``make
spare-bad`` and ``make metal-bad`` on the project's own build at the lowest
priority (7 minutes). The disk fell to 1.8 GB free while the metal
cluster's release run went: older sign-off folders of the project's build
were removed, and no step reported a write that failed.

The rebuilt layouts equal the project's own build. The final DEF, netlist
and SPEF of all thirteen levels equal those of the build folder on which
the whole runs of ``runs/spare-signoff.rst`` and this session's work ran
(``cmp``, 39 files); that folder's nine earlier levels are those that
release 1.3's ``make signoff`` found equal to its own rebuild.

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
   * - tc_slice_spare
     - +69.9 ps
     - +8.9 ps
     - 25.60 mW
   * - tc_cluster_spare
     - +2.7 ps
     - +13.8 ps
     - 217.91 mW
   * - tc_slice_metal
     - +69.8 ps
     - +9.0 ps
     - 25.60 mW
   * - tc_cluster_metal
     - +2.7 ps
     - +11.2 ps
     - 217.95 mW

Every earlier configuration gave its release's figures again, and the four
new ones the figures of their whole runs in ``runs/spare-signoff.rst``.

The spare version's cells are counted apart from its spares, and otherwise
as in ``runs/make-signoff-release.rst``. Sign-off counts the synthesized
netlists, which have no spares. The metal slice has the spare slice's cells,
with 33 pins of 11 spares rewired.

.. list-table::
   :header-rows: 1

   * - level
     - as placed
     - routed
     - sign-off's count
   * - spare slice
     - 26,972 and 405 spares
     - 30,165 and 405 spares
     - 26,003
   * - spare spine
     - 11,735 and 225 spares
     - 17,302 and 225 spares
     - 8,008
   * - spare cluster
     -
     - 258,622 and 3,465 spares
     - 216,032
   * - metal slice
     - the spare slice's
     - the spare slice's
     - 26,027 (the patched slice's own synthesis)

The release runs
================

``signoff run signoff/tc_slice_spare.toml --release -j 3 --out
build/signoff/release14/tc_slice_spare`` and then the same for
``tc_slice_metal`` ran while ``make signoff`` was going, from about 3,560 s, on
the threads that its waits left idle; they took 1,251 s and 1,274 s.
``signoff run signoff/tc_cluster_spare.toml --release -j 3 --out
build/signoff/release14/tc_cluster_spare`` started once ``make signoff``'s
whole run of the spare slice had ended, read that run for its levels
check, and took 4,406 s. ``tc_cluster_metal``'s release run started in the
same way once the metal slice's run of ``make signoff`` had ended and memory
allowed a fifth sign-off run, and took 4,341 s::

  SIGNOFF PASS tc_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tc_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tc_cluster_spare: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tc_cluster_metal: 31 passed; not applicable: antenna, rebuilt, faults

All four reports have ``release`` true and nothing not run, and nothing is
pending. Their figures equal those of the whole runs: 25.598 mW, +69.9 ps
and +8.9 ps for the spare slice; 25.602 mW, +69.8 ps and +9.0 ps for the
metal slice, whose ``frozen`` check passed its six items and whose goals
passed their nine (no cell added, removed, moved or resized, 22 nets
rerouted); 217.91 mW, +2.7 ps and +13.8 ps for the spare cluster;
217.95 mW, +2.7 ps and +11.2 ps for the metal cluster, whose ``frozen``
check passed its four items. Both slices' mutant draws
caught 27 of 30 and 18 of 20, as in their whole runs, the survivors being
those of every slice (``runs/signoff-tc_slice-shrink.rst``); both clusters'
caught 30 of 30 and 20 of 20.

After the release
=================

Commit d148f8e adds to the floorplan check a trace of each spare flop's
clock pin up to the port ``clk``, through buffers and inverters of the tree
and no clock gate, and bad inputs for the metal stage's own checks; they
ran on the project's build, whose layouts equal those of this release:

- the floorplan check of the spare slice, the spare cluster and the metal
  slice: 54 spare flops of the slice clocked through at most 7 buffers, 30
  of the spine through at most 18, and the 54 of the placed slice on
  ``clk`` itself; a spare flop's clock pin moved onto a clock gate's output
  (``tests/cases/spare_gated.py``) is the one fault found, at both levels
  and on the placed slice, which CI's spare step now runs;
- ``make tc_slice_metal-bad``: the routing session stops on a held net
  named as touched and on an M1 short laid along a used spare pin
  (``tests/cases/metal_short.py``, six violations); the splice stops on a
  patched DEF whose touched nets have wires and on a routed DEF without a
  touched net's wiring; the final stage stops on the same short and, timed
  at a 900 ps clock, on its setup guard (-41.9 ps).

``make spare-bad`` and ``make metal-bad`` passed with these cases on the
project's build. The release's own ``make signoff`` ran the floorplan checks
without the clock trace.

What was not run
================

The DRC deck ran on its drawn share of each die's windows, as in every
release (36 of 180 in a slice, 345 of 1,722 in a cluster), and no further
draw was made for the spare and metal versions. The SRAM is a black box in
DRC and LVS, and its timing, power and drop rest on its typical-only view.
``make signoff``'s time without the ``--release`` runs beside it was not
measured.

CI
==

``.ci/run`` on a fresh clone of commit d148f8e, with an empty HOME and
``CI_JOBS=10``, passed all 26 steps in 26 minutes 19 seconds (the longest
step the cluster's function checks at 696 s), with the metal cluster's
release run at three threads beside it; that is over CI's 20-minute aim,
and CI's time without load was not measured in this session. On commit
b65b7c6, before the release, with two cluster sign-off runs at seven threads
each beside it, the 26 steps took 25 minutes 23 seconds.
