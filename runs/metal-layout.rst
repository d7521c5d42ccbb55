=========================================
Metal version, the metal-only change
=========================================

The read-sharing control was drawn in the routed spare slice's spares by
``make tc_slice_metal-eco tc_slice_metal-views METAL_SPARE_GOAL=`` at four
threads, on the spare slice of ``runs/spare-layout.rst``, with the scripts
of commit 7feed32. Each step of the stage takes under 6 s, the GDS
comparison 83 s. A run from an empty folder gave a byte-identical
``final.def`` and ``final.v``.

The share path before the change
--------------------------------

``flow/tc_slice_metal/share_path.tcl`` reads the paths of the change on the
routed spare slice with its extracted parasitics (``share_path.txt``, ps).
Synthesis folded ``split_pending`` into the merge check: one OAI21
(``_30263_``) takes ``split_pending`` and the OR of the banks' conflict
terms, three of which enter through an OR3 (``_30069_``).

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - path
     - spare, setup SS
     - spare, hold FF
     - metal, setup SS
     - metal, hold FF
   * - through the merge check (``_30263_/Y``), worst
     - 90.1
     - 66.7
     - 78.9
     - 66.6
   * - OR3 input A, from an AO33
     - 94.7
     - 99.0
     - 94.7
     - 99.0
   * - OR3 input B, bank 7's term (AND3, then the spare gate)
     - 105.4
     - 93.8
     - 78.9
     - 108.9
   * - OR3 input C, from an AND3
     - 103.7
     - 95.5
     - 103.7
     - 95.5
   * - from the beat registers to the packet decode
     - 239.5
     - 25.8
     - 235.5
     - 39.7
   * - from the slice's reset register
     - 121.2
     - 36.5
     - 96.6
     - 36.5
   * - into the share register's D
     -
     -
     - 453.3
     - 55.4

The change cuts in at bank 7's conflict term, the OR3 input with the most
slack. Its AND3 stands 1.3 um from the scheduler's island and the OR3 about
6 um, so the spare gate cost 26.5 ps there, against the 85 to 90 ps that
the plan estimated for a gate 20 um away. The whole merge check keeps
78.9 ps at SS.

The change
----------

The stage (``flow/tc_slice_metal/eco.tcl``) finds every net by tracing from
named registers and stops on any other finding: the merge check from
``split_pending``, bank 7's term by its fan-in (18 bits of the FIFO's head
register and 16 ``uniform`` registers), the packet decode from ``beat_kind``
and ``beat_valid``, and the reset as the true-polarity net of the reset tree
nearest the island. It takes 33 spare pins off their ties
(``spares_used.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - spare
     - serves as
   * - ``spare_config_flop0``
     - ``share_off``; only D changes, QN still feeds its scan chain
   * - ``spare_config_nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``,
       ``inv0``, ``inv1``
     - the compare of opcode 4'h4 with the packet decode, ``nor1`` as an
       inverter of bit 2 and ``aoi`` as a NAND
   * - ``spare_config_oai``
     - the hold multiplexer
   * - ``spare_config_mux`` (AO22)
     - an AND with the reset
   * - ``spare_sched_mux`` (AO22)
     - the OR of ``share_off`` into bank 7's term, with two pins on the
       island's TIEHI

No cell is added, removed, moved or resized, and no hold fix was needed.
The change touches 22 nets: data bits 0 to 3 and 8, the packet net, bank 7's
term, the reset net, the share flop's QN net, the two islands' TIELO nets,
the sched island's TIEHI net, and ten new nets (``share_*``), where the plan
expected 12 to 15. Their wire length went from 284 to 396 um.

Routing and masks
-----------------

The 22 nets were routed in a session from the patched DEF with every other
net held as special wiring (``flow/tc_slice_metal/route.tcl``), and
``flow/def_splice.py`` spliced their wiring into the patched DEF and
compared every other net with the spare slice's: none differs. The router's
report has no violation, and the final stage's check of the whole layout
none either.

In the DEF the change adds and removes shapes on V1 to V4 and M2 to M5, and
via enclosures on M1. In the GDS (``masks.txt``, a layer by layer XOR with
the spare slice's) eight masks change, V1 to V4 and M2 to M5::

  M2 drawing  20/0  0.4071 um2  100 polygons
  V1 drawing  21/0  0.0285 um2   88 polygons
  V2 drawing  25/0  0.0411 um2  127 polygons
  M3 drawing  30/0  1.8910 um2  129 polygons
  V3 drawing  35/0  0.0588 um2  136 polygons
  M4 drawing  40/0  3.8568 um2  138 polygons
  V4 drawing  45/0  0.0899 um2  156 polygons
  M5 drawing  50/0  8.3337 um2   73 polygons
  unchanged: ... V0 drawing, M1 drawing, M1 pin, M2 pin, M5 label, M5 pin, ...

M1 and every base layer are unchanged, since the via enclosures fall inside
the cells' pin metal. The touched nets are rerouted whole, and the reset,
packet, data and tie nets already used M4 and M5, so every routing mask
above M1 changes. Sign-off's [frozen] layers item compares the DEF's shapes,
where the enclosures count on M1, so it cannot hold M1; the metal slice's
[frozen] table keeps the base layers, the tree, the pins, their order, the
outline and the ports, and its goals hold the cell counts at 0 and the
rerouted nets at 22.

Timing and proof
----------------

The flow's extracted timing of the metal slice reads +58.1 ps of setup at SS
(spare slice +57.5) and +8.8 ps of hold at FF (+9.0, on ``fill_data[17]``,
near the new wires). ``make tc_slice_metal-equiv`` proves the routed netlist
equal to the patched RTL (the equivalence checker, exit 0, 28 s). With the
spare slice's synthesis stages as hints the same proof ended without an
answer at its budget, so the stage proves without them.

Bad inputs
----------

``make tc_slice_metal-bad`` shows the stage stopping on the metal slice
itself, where bank 7's term already runs through a spare, and the
comparison failing on a DEF with one wire of an untouched clock net taken
out. Later commits add a bad input for each of the stage's other checks,
each stopping on its own message (run on this build, about 20 s in all):

- the routing session, given a held net (``_00001_``) as touched, stops
  on its list of touched nets;
- the routing session, on a patched DEF with an M1 wire of ``_00001_``
  laid along the used pin ``spare_config_nand0/B``
  (``tests/cases/metal_short.py``), stops on the router's six violations;
- the splice, given the routed metal slice as its patched DEF, stops on a
  touched net that has wires there, and given a routed DEF without the
  first touched net's wiring, on that net;
- the final stage, on the spliced layout with the same M1 wire, stops on
  the router's check of the whole layout, and timed at a 900 ps clock, on
  its setup guard (-41.9 ps).

The cut bank is a setting: if the base changes, the stage stops rather than
choose another.
