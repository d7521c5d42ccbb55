=============================================
make signoff on a fresh clone, frozen design
=============================================

``make signoff`` on a fresh clone of commit 1802119, with an empty build
folder and an empty HOME, before the late change joined the target. It
rebuilt both levels from RTL to GDS, their views and the hand-off, ran the
sign-off command on the slice and then the cluster, and the project's checks
on the routed netlists. Its summary:

::

  ok   slice-layout (71 s), see build/make_signoff/slice-layout.log
  ok   cluster-layout (83 s), see build/make_signoff/cluster-layout.log
  ok   handoff (4 s), see build/make_signoff/handoff.log
  FAIL slice-signoff (1078 s): SIGNOFF PASS tc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, see build/make_signoff/slice-signoff.log
  FAIL cluster-signoff (2687 s): SIGNOFF PASS tc_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults, see build/make_signoff/cluster-signoff.log
  ok   checks (481 s), see build/make_signoff/checks.log
  ok   flat (106 s), see build/make_signoff/flat.log
  make signoff: 2 of 7 steps failed

Both sign-off runs gave SIGNOFF PASS, and both steps were still counted as
failed: the target compared the whole verdict line, which goes on with the
design's name and the counts, with the bare words ``SIGNOFF PASS``. From
commit 6e44006 a step passes when its verdict line starts with them. The
lock check is not applicable in a clone outside the project's home, which
has no locked files beside it; it passes in the project (``signoff lock``).

The rebuilt layouts are byte-identical to those of the runs
``slice-route-shrink`` and ``cluster-route-shrink`` (final DEF and netlist of
both levels, compared with cmp), and sign-off's ``record`` check found every
figure within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - tc_slice
     - tc_cluster
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, hold slack
     - +74.9 ps, +10.3 ps
     - +79.7 ps, +9.1 ps
   * - static drop (VDD, VSS)
     - 0.29%, 0.28% (limit 0.5%)
     - 1.00%, 1.25% (limit 1.5%)
   * - die area (goal)
     - 16,248 um2 (16,250)
     - 168,422 um2 (168,450)
   * - power at the workload
     - 40.97 mW
     - 341.24 mW

The checks: scan shift intact through the slice's 6 chains (7,479 flops) and
the cluster's 50 (62,993 flops), the four-state runs pass, and flat timing
is met in ``func`` and ``shift`` at SS and FF, with an insertion delay of
513.0 ps and a skew of 58.9 ps at SS over 62,993 registers.
