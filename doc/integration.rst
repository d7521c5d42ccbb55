=================================
Honeyberry-TC integration notes
=================================

Honeyberry-TC is delivered as one hardened block, ``tc_cluster``, for each of
the GPU's twelve clusters. It contains eight copies of one hardened slice,
``tc_slice``, and the spine. The block is built in ASAP7 for 1.0 GHz and routes
up to M7. The ports, their formats, the transfers and the rules wherever
requests meet are in ``interface.rst``, and the design in
``specification.rst``.

The block comes in two versions with the same outline and pins: the signed-off
design, and the design after the clamp-to-border change, which was made as an
ECO on the frozen layouts. Both are handed off, and the chip can take either.
The sections below hold for both unless `The two versions`_ says otherwise.
A second product runs the block at 1.1 GHz in the same place, and
`The 1.1 GHz grade`_ gives how it differs. A second GPU takes the version
after the change on a square outline, which `The square cluster`_ describes.
A low-power version of the version after the change takes the same place at
1.0 GHz, and `The low-power version`_ gives how it differs.

Placement and pins
==================

The block is a strip of 815.184 x 206.606 um. Its eight slices, each
92.016 x 176.580 um, stand in one row under the north edge with channels of
9.936 um between them, and the spine runs along the south edge. These are the
frozen outlines (``runs/slice-route-shrink.rst`` and
``runs/cluster-route-shrink.rst``).

The north edge faces the SM array and carries the request and return ports of
the eight texture units. The south edge faces the L2 crossbar and carries the
L2 ports at the east end, the clock, reset and the spine's scan ports at the
west end, and each slice's scan ports below that slice. Every signal pin is on
M5.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - edge
     - ports
     - order
   * - north
     - ``req_*``, ``ret_*`` of every slice
     - each pin straight above its slice pin; slices 0 to 7 from west to east,
       and inside a slice ``req_valid``, ``req_ready``, ``req_data``,
       ``ret_credit``, ``ret_valid``, ``ret_data``, lowest bit first
   * - south, west end
     - ``clk``, then ``rst_n``, ``scan_en``, ``scan_in[48]``,
       ``scan_out[48]``, ``scan_in[49]``, ``scan_out[49]``
     - ``clk`` 1.5 um from the southwest corner, the others from about 3.0 um
       on, 0.192 um apart
   * - south, under each slice
     - ``scan_in`` and ``scan_out`` bits 6k to 6k+5 of slice k
     - each pin straight below its slice pin, ``scan_in`` under the west end
       of the slice's pins and ``scan_out`` under the east end, lowest bit
       first
   * - south, east end
     - ``l2_req_valid``, ``l2_req_ready``, ``l2_req_data``,
       ``l2_fill_valid``, ``l2_fill_kind``, ``l2_fill_id``, ``l2_fill_data``
     - in that order from east to west, starting 3.0 um from the southeast
       corner, 0.192 um apart and clear of slice 7's scan pins, lowest bit
       first

The exact positions are those of the hand-off LEF and of the pin order file
(``tc_cluster_pins.txt``), which lists all 4,168 signal pins by edge.

Clock and reset
===============

``clk`` comes from the GPU's clock spine at the southwest corner and is the
only clock. L2 and the texture units must be synchronous to it. The block's
insertion delay from its ``clk`` pin is at most 600 ps at the slow corner, and
its skew at most 100 ps. The flat clock check (``make flat``) reads the
parasitics of both levels' sign-off runs. On the frozen design's layouts of
commit 433be0a it gives an insertion delay of 557.8 ps and a skew of 50.8 ps
at SS, and 394.6 ps and 38.7 ps at FF, over all 62,993 registers
(``runs/make-signoff-relayout.rst``). The cluster's timing views carry the
tree as the clock pin's clock tree path, and the chip's clock tree should
balance ``clk`` against that. The views are written on the flow's own
parasitics, which give the wide trunk wires less resistance than sign-off's:
on the same layouts the flow's figures are 524.8 ps and 48.5 ps at SS and
349.1 ps and 37.2 ps at FF (``make flat-clock-flow``), so the views' latency
is about 33 ps short of sign-off's at SS and 45 ps at FF, and the slices'
registers are reached 27 to 29 ps later at SS than the flow's parasitics
say. A chip that balances against the views should allow that difference.
In scan shift the clock runs at 100 MHz with ``scan_en`` high.

