================================================
The square cluster, from synthesis to routed GDS
================================================

The square cluster was built with ``make tc_cluster_square-final``, eight
threads, about a minute a run on the changed slice's views. There were six
runs. Runs 1 to 3 ran on the working tree before commit 47a6ee8, run 4 is
that commit, run 5 is commit 9a40e93 and run 6 is commit 6b43ad1, the
layout of release 1.2. Each was judged at placement and global routing by
the flow's reports, on the final layout by flat timing (``make flat-timing
flat-clock`` with the square's files, later ``make flat-square``), and from
run 3 on by sign-off's ``--only`` checks. Runs 4 and 5 also had whole
sign-off runs; the first was stopped (see below) and the second passed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, hold at final (ps)
     - global routes over the adjusted capacity
     - finding
   * - 1
     - first floorplan, east column 10.8 um
     - not routed
     - 435 gcell edges, none short of tracks; tightest 115%
     - east column too crowded
   * - 2
     - east column 16.2 um
     - not routed
     - 201 gcell edges; tightest 112%
     - return outputs miss hold at FF
   * - 3
     - HB1xp67 cells on the return and ready outputs
     - +84.5, +13.0
     - 415 gcell edges after repair; tightest 114%
     - ``l2_req_ready`` without a port buffer
   * - 4
     - port nets kept out of repair
     - +68.2, +12.6
     - 177 gcell edges
     - scan enable slew 336 ps
   * - 5
     - scan enable tree counts slice loads at their pins
     - +82.4, +17.1
     - 169 gcell edges, none short of tracks; tightest 113%
     - SIGNOFF PASS; VSS drop 1.33% against VDD's 1.08%
   * - 6
     - M6 slice straps symmetric about each slice's middle
     - +82.2, +16.2
     - 320 gcell edges, none short of tracks; tightest 113%
     - VSS 1.04%, VDD 1.08%

Run 1: the first floorplan
--------------------------

The first floorplan followed the plan: two rows of four slices, slice 2c in
R0 north and 2c+1 in MX south, the middle channel of 9.936 um with 28 rows,
and an east column of 10.8 um. The layout tool placed the slices in MX
without complaint once the changed slice's abstract stated ``SYMMETRY X``.
At placement the channel held 1,174 um2 of cells in 3,168 um2 of rows (37%),
column 0 the least (155 um2) and column 3, beside the east column, the most
(381 um2). Setup was +49.3 ps with ideal clocks, worst from a merge-table key
register to the miss root's skid, since the merge table now stands in a
column 10.8 um wide and 120 um tall instead of a wide block.

Global routing left 435 gcell edges over the adjusted capacity (a quarter of
each layer kept back) by 466 tracks, none short of real tracks, with the
tightest place in the east column::

  [INFO GRT-9011] Tightest area (405.8, 125.4) (408.1, 127.7) um: 115% of what detailed routing can fill; 0.1% of the die is above 100%.

The east column carries the 329 L2 pins on its east edge, the merge table
and the fill input, and the fill bus leaves it westward. Fix: the east column
is 16.2 um wide, which makes the die 421.200 um wide (157,576 um2).

Run 2: the return outputs' hold
-------------------------------

With the wider column global routing left 201 edges over, the tightest at
the channel's east end (112%), and setup met. Hold at FF failed on the
return outputs by up to 6.6 ps::

  ret_data[147] (output)                316.55  309.92   -6.63 (VIOLATED)

The port budgets count from the spine's mean clock arrival. In the square the
slices' clock pins are reached by about 354 um of wire, half the strip's, so
the registers that drive ``ret_*`` are clocked earlier against that mean and
their outputs reach the port sooner. The ports' nets keep out of repair, so
only the port cell can add delay. Fix: request and return outputs take the
HB1xp67 delay cell as their port cell (``port_output_cell``); the strip keeps
its buffers.

Run 3: a port with a gate ahead of its buffer
---------------------------------------------

The routed layout met the flow's timing with +84.5 ps of setup and +13.0 ps
of hold, and flat timing met every mode and corner (func SS +43.0 ps setup,
+33.2 ps hold; insertion 469.0 ps; skew 85.9 ps at SS and 60.7 ps at FF).
Sign-off's ``slack`` passed (+87.6 ps, +18.0 ps), and ``electrical`` failed
one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_req_ready

