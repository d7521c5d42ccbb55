=====================================================
Half-capacity slice, outline and first layouts
=====================================================

The slice of the half-capacity derivative was built with ``make
tc_slice_half-final`` (eight threads, about a minute from synthesis to the
GDS) on the sources of ``make half-src``, the metal version with
``eco/half.patch``. Three routed layouts decided something. They are named
here as the runs below, and the figures of each section name the run that
made them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it was
   * - ``half-route-first``
     - provisional outline, sized from the synthesized area
   * - ``half-route-outline``
     - the outline derived from the first routed area, with the flow as it
       was then
   * - ``half-route-restitch``
     - the same outline after the fix to the scan restitch below; the
       current layout

Cell counts
-----------

Counts leave out fill, taps and decap. The spares (330 cells in 22 islands,
43.0 um2) are in the placed and routed counts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - cells
     - registers
     - standard-cell area (um2)
   * - synthesis
     - 20,484
     - 6,935
     - 3,372.1
   * - placement, ``half-route-first``
     - 21,433
     -
     - 4,063.0
   * - routed, ``half-route-first``
     - 24,117
     -
     - 4,323.2
   * - placement, ``half-route-restitch``
     - 21,345
     -
     - 4,046.4
   * - routed, ``half-route-restitch``
     - 24,062
     -
     - 4,313.4

Sign-off counts the synthesized netlist at 20,469 cells without buffers and
ties, against 48,000 in the limits. The full spare slice had 26,011 cells
and 7,799 registers at synthesis.

The outline
-----------

The provisional outline took the synthesized 3,372.1 um2 grown as the spare
slice grew from synthesis to routing (4,182.2 to 5,274.3 um2, a factor of
1.261), 4,252.2 um2, at 53%. That gave a core of 75.870 x 143.910 um. Its
routed slice (``half-route-first``) came to 4,323.2 um2, 53.8% of that core.
The outline is derived from that routed area as the frozen slice's was, with
nothing held back, because the derivative has no late change to come:

- Core outside the SRAMs at 53%: 4,323.2 / 0.53 = 8,157.0 um2.
- SRAMs: 8 x 16.72 x 21.6 = 2,889.2 um2, so the core is 11,046.2 um2.
- Shape: the cluster strip of eight slices in a row, with channels on the
  0.432 um grid and the strip's bands, is 4:1 when the slice's core is about
  1.9 times as tall as it is wide. The height is
  sqrt(11,046.2 x 1.9) = 144.87 um, 537 rows of 0.27 um, 144.990 um.
- Width: 11,046.2 / 144.990 = 76.186 um, rounded up to 1,411 sites of
  0.054 um, 76.194 um.
- Die: the core and 1.08 um on every side, 78.354 x 147.150 um, 11,530 um2,
  within the goal of 13,500 um2.

The core outside the SRAMs is 8,158.2 um2. The SRAM stack is 4 x 21.6 +
3 x 0.288 = 87.264 um tall and stands in the middle of the core, from
y = 30.240 um (a multiple of 4.32 um) to 117.504 um, with full-width bands of
rows under it (29.2 um) and over it (28.6 um). The column between the SRAMs
is 42.75 um wide, 38.75 um inside the halos. For the cluster, eight such
dies on a pitch of 88.128 um (channels of 9.774 um) with the full strip's
4.752 um ends and 30.0 um of bands give about 704.8 x 177.2 um, 3.98 to 1.

The routed slice on this outline uses 4,313.4 um2, 52.9% (``make
tc_slice_half-check``)::

  ok: utilization 52.9% (4313.4 um2 of cells over 8158.2 um2), 24062 cells without taps

That leaves 8.6 um2 under 53%. The placed layout reads 49.6%, because the
clock tree and hold repair add about 270 um2 after placement, so the check
holds the 50% floor on the final layout only.

Pins, SRAMs and spares
----------------------

