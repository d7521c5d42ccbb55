================================================
The half-capacity cluster, from synthesis to GDS
================================================

The half-capacity cluster was built with ``make tc_cluster_half-final
NUM_THREADS=4``, about 50 seconds a run, on the half slice's routed views
(``build/half/tc_slice``, the first views written from the routed slice,
outline 78.354 x 147.150 um). The floorplan is the strip's own script
(``flow/tc_cluster/floorplan.tcl``) on that slice, with the derivative's
settings in ``flow/tc_cluster_half/``. There were four runs on those views.
Runs 1 and 2 stand for the settings that the spare version used, with
throwaway settings files in scratch folders, so that the change of each fix
shows on the same slice; runs 3 and 4 are the derivative's own settings, run
4 the layout that is kept. Each was judged at placement and global routing
by the flow's reports, and runs 3 and 4 also by sign-off's ``--only`` checks
and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 10 10 10 18

   * - run
     - settings
     - ``l2_fill_data`` bits by hold cells
     - setup at SS (ps)
     - hold at FF (ps)
     - skew at SS (ps)
     - sign-off setup, hold (ps)
   * - 1
     - the spare version's: reference register chosen before the wires,
       tree balanced within 30 ps
     - 83 with 3, 173 with 4
     - +46.1
     - +17.0
     - 53.2
     - not run
   * - 2
     - reference chosen on the stage's wires
     - 210 with 3, 46 with 4
     - +51.6
     - +13.2
     - 51.8
     - not run
   * - 3
     - and the tree balanced within 10 ps
     - 194 with 2, 62 with 3
     - +52.8
     - +9.8
     - 24.6
     - +59.8, +3.8
   * - 4
     - and a delay cell at each of the spine's scan inputs
     - 194 with 2, 62 with 3
     - +53.3
     - +19.0
     - 25.5
     - +60.4, +18.6

Setup, hold and skew are the flow's final figures (``final.summary.txt``
and ``final.clock.txt``); the skew is the spread of the mean arrivals of
the spine's registers and each slice's registers as its view gives them.
Run 3's sign-off figures come from its layout as first built in a scratch
folder, on views that the flow had written from the same routed slice,
whose every stage report gave the same figures.

Outline
-------

The strip's floorplan script derives the outline from the slice's size
alone. The slice pitch is the largest multiple of the 0.432 um slice grid up
to the slice and 10 um (88.354 um), 204 steps or 88.128 um, which leaves
channels of 9.774 um. The width is 4.752 um at each end, eight slices of
78.354 um and seven channels, 704.754 um. The height is 25.056 um up to the
slices (1.08 um of core margin, the 81 rows of the spine strip, 21.87 um,
and 2 um of clearance, rounded up to the slice grid), the slice's 147.150 um,
and 4.970 um above it for the port band, 177.176 um in all. The die is
124,866 um2 (goal 145,000 um2) and 3.98 to 1. The far slice starts 621.648
um from the west edge. The floorplan check (``make tc_cluster_half-check``
and ``make flat-half``) finds every target met on the placed and the final
layout.

The spine strip takes one line of spare islands along its middle, as many
as keep them at most 54.2 um apart (``spare_pitch``): 13 islands, 54.0 um
apart, 195 cells. The farthest row site of the strip lies 34.1 um from an
island, against the bound of 40 um.

First placement and global routing
----------------------------------

Placement put 11,099 cells (1,913.8 um2, fill and taps aside) in the strip,
about 12% of its rows, with +119.0 ps of setup on ideal clocks. The
east end holds the merge table, the L2 ports and the fill input as in the
strip of the full cluster, and the global routes are tightest there, under
the west end of the 329 L2 pins (run 3, ``groute.log``)::

  [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (641.8, 14.8) (644.1, 17.1) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

After repair on the global routes 24 edges were over in run 3 and 35 in run
4, none short of real tracks, and the routes use 8.8% of the layers'
capacity (19.4% of M4, the most). Detailed routing ended with no violation
in every run. The slices route their own centre column, whose congestion is
read in the slice's record.

The clock tree
--------------

The trunk and the balanced tree are the strip's: a root buffer 2 um east of
``clk``, three trunk segments to the middle of the strip, and a leaf buffer
under each slice's clock pin. At the first clock tree (run 3, placement
estimates with M5 wire for the clock) the slice pins see 327.8 to 329.3 ps
at SS and the latest register 560.3 ps; the estimate reads the trunk slower
than the extracted wires, and the final layout gives 250.3 to 252.7 ps at
the pins and 480.4 ps at the latest register.

