=================================
tc_cluster, first placement
=================================

The cluster on commit f589162, with the slice's LEF and Liberty views written
from the placed depth-8 slice (one corner per session, the slice's insertion
delay taken as 200 ps at SS, 130 ps at TT and 90 ps at FF until the slice has
a clock tree). Synthesis of the spine gave 8,020 cells, of them 3,161
registers. The die is 836.136 x 203.636 um (4.11 to 1), the slices sit under
the north edge with 9.72 um channels, and the spine strip is 81 rows
(21.87 um) along the south edge.

Placement gave 11,840 own cells plus 1,531 taps and end caps: 3,153 buffers
from design repair, mostly on the fill bus, 793 from timing repair and 106 in
the ``scan_en`` tree. Setup met with +83.8 ps at the slow corner:

::

  rst_n -> u_spine.u_reset_pipe.first_q                           +83.8 ps
  u_miss_arbiter.u_root.u_skid.out_data_q -> merge_table mask_q   +100.8 ps
  u_slice4/scan_out -> scan_out[28]                               +175.7 ps
  fill stage -> u_slice2/fill_sel                                 +330 ps

A first placement on stand-in slice views failed on the slice scan outputs,
which crossed 700 um of the strip to scan ports at the west end against the
400 ps functional budget (WNS -35.5 ps). Each slice's scan ports now sit on
the south edge directly below that slice, and those paths pass with +175.7 ps.
The spine's two chains (1,550 and 1,611 flops) start and end at the west end.

The floorplan check passed, and failed as it should on a copy with slice 3
moved 2 um east (an 11.72 um channel) and on one with ``scan_out[13]`` moved
to the west end. The early sign-off run gave SIGNOFF PARTIAL with lock, taps,
exceptions, constrained and sdc passing.

Not run here: the clock tree and its balance to the slice's latency, routing,
flat timing across both levels, and IR drop. The slice views rest on an
ideal clock and estimated wires.