The 467 request and return pins lie on the north edge from 16.8 to 61.5 um
at every second track (0.096 um), and the 342 south pins from 22.8 to
55.5 um, with ``clk`` at 39.132 um, the middle of the die. Both groups run
about a micron over the SRAM columns at their ends. The west column is in MY
and the east one in R0, so all pins face the centre.

The islands form a grid of 3 by 2 in each band and 2 by 4 in the column
between the SRAMs, with the two islands of the spare version beside the
scheduler's issue registers, at (52.1, 58.0) um, and the configuration
decoder's, at (32.9, 74.2) um. The check reads::

  ok: 22 spare islands of 2 SDFH, 2 NAND2, 2 NOR2, 2 INV, 1 AOI22, 1 OAI22, 1 XOR2, 1 AO22, 1 BUFx4, 1 TIELO, 1 TIEHI each, no other spare
  ok: 527993 row sites of 537 rows in the rows within 20 um of a spare island, the farthest, at (58.509, 73.845) um, 17.010 um from island c03

SRAM pins and their hold buffers
--------------------------------

``make tc_slice_half-sram-pins SRAM_STAGE=STAGE`` reads the 584 data,
address and control inputs of the eight SRAMs. At the first placement of
``half-route-restitch``, with ideal clocks, 517 of them are under the 8 ps
hold margin at FF, the worst wd_in[59] of bank 7 at -10.8 ps, and none at
SS. After the tree and repair, and after repair on the global routes:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - pins with no cell in front
     - with one
     - with two
     - least hold at FF (ps)
   * - repair
     - 25
     - 558
     - 1
     - +17.5
   * - global routes
     - 24
     - 432
     - 128
     - +18.9

That is 688 hold cells on the SRAM inputs against 1,069 on the 592 inputs
of the full spare slice, where up to four stand in front of one pin. No pin
needs more than two, far from the five per pin that the kit's notes leave
room for, because the bank registers stand beside their SRAM's pins. The
pins are 0.144 um apart on M4, twice the full macro's density. The router
found an access point for every pin and converged from 3,441 violations to
none in five iterations. In front of the pins, inside the 2 um halos, the
viewer's congestion map reads 59% (west) and 52% (east) on average and at
most 82%, and of the 62 gcells that the router's first round of
rerouting left over capacity (below), one lies there.

Congestion at the crossbar
--------------------------

The eight read buses reach the crossbar in the column between the upper
SRAM pairs: the crossbar's registers lie between y = 82 and 142 um, centred
at 116 um, under the return port. The router's first global route on
``half-route-restitch`` overflowed 2,365 tracks on 1,626 gcell edges, and
after nine rounds of rerouting none. After repair on the routes one edge was
one track over, with free tracks beside it. The spare slice's first route overflowed 7,894 tracks on 4,261
edges. The tightest place::

  [INFO GRT-9011] Tightest area (36.5, 100.3) (38.8, 102.6) um: 111% of what detailed routing can fill; 0.6% of the die is above 100%.

Layer usage was 25% on M2, 43% on M3, 41% on M4 and 32% on M5. ``make
tc_slice_half-congestion`` routes the repaired slice again and keeps the
router's list of the gcells that overflow after each round
(``congestion_routes-N.rpt`` in the build folder). Of the 62 after the first
round, 39 lie in the column beside the upper SRAM pair. The same target
draws the viewer's own global routes on that placement as a heat map
(``build/half/tc_slice/congestion.png``, not kept in the repository) and
writes its gcells. By region:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - region
     - mean usage
     - 90th percentile
     - gcells over 90%
   * - south band
     - 62.0%
     - 84.6%
     - 156
   * - column beside SRAM pair 0 (top)
     - 77.4%
     - 92.9%
     - 331
   * - column beside pair 1
     - 75.5%
     - 88.5%
     - 119
   * - column beside pair 2
     - 78.8%
     - 89.3%
     - 193
   * - column beside pair 3 (bottom)
     - 73.8%
     - 85.2%
     - 56
   * - north band
     - 56.9%
     - 76.9%
     - 45