Run 1's tree, balanced within 30 ps as in the spare version, left the spine
registers of each leaf between 15 ps before and 32 ps after their slice's
registers at the first tree (leaf 7's 1,369 registers at 526.5 ps against
the slice's 503.5 ps), a spread of 49.6 ps. Within 10 ps (run 3) they lie
between 516.6 and 525.3 ps, a spread of 23.4 ps with the slices, for 179
more clock buffers (582 SLVT cells against 403).

Flat timing with the half slice in all eight places (``make flat-half``,
run 4) gives an insertion delay of 480.2 ps at SS and 319.1 ps at FF, and a
skew of 35.0 ps at SS and 26.4 ps at FF over 59,019 registers, within 600
ps and 100 ps. Sign-off's own figures of the spine (``--only`` run below)
are 465.1 ps of mean latency at SS, 14.7 ps of skew, 5.9 ps of port skew and
21.1 ps of clock slew.

Hold classes of the strip
-------------------------

``make tc_cluster_half-hold-classes`` reads hold at FF with the 5% derates
on the strip's classes of path, slice by slice from the clock's corner: the
cluster's inputs into each slice and each slice's outputs, whose budgets
count from the reference register of the spine; the spine registers of each
slice's leaf into it and back; and the spine registers of the two leaves
nearest the corner into those of each leaf. At the first clock tree, before
any hold cell or port cell (run 3)::

  port budgets count from u_spine.u_merge_table.gen_entry[2].key_q[14]$_DFF_P_/CLK, on the leaf of u_slice7
  slice          ports in    ports out     spine in    spine out  west spine in
  u_slice0           -3.1         16.2            -            -              -
  u_slice1           -2.9         16.1         91.7         18.0           40.1
  u_slice2           -2.7         15.9        140.9         35.0           43.5
  u_slice3           -3.1         16.2         93.8         18.9              -
  u_slice4           -2.1         22.6            -            -              -
  u_slice5           -1.9         22.4         95.9         20.4              -
  u_slice6           -1.7         26.2        104.3         20.1              -
  u_slice7           -1.7         28.9         82.1            -              -
  L2 ports          -63.8

and on the final layout (run 4, the flow's extracted wires)::

  port budgets count from u_spine.u_merge_table.gen_entry[9].key_q[3]$_DFF_P_/CLK, on the leaf of u_slice7
  slice          ports in    ports out     spine in    spine out  west spine in
  u_slice0           26.7         27.1            -            -              -
  u_slice1           28.0         26.7         97.2         28.3           39.4
  u_slice2           28.2         27.0        147.8         33.9           51.1
  u_slice3           27.2         27.7        103.7         33.4              -
  u_slice4           29.0         29.6            -            -              -
  u_slice5           30.1         29.8         96.7         30.8              -
  u_slice6           30.2         32.1        107.4         33.2              -
  u_slice7           29.0         34.5         85.9            -              -
  L2 ports           24.9

The reference register stands on leaf 7 at the east end. Sign-off credits
no common clock path to a port path, so the inputs of every slice carry the
derate of the whole tree; they start 2 to 3 ps short, and the HB2xp67 port
cells in the north band and hold repair leave 27 to 30 ps. The far slices
are no worse than the near ones, because every leaf is the same distance
from the trunk's end. The spine's registers on the two leaves nearest the
corner reach only those of the leaves of slices 1 and 2, with 39 ps and
more. The leaves of slices 0 and 4 hold only two to
four spine registers and no path to their slices. The thinnest classes are
therefore the ports, which sign-off reads at +18.6 ps and flat timing at
+19.1 ps across the slice boundary.

The L2 fill inputs
------------------

In the spare and metal clusters each ``l2_fill_data`` input took three or
four hold cells, and sign-off read +2.7 ps of setup on ``l2_fill_data[63]``,
although its register is clocked 54 ps before the reference register.
Part of that delay is needed: the 0 ps minimum delay counts from the
reference register's early clock and the input registers capture on their
late one, with the derates over about 350 ps of insertion and no common
path. The rest came from two causes, both fixed here.

- The constraints choose the reference register when they are read, and
  every stage after the tree read them before it estimated its wires, so
  the choice fell on a register off the real mean (7 ps at FF in the spare
  cluster). ``flow/lib/common.tcl`` now estimates the tree's wires before
  the constraints once the tree is built, and reads the constraints again
  after the final parasitics, where a level sets ``reference_on_delays``;
  the half cluster does. Run 2 against run 1: 46 bits with four cells
  against 173.
- The tree builder balanced each leaf's spine registers against its slice
  within 30 ps, and the fill input registers, behind the input's clock gate
  on leaf 7, came out late against the mean. Balanced within 10 ps (run 3)
  no bit has four cells and 194 have two.

In run 4, 62 fill data inputs and ``l2_fill_kind[1]`` keep a third, small cell
(HB1xp67) and 45 to 50 ps of hold at FF on the final layout, which would
still leave the flow's 20 ps margin without it. Its cause is the repair
stage's placement estimate: ``l2_fill_data[179]`` reads +31.0 ps there with
its three cells, +17.4 ps without the HB1xp67, and +41.3 ps on the global
routes. Those inputs keep 73 ps or more of setup at sign-off; the worst L2
input, ``l2_req_ready``, keeps +60.4 ps, the cluster's worst setup path.

Margins under 10 ps
-------------------

Run 3 left +9.8 ps of hold at FF in the flow and +3.8 ps at sign-off on
``scan_in[48]`` into the first flop of the spine's chain 48, a miss skid's
register of slice 0 behind a clock gate. Its budget counts from the
reference register's early clock (304.3 ps at sign-off) and the flop takes
its late one (349.0 ps), and hold repair stopped 20 ps short on the global
routes, of which the extracted layout took 10 ps and sign-off's extraction
6 ps more. Each of the spine's two scan inputs now takes an HB1xp67 of its
own before the global routes (``flow/tc_cluster_half/scan_input_hold.tcl``),
kept from repair: run 4 reads +19.0 ps in the flow and +18.6 ps at sign-off.

Flat timing (run 4, ``make flat-half``) meets every mode and corner::

  func FF: setup wns 239.8 ps tns 0.0 ps (boundary 294.1 ps); hold wns 9.6 ps tns 0.0 ps (boundary 19.1 ps)
  func SS: setup wns 38.0 ps tns 0.0 ps (boundary 40.7 ps); hold wns 39.2 ps tns 0.0 ps (boundary 56.0 ps)

The 9.6 ps of hold is inside each slice, a scan step from
``u_crossbar.bank_beat[154]`` to ``u_crossbar.read_beat[80]``, which the
routed slice keeps at 9.6 ps on its own; its cause stands in the slice's
record. Paths across the slice boundary keep 19.1 ps of hold and 40.7 ps of
setup (``rst_n_q`` of slice 3 to ``req_ready[3]``). No path of the cluster's
own is under 10 ps.

Power grid and drop
-------------------

The grid is the strip's: M6 and M7 straps at 5.4 um over the die, and M6
straps over each slice that land on its M5 supply pins. The slice draws
about the spare slice's power in 70% of its area, so the pitch of those
straps was chosen from drop runs of sign-off (``--only power,ir`` with a
throwaway configuration that gives each slice the 25.5 mW of the slice's
own early drop run, ``build/signoff-half/ir-final``, until the slice's whole
run exists):

.. list-table::
   :header-rows: 1

   * - M6 over the slices
     - VDD drop
     - VSS drop
     - run
   * - 2.7 um (run 4)
     - 1.126%, 7.88 mV at ``u_slice5``
     - 1.049%, 7.35 mV at ``u_slice5``
     - ``build/signoff-half/tc_cluster_half-ir``
   * - 5.4 um (run 4 with ``slice_strap_pitch`` 5.4)
     - 1.581%
     - 1.583%
     - ``build/signoff-half/tc_cluster_half-ir54``

The straps stay at 2.7 um, and the cluster's drop is 1.13% against its
1.5%. A first drop run on a trial layout from the slice's earlier views, at
26 mW a slice, read 1.02% and 1.09%. The cluster's power on the workload is
218.3 mW with the slices at 25.5 mW each (goal 317 mW).

Sign-off checks
---------------

``signoff run signoff/tc_cluster_half.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,structure,placement --out
build/signoff-half/tc_cluster_half-logic`` passed all eight groups on run 4,
with +60.4 ps of setup (``l2_req_ready``) and +18.6 ps of hold at FF. A
first attempt of the same run stopped with no space left on the shared disk
(every group ended ``no output``); scratch layouts were removed and it was
run again. ``--only size,equiv,rtl,crossings,macros,grid,routing,corners,parasitics,lvs,antenna
--out build/signoff-half/tc_cluster_half-layout`` passed its ten groups
(antenna not applicable) on the same layout: 8,046 synthesized cells, no
router violation, 340,330 um of signal wire. ``--only lock,design`` passed,
and ``--only drc`` passed in 31 minutes (the deck on 256 of the die's 1,278
windows, 110,561 markers in the 13 rules that stock blocks break too).

A first ``--only bench`` run failed one of its twelve items::

  fail run/test=directory: BENCH FAIL cycle 29112: miss for brick 20783c0a, which the directory holds or has missed already

The cluster's bench and its reference model were still the metal version's,
with 16 slots a slice, while the sources held 8. Once the derivative's patch
brought its bench part (with the cluster's ``split`` run, now in
``designs/tc_cluster_half.json``), ``--only bench,design --out
build/signoff-half/tc_cluster_half-bench`` passed its 13 items, with 2.0
and 1.0 footprints a cycle and a hit latency of 9 cycles. The new patch left
the RTL of ``build/half/src`` as it was, and a rebuild of run 4 changed no
stage.

The whole run
-------------

Once the slice's whole run had passed, ``signoff run
signoff/tc_cluster_half.toml -j 4 --out build/signoff-half/tc_cluster_half``
ran on run 4. Every check that had ended after 40 minutes passed: lock,
size, structure, placement, design, crossings, grid, lvs, routing, equiv,
macros, parasitics, electrical, corners, slack, rtl, power, ir, bench,
coverage, exceptions, clocks, constrained, sdc and gatesim; frozen, rebuilt
and antenna do not apply. Power and drop now count each slice with the
25.5 mW of its own run. Mutants and DRC were still running, and the checks
of the figures (levels, goals, record) come at the end.

Figures recorded
----------------

The cluster's row of ``runs/signoff.csv`` was written by group runs with
``--record`` on run 4 (``--only bench,size,placement,routing,slack,power,exceptions``,
15 min 32 s, and ``--only constrained``): setup +60.4 ps, hold +18.6 ps,
218.324 mW, 8,046 synthesized cells, 124,865 um2 of die, 340,334 um of wire
and the cluster bench's 14,831 workload cycles.

Not done
--------

The whole run's verdict was not read: after 65 minutes the run was still in
its mutant and DRC checks when this record was written, and it was not
waited for. Every check of the
configuration passed in the whole run or in a group run on the same layout,
but only a whole run can sign it off, so the cluster is not signed off. Its
configuration now reads the slice's whole run from
``build/signoff/tc_slice_half``, where ``make signoff`` writes it.
