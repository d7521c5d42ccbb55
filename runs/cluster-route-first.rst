============================
tc_cluster, first routed run
============================

The cluster from placement to a routed layout and GDS, with the new stages
``clock``, ``repair``, ``groute``, ``route`` and ``final``
(``make tc_cluster-final``), on commit 97f2fcf, with
the slice's views and GDS from the routed slice of commit 5ae5233. The picture
``make tc_cluster-route-picture`` drew of this run has since been drawn again
from ``cluster-route-shrink``. Each stage
ran on six threads. Timing is at SS and FF with 5% derates and propagated
clocks, on estimated wires up to the global routes and on extracted ones after
detailed routing. The slices are timed by their views throughout.

======  ======  ===  =========  =======  =========  ===  ======  =======  ====  ======
stage   WNS SS  TNS  hold SS    hold FF  overflow   DRC  cells   area     time  memory
======  ======  ===  =========  =======  =========  ===  ======  =======  ====  ======
place   +54.1   0    -6.6 (1)                            11,653  1,958.2  3 s   0.4 GB
clock   -20.6   -57  -89.8 (2)                           11,912  2,046.8  5 s   0.5 GB
repair  +29.5   0    +49.4      +12.1                    16,932  2,418.8  11 s  0.8 GB
groute  +30.0   0    +33.3      +4.9     7 / 5 (3)       17,405  2,475.2  7 s   1.2 GB
route   +53.0   0    +51.3      +17.5               0    17,405  2,475.2  8 s   1.3 GB
final   +53.0   0    +51.3      +17.5               0    17,405  2,475.2  5 s   1.1 GB
======  ======  ===  =========  =======  =========  ===  ======  =======  ====  ======

Slacks are in ps, areas in um2 of standard cells. Cells leave out fill and
taps, and hold the 3,820 port buffers from the repair stage on. (1) ideal
clocks. (2) before repair, one corner. (3) gcell edges over the adjusted
capacity after the first routes and after the incremental routes, every one
with free tracks; the first routes read -47.1 ps before repair on them. The
KLayout merge took 10 s. Synthesis and the floorplan take a second each.

The die grew from 203.636 to 206.606 um in height (4.05 to 1) for a band of
six rows between the slices and the north edge, which holds the north port
buffers. SLVT holds 328 cells (1.9%), the clock tree's buffers and the clock
gates that the tree builder resized. The router's checker found no violation
after the fourth pass, and the antenna check has no rules to apply.

The worst setup paths at SS run from the L2 fill port into the fill input
register at the east end, through the hold cells that the port's 0 ps minimum
delay asks for there. The register is clocked early in its leaf (441.0 ps
early at SS, against 503.1 ps late at the reference register of the port
budgets):

::

  l2_fill_data[223] -> u_fill_broadcast.input_data_q[223]   +53.0 ps
  l2_fill_data[212] -> u_fill_broadcast.input_data_q[212]   +53.2 ps

The worst hold at FF is on a step of the spine's scan chains, from
``scan_in[48]`` into ``gen_skid[0].u_miss_skid.spare_data_q[16]``, +17.5 ps.

Clock structure
---------------

``flow/tc_cluster/clock.tcl`` builds the plan's clock by query. A root buffer
(BUFx24, SLVT) stands 2 um east of the clk pin at the southwest corner. It
drives a trunk of three 137 um segments with a repeater after each, along the
middle of the strip to its centre, and a balanced binary tree from there: the
centre buffer drives 209 um to the middle of each half, those drive 104 um to
the middle of each pair of slices, and those drive 52 um and 9 um up to a
leaf buffer (BUFx16f) under each slice's clock pin. Every branch from the
corner to a leaf buffer is therefore alike, about 784 um of wire, almost all
of it on M6. These nets are fixed, routed on M6 and M7 with a rule of 0.16 um
width and double spacing, and kept from repair.

