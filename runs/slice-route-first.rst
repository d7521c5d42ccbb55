==========================
tc_slice, first routed run
==========================

The slice at ``FIFO_DEPTH`` 8 from placement to a routed layout and GDS, with
the new stages ``clock``, ``repair``, ``groute``, ``route`` and ``final``
(``make tc_slice-final``), on commit 5ae5233. The
picture is doc/images/tc_slice_route.png (``make tc_slice-route-picture``). Each
stage ran on six threads. Timing is at SS and FF with 5% derates and
propagated clocks, on estimated wires up to the global routes and on
extracted ones after detailed routing.

======  ======  ===  =========  =======  ==========  ===  ======  =======  ====  ======
stage   WNS SS  TNS  hold SS    hold FF  overflow    DRC  cells   area     time  memory
======  ======  ===  =========  =======  ==========  ===  ======  =======  ====  ======
place   +90.7   0    -9.2 (1)                             26,643  4,763.2  7 s   0.5 GB
clock   +28.0   0    -52.7 (2)                            27,062  4,855.2  8 s   0.6 GB
repair  +62.2   0    +10.3      +8.0                      28,398  4,960.0  9 s   0.9 GB
groute  +21.4   0    +27.0      +12.1    10 / 8 (3)       29,095  5,027.3  9 s   1.0 GB
route   +36.4   0    +21.3      +9.0                 0    29,095  5,027.3  12 s  1.1 GB
final   +36.4   0    +21.3      +9.0                 0    29,095  5,027.3  5 s   1.0 GB
======  ======  ===  =========  =======  ==========  ===  ======  =======  ====  ======

Slacks are in ps, areas in um2 of standard cells.
(1) ideal clocks. (2) before repair, one corner. (3) gcell edges over the
adjusted capacity after the first routes and after the incremental routes;
every one of them still had free tracks. The KLayout merge took 9 s. Cells
leave out fill and taps.

Utilization by the specification's rule is 5,027 um2 over 10,545 um2 (the
core less the SRAMs), 47.7%. SLVT holds 471 cells (1.6%), all of them clock
buffers and clock gates.

The worst setup paths at SS stay inside the directory, as at placement:

::

  g_entry[1].references[2] -> victim_pointer[3]   +36.4 ps
  g_entry[1].references[2] -> victim_pointer[2]   +38.7 ps
  g_entry[0].state[1]      -> miss_pointer[2]     +49.6 ps
  u_req_port.out_data[139] -> u_addr_unit.out_sample[155]   +52.6 ps

Setup slack moved by up to 40 ps between runs of the same stages after small
changes upstream (+73.5 ps in the run before the last two fixes), so the
margin is better read as 35 to 75 ps than as one figure.

Clock tree
----------

The tree runs from the clock pin at the middle of the south edge. With the
platform's wire values and strong LVT buffers a trial tree came to about 250
ps, so the tree takes SLVT buffers (BUFx12f to BUFx4f) and SLVT sizes of the
clock gates, with clock wires estimated on M5. It is built with the slow
corner alone: with the fast corner loaded too, the builder chose a tree two
levels deeper and 40 ps later at SS. On the extracted layout, without
derates:

======  ========  ========  ========  ==========================
corner  min (ps)  mean      max       SRAM clock pins
======  ========  ========  ========  ==========================
SS      185.8     196.4     208.4     193.1 to 201.9
FF      119.0     126.4     136.1     127.2 to 130.3
======  ========  ========  ========  ==========================

The spread over the 7,479 registers is 22.6 ps at SS and 17.1 ps at FF. Each
SRAM clock pin has a leaf of its own on the register tree and lies within the
registers' spread, so no separate macro tree stands early. The slice's timing
views now carry this latency (max_clock_tree_path at SS 200 to 219 ps with the
late derate, against the input slew, for a rising edge).

Hold
----

The trial tree on the same placement had needed 5,217 hold buffers, most of
them on scan inputs. After the tree, the scan chains are stitched again: each
chain keeps its band, and takes the flops of one clock leaf one after
another. A shift path within one leaf then met hold with 15 ps or more, while
two thirds of the paths stitched by location alone had crossed leaves, and
about 1,400 of them fell under the 8 ps margin. About 100 hold cells now sit
on scan inputs.

Hold repair on both corners, with the HB delay cells allowed, added 1,156
cells after the tree and 696 more on the global routes, 1,852 in all. Most
protect the SRAM inputs (50 ps of hold) and the input ports, whose budgets
have a minimum delay of 0 ps against the mean clock arrival: a port register
clocked 15 ps after the mean, with the derates on both clock paths and the
flop's 11 ps of hold, missed by up to 57 ps at SS before repair.

Sign-off
--------

``signoff run signoff/tc_slice.toml --only slack,electrical,clocks -j 6`` on
build/tc_slice/final.def gave SIGNOFF PARTIAL with the three checks passing
(8 minutes, most of it in clocks):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=1 setup_slack_ns=0.044423 hold_slack_ns=0.010777

Its setup slack at SS is 44.4 ps (the flow's own extraction read 36.4 ps),
and its worst hold is 10.8 ps at FF, on ``fill_data[120]`` into the fill input
register. Clock latency is 197.8 ps at SS, 152.5 ps at TT and 128.6 ps at FF,
skew 22.4 ps, port skew 11.3 ps against the 50 ps limit, and the largest clock
slew 32 ps at TT against 60 ps.

What failed and what changed
----------------------------

- Flush-stacked SRAMs: detailed routing left six M4 spacing violations, one
  at each joint of the two columns. The lowest pin of each SRAM (``rd_out[0]``)
  lies 48 nm above its edge, and the wire into it must keep 72 nm from the
  SRAM below, whose obstruction counts as wide metal. The floorplan now leaves
  0.288 um between the SRAMs of a column, taken out of the stack's top margin,
  so the outline stays 94.824 x 176.580 um. Detailed routing then closed with
  no violation.
- Global routing kept 25% of every layer back, as the platform does, and
  left 24 edges over capacity in front of the SRAM pins on M4. M4 now keeps
  15% back; 10 edges, all with free tracks, remain.
- The first sign-off run failed ``port_buffers``: nine ports met logic
  without a buffer (``fill_kind``, ``fill_sel``, ``fill_valid``,
  ``miss_ready``, ``ret_credit``, ``miss_valid``, ``req_ready`` and others).
  The repair stage now puts a buffer at each port that meets logic (144 of
  them), and keeps only the port behind an output's buffer. The next run
  failed on ``scan_in[3]`` alone: a buffer that repair had put on the old
  chain at placement still hung on the port, driving nothing once the chains
  were stitched again. The stitching now removes such buffers (four of them).
  Slack and clocks passed in both runs.
- The stage checks stop at messages that are expected here, now listed in
  ``LAYOUT_ALLOW`` of the make include: the fast corner's extra non-unate arc
  of XNOR2 and XOR2, the final checks timing the first of two corners, and
  the technology LEF's density limits on M5, which the router does not hold.

Not checked
-----------

The platform has no antenna rules and no diode cell, so no antenna check or
repair runs. There is no metal fill: the platform has none, and sign-off
judges density only if asked. Drc, lvs, routing, power and ir of the sign-off
command were not run on this layout, and neither were equivalence of the
routed netlist nor the cluster's flat timing.