The densest gcells are beside the upper pair, where the crossbar meets the
read buses, and the narrower column routes them. The slice was kept at the
4:1 shape of the plan, since widening it toward 4.5:1 would buy tracks that
the router does not need.

Power grid and drop
-------------------

The first drop run was sign-off's power and drop checks on
``half-route-first`` with the full slice's grid (M5 straps of 0.12 um on a
5.4 um pitch, ``build/signoff-half/ir-first``): 0.289% of the 0.7 V supply,
25.50 mW. The worst spot on VSS stood at a row end beside the west SRAM
column, where the rails draw from the first strap inside the row, and on
VDD at a clock leaf in the middle column. A wider pitch lengthens exactly
those rail runs, and M5 is not where the routes are short of tracks, so the
pitch stays 5.4 um. On ``half-route-restitch`` (``build/signoff-half/ir-final``)::

  figures: power_mw=25.504 ... ir_drop_pct=0.32086 ir_drop_mv=2.246

against the budget of 0.5%. The worst cells are hold buffers of the west
SRAMs' inputs (hold1189, hold1203, hold1213) at the row end at
(20.06, 86.9) um, on both rails.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - DRC
     - utilization
   * - ``half-route-first``
     - +59.8
     - +10.5
     - 0
     - 53.8%
   * - ``half-route-outline``
     - +96.2
     - +11.5
     - 0
     - 52.7%
   * - ``half-route-restitch``
     - +38.0
     - +9.6
     - 0
     - 52.9%
   * - ``half-route-restitch``, sign-off
     - +48.5
     - +9.9
     - 0
     -

The worst setup path at sign-off runs from ``u_directory.last_forward[12]``
through the forwarding compare and the reference counter's carry chain to
``u_directory.g_entry[5].u_entry.references[5]``. The worst hold path, the
same in the flow and at sign-off, is a scan shift step from
``u_crossbar.bank_beat[154]`` to the test input of
``u_crossbar.read_beat[80]``. The two flops sit behind the crossbar's bank
and read clock gates, whose branches part at the tree's second level, and
the capturing flop is clocked 17.1 ps later at FF. Hold repair pads such
steps to its 8 ps margin, and this one stood at 9.9 ps, so it took no delay
cell. The tree (``half-route-restitch``, clock stage) reads latency 191.2
to 208.1 ps and 16.9 ps of skew at SS without derates, and six SRAM clock
gates moved off the row ends.

Sign-off's early groups on ``half-route-restitch`` (lock, design, size,
structure, crossings, placement, macros, grid, routing, parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions, equiv, rtl, power,
ir, drc, lvs) pass.

Failures and fixes
------------------

1. The logic groups on ``half-route-outline``
   (``build/signoff-half/logic``) failed the register proofs::

     FAIL  equiv        5 of 6 items passed, 50 s
           fail registers: 8 of 6964 registers' next states differ from the synthesised netlist: u_directory.g_entry[0].u_entry.key[2], ...

   The same check on the placed, clock and repair stages put the change in
   the clock stage. Setup repair at placement had taken the scan-out
   inverter of chain 0, which inverts the QN of the chain's last flop
   (``u_directory.result_sample[174]``), as the true output of that flop for
   the key's next state. The restitch after the tree then rebuilt the
   driver at the end of the new chain, and the key read
   ``u_fifo.g_entry[6].entry[226]`` instead. Fix: the restitch moves any
   load of an old scan-out driver to a copy of it before the driver goes
   (``flow/tc_slice/restitch.tcl``), which took one load here. The other
   slices had no such load, and their layouts are unchanged byte for byte.
   On ``half-route-restitch`` both proofs pass.

