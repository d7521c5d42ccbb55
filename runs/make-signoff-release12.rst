===============================================================================
Release 1.2: make signoff of all seven configurations and the square's --release
===============================================================================

One ``make signoff`` on a fresh clone of commit 59c8bb7, with an empty
build folder, an empty HOME and the locked files beside the clone from the
start, rebuilt every level of the frozen design, of the version with the
late change, of the 1.1 GHz grade and of the square cluster, wrote the
hand-off views of all four, checked that the square's slices are the
changed slice's hand-off views, and ran the sign-off command on all seven
configurations and the project's checks on every version. Later commits
change records, documents, the picture target and CI's schedule.

make signoff
============

::

  @SUMMARY@

All seven configurations gave SIGNOFF PASS and every project check passed,
in @MINUTES@ minutes. The locked files were beside the clone from the start,
so every configuration's ``lock`` check compared them and passed, and
``record`` passed in all seven, every figure within 2% of
``runs/signoff.csv``.

The rebuilt layouts equal the project's own build: the final DEF and
netlist of release 1.0's and 1.1's six levels equal those of release 1.1's
fresh clone (``cmp``), and the square's final DEF, netlist and SPEF equal
run 6 of ``runs/square-layout.rst``. Release 1.0's and 1.1's configurations
gave their figures again.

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
``square-checks``, ``square-slice-views`` and ``flat-square`` printed them::

  @SQUARE_CHECKS@

signoff run --release
=====================

Run from the same clone, with the locked files beside it, ``-j 8``, on the
build of that ``make signoff``, while its last project checks ran::

  @RELEASE@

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