A slice alone takes its clock at ``clk`` in the middle of its south edge
(45.948 um from its west edge). The frozen slice's views give 164.8 to
198.3 ps at SS and 105.7 to 133.4 ps at FF from that pin to its registers,
also at zero input slew.

``rst_n`` is active low and synchronous to ``clk``. It must be driven from a
register on the clock spine and held low for at least 1,600 cycles, for the
cluster and for a slice alone. The block registers it four times before its
slices leave reset, so the first request is taken four cycles after ``rst_n``
is sampled high. The length covers L2's longest completion time of 1,000
cycles, 16 queued fills of 32 beats on the one fill bus and the reset
pipeline, as the specification derives it.

Supplies and IR drop
====================

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal, and no power
domains. Its supply pins are the M7 straps on a 5.4 um pitch across the whole
strip (150 ``VDD`` and 151 ``VSS`` shapes in the LEF). The chip grid must land
on every one of them. A slice alone has its supply pins on its M5 straps
(33 shapes each), on which the cluster's M6 straps land.

The specification allows a static drop of 2% per rail. The drops of the two
levels add, so the limit is shared out: 0.5% to the slice, from its straps to
its cells and SRAMs, and 1.5% to the cluster, from its M7 pins to the slice
straps and the spine's cells. Sign-off states a drop as a share of the nominal
0.7 V, so the shares are 3.5 mV and 10.5 mV, and the 2% is 14 mV per rail. The
chip's own grid must deliver 0.7 V at the block's M7 pins within its own
budget, which these figures leave out. The frozen slice measured 0.29%
(2.06 mV on ``VDD``) in its whole sign-off run
(``runs/signoff-tc_slice-shrink.rst``). The cluster's grid measured 1.00% on
``VDD`` and 1.25% on ``VSS`` on the frozen outline
(``runs/signoff-tc_cluster-shrink.rst``). Neither level has been measured
after the change.

Budgets
=======

The budgets are external delays counted from the mean clock arrival at the
block's port registers, at the slow corner, with minimum delays of 0 ps. They
are the specification's targets. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (1.0 GHz)
     - ``shift`` (100 MHz)
   * - ``req_*``, ``ret_*``
     - 400 ps
     - 4.0 ns
   * - ``l2_*``
     - 550 ps
     - 4.0 ns
   * - ``rst_n``, ``scan_*``
     - 400 ps
     - 4.0 ns

The setup uncertainty is 30 ps and the hold uncertainty 8 ps. In the hand-off,
``tc_cluster_budgets_func.sdc`` and ``tc_cluster_budgets_shift.sdc`` give every
port delay as the timer resolves it on the routed layout, counted from the
register whose clock arrival is nearest that mean. The chip's timing of the
block's ports should start from those files.

