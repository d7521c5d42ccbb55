=======================================================
tc_slice, whole sign-off run on the frozen outline
=======================================================

``signoff run signoff/tc_slice.toml -j 6 --record`` on the layout of
``slice-route-shrink`` (commit 6ec7c5f, 92.016 x 176.580 um), with the
updated limits: the slice's share of the static drop is now 0.5%, and its
die area is held to 16,250 um2. The run wrote the slice's row of
``runs/signoff.csv``.

::

  PASS  placement    4 of 4 items passed, 28 s
  PASS  lvs          7 of 7 items passed, 111 s
  PASS  slack        36 of 36 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 277 s
  PASS  routing      6 of 6 items passed, 307 s
  PASS  rtl          6 of 6 items passed, 311 s
  PASS  bench        13 of 13 items passed, 391 s
  PASS  gatesim      20 of 20 items passed, 626 s
  PASS  drc          3 of 3 items passed, 646 s
  PASS  power        3 of 3 items passed, 685 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  ir           2 of 2 items passed, 818 s
          pass drop/VDD: 0.29386 % (at most 0.5), 2.06 mV at hold3128 (71.982, 38.07)
          pass drop/VSS: 0.28214 % (at most 0.5), 1.98 mV at hold1691 (71.928, 38.34)
  PASS  goals        3 of 3 items passed, 0 s
          pass die_area_um2: 16248 (at most 16250)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (``signoff-tc_slice-first``)
     - frozen outline
   * - die area
     - 16,744 um2
     - 16,248 um2
   * - setup, hold slack (worst mode and corner)
     - +44.4 ps, +10.8 ps
     - +74.9 ps, +10.3 ps
   * - static drop, worst rail
     - 0.23%
     - 0.29% (VDD, 2.06 mV)
   * - power at the workload
     - 40.9 mW
     - 40.97 mW
   * - port register skew at SS
     - 22.4 ps
     - 12.8 ps
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The worst setup path runs from an entry's state to the directory's miss
pointer, and the worst hold path is a scan step between two directory
result registers. The drop peaks at hold buffers at x = 72 um, in the rows
beside the east SRAM column.

Three mutants of the draw and two of the control draw survived (one more
was proved equivalent), although both draws pass their bars. Each was then
worked through afterwards, reproduced by hand in a copy of the RTL, and
given a test or a proof:

- ``tc_ret_port.sv:35``, ``~rst_n`` stuck at 1 in a return lane's gate
  enable, and ``tc_crossbar.sv:59``, the bank register's gate enable stuck
  at 1 (control): nothing changes at the ports, but the first breaks the
  rule that every clock gate's enable includes reset and the second the
  rule that the bank registers load only after a read. Checkers bound into
  every clock gate of the RTL (``tb/tc_bound_checks.sv``) now fail on both.
- ``tc_clock_gate.sv:9``, an entry's key gate clock inverted at the value
  gate: the value register loads half a cycle early with the same data. The
  bound checkers fail on a gated clock that rises while ``clk`` is low.
- ``tc_addr_unit.sv:70``, the load enable ``in_valid | out_valid`` stuck at
  1: the stage's data register also loads while the stage is empty, and is
  read only with ``out_valid``, which is unchanged, so only power shows it.
  At first no stated rule covered that load. The specification now states
  that the address stage's gate opens only in a cycle in which a request
  enters or leaves the stage, so that an idle slice does not clock it, and
  the bound checker of that gate holds it to this cause; ``make bench-bad``
  shows it failing on the mutant's change
  (``tests/cases/tc_addr_unit_idle_load.sed``).
- ``tc_directory_entry.sv:89``, ``awaiting_fill`` stuck at 1 (control): the
  state term is redundant, because an invalid or valid entry never has a
  miss sent and not filled; a k-induction proof of that invariant passed
  (it fails without the assumption that a miss is sent only to the chosen
  candidate), so the mutant is equivalent.

The bound checkers run in ``make sim`` (and so in CI), but not in sign-off's
own bench, which simulates a flattened design without the names they bind
to and may not reach inside the design, so sign-off still counts these four
mutants as surviving. ``make bench-bad``
shows the checkers failing on the open bank gate
(``tests/cases/tc_crossbar_bank_gate_open.sed``).
