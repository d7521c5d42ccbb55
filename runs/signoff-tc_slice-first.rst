===================================
tc_slice, first whole sign-off run
===================================

The whole sign-off run of the slice, ``signoff run signoff/tc_slice.toml -j 8
--record``, on the routed slice of commit 5ae5233 with the benches of commit
e6089f2, took 10 minutes. It ended on SIGNOFF PASS. A run of the same layout
with the earlier benches had failed only on ``record``, because
``runs/signoff.csv`` had no row yet; this run wrote it.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    6 of 6 items passed, 29 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  crossings    2 of 2 items passed, 64 s
  PASS  lvs          7 of 7 items passed, 99 s
  PASS  macros       7 of 7 items passed, 103 s
  PASS  parasitics   3 of 3 items passed, 151 s
  PASS  electrical   13 of 13 items passed, 152 s
  PASS  slack        36 of 36 items passed, 152 s
  PASS  corners      11 of 11 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 202 s
  PASS  bench        13 of 13 items passed, 203 s
  PASS  rtl          6 of 6 items passed, 238 s
  PASS  routing      6 of 6 items passed, 327 s
  PASS  gatesim      20 of 20 items passed, 392 s
  PASS  drc          3 of 3 items passed, 399 s
  PASS  exceptions   3 of 3 items passed, 469 s
  PASS  clocks       10 of 10 items passed, 469 s
  PASS  constrained  19 of 19 items passed, 469 s
  PASS  mutants      2 of 2 items passed, 469 s
  PASS  sdc          20 of 20 items passed, 470 s
  PASS  power        3 of 3 items passed, 477 s
  PASS  ir           2 of 2 items passed, 584 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report:

=========================  ==========================
figure                     value
=========================  ==========================
setup slack                +44.4 ps (every mode and corner)
hold slack                 +10.8 ps
clock latency, skew        197.8 ps, 22.4 ps
port skew                  11.3 ps
clock slew (TT)            32.0 ps (limit 60)
placed cells               29,095
power (workload run)       40.9 mW, with 1.2 mW a SRAM
static IR drop             0.23% (1.64 mV), limit 1.0%
router violations          0
mutants                    27 of 30, control 18 of 20
=========================  ==========================

Notes the run printed, and what they leave out: the SRAMs are black boxes
with no layout in DRC and LVS, ASAP7 has no LVS deck (metal and vias were
traced to the cells' pins), the DRC deck ran on 36 of the die's 180 windows,
paths through the SRAM rest on its typical-only timing view, and the IR drop
is fed ideally at the 34 M5 pin shapes of each supply, so the cluster's own
share comes on top. Sign-off's utilisation figure (65.9%) counts the SRAMs;
the specification's is 47.7% (``make final-floorplan``).