2. In the same run the bench failed its directory run (``miss for brick
   1850283c, which the directory holds or has missed already``), because
   the bench was still the metal version's, whose reference model holds 16
   slots. The bench's part of the patch then came in, and the bench passed
   every run (``build/signoff-half/bench``). Its split cases run inside the
   directory run, so the configuration keeps the twelve runs that sign-off
   allows; listed as a run of its own, ``split`` made the design check fail
   (``13 runs (at most 12)``).

3. The first view run stopped on ``cell '*/fakeram_256x64' not found``: the
   view script copied the SDC files from ``constraints/``, not from the
   version's own folder, whose derates name ``fakeram7_128x64``. Fix: it
   copies them from the folder of the level's own SDC. Every other version's
   folder holds the same files as ``constraints/``, and their views are
   unchanged.

Checks on bad inputs
--------------------

``make tc_slice_half-check-bad`` runs the floorplan check of the version on
five layouts made from the final one, each of which must give exactly one
fault. The utilization floor is new, and fails on the layout with every
third logic gate taken out (``tests/cases/utilization_thinned.py``)::

  2853 of 8559 logic gates taken out
  FAIL: utilization 48.4%, below 50%

The spare part fails on a spare moved, one resized, one taken off its tie
and a spare flop clocked behind a gate, as for the spare version.

4. The whole run below failed its record check alone, because the new
   configuration has no row in ``runs/signoff.csv`` yet. A whole run with
   ``--record`` writes them.

Whole sign-off run
------------------

One whole run of ``signoff/tc_slice_half.toml`` on ``half-route-restitch``
with the patched bench, 12.1 minutes at eight threads
(``build/signoff-half/tc_slice_half``)::

  PASS  mutants      2 of 2 items passed, 614 s
  PASS  ir           2 of 2 items passed, 613 s
  PASS  goals        4 of 4 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tc_slice_half: run once with --record, and commit it
  figures: ... synth_cells=20476 die_area_um2=11530 core_area_um2=11047 cell_area_um2=4268.1 ...
    power_mw=25.504 period_ns=1 setup_slack_ns=0.048476 hold_slack_ns=0.009929 timed_endpoints=29918
  SIGNOFF FAIL tc_slice_half (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: the bench on the RTL and on both netlists,
coverage, mutants (90%), equivalence and the register proofs, DRC and LVS,
slack in both modes at every corner, clocks (latency 187.8 ps at SS, skew
22.0 ps, port skew 8.0 ps), the drop (0.32%) and the goals (die 11,530 um2,
25.50 mW, 2.0 and 1.0 footprints per cycle).

Not done
--------

The whole run was then repeated with ``--record`` on the same layout
(``signoff run signoff/tc_slice_half.toml --record -j 4 --out
build/signoff-half/tc_slice_half``, 20 min 45 s, beside the cluster's group
runs). It passed, and wrote the slice's figures to ``runs/signoff.csv``::

  SIGNOFF PASS tc_slice_half: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +48.5 ps, hold +9.9 ps, 25.504 mW, 20,476 synthesized cells and
the bench's 15,006 workload cycles. Its mutant check passed, and listed
four survivors: the address unit's load term stuck at 1, an entry's gated
clock inverted at another gate, a reset term stuck in a return lane's gate
enable, and the crossbar's bank gate enable stuck at 1. They were not
compared with the survivors of the other versions' slices, and no bound
checker was run on them. No flat timing or cluster was run here. The 8.6 um2 left under 53% is small: an RTL
fix that adds more than that area needs the outline derived again.

Picture
-------

``doc/images/tc_slice_half_place.png`` is the placed slice of
``half-route-restitch`` (``make tc_slice_half-picture``), with the registers
of each unit and the spares in colour: request and return ports green,
address unit and directory yellow, FIFO cyan, scheduler magenta, crossbar
and border red, fill input, fill write, miss port and configuration decoder
dark green, bank registers purple, spare islands blue. The other cells are
grey and the SRAMs as drawn.