The slice's own budgets are the cluster's share of every path through each
port group, read off the flat timing of the clusters that the slice goes into
(the specification's "Slice port budgets"). For the frozen and the changed
slice they are 555 ps on the north inputs, 515 ps on the north outputs,
445 ps on the fill control, 665 ps on the fill payload, 475 ps on
``miss_ready`` and ``rst_n``, and 300 ps on ``miss_valid`` and ``miss_key``.
A slice closed to them meets timing in the strip and in the square, so the
slice's sign-off protects the cluster at its ports. Hold across the slice
boundary is checked in flat timing, not by these budgets.

Scan
====

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test
enable. In ``shift`` mode ``scan_en`` is high and the clock runs at 100 MHz.
In ``func`` mode ``scan_en`` must be held low. The cluster has 50 chains on
``scan_in[49:0]`` and ``scan_out[49:0]``. Bits 6k to 6k+5 are the six chains
of slice k, and bits 48 and 49 the spine's. Every chain is stitched so that
``scan_out`` repeats the value shifted into ``scan_in``, although each scan
flop inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops, frozen
     - flops, after the change
   * - slice k, six chains
     - ``scan_in`` and ``scan_out`` bits 6k to 6k+5
     - 1,246 or 1,247 each, 7,479 a slice
     - 1,246 to 1,405 each, 7,799 a slice
   * - spine, two chains
     - bits 48 and 49
     - 1,548 and 1,613
     - the same

The lengths are those of the floorplan checks on the final layouts in
``make flat`` and ``make flat-eco``. A chain holds at most 2,000 flops. The
chip's test controller should shift at least as many cycles as the longest
chain.

Requirements on the neighbours
==============================

The full list is at the end of ``interface.rst``. In short:

- L2 delivers the last beat of every accepted request within 1,000 cycles, in
  order and without interleaving, and answers every request exactly once.
- L2 sends no configuration packet while ``rst_n`` is low or in the first three
  cycles after it is sampled high, and sets the volume sizes again after every
  reset.
- The return receiver for each slice buffers 8 beats and returns one credit
  per beat, at most one cycle after it sees the beat for full rate. During
  ``rst_n`` it empties its buffer and drops the credits it owes, and after
  the release it sends no credit for a beat from before the reset, since the
  slice restores all of its credits when reset ends.

The two versions
================

The late change adds clamp-to-border addressing. A texel outside its volume
then takes the volume's 16-bit border value, which a new configuration packet
sets. The frozen version ignores that packet, as it ignores every opcode that
it does not know, and clamps to the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - frozen
     - after the change
   * - configuration opcode 4'h3 (vol = data[6:4], border value = data[23:8])
     - ignored
     - sets the volume's border value, which is 0 after reset
   * - outline, pins, pin order, macros
     - as above
     - the same
   * - slice layout, netlist and parasitics
     - frozen
     - 1,085 cells added and 268 removed, 99.14% of the frozen instances in
       place (at least 97% required)
   * - slice timing views
     - from the frozen slice
     - written again from the changed slice, one corner per session, as the
       frozen ones were
   * - cluster layout
     - frozen
     - the frozen cluster, timed on the changed slice's views and repaired
       only where it missed

The changed slice's abstract has the frozen one's size and every pin with the
same shapes, which ``make tc_slice_eco-lef`` compares. The chip's floorplan
and routing therefore stay as they are, and only the GDS, netlists,
parasitics and timing views are exchanged.

On the changed slice's views the frozen cluster meets setup and hold at SS
and FF and every slew, capacitance and fanout limit, so
``make tc_cluster_eco-final`` leaves it as it is, with a worst setup slack of
+62.9 ps (SS) and a worst hold slack of +13.2 ps (FF) in the flow's timing.
The cluster after the change therefore has the frozen DEF, netlist and
parasitics, and differs only in its GDS, which holds the changed slices, and
in its timing views. Flat timing with every slice on the changed netlist
(``make flat-eco``) meets every mode and corner, with a worst setup slack of
+62.4 ps (``func`` at SS) and a worst hold slack of +10.0 ps (``func`` at
FF). The border registers are the latest registers of the cluster, behind
their clock gates and a clock buffer each: the insertion delay is 544.0 ps
and the skew 83.8 ps at SS (limits 600 ps and 100 ps), against 513.0 ps and
58.9 ps before the change. The changed slice's utilization is 51.9% against
the target of 53%. These figures come from commit 7a956b9
(``runs/slice-eco-first.rst``); the whole sign-off runs of both changed
levels are in ``runs/signoff-eco.rst``.

The change adds 320 flops to each slice, which join four of its chains, so
the slice's chains hold 1,246 to 1,405 flops (7,799 a slice). Its budget
files name another reference register, because the mean clock arrival at
the slice's registers moved, but every port delay is the same.

The 1.1 GHz grade
=================

The 1.1 GHz grade has the function of the version after the change and runs
at 909 ps. Its levels, ``tc_slice_fast`` and ``tc_cluster_fast``, keep the
cell names ``tc_slice`` and ``tc_cluster``. Every standard cell of both levels
is synthesized, placed and routed afresh against 909 ps, and the grade keeps
everything that the chip's floorplan rests on.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - after the change
     - 1.1 GHz grade
   * - function and configuration packets
     - clamp-to-border
     - the same
   * - outline, pins, pin order and ports of both levels
     - as above
     - the same
   * - SRAM places and orientations in the slice
     - the frozen slice's
     - the same
   * - slice places, ``clk`` entry and clock trunk in the cluster
     - as above
     - the same
   * - clock in ``func``
     - 1.0 GHz (1,000 ps)
     - 1.1 GHz (909 ps)
   * - clock in ``shift``
     - 100 MHz
     - the same
   * - ``req_*``, ``ret_*``, ``rst_n``, ``scan_*`` in ``func``
     - 400 ps
     - 364 ps
   * - ``l2_*`` in ``func``
     - 550 ps
     - 500 ps
   * - every port in ``shift``
     - 4.0 ns
     - the same
   * - layouts, netlists, parasitics and timing views
     - the ECO on the frozen slice, the frozen cluster
     - built anew against 909 ps

The cluster's budgets keep their share of the period, 40% on the request,
return, reset and scan ports and 55% on the L2 ports. Uncertainty, drivers
and loads are as in `Budgets`_. The chip's floorplan and its routing to the
block's pins stay as they are, and every other view is exchanged together.
The clock trees under the trunk are built again, so the chip's clock tree
should balance ``clk`` against the clock tree path in the grade's own timing
views. The scan chains are stitched again in the new layouts, so
their lengths are those of the grade's netlists, each at most 2,000 flops.
Each SRAM is taken at 1.32 mW in the grade's IR drop analysis, the 1.2 mW of
release 1.0 scaled with the clock, and the shares of 0.5% and 1.5% stay.

The slice's own budgets, for integration of the slice alone, are derived in
the specification ("Slice budgets of the grade") from the flat paths of the
version after the change. They count from the mean clock arrival at the
slice's registers, with minimum delays of 0 ps, and hold across the slice
boundary is again checked in flat timing.

.. list-table::
   :header-rows: 1

   * - slice ports
     - ``func`` (909 ps)
     - ``shift``
   * - ``req_valid``, ``req_data``, ``ret_credit``
     - 520 ps
     - 520 ps
   * - ``req_ready``, ``ret_valid``, ``ret_data``
     - 450 ps
     - 450 ps
   * - ``fill_valid``, ``fill_sel``, ``fill_kind``
     - 440 ps
     - 440 ps
   * - ``fill_key``, ``fill_beat``, ``fill_data``
     - 665 ps
     - 665 ps
   * - ``miss_ready``, ``rst_n``
     - 470 ps
     - 470 ps
   * - ``miss_valid``, ``miss_key``
     - 295 ps
     - 295 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 364 ps
     - 4.0 ns

The square cluster
==================

A second GPU places the texture cache between two SM arrays, one to the north
and one to the south, with the L2 crossbar to the east. For it the block comes
as ``tc_cluster_square``, which has the function, ports, constraints and
budgets of the version after the change at 1.0 GHz and keeps the cell name
``tc_cluster``. Its eight slices are the changed slice's signed-off layout
and views, placed without change. Only the top level is new: outline, slice
places, pins, spine placement, power grid and clock tree. The square is
signed off in release 1.2. Its figures below come from its routed layout
(``make tc_cluster_square-final``) and its pin order file
(``make handoff-square-tc_cluster``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - strip, after the change
     - square
   * - outline
     - 815.184 x 206.606 um
     - 421.200 x 374.112 um (157,576 um2)
   * - slices
     - one row under the north edge, all in R0
     - two rows of four facing a middle channel, the south row mirrored
   * - spine
     - a strip along the south edge
     - the middle channel (9.936 um) and an east column under the L2 pins,
       in the 18.576 um east of the slices
   * - signal pins
     - north and south edges, all on M5
     - all four edges, M5 on the north and south and M4 on the east and west
   * - ``clk`` entry
     - southwest corner
     - west edge at the middle channel
   * - slice layout, netlist, parasitics and views
     - the changed slice's
     - the same files

Column c (0 to 3, west to east) holds slice 2c in the north row in R0 and
slice 2c+1 in the south row mirrored in X (MX, ``FS`` in the DEF). The mirror
puts a south slice's request and return pins on its south edge and its
spine side, with the clock, reset, fill, miss and scan pins, on its north edge,
so every slice's spine side faces the middle channel. The positions below are
the lower-left corners of the placed slices.

.. list-table::
   :header-rows: 1

   * - column
     - x
     - north row, R0, at y = 192.024 um
     - south row, MX, at y = 5.508 um
   * - 0
     - 4.752 um
     - slice 0
     - slice 1
   * - 1
     - 106.704 um
     - slice 2
     - slice 3
   * - 2
     - 208.656 um
     - slice 4
     - slice 5
   * - 3
     - 310.608 um
     - slice 6
     - slice 7

The square has the strip's 4,168 signal pins: 1,916 on the north edge, 1,916
on the south edge, 329 on the east edge and 7 on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - edge
     - ports
     - order
   * - north
     - ``req_*``, ``ret_*`` and ``scan_in``, ``scan_out`` bits 6k to 6k+5 of
       slices 0, 2, 4 and 6
     - M5, each pin straight above its slice pin, in the strip's order inside
       a slice; ``scan_in`` over the west end of the slice's pins and
       ``scan_out`` over the east end
   * - south
     - the same ports of slices 1, 3, 5 and 7
     - M5, each pin straight below its mirrored slice pin, in the same order
       from west to east as above a north slice
   * - east
     - ``l2_fill_data``, ``l2_fill_id``, ``l2_fill_kind``,
       ``l2_fill_valid``, ``l2_req_data``, ``l2_req_ready``,
       ``l2_req_valid``
     - M4, in that order from south to north, 155.580 to 218.556 um above
       the south edge, 0.192 um apart, lowest bit first
   * - west
     - ``scan_out[48]``, ``scan_in[48]``, ``rst_n``, ``clk``, ``scan_en``,
       ``scan_in[49]``, ``scan_out[49]``
     - M4, in that order from south to north, 0.384 um apart, ``clk`` at
       187.068 um in the middle channel

``clk`` comes from the second GPU's clock spine on the west edge, with
``rst_n`` and ``scan_en`` beside it. A root buffer at the pin drives a trunk
along the middle channel to its middle, and a balanced tree from there drives
one leaf buffer per column in the channel. Each leaf drives the two clock pins
of its column, which face each other across the channel: the north slice's
in the middle of its south edge and the mirrored south slice's in the middle
of its north edge. The spine's flops hang off their column's leaf. The clock
tree path in the square's timing views is its own, and the chip's clock tree
should balance ``clk`` against it, not against the strip's. The insertion
delay and skew limits are those of `Clock and reset`_.

The supply pins are the M7 straps across the whole die, 77 ``VDD`` and 77
``VSS`` shapes, and the chip grid must land on every one of them. The scan
chains keep their ports and bits. The spine's two chains are stitched again in
the square's layout, so their lengths are those of its own netlist.

``make square-slice-views`` checks that the square's stages, its sign-off
configuration and its flat timing read exactly the files in
``build/handoff/eco/tc_slice``, that each slice pin on a net of the routed
square is reached where that hand-off's abstract puts it, in both
orientations, and that the slice cell in the square's GDS is the same as the
hand-off GDS on every layer. ``make square-slice-views-bad`` shows it failing
on an abstract with the clock pin moved to M4.

The fill budget in both clusters
--------------------------------

Both clusters place the same changed slice. Its fill payload budget of
665 ps covers the strip's 661.5 ps, from the broadcast's stage 0 at the east
end to ``u_slice6``, and the square's 650.4 ps, from the broadcast's stage 1
in column 2 through four repeaters to ``u_slice4`` (``make
flat-budgets-eco`` and ``make flat-budgets-square`` on the layouts of commit
bd5ac37). The slice keeps 305 ps from the pin to its register, and a slice
build closed to its budgets can be exchanged in either cluster. Any other
slice build is still timed flat with the cluster it goes into (``make
flat-eco`` for the strip, ``make flat-square`` for the square), and a slice
integrated alone needs its budgets from whatever drives it.

The low-power version
=====================

The low-power version has the function, ports, clock and budgets of the
version after the change, and draws less power: sign-off reads 25.41 mW for
the slice and 216.95 mW for the cluster, against 41.24 and 343.36 mW, at TT
on the workload of the benches (``runs/lp-signoff.rst``). Twelve clusters
then take about 2.6 W. Its levels, ``tc_slice_lp`` and ``tc_cluster_lp``, keep
the cell names ``tc_slice`` and ``tc_cluster``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - after the change
     - low-power version
   * - function, configuration packets, ports and budgets
     - clamp-to-border
     - the same, every port the same in every cycle
   * - outline, pins, pin order, SRAM places, slice places, ``clk`` entry
       and clock trunk
     - as above
     - the same
   * - clock and modes
     - 1.0 GHz, ``func`` and ``shift``
     - the same
   * - power at TT, slice and cluster
     - 41.24 and 343.36 mW
     - 25.41 and 216.95 mW
   * - RTL inside the slice
     - the changed RTL
     - a clock gate in front of each SRAM and on each bank's write data
   * - layouts, netlists, parasitics and timing views
     - the ECO on the frozen slice, the frozen cluster
     - built anew at 1.0 GHz

The chip's floorplan and its routing to the block's pins stay as they are,
and every other view is exchanged together. The clock trees under the trunk
are built again, so the chip's clock tree should balance ``clk`` against the
clock tree path in the version's own timing views. The scan chains are
stitched again, each at most 2,000 flops, and the SRAMs' clock gates pass
the clock in shift with ``scan_en``. The IR drop shares of 0.5% and 1.5%
stay, with each SRAM at 1.2 mW.

Most of the saving rests on the SRAM's model, whose Liberty view charges its
clock energy on every edge whether or not it is enabled. Behind its gate the
SRAM sees only enabled edges, so the version's own figures do not depend on
that. With a compiled SRAM that spends little clock energy while disabled,
the version after the change would itself read about 26.8 mW a slice, and
the low-power version would save about 1.4 mW a slice over it instead of
15.8 (see `Estimates`_).

The spare and metal versions
============================

The spare version is the low-power version with islands of spare cells in
both levels, and the base that later changes are drawn on in metal. Its
ports, budgets, clock, outline, pins and slice places are the low-power
version's, and sign-off reads 25.60 mW for its slice and 217.91 mW for its
cluster (``runs/spare-signoff.rst``). Its views replace the low-power
version's together, as those replaced the changed version's; the clock trees
and scan chains are built again, with the spare flops in the chains (at most
1,309 flops a slice chain and 1,625 in the spine).

The metal version adds the read-sharing control (configuration opcode 4'h4,
``doc/interface.rst``). It was first drawn in the spares of the routed spare
slice; since commit 18312e9 both of its levels are placed and routed afresh from
its patched RTL with the spare version's islands and settings (and, at the
cluster, the half-capacity cluster's settings against hold cells at the L2
fill inputs), so its layouts
and views are its own, with the spare version's outline, pins and slice
places. A driver that leaves opcode 4'h4 alone, or writes data[8] as 0, sees
the spare version's function.

The half-capacity derivative
============================

The derivative (``tc_slice_half``, ``tc_cluster_half``) has the metal
version's function with half the texture cache: each slice has eight
``fakeram7_128x64`` banks and an eight-slot directory, and a pair of samples
that needs more than eight bricks is split at the directory into two passes
(``doc/interface.rst``, Returns). Its ports, port budgets, clock, modes and
scan chains are the other versions', but it is not a drop-in for them: the
cluster is a strip of 704.754 x 177.176 um (3.98:1) with slices of 78.354 x
147.150 um, channels of 9.774 um and its own pin places, so a chip floorplans
it on its own abstract (``build/handoff/half/tc_cluster``). Its slice budgets
are derived from its own cluster's flat paths (the specification's "Slice
port budgets"), and its figures are in the README's targets table.

Hand-off views
==============

``make handoff`` writes the views of both levels in both versions, in the
1.1 GHz grade, in the low-power, spare and metal versions and in the
half-capacity derivative (``build/handoff/half/LEVEL``), and those of the
square cluster. The frozen ones go to
``build/handoff/tc_slice`` and ``build/handoff/tc_cluster``, those after the
change to ``build/handoff/eco/tc_slice`` and ``build/handoff/eco/tc_cluster``,
those of the grade to ``build/handoff/fast/tc_slice`` and
``build/handoff/fast/tc_cluster``, those of the low-power version to
``build/handoff/lp/tc_slice`` and ``build/handoff/lp/tc_cluster``, those of
the spare and metal versions to ``build/handoff/spare/LEVEL`` and
``build/handoff/metal/LEVEL``, and the square's to
``build/handoff/square/tc_cluster``. The square hands off no slice of its own,
because its slices are those of ``build/handoff/eco/tc_slice``. Each folder has a ``MANIFEST.txt`` with the
size and checksum of every file. ``make handoff-eco-tc_cluster`` and its kin
build one folder.

Release 1.0 is commit b1acf37: its views are the ones that ``make handoff``
builds from that commit, and ``make signoff`` builds them on the way to the
sign-off runs of both levels and both versions
(``runs/make-signoff-release.rst``). Commit 433be0a builds the views of all
eight versions the same way, on the layouts with the directory's hold and
the derived slice budgets, but is no release: its ``make signoff`` fails the
changed slice's equivalence (``runs/make-signoff-relayout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout; the cluster's has the slices merged in, and the SRAMs stay
       empty cells of their own name
   * - ``LEVEL.lef``
     - outline, pins and obstructions
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views at the slow (0.63 V, 100 C), typical and fast corners,
       each written in a session with that corner alone
   * - ``LEVEL.v``
     - the routed Verilog netlist
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode (the slice also has
       ``tc_slice_interface.sdc``, which both read)
   * - ``LEVEL_budgets_func.sdc``, ``LEVEL_budgets_shift.sdc``
     - the port budgets of each mode as resolved on the routed layout
   * - ``LEVEL_pins.txt``
     - every pin with its edge, layer and position, from the routed layout

The constraints are the same in both versions, because the change touches no
constraint, and the square and the low-power version take the same. The grade has its own: the slice's ``tc_slice_fast_func.sdc``,
``tc_slice_fast_shift.sdc`` and ``tc_slice_fast_interface.sdc``, and the
cluster's ``tc_cluster_fast_func.sdc`` with the shared
``tc_cluster_shift.sdc``. Its other files carry the level names
``tc_slice`` and ``tc_cluster``. The views come from the layout stages of
``flow/flow.mk``, ``flow/cluster.mk``, ``flow/eco.mk``, ``flow/eco_views.mk``,
``flow/eco_cluster.mk``, ``flow/fast.mk``, ``flow/square.mk`` and
``flow/lp.mk``. ``make handoff`` runs whatever stage of the frozen and the
changed levels is out of date, and takes the layouts and views of the grade,
the low-power version and the square as they are built (for the square,
``make tc_cluster_square-final tc_cluster_square-views``).

Estimates
=========

The SRAM, ``fakeram_256x64``, comes as an abstract LEF and one typical timing
view that serves every corner. Whatever passes through it is therefore an
estimate: the slice's SS and FF views of paths through the SRAMs, flat timing
of those paths (which takes 10% of derate on the SRAM in place of 5%), the
1.2 mW taken for each SRAM in the IR drop analysis, and the power figures.
The SRAM's clock energy, which its view charges on every edge whatever
``ce_in`` is, makes up most of the low-power version's saving, so that saving
is an estimate as well.
The GDS has no layout inside the SRAMs, so DRC and LVS stop at their
boundary.
