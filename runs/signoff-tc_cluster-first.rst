=====================================
tc_cluster, first whole sign-off runs
=====================================

Whole sign-off runs of the cluster, ``signoff run signoff/tc_cluster.toml -j 8
--record``, after the slice's own run had passed on the same slice GDS. The
first, on commit 97f2fcf, failed two checks:

::

  FAIL  structure    5 of 6 items passed
          fail constant_output: 30 constant outputs not listed under [[allow]]
          what = "constant_output": l2_req_data[34], l2_req_data[35], ...
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.8623 % (at most 1), 20 mV at u_slice7 (781.396, 115.947)
          fail drop/VSS: 2.8774 % (at most 1), 20.1 mV at u_slice4 (467.572, 115.947)

The request format reserves bits 63 to 34 of ``l2_req_data`` and drives them
to 0, so they are listed under ``[[allow]]`` with that reason. The drop
peaked at the middle of the slices. Sign-off feeds each slice's power (40.9 mW
from its own run) in at the slice's centre, and the cluster's M6 straps stopped
at the slice halo, so the current ran 88 um along the slice's own M5 supply
straps to reach the cluster grid at the slice's ends. The grid was changed
three times, each run from the power grid stage on (about 1 minute) and judged
with ``--only grid,power,ir``:

==================================================  ========  ========
grid                                                VDD drop  VSS drop
==================================================  ========  ========
M6 stops at the slices (commit 97f2fcf)             2.86%     2.88%
M6 at 5.4 um over the slices (commit b6e7e29)       1.66%     2.06%
and M5 in the strip and M7 at 5.4 um                1.15%     1.44%
and M6 at 2.7 um over the slices (commit 4fa9067)   0.99%     1.23%
==================================================  ========  ========

The second whole run, on commit b6e7e29, passed every check but ``ir`` and
wrote the cluster's row of ``runs/signoff.csv``:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 24 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 49 s
  PASS  parasitics   3 of 3 items passed, 81 s
  PASS  electrical   13 of 13 items passed, 81 s
  PASS  slack        36 of 36 items passed, 82 s
  PASS  corners      11 of 11 items passed, 84 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  placement    4 of 4 items passed, 112 s
  PASS  grid         7 of 7 items passed, 243 s
  PASS  rtl          6 of 6 items passed, 256 s
  PASS  crossings    2 of 2 items passed, 273 s
  PASS  macros       7 of 7 items passed, 285 s
  PASS  lvs          7 of 7 items passed, 394 s
  PASS  coverage     3 of 3 items passed, 423 s
  PASS  routing      6 of 6 items passed, 456 s
  PASS  exceptions   3 of 3 items passed, 473 s
  PASS  clocks       10 of 10 items passed, 473 s
  PASS  constrained  19 of 19 items passed, 474 s
  PASS  bench        11 of 11 items passed, 474 s
  PASS  sdc          20 of 20 items passed, 477 s
  PASS  power        3 of 3 items passed, 556 s
  PASS  gatesim      16 of 16 items passed, 610 s
  FAIL  ir           0 of 2 items passed, 702 s
  PASS  mutants      2 of 2 items passed, 1315 s
  PASS  drc          3 of 3 items passed, 1661 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL tc_cluster (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +61.2 ps, hold slack +10.0 ps, spine clock latency
497.5 ps, skew 63.1 ps, port skew 32.0 ps, clock slew 27.7 ps, 17,452 placed
cells, 340.8 mW with the slices, DRC and router violations 0, coverage 100%
of lines and branches, mutants 100% and 95% (control), 213,226 cells over both
levels by sign-off's count.

The last grid leaves VSS at 1.23% against the cluster's 1.0% share, and the
item stands in ``signoff/pending``. The peak is at the node where the slice's
whole current enters the grid, which is how sign-off models a hardened
block; the slice's own run reads 0.23% with its current spread over its
cells. The next step is wider M6 and M7 straps over the slices, or a grid
that feeds the slices from M7 pins over them, judged again at the same
node. The whole run was not repeated on the last grid; its routing stayed
clean and WNS is +47.7 ps at SS in the flow's own timing.
