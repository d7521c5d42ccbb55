=================================
Honeyberry-TC integration notes
=================================

Honeyberry-TC is delivered as one hardened block, ``tc_cluster``, for each of
the GPU's twelve clusters. It contains eight copies of one hardened slice,
``tc_slice``, and the spine. The block is built in ASAP7 for 1.0 GHz and routes
up to M7. The ports, their formats, the transfers and the rules wherever
requests meet are in ``interface.rst``, and the design in
``specification.rst``.

Placement and pins
==================

The block is a strip of 836.136 x 206.606 um (``runs/cluster-route-first.rst``).
Its north edge faces the SM array and carries the request and return ports of
the eight texture units. Its south edge faces the L2 crossbar and carries the
L2 ports at the east end, the clock, reset and the spine's scan ports at the
west end, and each slice's scan ports below that slice. Every pin is on M5.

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
     - ``clk`` 1.5 um from the southwest corner, the others from 3.0 um on,
       0.192 um apart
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

The exact positions are those of the hand-off LEF.

Clock and reset
===============

``clk`` comes from the GPU's clock spine at the southwest corner and is the
only clock. L2 and the texture units must be synchronous to it. The block's
insertion delay from its ``clk`` pin is at most 600 ps at the slow corner, and
its skew at most 100 ps. Flat timing of the routed layouts gave 513.7 ps and
61.8 ps (the specification's "Checks and results" names the run). In scan
shift the clock runs at 100 MHz with ``scan_en`` high.

``rst_n`` is active low and synchronous to ``clk``. It must be driven from a
register on the clock spine and held low for at least 1,600 cycles. The block
registers it four times before its slices leave reset, so the first request is
taken four cycles after ``rst_n`` is sampled high.

Budgets
=======

The budgets are external delays counted from the mean clock arrival at the
block's port registers, at the slow corner, with minimum delays of 0 ps. Every
input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded
with 5 fF.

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

The setup uncertainty is 30 ps and the hold uncertainty 8 ps. The slice's own
budgets, for integration of the slice alone, are derived in the specification.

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
  ``rst_n`` it empties its buffer and drops the credits it owes.

Hand-off views
==============

The hand-off holds these views for ``tc_slice`` and ``tc_cluster``, once for the
signed-off design and once after the clamp-to-border ECO. The ECO changes no
pin, so the LEF outline and pin order are the same in both.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout, with the slices merged into the cluster
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - timing views at the slow (SS, 0.63 V, 100 C) and fast corners
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``
   * - pin order
     - every pin with its edge, layer and position, from the routed layout
