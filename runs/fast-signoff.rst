==========================================
The 1.1 GHz grade's whole sign-off runs
==========================================

Whole runs of ``signoff/tc_slice_fast.toml`` and
``signoff/tc_cluster_fast.toml`` on the layouts of ``runs/fast-layout.rst``,
in the project's build, ``-j 8``, one at a time. The runs with
``--record`` wrote the grade's rows of ``runs/signoff.csv``.

tc_slice_fast
-------------

The first whole run, on run 4's layout (commit ccb5f3d), failed its static
drop (0.53% against 0.5%, at SRAM clock leaves at row ends) and its record,
which had no row for the grade yet. After the fix of run 5 (commit
bf09df7), the second whole run, with ``--record``, gave SIGNOFF PASS::

  PASS  slack        36 of 36 items passed, 125 s
  PASS  clocks       10 of 10 items passed, 393 s
  PASS  gatesim      22 of 22 items passed, 426 s
  PASS  mutants      2 of 2 items passed, 499 s
  PASS  frozen       4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tc_slice_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tc_slice_fast
     - tc_slice_eco (release 1.0)
   * - setup, func SS
     - +20.7 ps, ``fill_data[50]`` to its fill input register
     - +74.9 ps
   * - hold, func FF
     - +7.7 ps
     - +9.7 ps
   * - clock latency, skew at the port registers
     - 199.0 ps, 19.6 ps
     -
   * - power (workload, TT)
     - 45.48 mW
     - 41.24 mW
   * - static drop VDD, VSS
     - 0.33%, 0.37%
     - 0.29%, 0.28%
   * - mutants
     - 27 of 30 and 18 of 20 caught
     - the same five survivors
   * - coverage
     - 100% of lines and branches
     - 100%

The five surviving mutants are those of release 1.0's changed slice, since
the RTL and the bench are the same: four are caught by the checkers that
``make sim`` binds into the clock gates, which sign-off's flattened bench
cannot bind, and one is shown equivalent by a proof. The ``frozen`` items
held the outline, pins, pin order and ports of the changed slice with 0
changes. ``drc`` ran the deck on 36 of the die's 180 windows, with the SRAM
as its LEF pins, and ``lvs`` traced metal and vias to the cells' pins; the
SRAM's timing, power and drop rest on its typical-only view and are
estimates.

The slice's third whole run, on the same layout rebuilt by a later commit
(c8bd0c6) with an equal DEF and a GDS that differs only in its header
dates, gave SIGNOFF PASS again with the same figures, so that the cluster's
``levels`` check judges the slice's current GDS.

tc_cluster_fast
---------------

The first whole run, on run 5's layout with ``--record``, passed every
check but ``electrical``::

  FAIL  electrical   11 of 13 items passed, 101 s
        fail slew/func/SS: 24 pins over; worst scan_en_buffer_22/A 0.3603 ns (at most 0.32), scan_en_buffer_23/A 0.3603 ns (at most 0.32)
  PASS  ir           2 of 2 items passed, 590 s
  PASS  mutants      2 of 2 items passed, 1191 s
  PASS  drc          3 of 3 items passed, 1745 s
  SIGNOFF FAIL tc_cluster_fast (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

Run 7 (commit c8bd0c6) mends the slew of the scan enable tree
(``runs/fast-layout.rst``). On its layout, sign-off's checks of the
layout, timing, power and drop, and of the design and bench, were run with
``--record`` (``--only design,bench,placement,routing,power,ir,slack,
electrical,clocks,corners,sdc,constrained,exceptions,size,structure,frozen,
levels,goals``), and all passed. The cluster's next whole run, that of
``make signoff`` on a fresh clone of commit 3345e31, gave SIGNOFF PASS with
the same figures (``runs/make-signoff-release11.rst``). A run of the same checks before the slice's third run had
failed ``levels``, since the slice's GDS had been written again, and it
left the slices' power out of the cluster's (13.1 mW); its record was
discarded.

.. list-table::
   :header-rows: 1

   * - figure
     - tc_cluster_fast, run 7
     - tc_cluster_eco (release 1.0)
   * - setup, func SS
     - +32.1 ps, ``l2_fill_data[28]`` to the fill input register
     - +61.8 ps
   * - hold, func FF
     - +10.9 ps
     - +9.1 ps
   * - power (workload, TT, the slices' own runs included)
     - 377.0 mW
     - 343.4 mW
   * - static drop VDD, VSS
     - 1.11%, 1.38%
     - 1.01%, 1.25%
   * - clock latency, skew at the port registers
     - 507.4 ps, 74.5 ps
     -

The drop of the cluster's VSS rail reads more than its VDD rail's for the
reason traced in ``runs/signoff-tc_cluster-shrink.rst``; both are inside
the cluster's 1.5%. The cluster is timed by the slice's Liberty views, not
flat; ``make flat-fast`` times both levels flat on the same layouts
(``runs/fast-layout.rst``, run 7).