Each spine register and clock gate joins the leaf of the nearest slice, a
clock gate by the middle of the flops that it drives, where it is moved first.
The tree builder then runs twice with ``-clk_nets``: first on the 69 gated
nets, then on the eight leaf nets, whose sinks are the slice's clock pin (with
the insertion delay of its view) and the spine's gates and flops. The second
call counts the gated trees below each gate, so a leaf's spine registers come
out about as late as the slice's own. Leaf 4 holds no spine register; leaf 7
holds 1,366 (merge table, L2 ports, fill input).

Arrivals on the extracted layout, as the mean of early and late; a slice's
registers are its clock pin plus the mean of min and max_clock_tree_path of
its view (about 186 ps at SS and 124 ps at FF):

=====  ==========  ===============  ===============================
leaf   slice pin   slice registers  spine registers (count, range)
=====  ==========  ===============  ===============================
0      265.0       450.7
1      265.6       451.5            423, 419.5 to 433.3
2      265.4       451.2            95, 473.9 to 478.1
3      265.3       451.2            462, 468.4 to 480.6
4      263.5       449.2
5      264.3       450.2            192, 470.5 to 477.6
6      262.3       448.2            623, 440.9 to 451.2
7      262.3       448.2            1,366, 459.1 to 475.7
=====  ==========  ===============  ===============================

All at SS in ps. Across both levels the means spread over 61.0 ps at SS and
42.7 ps at FF, and the latest late arrival is 512.0 ps at SS, on a spine flop
under leaf 3 (340.0 ps at FF). The slice pins see 262.3 to 265.6 ps at SS and
178.1 to 180.8 ps at FF. The spine's flops under leaf 1 (the west fill
stage and the miss skid buffers of slices 0 and 1) come about 26 ps before
their slice's registers, and those under leaves 2, 3, 5 and 7 about 22 to
25 ps after.

Sign-off's extraction gives the wide trunk wires about 3.6 times the
resistance that the flow's gives them (1,835 against 511 ohm on one 137 um
segment), and less capacitance. Read with sign-off's parasitics (its SS and
FF SPEF files, into the same report), the slice pins see 300.0 to 302.9 ps
at SS and 225.2 to 227.5 ps at FF, the skew is 65.1 ps at SS and 45.6 ps at
FF, and the latest late arrival is 555.3 ps at SS. That is inside the 600 ps
and 100 ps limits, and the slice pins stay inside the plan's 330 ps.

Hold
----

Repair at SS and FF keeps 20 ps in hand and added 1,625 hold cells on 795
ends: 256 on the L2 fill inputs into the fill input register, 176 on the miss
ports from the slices into their skid buffers, 269 on scan steps between
leaves and 94 on other paths of the spine. The paths between the spine and
the slices meet hold with the real arrivals on the final layout:

============================  =======  ======
path                          SS       FF
============================  =======  ======
spine to slice, fill bus      +124.0   +51.4
spine to slice, miss_ready    +189.9   +82.9
slice to spine, miss port     +86.7    +42.6
north inputs into the slices  +94.8    +23.0
============================  =======  ======

Sign-off
--------

``signoff run signoff/tc_cluster.toml --only slack,clocks,electrical -j 6`` on
build/tc_cluster/final.def:

::

  PASS  electrical   13 of 13 items passed, 91 s
  PASS  slack        36 of 36 items passed, 91 s
  PASS  clocks       10 of 10 items passed, 389 s
  figures: period_ns=1 setup_slack_ns=0.060461 hold_slack_ns=0.008092
  SIGNOFF PARTIAL tc_cluster (not signed off): 3 passed

Its setup slack at SS is 60.5 ps (the flow read 53.0 ps), on the same L2 fill
paths, and its worst hold is 8.1 ps at FF on ``scan_in[48]`` into the spine's
first scan flop (the flow read 17.5 ps on that flop); hold at TT is 21.1 ps.
Its clock figures count the spine's own registers: a mean latency of 498.8 ps
at SS, 402.5 ps at TT and 351.8 ps at FF, skew 65.1 ps, port skew 33.4 ps, and
the largest clock slew 27.8 ps at TT against 60 ps. The slices are timed by
their views, so these checks hold the spine's paths to and from them, not the
paths inside them.