Setup repair after the clock tree had reshaped the logic behind
``l2_req_ready`` and tied two new gates (``remap6444``, ``remap6566``) to the
port ahead of its buffer. Fix: in the square the net between every port and
its buffer keeps out of repair (``keep_port_nets``).

Run 4: the scan enable tree
---------------------------

A whole sign-off run of this layout was stopped after 2 minutes, because a
change to the stage stamps rebuilt the layout's files while the run read
them. The rebuilt files had the same content apart from the GDS header's
date. Before the stop, ``electrical`` failed on slew in both modes::

  fail slew/shift/SS: 6 pins over; worst scan_en_slice6063/A 0.3364 ns (at most 0.32), u_spine.u_fill_broadcast.u_stage1.out_select[5]$_DFF_P_/SE 0.335 ns (at most 0.32)

The flow's own checks do not see this, because ``scan_en`` is held by case
analysis in the functional constraints that the flow times. The scan enable
tree groups its loads by place, and counted each slice at its centre, 88 um
over the slice from its ``scan_en`` pin. The tree buffer of slice 6's group
was legalized far from the pin, and the buffer at the pin saw the long wire.
The tree's upper nets also run across the die. Fix: the tree counts a
hardened block's load at its pin (``scan_enable_block_pins``, which the strip
leaves off), and the tree buffers that drive other tree buffers take
BUFx12f, as in the 1.1 GHz grade. The stage stamps now take only the
square's settings and stage scripts, so that a report script beside them
starts no stage.

Run 5: the first whole sign-off run
-----------------------------------

The final layout has 17,238 cells of its own (15,868 RVT, 980 LVT, 390 SLVT),
2,466.7 um2, with 0 routing violations. The flow's timing gives +82.4 ps of
setup at SS and +17.1 ps of hold at FF. The release 1.0 and 1.1 layouts
rebuilt with the shared scripts are equal to release 1.1's build (DEF and
netlist, ``cmp``). A whole sign-off run (``signoff run
signoff/tc_cluster_square.toml -j 8 --record``, 28 minutes) passed::

  SIGNOFF PASS tc_cluster_square: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with +78.5 ps of setup and +16.8 ps of hold, 340.7 mW, 0 DRC violations, a
port skew of 23.1 ps and a clock latency of 428.2 ps at SS, and a static drop
of 1.08% on VDD and 1.33% on VSS. The rails' drops at each slice's feed
point, in mV (sign-off's ``ir/NET.voltage.csv``):

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - VDD, run 5
     - 4.97
     - 4.98
     - 6.33
     - 6.35
     - 7.08
     - 7.10
     - 7.50
     - 7.53
   * - VSS, run 5
     - 8.01
     - 7.76
     - 7.43
     - 7.20
     - 8.76
     - 8.49
     - 9.31
     - 9.02
   * - VDD, run 6
     - 4.94
     - 5.00
     - 6.29
     - 6.37
     - 7.03
     - 7.13
     - 7.45
     - 7.56
   * - VSS, run 6
     - 5.72
     - 5.65
     - 5.00
     - 4.94
     - 6.63
     - 6.54
     - 7.28
     - 7.17

Sign-off feeds each slice's current at one point per rail, on the slice's
middle supply pins at the slice's middle height (93.798 um in the south row,
280.314 um in the north row). The M6 straps over the slices had been meant
to stand 0.192 um either side of that height, but pdngen counts a grid's
offset to the centre of the first strap of a pair, which it gives to VSS, so
VDD stood 0.048 um above the middle and VSS 0.336 um below it, in both rows
alike. VSS's current then ran further along the slice's 0.12 um M5 pin, and
every slice read 1.5 to 3.0 mV more on VSS, as the strip's VSS did against
its M6 strap phase.

Run 6: symmetric straps
-----------------------

