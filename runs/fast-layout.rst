===================================================
The 1.1 GHz grade, from synthesis to routed layouts
===================================================

Both levels of the grade were built with ``make tc_cluster_fast-final``
(which builds the grade's slice and its views first), eight threads, each
run about a minute a level: five runs of both levels and two more of the
cluster. Runs 1 to 3 ran on the working tree before commit ccb5f3d, run 4
is that commit, run 5 is commit bf09df7, run 6 the working tree after it,
and run 7 commit c8bd0c6. Each was judged at the flow's final stage,
by sign-off's ``--only slack,clocks,electrical`` on the slice, and by
``make flat-timing`` across both levels with the grade's constraints; runs
4 and 5 by whole sign-off runs of the slice as well.

Run 1: the frozen settings against 909 ps
-----------------------------------------

The first run took the frozen levels' settings unchanged and slice budgets
first estimated from the plan (north 430 ps in and 420 ps out, south
300 ps in and 240 ps out). Synthesis against 909 ps closed every class of
the starting point (``fast-read909``) without an RTL change or SLVT cells
beyond the clock trees: the slice met sign-off's slack check with +45.8 ps
of setup and +7.3 ps of hold, and the cluster met its own timing on the
slice's views.

Flat timing failed at SS by 18.9 ps on ``l2_req_data``::

  func SS: setup wns -18.9 ps tns -35.0 ps (boundary 61.1 ps); hold wns 37.4 ps tns 0.0 ps (boundary 42.9 ps)

     2    3.6   63.5  111.4  608.0 v u_spine.u_l2_req_port.u_skid.out_data_q[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    2.2   48.5   41.6  649.6 ^ _08155_/Y (INVx1_ASAP7_75t_R)
     1    0.4   17.3   39.5  689.1 ^ hold7663/Y (HB1xp67_ASAP7_75t_R)
     1    0.4   15.4   28.6  717.8 ^ hold9356/Y (HB1xp67_ASAP7_75t_R)
     1    0.4   16.1   28.3  746.1 ^ hold9484/Y (HB1xp67_ASAP7_75t_R)
     1    6.3  145.9   87.1  833.1 ^ hold9238/Y (HB1xp67_ASAP7_75t_R)
                            1316.9 ^ u_slice2/u_directory.g_entry[3].u_entry.value[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     -500.0  816.9   output external delay

At the cluster level the same output had +7.1 ps of setup and +87.1 ps of
hold at FF, with four hold cells that its routed layout no longer needs.
The cause is the reference of the port budgets, the register nearest the
mean clock arrival. At the cluster level the slices are macros, so the mean
is that of the spine's registers, and sign-off took a merge-table register
at 1,399.3 ps (late, with uncertainty) as the required edge of this output.
Flat, the slices' registers set the mean, and the required edge was
1,316.9 ps. The spine's flops hang off each slice's leaf branch behind local
trees that the tree builder balances to the slice view's latest register:
by the flat clock report the L2 port's flops come about 40 ps after slice
7's registers, and the spine's mean arrivals reach 481 ps against the
slices' 442 to 462 ps. A port path at the cluster level therefore meets 60
to 80 ps less flat. Fix: the grade's cluster keeps 60 ps of setup margin in repair
after the tree, which covers the flat miss with the cluster's own
slack of at least +7 ps (``flow/tc_cluster_fast/setup.tcl``).

Run 2: budgets derived from the flat paths
------------------------------------------

The slice budgets were then taken from the cluster's share of each port
group on the flat paths of release 1.0's changed version
(``make flat-budgets-eco``), first with one budget of 665 ps for the whole
fill bus. The slice missed by 54.5 ps::

  u_fill_input.u_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)  933.51  987.99  -54.48 (VIOLATED)

The fill's control ports end at the fill input's clock-gate enable, which
is clocked 123 ps before the slice's mean arrival. Their own share at
1.0 GHz is 439.7 ps, while the 661.5 ps of the group came from the payload,
which the spine's broadcast stage at the east end drives to slice 6 through
four repeaters. Fix: the fill bus has two budgets, 440 ps for
``fill_valid``, ``fill_sel`` and ``fill_kind`` and 665 ps for the payload.

Run 3: a port without a buffer
------------------------------

Both levels met the flow's timing and flat timing met every mode and
corner (+17.2 ps setup at SS, +12.8 ps hold at FF). Sign-off failed one
electrical item of the slice::

  FAIL  electrical   12 of 13 items passed, 181 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

The repair stage buffers a port that meets logic and lets registers stand
at a port. ``scan_in[3]`` met a scan flop's test input with no hold cell
in between, where the frozen slice had one by chance. Fix: the grade's
slice buffers every port that meets a register as well
(``flow/tc_slice/setup.tcl``'s ``port_ready_cells``, set in
``flow/tc_slice_fast/setup.tcl``).

Run 4: static drop at the row ends
----------------------------------

Every timing and floorplan check was met, and the slice's first whole
sign-off run failed its static drop and its record, which had no row yet
for the grade::

  FAIL  ir           0 of 2 items passed, 494 s
        fail drop/VDD: 0.50571 % (at most 0.5), 3.54 mV at clkbuf_leaf_71_clk (20.412, 130.95)
        fail drop/VSS: 0.52971 % (at most 0.5), 3.71 mV at clkbuf_leaf_84_clk (71.604, 130.68)

Both points are SRAM clock leaves, each a ``BUFx12f`` SLVT buffer that
drives one SRAM's clock pin. The rows beside an SRAM column end in its halo,
where the M5 straps above meet no rail; the first strap over the west rows
stands 3.8 um in from their ends, over the east rows 5.3 um. Six of the
eight SRAM leaves stood at row ends (release 1.0's stood 3 to 6 um in, by
the placement's choice), so their current ran along the M1 and M2 rails.
The slice's power rose from 41.2 to 45.5 mW with the clock, and its drop
from 0.29% to 0.53%. Fix: the clock stage moves each SRAM leaf buffer over
the first strap inside its row before legalization
(``flow/tc_slice/sram_clock.tcl``)::

  clock: SRAM clock leaves moved off the row ends: clkbuf_leaf_71_clk 3.328 um, clkbuf_leaf_64_clk 3.166 um,
  clkbuf_leaf_48_clk 3.328 um, clkbuf_leaf_84_clk -4.664 um, clkbuf_leaf_73_clk -4.448 um, clkbuf_leaf_54_clk -4.286 um

Run 5
-----

Sign-off's ``--only slack,electrical,power,ir`` on the slice::

  drop/VDD: 0.32657 % (at most 0.5), 2.29 mV at hold3150 (71.874, 29.97)
  drop/VSS: 0.37329 % (at most 0.5), 2.61 mV at hold1956 (71.928, 30.24)


.. list-table::
   :header-rows: 1

   * - run
     - slice setup, hold (flow)
     - cluster setup, hold (flow)
     - flat setup (SS), hold (FF)
     - result
   * - 1
     - +32.7, +7.9 ps
     - +7.1, +14.5 ps
     - -18.9, +10.2 ps
     - flat miss on the L2 outputs
   * - 2
     - -54.5, +9.7 ps
     - not built
     -
     - fill control into a clock gate
   * - 3
     - +19.9, +5.0 ps
     - +9.1, +16.4 ps
     - +17.2, +12.8 ps
     - port_buffers on ``scan_in[3]``
   * - 4
     - +11.6, +10.4 ps
     - +26.7, +18.9 ps
     - +23.5, +12.6 ps
     - static drop 0.53% at SRAM clock leaves
   * - 5
     - +11.9, +11.6 ps
     - +19.6, +11.4 ps
     - +33.2, +12.1 ps
     - every check met

Runs 6 and 7: the cluster's scan enable tree
--------------------------------------------

The cluster's first whole sign-off run, on run 5's layout, passed every
check but one electrical item (``runs/fast-signoff.rst``)::

  fail slew/func/SS: 24 pins over; worst scan_en_buffer_22/A 0.3603 ns (at most 0.32), scan_en_buffer_23/A 0.3603 ns (at most 0.32)

The 24 pins are the inputs of first-level buffers of the scan enable tree,
26 of them on one net that ``scan_en_buffer_102``, a ``BUFx4``, drives over
about a quarter of the strip. The tree builder groups up to 32 loads on a
net by place, and repair keeps its hands off the tree. In release 1.0 the
same net had 9 loads. Run 6 grouped at most 16 loads (216 buffers in place
of 106): the slew was mended, but the placement moved, and the cluster then
missed hold at FF by 11.8 ps from ``scan_in[49]`` to a skid register beside
slice 0, with flat timing 0.6 ps short on ``l2_req_data[4]``. Run 7 keeps
run 5's tree and placement and gives the four buffers that drive other
tree buffers the ``BUFx12f`` cell, at the start of the global routing
stage (``flow/tc_cluster_fast/scan_enable_drive.tcl``)::

  groute: scan enable buffers on BUFx12f_ASAP7_75t_R: scan_en_buffer_102 (25 loads), scan_en_buffer_103 (26 loads), scan_en_buffer_104 (25 loads), scan_en_buffer_105 (26 loads)

.. list-table::
   :header-rows: 1

   * - run
     - cluster setup, hold (flow)
     - cluster at sign-off's slack and electrical checks
     - flat setup (SS), hold (FF)
   * - 5
     - +19.6, +11.4 ps
     - slew of the scan enable tree (whole run)
     - +33.2, +12.1 ps
   * - 6
     - +23.1, +6.8 ps
     - hold -11.8 ps at ``scan_in[49]``
     - -0.6, -6.9 ps
   * - 7
     - +22.3, +10.6 ps
     - met, setup +32.1 ps, hold +10.9 ps
     - +32.5, +12.1 ps

Run 7 (``make flat-fast``): flat insertion delay 522.9 ps at SS, skew
73.8 ps across both levels (83.8 ps in release 1.0's changed version, whose
border registers stood behind buffers of their own; 50.2 ps in run 4 and
72.6 ps in run 5, the spine's local trees differing between the runs), SLVT
2.2% of the cluster's cells, slice utilization 51.8% (5,210.5 um2 over
10,054.8 um2), 30,356 cells in the slice and 17,580 in the spine. The grade
uses SLVT only in the clock trees, as release 1.0 does.

.. image:: ../doc/images/tc_slice_fast_route.png
   :width: 190

The grade's routed slice of run 5 (``make tc_slice_fast-route-picture``):
the SRAM columns and the release 1.0 floorplan, with the logic of the centre
column placed and routed afresh.

