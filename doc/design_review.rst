============================
Honeyberry-TC design review
============================

The plan was reviewed twice, the 1.1 GHz grade and the square cluster once
each, the low-power version twice, its plan and then its patch and
records, and the spare version with its metal-only change once, each time by working concrete cases through it by reading. Each
row below is a fault shown with its failing case, the fix now in the
specification (or the reason for none), and the test or run that covers it.
Serious faults lose or corrupt data, deadlock, or miss a target of the
specification. Minor ones cost margin or clarity.

The slice testbench is ``tb/tc_slice_tb.sv`` and the cluster testbench
``tb/tc_cluster_tb.sv``, each run as ``+test=NAME``. The Murphi models are in
``model/murphi/``, and a rule named with a model is one that ``run_models.sh``
switches off to see the model fail. Flow runs are recorded in ``runs/``. The
project's checks ``make scan``, ``make fourstate``, ``make flat`` and
``make final-floorplan`` are described, with their results, in the
specification under "Checks and results". "Planned" means that the test or run
does not exist yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With return credits checked at the return register, beat D with no credit
       sits on the SRAM output at edge 5 while the bank register must hold beat
       C, and D is lost because the macro's output is not held after an idle
       cycle.
     - serious
     - The scheduler takes the credit at issue (edge 4), and nothing after it
       stalls. ``RET_CREDITS`` = 8 covers the four stages and the receiver's
       credit loop.
     - ``+test=credits`` on both benches (credits held and returned at random,
       then the shortest credit loop at one beat per cycle)
   * - R2
     - With references released at issue, request A issues its last read of
       uniform slot 5 in cycle T, request B allocates slot 5 for another brick
       in T+1, and A's crossbar stage reads B's uniform state in T+3.
     - serious
     - References are released when the crossbar stage has taken the request's
       last footprint.
     - slice ``+test=uniform`` (a read of a resident brick followed at once by
       misses that take every slot); ``slice_pipeline.m`` (rule
       ``RELEASE_AT_CROSSBAR``)
   * - R3
     - Returns are in order, so a hit queued behind a miss or a fill cannot
       return within 12 cycles (about 40 to 50 cycles behind a miss, up to 32
       more during a fill). A bound over every hit fails.
     - serious
     - The 12-cycle figure is defined for a conflict-free hit on valid bricks
       that meets an empty FIFO, no fill and a credit. ``interface.rst`` gives
       the waits behind misses and fills.
     - ``hit_latency_cycles`` in every run, qualifying hits only, held at 12
       or less; slice ``+test=uniform`` checks the waits behind a miss (merged
       and split, to the edge) and behind a fill's beats (a credit returned at
       each offset around the fill)
   * - R4
     - An invalidate packet either deadlocks the slice (a request holding a
       reference to slot 5 waits at the FIFO head for a slot that the packet
       made invalid and nothing refills) or, if referenced entries are
       skipped, lets a pending fill of old data turn valid after the packet.
     - serious
     - A stale state: it matches no new lookup, serves the requests that hold
       references, lets a pending fill finish, and is freed at a count of 0.
     - slice ``+test=invalidate`` (referenced and pending bricks);
       ``messages.m``; ``slice_pipeline.m`` (rule ``STALE_STATE``)
   * - R5
     - A reset in mid-traffic frees merge-table IDs while L2 still owes fills
       on them. After reset key B takes ID 0 and receives the old fill of key A.
     - serious
     - Fills are dropped during reset and for IDs not outstanding. L2 must
       complete a request within 1,000 cycles, and the minimum reset length of
       1,600 cycles covers that, 16 fills of 32 beats and the reset pipeline.
     - ``+test=reset`` on both benches (a reset in each beat of a fill owed to
       a request in flight, a reset while L2 owes fills, and an access as reset
       ends); ``messages.m`` (rule ``L2_DONE_BEFORE_RESET_END``)
   * - R6
     - Clamp-to-border needs each request's volume and a wholly-outside flag
       per axis at the crossbar (u = 100.0 and u = 64.0 on an axis of 64 give
       the same clamped i0 and flags), so the change cannot sit beside the
       crossbar alone.
     - serious
     - The ECO carries each sample's volume and wholly-outside flags, 12 bits
       a request, from the address unit through the FIFO to the crossbar
       (``eco/clamp_to_border.patch``, 595 cells as synthesized against the
       estimate of about 1,500). The frozen RTL does not carry them ahead of
       time, since every cell must serve the function it has.
     - ``+test=border`` on both benches with the patched RTL (``make eco-sim``;
       u = 64.0 and u = 100.0 on an axis of 64 among the edge samples), run
       by ``signoff/tc_slice_eco.toml`` and ``signoff/tc_cluster_eco.toml``,
       whose [frozen] figures hold the 97% of instances in place
   * - R7
     - Spine flops hung off a slice's leaf branch are clocked about 150 ps
       before the slice's flops, which breaks the 100 ps skew limit and needs
       thousands of hold buffers on the fill bus.
     - serious
     - The spine's registers join the leaf of their slice, and the tree
       builder balances them to the slice's insertion delay from its timing
       view. Hold across the slice boundary is checked in flat timing with
       the real clock arrivals.
     - ``make flat`` (flat timing and clock arrivals); clock structure and
       arrivals in ``runs/cluster-route-first.rst``
   * - R8
     - Cells grow after synthesis, mostly from hold buffers on the 592 SRAM
       inputs of a slice and from the clock tree, so a depth chosen at
       synthesis overshoots 204,000 placed cells by about 13%.
     - serious
     - ``FIFO_DEPTH`` is set from the placed counts, to 8, the accepted depth
       nearest 24,000 cells. The slice stays 11% over. Delay cells are
       allowed for hold.
     - ``runs/slice-place-depth12.rst`` and ``runs/slice-place-depth8.rst``
   * - R9
     - The platform's ``fakeram_256x64`` model ORs new data into the old word,
       so a slot reused for another brick reads old OR new, and its output is
       not held after an idle cycle.
     - serious
     - The project keeps its own model of the macro with plain writes and
       unknown output after an idle cycle, and bank registers load only after
       a read.
     - ``tb/models/fakeram_256x64.sv`` in every run; slice ``+test=uniform``
       and ``+test=directory`` (slots refilled with other bricks and read
       back); ``make fourstate``
   * - R10
     - Samples one texel apart in y or z never share a word, so only equal or
       x-offset pairs merge.
     - minor
     - Stated in the specification. The merged run is built from such pairs.
     - ``+test=merged`` and ``+test=conflict`` on both benches
   * - R11
     - A slot marked valid when the last beat is registered at the slice input
       can be read before that beat's write reaches the macro.
     - minor
     - The fill completes only once the last write has reached the macro.
     - slice ``+test=uniform`` (a request on the brick at each offset from the
       fill's last beat); ``slice_pipeline.m`` (rule ``VALID_AFTER_WRITE``)
   * - R12
     - A miss compared while its key's first beat is still in the spine's
       input register sees "requested", joins, and misses beat 0.
     - minor
     - The merge compare sees the incoming first beat.
     - ``messages.m`` (rule ``FIRST_BEAT_COMPARE``); cluster ``+test=merge``
       (a miss in each cycle around a fill's first beat)
   * - R13
     - With a synchronous reset behind per-entry clock gates, state keeps its
       value through reset unless the gate's enable includes reset.
     - minor
     - Every gate's enable includes reset.
     - slice ``+test=reset``; ``make fourstate`` (RTL of both levels and the
       slice's netlist)
   * - R14
     - The sign-off command's utilization counts the macros and reads about
       70% where the specification's definition gives 53%.
     - minor
     - The specification defines its figure, and the project's floorplan
       check measures it.
     - the final floorplan check (``make final-floorplan``, part of
       ``make flat``) on the routed slice: 47.7%
   * - R15
     - Four chains of at most 2,000 flops fit a slice only up to a FIFO depth
       of 12.
     - minor
     - Six chains per slice.
     - ``make scan`` (six chains of 1,246 and 1,247 flops a slice)
   * - R16
     - The trunk to a slice pin is estimated at 290 to 380 ps against a budget
       of 300 ps.
     - minor
     - Budget re-split as 330 ps trunk, 200 ps slice and 70 ps margin, on
       wide M6 and M7 with strong buffers.
     - ``make flat`` (clock arrivals); ``runs/cluster-route-first.rst``
       (262.3 to 265.6 ps at the slice pins)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Slice 0 has sent a miss on brick K of volume V, and the merge table
       holds it as requested. V is invalidated. Slice 1 then misses K, joins
       the old request, and caches texels from before the invalidation as
       valid.
     - serious
     - An invalidate packet passing the merge table closes every requested
       entry of its volume to further merges, so the later miss makes a new L2
       request.
     - ``messages.m`` (rule ``CLOSE_ON_INVALIDATE``); cluster ``+test=merge``
       (an invalidation while a merge entry is requested)
   * - S2
     - Brick K is pending in slot 0 when its volume is invalidated. A new
       request misses K and allocates slot 1, so two slots of one slice wait
       for key K, and a fill beat cannot tell which one it belongs to.
     - serious
     - The slice holds a new miss on K until the stale entry with key K has
       received its last beat, so at most one entry per key awaits a fill.
     - ``messages.m`` (rule ``HOLD_SECOND_MISS``); slice ``+test=invalidate``
       (pending bricks with their fills held back)
   * - S3
     - A hit on slot 3 is registered at the compare stage. An invalidation in
       the next cycle turns slot 3 stale, and its count is 0, so it is freed,
       then allocated to another brick, while the request at the result stage
       is about to take a reference on it.
     - serious
     - The waiting request holds every slot that it has matched: a held entry
       is never evicted and does not turn invalid when it turns stale, so the
       reference that the request takes at the push is on its brick, with old
       or new data. The pipeline model includes the hold.
     - slice ``+test=invalidate`` (an invalidation in each cycle around the
       lookup of a hit); ``slice_pipeline.m`` (rules ``HOLD_MATCHES`` and
       ``HOLD_STALE``)
   * - S4
     - A reset in mid-traffic restores all eight return credits while the
       receiver's buffer may still hold beats from before the reset, so new
       beats overrun it.
     - serious
     - Integration requirement: the receiver empties its buffer and drops the
       credits it owes during ``rst_n``. The testbench's receiver does so and
       checks it.
     - ``+test=reset`` on both benches (mid-traffic with beats held in the
       receivers); the receiver models drop owed credits in reset and fail on a
       beat that arrives without a credit
   * - S5
     - A slice frozen at 53% utilization exceeds 53% once the ECO adds about
       1,500 cells, and its outline cannot change.
     - serious
     - The outline is sized before RTL freeze for the slice with the ECO cells
       at 53%, which is about 50% before the change (a centre column of
       59.2 um).
     - ``runs/slice-place-depth8.rst`` (outline at 45.2%) and
       ``runs/slice-route-first.rst`` (47.7%); the final floorplan check on the
       ECO's layout (planned)

1.1 GHz grade
=============

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The slice's 150 ps budget on ``miss_valid`` and ``miss_key`` is shorter
       than the cluster's side of those paths. Release 1.0's changed
       cluster has its worst path, from a slice's ``miss_valid`` to the
       enable of a spine skid's clock gate, at +61.8 ps, while the slice
       meets the same pin's budget with at least +74.9 ps, so the cluster's
       side takes at least 163.1 ps. The budget assumed a flop with 25 ps
       of setup, and the endpoint is a clock gate with an early clock. At 909 ps a slice closed
       exactly to 150 ps leaves the cluster at -13.1 ps.
     - serious
     - The grade's slice budgets are derived from the flat paths of release
       1.0's changed version, per port group, and the miss request takes
       295 ps (slice budgets of the grade in the specification). The 1.0 GHz
       slices' budgets are derived in the same way from the clusters that
       they go into, 300 ps for the frozen and changed slice (slice port
       budgets).
     - the grade's flat timing (``make flat-fast``, recorded in
       ``runs/fast-signoff.rst``), and each 1.0 GHz version's slice sign-off
       with the derived budgets and flat timing in ``make signoff``
       (``runs/make-signoff-relayout.rst``)
   * - G2
     - A pipeline stage added after issue breaks throughput. The credit is
       taken at edge 4 and the beat reaches the port at edge 8, so a stage
       after edge 4 makes the credit loop nine cycles. Eight credits then give
       0.889 beats per cycle, 1.78 merged and 0.89 conflict footprints per
       cycle, below the 2.0 and 1.0 asked, and nine credits would overflow
       the receiver's eight beats.
     - minor
     - Any added stage must sit at or before issue (edge 4), as the
       specification states under "Slice pipeline" and "Return credits".
       The grade adds no stage, as it needed no RTL change.
     - ``+test=merged`` and ``+test=conflict`` on both locked benches,
       whose FIGURE lines hold throughput at 2.0 and 1.0 footprints per
       cycle
   * - G3
     - The slice's 410 ps north budget added 10 ps of wire to the cluster's
       400 ps and left out the cluster's port cells, a hold buffer on each
       north input and a ``BUFx2`` on each output, first estimated at about
       60 ps and 50 ps at SS. The first ECO layout's flat miss of 1.8 ps at
       ``req_ready[7]`` (``runs/slice-eco-first.rst``) showed the gap once.
     - minor
     - The grade's north budgets take the measured port band, 154 ps on the
       inputs and 82 ps on the outputs, over the cluster's 364 ps, which
       gives 520 and 450 ps (slice budgets of the grade in the
       specification). At 1.0 GHz the frozen and changed slice take 555 and
       515 ps from the flat paths of their clusters (slice port budgets).
     - the grade's flat timing (``make flat-fast``, recorded in
       ``runs/fast-signoff.rst``), and each 1.0 GHz version's slice sign-off
       with the derived budgets and flat timing in ``make signoff``
       (``runs/make-signoff-relayout.rst``)

Square derivative
=================

The plan's section on the square cluster was reviewed once, by recomputing
its outline, pin density, channel tracks and clock lengths. The review found
no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The middle channel cannot route the bus that runs along it. A
       9.936 um channel has about 207 M4 and 155 M6 tracks, 362 in all
       before the clock trunk and any strap, against 294 fill bits between
       stages, the miss links, the reset copies, ``scan_en`` and up to 72
       slice scan wires, about 370 to 450 nets, plus the fill pins at each
       column.
     - minor
     - The fill bus and the miss links may run on M6 over the slices'
       spine-side ends, where the cluster's M6 straps leave 20 um of each
       slice free, about 312 tracks on each side. The slices' scan ports
       stand on their outer edges, so no slice scan wire runs along the
       channel.
     - global and detailed routing of the square's layouts, with the
       overflow and the tracks taken at cuts across the channel
       (``flow/channel_tracks.py``), in ``runs/square-layout.rst``
   * - S2
     - The channel's cell area was not planned, and the east column was
       sized for the whole spine. By the block list the channel holds about
       1,830 flops (four fill stages, eight skids, four pair nodes) and the
       east column about 1,000. At 2 um of clearance to each row the
       channel's rows would be 83% full at 1,950 um2.
     - minor
     - The channel's rows keep 1.0 um clear of the slices (28 rows), its
       density is held to at most 70% at the first placement, and the east
       column is sized from its own cells.
     - the square's floorplan check (``make tc_cluster_square-check``) and
       ``runs/square-layout.rst``: 38.4% of the channel's rows less taps at
       the first placement (44.8% on the final layout), 51% in its busiest
       column
   * - S3
     - The named hold case had no paths. No path runs from the east column
       to the port flops of the west slices, since the fill bus and the miss
       tree are registered in every column. The hold paths that do change
       are each fill stage to its two slices (about 5 um of wire where the
       strip had tens of microns, with 0 ps minimum delays at the slice's
       south edge) and the spine's paths between columns 1 and 2, whose
       clocks part at the trunk's middle.
     - minor
     - Both classes are read for hold at FF with the derates at the first
       clock tree, and their delay cells count in the channel's area.
     - ``make tc_cluster_square-hold-classes`` at the first tree and on the
       final layout, sign-off's slack check and flat timing, in
       ``runs/square-layout.rst``

Low-power version
=================

The plan's section on the low-power version was reviewed once, by
recomputing the power of its levers and the limits of the clock gates. Its
patch, specification section and first run records were reviewed once more
before sign-off (rows L1 to L6).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The register gating lever aims at registers that are gated already.
       Only 592 of the slice's 7,479 flops sit behind no gate, and stopping
       them in every cycle saves about 0.44 mW at TT, under 1 mW with their
       leaves, against the saving that the goal asks, with requests valid in
       70% of the cycles.
     - serious
     - The plan ranks the clock tree, sizes and thresholds first, the slice
       goal is 10% of the slice's logic power (38.0 mW), and the power table
       decides. The table found the SRAMs' clock energy, 21.56 of the 31.64
       mW of cell power, the largest line, so the SRAM clock gate came first.
     - the baseline table by unit and cell class (``runs/lp-baseline.rst``)
       and the table of each lever (``runs/lp-layout.rst``)
   * - P2
     - A FIFO entry's gate driving its 286 flops directly loads it with
       136 fF, against 46 fF for ``ICGx1`` and 92 fF for the larger sizes;
       the crossbar's bank stage and each 160-bit lane fail the same way.
     - serious
     - A gate drives its registers only through the tree builder's leaves,
       within its Liberty limit, and each added gate's clock pin counts
       against its saving (in the table by class).
     - sign-off's electrical check on ``tc_slice_lp``, every capacitance and
       slew at every corner (``runs/lp-signoff.rst``), and the tree's cells:
       555 buffers and 109 gates before, 457 and 125 after
   * - P3
     - The cluster goal did not close with the spine as measured: the spine
       is 343.36 - 8 x 41.24 = 13.46 mW, and at the first goals
       8 x 37.0 + 13.46 = 309.46 mW exceeds 309.
     - serious
     - The cluster goal is eight slice goals and a spine of 13.0 mW,
       317 mW, with sizes and thresholds as the spine's lever.
     - the cluster's power with the spine's share tabled in the
       specification's results of the version. The rebuilt spine reads
       13.71 mW, over its 13.0 mW share; no spine lever was taken, and the
       cluster is 100.0 mW under its goal
   * - P4
     - The static drop does not simply fall with the current: in the
       1.1 GHz slice SRAM clock leaves at row ends took it from 0.29% to over
       0.5%, and the low-power tree rebuilds those leaves.
     - minor
     - The version's slice moves its SRAM clock leaves, now the SRAMs'
       clock gates, off the row ends as the 1.1 GHz slice does, and the
       drop is read after every change to the tree.
     - the drop of both rails in each layout of ``runs/lp-layout.rst``
       (0.21% and 0.20% on the signed-off slice)
   * - P5
     - The measured window has 1,608 reset cycles with every gate open, 11%
       of the slice's run and 13% of the cluster's, so a change that acts
       only in reset would read as a saving.
     - minor
     - The measure keeps the whole run, and no change is made for a saving
       in reset alone. The specification gives the cycles that each hunk
       acts in and the share of the reset cycles (2.5 of 15.8 mW).
     - the baseline runs (41.24 and 343.36 mW, ``runs/lp-baseline.rst``)
       and the patch table of the specification
   * - L1
     - The first text gave "up to about 14 mW more" a slice for a compiled
       SRAM that spends little clock energy while disabled. Behind the gate
       the SRAM sees only enabled edges, so the version's figure stays; it
       is the changed design's figure, and so the saving, that would fall.
     - serious
     - The specification and the integration notes state that the
       version's figure does not depend on it, and that the saving would
       then be about 1.4 mW a slice.
     - the specification's section on the patch and the integration notes
   * - L2
     - The proof against the changed RTL leaves the gated clock and the
       write data out, so a gate enable wired to ``sram_write``, which drops
       every read edge, passes it, while the text claimed every register
       agreed.
     - serious
     - The text says what the proof compares. Checkers bound into both new
       gates hold each gated clock to exactly the cycles of its cause in
       every bench run.
     - ``make lp-sim`` (every run of both benches passes) and ``make
       lp-sim-bad`` (both faults fail)
   * - L3
     - The cluster's first whole run failed sign-off's port buffer check at
       ``l2_req_ready``, where repair tied a gate of its own to the port
       ahead of its buffer, as in the square.
     - serious
     - The net between each port and its buffer keeps out of repair
       (``keep_port_nets``).
     - the cluster's second whole run (``runs/lp-signoff.rst``)
   * - L4
     - Behind the gate the SRAM's output holds, so a dropped read of the same
       word as the read before it (a conflict pair whose other sample reads
       that word) returns the right texels and the benches pass.
     - minor
     - As L2: the checkers see the missing edge itself.
     - ``make lp-sim`` and ``make lp-sim-bad``
   * - L5
     - The 13.0 mW share of the spine from P3 was dropped without a figure
       for the rebuilt spine.
     - minor
     - The specification tables the spine against its share.
     - the specification's results of the version
   * - L6
     - The specification's rule that every clock gate's enable includes
       reset, and its description of the SRAM clock leaves, do not hold for
       the version's 16 new gates.
     - minor
     - The version's section states the exceptions: the new gates stay shut
       in reset, since nothing behind them is reset.
     - the specification's section on the version


Spare version and its metal-only change
=======================================

The plan's section on spare cells and the metal-only change was reviewed
once, by counting the change's gates and nets and by working the locked
benches' packets, the router's behaviour and the slack of the share path
through it (rows M1 to M7). The metal version is now laid out afresh from its
patched RTL, and the metal-only stage that the rows on the change's cells,
nets and layers cover runs at commit bd5ac37; the rows on the function and
the benches still hold as written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The locked benches send opcode 4'h4 with random data among the
       packets that the design ignores, so ``share_off`` would be set in
       about 14% of the slice's workload runs and 27% of its stress runs,
       and the cluster's merge run sends 16 such packets. Every later pair
       on one word would then leave split where the bench expects one
       shared beat.
     - serious
     - The patch's bench part makes the models and monitors follow
       ``share_off``, keeps data[8] of opcode-4'h4 packets at 0 in the
       throughput and power runs, and adds one phased run with the control
       set. Only the spare version runs the locked benches unchanged.
     - ``make metal-sim`` and sign-off's bench check on the metal version,
       ``make lp-sim`` and the bench check on the spare version, and the
       metal version's throughput and power figures
   * - M2
     - Rerouting the touched nets on the routed database moves other nets'
       wires and clock wires, whatever their wire type, so more nets than
       the change's would be rerouted and the tree's wires would change.
     - serious
     - The touched nets are routed in a session of their own from the DEF,
       with every other net held as special wiring, and their wiring is
       spliced into the patched DEF, whose other nets are compared with the
       spare slice's.
     - the metal slice's [frozen] check (base_layers, clock_tree) and its
       ``nets_rerouted`` goal of 22, and ``make tc_slice_metal-bad``
   * - M3
     - A spare gate 20 um from its nets costs about 85 to 90 ps at SS, more
       than the slice's 78 ps of worst slack, and the share decision sits on
       the scheduler's issue path.
     - serious
     - Gates of x1 drive in LVT, an island beside the scheduler's issue
       registers and one beside the configuration decoder, the share path's
       slack read on the routed spare slice first, and the change cut in at
       the conflict term with the most slack (bank 7's, 105.4 ps).
     - ``share_path.txt`` of ``make tc_slice_metal-eco`` in
       ``runs/metal-layout.rst``, and the metal slice's sign-off and flat
       timing
   * - M4
     - Spare cells contradict the rule that every cell serves the function.
     - minor
     - The specification states the spares as a reasoned exception, and the
       documents count them apart from the design's cells.
     - the specification's section on the spare version and the cell
       counts in the README
   * - M5
     - The slice bench's runs are near sign-off's 40-second total, and more
       runs add to the gate-level and mutant repeats.
     - minor
     - One run in phases (``test=share``): the control set, packets in
       mid-traffic, a reset while set and an access in the first cycle
       after it.
     - sign-off's bench and mutant checks on the metal version
   * - M6
     - The spine cannot have both 1% spares and 20 um to the nearest island,
       which would take about 45 islands.
     - minor
     - 15 islands along the strip, one every 54.2 um, with a bound of 40 um.
     - the cluster's floorplan check on the spare version (34.1 um)
   * - M7
     - dont_touch on a spare flop stops the clock tree builder.
     - minor
     - Every spare is placed FIXED, the gates and ties are dont_touch and the
       flops are left free; the floorplan check holds every spare's master,
       place and orientation on the final layout, and traces each spare
       flop's clock pin to ``clk`` through tree buffers and no clock gate.
     - the floorplan checks of the spare and metal slices, and ``make
       spare-bad`` (a spare moved, one resized, one taken off its tie and
       a spare flop's clock moved behind a clock gate)


Half-capacity derivative
========================

The plan's section on the half-capacity derivative was reviewed once, against
the kit's views of both SRAMs, by recomputing the sizes, pin counts and
outlines and by working the split on the directory's eight slots (rows H1 to
H3).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A split test on brick coordinates alone misses the volume: samples at
       (8.0, 8.0, 8.0) in volumes 0 and 1 each touch 8 bricks with the same
       coordinates, so the pair would not split, would fill all 8 slots
       with its own references and wait at the result stage for ever, with
       ``req_ready`` low until reset.
     - serious
     - Split when one sample's box is full and the other sample is in a
       different volume or looks up a brick outside that box, each box from
       the bricks actually looked up after the range flags.
     - the slice bench's split cases (in ``+test=directory``, and alone as
       ``+test=split`` for the patch's mutants), among them that pair in two
       volumes, the cluster bench's ``+test=split``, the mutants of the
       split test's volume term and bits in ``make half-mutants``, and the
       specification's rule with this example
   * - H2
     - Sample 1's compare results go stale in pass 1. With slots 0 to 3
       holding four of sample 1's bricks, a pair at (8.0, 8.0, 8.0) and
       (24.0, 24.0, 24.0) in volume 0 splits after one compare of both
       samples. If pass 2's hits take references at once, pass 1 waits for
       ever for the slots that pass 2 holds; if not, pass 1 evicts sample
       1's bricks and pass 2 returns the wrong texels.
     - serious
     - On a split, sample 0 goes on alone, the absent sample's matches are
       dropped, and sample 1 stays in the address register and is compared
       again as the next lookup, taking its references only in its own pass.
     - the pipeline model's half-capacity part with the rule switched off
       (a deadlock, and a brick allocated twice) in ``make model``, the
       slice bench's split case in which the first pass evicts the second
       sample's bricks, and the re-compare mutant in ``make half-mutants``
   * - H3
     - A split pair needs at least 9 bricks against 8 slots, so it always
       misses and conflicts, and repeating it refills bricks for every pass:
       a 12-cycle or one-footprint-per-cycle claim for it covers nothing.
     - minor
     - Latency and throughput are stated for working sets of at most 8
       bricks, where no split occurs, with the split's cost of at least one
       fill, and the split runs check data, order and completion only.
     - the specification's section on the derivative, and the bench's split
       runs, which print no figure while the throughput runs keep their
       working sets within 8 bricks