Fix: the offset now places the VSS strap's centre 0.192 um below the middle
and VDD 0.192 um above it (``flow/tc_cluster_square/pdn.tcl``). Placement and
the clock tree are those of run 5; global routing and repair changed a
little with the straps. The final layout has 17,006 cells of its own,
2,447.2 um2, 0 routing violations, +82.2 ps of setup at SS and +16.2 ps of
hold at FF in the flow. Sign-off's ``placement``, ``routing``, ``power``,
``ir``, ``slack``, ``electrical`` and ``clocks`` passed on it (``--only``,
with ``--record``): +75.9 ps of setup, +15.8 ps of hold, 340.6 mW, and a
static drop of 1.08% on VDD and 1.04% on VSS. At every slice the two rails
now read within 1.5 mV of each other, and VSS is the lower in six of the
eight. What is left differs in sign between columns and was not traced
further. Both rails are within the cluster's 1.5%. ``make flat-square``
on this layout meets flat timing in both modes at SS and FF (setup
+41.2 ps, hold +8.3 ps at FF), with 468.0 ps of insertion delay and
86.7 ps of skew at SS.

The figures below are of run 6.

At placement the channel held 1,160 um2 of cells in 3,168 um2 of rows (37%);
by column 152, 330, 285 and 394 um2 in 771 um2 of rows each, at most 51%
(review finding S2, target at most 70%). The square's floorplan check
counts 1,361.2 um2 of cells in 3,035.7 um2 of rows (44.8%, rows less taps)
on the final layout, after the clock tree, repair and hold cells.

Global routing, before and after repair on the routes::

  [INFO GRT-9010] 186 gcell edges exceed the adjusted capacity by 195 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (400.1, 184.7) (402.4, 187.0) um: 113% of what detailed routing can fill; 0.1% of the die is above 100%.
  [INFO GRT-9010] 320 gcell edges exceed the adjusted capacity by 335 tracks; all have free tracks.

The tightest place is where the channel meets the east column. The horizontal
signal wires that cross cuts of the routed layout, by layer, against the
tracks of each band (``flow/channel_tracks.py``, review finding S1; the
slice ends are the 20 um that the M6 straps leave free)::

   cut x um band               M2 used/tracks   M4 used/tracks   M6 used/tracks
    101.736 south slice end        0/555           10/416           24/312
    101.736 channel               45/276          137/207          108/155
    101.736 north slice end        0/555            7/416           12/312
    203.688 south slice end        0/555           17/416           20/312
    203.688 channel               64/276          128/207          104/155
    203.688 north slice end        0/555            3/416            8/312
    305.640 south slice end        1/555           21/416           29/312
    305.640 channel               52/276          129/207          109/155
    305.640 north slice end        3/555           25/416           41/312
    403.164 south slice end        6/555           78/416          110/312
    403.164 channel              161/276          123/207           90/155
    403.164 north slice end        3/555           72/416          106/312

Cuts at 101.736, 203.688 and 305.640 um are the channels between the
columns, and 403.164 um the gap before the east column. Between columns the
channel's M4 and M6 are 60 to 70% taken and the slice ends on M6 under 15%,
so the fill bus fits with room. At the east column the slice ends carry
about 215 wires on M6 and 150 on M4, which is where the global routes were
tightest.

Hold at FF with the 5% derates on the two classes of review finding S3
(``make tc_cluster_square-hold-classes``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - path
     - first clock tree
     - final
   * - fill stage 0 to slices 6 and 7 (column 3)
     - +99.1, +99.9
     - +99.7, +100.4
   * - fill stage 1 to slices 4 and 5 (column 2)
     - +110.5, +110.0
     - +114.5, +114.1
   * - fill stage 2 to slices 2 and 3 (column 1)
     - +123.1, +122.5
     - +124.9, +124.3
   * - fill stage 3 to slices 0 and 1 (column 0)
     - +115.1, +114.6
     - +117.6, +117.2
   * - fill stage 1 (column 2) to fill stage 2 (column 1)
     - -24.0
     - +27.8

The fill stages meet hold into their slices with about 100 ps to spare: the
spine's flops of a column hang off the column's tap behind local trees
balanced to the slices' own registers, so they launch well after the slices'
clock pins, whose views ask about 70 ps of hold at FF. The bus between
columns 1 and 2 missed by 24.0 ps at the first tree, where the two columns'
local trees part at the trunk's middle, and hold repair closed it.

Picture
-------

.. image:: ../doc/images/tc_cluster_square_route.png
   :width: 400

The routed square cluster of run 6 (``make tc_cluster_square-route-picture``):
slices 0, 2, 4 and 6 in the north row, their mirrored neighbours in the south
row, the spine in the middle channel and the east column under the L2 pins.