What failed and what changed
----------------------------

=========================  ========  ======  ======  ======  ======
run                        1         2       3       4       5
=========================  ========  ======  ======  ======  ======
north port buffers         none      BUFx2   HB1     HB1     HB2
cures against crosstalk    on        off     off     off     off
hold margin (ps)           10        10      10      20      20
cells                      15,689    16,898  16,950  17,449  17,405
WNS SS, flow (ps)          +77.8     +48.9   +52.1   +51.2   +53.0
hold FF, flow (ps)         -11.1     +7.5    +9.1    +13.4   +17.5
sign-off electrical        3 failed  pass    pass    pass    pass
sign-off hold FF (ps)      pass (4)  -2.3    -1.1    +0.9    +8.1
=========================  ========  ======  ======  ======  ======

(4) with the trunk's parasitics lost, see below.

- A first tree from one call of the tree builder on the leaf nets and the
  gated nets together balanced the clock gates, not the flops behind them:
  the fill stages' flops came 300 ps after the slices' registers (755 ps of
  insertion). Building the gated trees first, with the clock gates moved to
  the middle of their flops, brought the spread to 60 ps.
- At twice the least width (0.064 um) the router kept the trunk at the least
  width, without the rule: M6 and M7 take only the widths of their
  table. The rule is now 0.16 um wide there with double spacing, and 30 um of
  the trunk's wire stays tapered at the buffers' pins.
- The trunk's nets first had their buffers' names. Sign-off's SPEF reader took
  ``clock_trunk_1:49`` for a pin of the instance of that name, dropped the
  nodes (STA-1652), and timed the tree with almost no wire: the slice pins
  came about 130 ps early at FF. The nets are now ``clock_net_*``.
- Sign-off failed ``port_buffers`` on 3,751 ports wired straight to slice
  pins, and the clock slew on ``u_slice1/scan_en`` (301 ps against the view's
  276 ps). Every port that meets a slice now gets a buffer over or under its
  pin, the north ones in the new band, which stays blocked for placement
  until then. Each slice's ``scan_en`` pin gets a buffer of its own under it.
- Repair on the global routes put 2,227 buffers on the fill bus for sharper
  edges into and over the slices, against crosstalk, which no limit asks for;
  without them slack was the same within 1 ps. The router's stages now ask
  for ``quiet_blocks`` (a setting in the make include).
- With plain buffers, sign-off's hold at FF failed by 2.3 ps on 19 north
  inputs: the slices ask 94 ps of hold behind their clock pin, and the derates
  on this level's longer clock paths take more than the margin that the slice
  keeps. The north inputs' port buffers became HB1xp67 delay cells. Then
  ``scan_in[49]`` into the spine's first scan flop failed by 1.1 ps at
  sign-off, where the flow read +9.1 ps: the two extractions disagree by up
  to 12 ps on paths between branches of the tree, so hold now keeps 20 ps in
  hand, for 499 more cells. The north inputs, which repair does not reach,
  then passed by 0.9 ps, so their port buffers are now HB2xp67: +10.6 ps of
  hold on them at sign-off, and +99.7 ps of setup at SS in the flow.

Not checked
-----------

The slices are timed by their Liberty views; flat timing across both levels
with the slices' own parasitics was not run. The platform has no antenna rules
and no diode cell, so no antenna check or repair runs, and it has no metal
fill. The SRAMs have no layout in the platform and stay empty cells in the
GDS, as in the slice's. The merge keeps the slice's copies of the standard
cells beside the platform's, renamed with a ``$1`` suffix (129 cells). Drc,
lvs, routing, power and ir of the sign-off command were not run on this
layout, nor equivalence of the routed netlist. Sign-off's configuration names
the slice's GDS as build/tc_slice/tc_slice.gds, which the slice's flow does
not write (it writes final.gds); the checks run here do not read it.
