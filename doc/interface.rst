=======================
Honeyberry-TC interface
=======================

The cluster, ``tc_cluster``, is seen through three groups of ports: a request
and a return port for each of the eight texture units on the north side, one L2
request port and one L2 fill port on the south side, and scan. Inside it, each
``tc_slice`` has the same request and return ports for one unit, and a miss port
and a fill port toward the spine. Every port is synchronous to the rising edge
of ``clk``. A valid and ready pair transfers at an edge at which both are high.

Below, "edge n" counts rising edges of ``clk`` from an event at edge 0, and a
signal "at edge n" is the value registered there and seen in the cycle after it.

The low-power version (``tc_slice_lp``, ``tc_cluster_lp``) drives every port
as the version after the clamp-to-border change does, in every cycle, and
nothing below differs for it. Its changes stay inside the slice, where the
SRAMs' clock and write data registers are gated.

Cluster ports
=============

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``req_valid``
     - in
     - 8
     - bit k: a request for slice k is offered
   * - ``req_ready``
     - out
     - 8
     - bit k: slice k takes a request at this edge
   * - ``req_data``
     - in
     - 1136
     - slice k: bits 142k+141 to 142k, one request of two samples
   * - ``ret_valid``
     - out
     - 16
     - slice k: bits 2k+1 and 2k, the lanes of ``ret_data`` that carry a
       footprint
   * - ``ret_data``
     - out
     - 2560
     - slice k: bits 320k+319 to 320k, one return beat
   * - ``ret_credit``
     - in
     - 8
     - bit k: one return credit for slice k in every cycle it is high
   * - ``l2_req_valid``
     - out
     - 1
     - an L2 request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - L2 takes the request at this edge
   * - ``l2_req_data``
     - out
     - 64
     - {30'b0, id[3:0], key[29:0]}
   * - ``l2_fill_valid``
     - in
     - 1
     - a fill beat or configuration packet is on the fill port (no ready)
   * - ``l2_fill_kind``
     - in
     - 2
     - 0 data beat, 1 uniform brick, 2 configuration packet, 3 reserved
   * - ``l2_fill_id``
     - in
     - 4
     - the ID of the request that the beat answers (kinds 0 and 1)
   * - ``l2_fill_data``
     - in
     - 256
     - beat data or packet
   * - ``scan_en``
     - in
     - 1
     - scan shift, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 50
     - chain inputs: bits 6k+5 to 6k for slice k, bits 49 and 48 for the
       spine
   * - ``scan_out``
     - out
     - 50
     - chain outputs, numbered as ``scan_in``; all 50 bits, the spine's bits
       48 and 49 too, are tied low in the RTL until the chains are stitched

Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset from the spine's copy for this slice, active low
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 142
     - request port, as at the cluster
   * - ``ret_valid``, ``ret_data``, ``ret_credit``
     - out, out, in
     - 2, 320, 1
     - return port, as at the cluster
   * - ``miss_valid``
     - out
     - 1
     - a miss is offered
   * - ``miss_ready``
     - in
     - 1
     - the spine takes the miss at this edge
   * - ``miss_key``
     - out
     - 30
     - the missing brick's key
   * - ``fill_valid``
     - in
     - 1
     - a beat or packet is on the fill bus
   * - ``fill_sel``
     - in
     - 1
     - this slice is in the slice mask of the fill (don't care for packets)
   * - ``fill_kind``
     - in
     - 2
     - as ``l2_fill_kind``
   * - ``fill_key``
     - in
     - 30
     - the brick that the beat belongs to
   * - ``fill_beat``
     - in
     - 5
     - beat number 0 to 31 of a data fill, 0 otherwise
   * - ``fill_data``
     - in
     - 256
     - beat data or packet
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan; the outputs are tied low in the RTL until the chains are
       stitched

Formats
=======

Request
-------

``req_data`` is {sample1, sample0}, sample 0 in bits 70 to 0. A sample has 71
bits:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``u``
     - 19:0
     - x coordinate, unsigned Q12.8 texels
   * - ``v``
     - 39:20
     - y coordinate, unsigned Q12.8
   * - ``w``
     - 59:40
     - z coordinate, unsigned Q12.8
   * - ``tag``
     - 67:60
     - returned unchanged with the sample's footprint
   * - ``vol``
     - 70:68
     - volume, 0 to 7

Return beat
-----------

``ret_data`` is {footprint1, footprint0}, footprint 0 in bits 159 to 0. Lane k
carries sample k of a request and is valid when ``ret_valid[k]`` is high. A
lane that is not valid holds no defined value.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - texel p
     - 16p+15 to 16p
     - texel of footprint position p = {dz, dy, dx}, p = 0 to 7
   * - ``wx``
     - 135:128
     - weight of the texel at dx = 1, in 256ths
   * - ``wy``
     - 143:136
     - weight of the texel at dy = 1
   * - ``wz``
     - 151:144
     - weight of the texel at dz = 1
   * - ``tag``
     - 159:152
     - the sample's tag

Texel p is the texel at the in-range index of dx, dy and dz on each axis, or
the brick's uniform value when that texel's brick is uniform. The address
arithmetic, including clamping and the in-range index, is in
``specification.rst``. For example, a sample at u = 10.25, v = 4.5, w = 0.25 of
a volume with data D(x, y, z) returns texel 0 = D(9, 4, 0), texel 1 = D(10, 4,
0), texel 2 = D(9, 5, 0), texel 4 = D(9, 4, 0), wx = 0xC0, wy = 0x00 and
wz = 0xC0.

L2 request and fill
-------------------

An L2 request asks for one brick by key. Its ID is the merge-table entry, 0 to
15, and an ID is not reused until its fill is complete. The answer on
``l2_fill_*`` is either 32 data beats (kind 0) or one uniform beat (kind 1),
both with the request's ID. The layout of the beats and of configuration
packets (kind 2) is in ``specification.rst``. Bits that a beat or packet
format does not name are ignored (for example bits 255 to 44 of a size packet
and 255 to 16 of a uniform beat). Beats of kind 3 are dropped wherever they
come, also between the beats of a data fill.

The fill port has no ready: every beat is taken in the cycle it arrives. The
spine numbers the beats of a data fill itself, so L2 must send them in order,
and a data fill must not be interleaved with another fill or packet. Gaps
between beats are allowed.

Border packet (ECO version)
---------------------------

The frozen design addresses clamp-to-edge. The ECO version (the
specification's "Late change") addresses clamp-to-border and adds a
configuration packet with opcode 4'h3: vol = data[6:4] and the border value in
data[23:8]. Each slice then returns the volume's border value at every position
of a footprint that lies outside the volume, by the border rule of the
specification, and the in-range texels as before. The frozen design ignores
the opcode.

Share control packet (metal version)
------------------------------------

The metal version (``tc_slice_metal``, ``tc_cluster_metal``) adds a
configuration packet with opcode 4'h4, which every slice takes. It writes the
slice's read-sharing control from data[8] and ignores the other data bits. The
control is 0 after reset, and while it is 0 every port behaves as in the
low-power version. While it is 1, no request shares a read: every request
leaves as two beats, 2'b01 with sample 0 and then 2'b10 with sample 1, and
takes two return credits, whatever words its samples read. A hit that meets
an idle slice then leaves sample 0 at edge 8, as a shared beat would, and
sample 1 at edge 9, and a stream of hits gives one footprint per cycle. The
earlier versions ignore the opcode.

Software writes the control only while the slice has no request in flight.
The outcome for requests that are in flight is free, as listed under `Where
requests meet`_.

Registers
=========

Each slice has these registers that can be seen at the ports. They are written
by configuration packets or by the traffic itself, and no port reads them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 50

   * - register
     - width
     - reset value
     - written by
   * - volume size, per volume and axis (24 in all)
     - 12 bits, size - 1
     - 4095 (size 4096)
     - configuration opcode 4'h1
   * - border value, per volume (8 in all), ECO version only
     - 16 bits
     - 0
     - configuration opcode 4'h3
   * - read-sharing control, metal version only
     - 1 bit
     - 0 (sharing on)
     - configuration opcode 4'h4, from data[8]
   * - return credits
     - 4 bits
     - ``RET_CREDITS`` (8)
     - taken at issue, returned by ``ret_credit``
   * - directory, 16 entries
     - see the specification
     - all invalid
     - lookups, fills and opcode 4'h2

The spine's merge table (16 entries, all free after reset) shows at the ports as
the IDs of ``l2_req_data``. ``FIFO_DEPTH`` and ``RET_CREDITS`` are parameters of
``tc_slice``, and the cluster uses their defaults, 8 and 8.

Transfers
=========

Requests
--------

A slice takes a request at an edge with ``req_valid`` and ``req_ready`` high.
``req_ready`` comes from a register and stays high while the FIFO and the
stages in front of it have room. The slice reads ``req_data`` only at a
transfer, and it puts no rule on ``req_valid`` or ``req_data`` at other edges.

A conflict-free hit on valid bricks, accepted at edge 0 by a slice with an empty
FIFO, no fill in progress and a credit in hand, is on ``ret_valid`` at edge 8.
The specification's limit is 12 cycles at the cluster boundary. The cluster has
no register of its own on these paths, so the figure is the same at the slice
and at the cluster.

A slice takes a request every cycle while its FIFO has room. If both samples of
every request read the same words, it returns two footprints per cycle, and in
any case at least one per cycle while credits and data are at hand.

Returns
-------

Returns leave in request order, and sample 0 leaves before sample 1. If, for
every bank that both samples read, they read the same word, the request leaves
as one beat with ``ret_valid`` = 2'b11. Otherwise it leaves as two beats,
2'b01 and then 2'b10, in later cycles that need not follow each other. Out of
range positions and uniform bricks read no bank, so they never split a request.

In the half-capacity derivative (``tc_slice_half``, ``tc_cluster_half``) a
slice holds 8 bricks. A request whose two samples need more than 8 distinct
bricks together is split in the slice into two passes, and it leaves as a
conflicting pair does: two beats, 2'b01 with sample 0 and then 2'b10 with
sample 1, in request order, with two return credits. This happens exactly
when one sample touches 8 bricks (it crosses a brick boundary on all three
axes with both texels of every axis in range) and the other sample is in
another volume or touches a brick outside that 2x2x2 box. Such a request
always misses at least one brick, since it needs at least 9. Every request
still completes once the requests ahead of it have drained, whatever bricks
it needs, and the ports carry nothing new. The 12-cycle figure and the
throughput figures above hold for working sets of at most 8 bricks, in which
no request is split.

Every beat takes one credit when it is issued, four cycles before it is on the
port. The counter holds ``RET_CREDITS`` after reset, and every cycle with
``ret_credit`` high returns one credit. With ``ret_credit`` high in the cycle
after edge 0, the credit is counted at edge 2, and a beat that waited for it can
be on ``ret_valid`` at edge 7. One beat per cycle is sustained when the receiver
raises ``ret_credit`` for a beat in the cycle in which it sees the beat or in the
next one. The receiver must never return more
credits than it has received beats.

Misses
------

A slice offers one miss at a time on ``miss_*`` and keeps ``miss_valid`` and
``miss_key`` unchanged until the transfer. It sends at most one miss every two
cycles. The spine's skid buffer takes every miss into the miss tree, which
brings one miss per cycle to the merge table. A miss that starts a new entry
leaves as one L2 request, which the spine keeps on ``l2_req_*`` unchanged until
``l2_req_ready``.

A missing brick takes the directory's lowest invalid slot, or, when no slot is
invalid, the first valid slot that no request references and that the
request waiting at the directory has not matched, counting up from the slot
after the one taken last (the slot allocated last, whether it was invalid or
valid) and round from 15 to 0.

Fills
-----

A slice takes a data or uniform beat when ``fill_valid`` and ``fill_sel`` are
high and its directory has an entry with key ``fill_key`` that has sent its miss
and not completed its fill. Any other such beat is dropped. It takes a
configuration packet when ``fill_valid`` is high, whatever ``fill_sel`` is.
While ``fill_valid`` is low, it reads no other ``fill_*`` input.

From the cluster's fill port, a beat sampled on ``l2_fill_*`` at edge 0 is
sampled at the fill port of slices 7 and 6 at edge 2, 5 and 4 at edge 3, 3 and
2 at edge 4, and 1 and 0 at edge 5.

Where requests meet
===================

The table gives the outcome wherever two requests, or a request and a fill or
packet, meet on one address or resource, and says where the order is free. A
free order means that a testbench must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - case
     - outcome
     - free
   * - two samples of one request on one word of a bank
     - they share the read; if every bank both read agrees, one beat with
       2'b11
     - nothing
   * - two samples of one request on different words of one bank
     - split: sample 0, then sample 1, two beats and two credits
     - the gap between the beats
   * - two samples of one request that need more than 8 bricks together
       (half-capacity derivative)
     - split at the directory: sample 0, then sample 1, two beats and two
       credits; sample 1 is looked up again after sample 0 has its slots, and
       waits for them to drain if sample 0 holds every slot
     - the gap between the beats
   * - samples of different requests on one word
     - each request issues on its own, in order
     - nothing
   * - a fill beat and a read on one bank in one cycle
     - the fill's write takes the cycle and no read issues in it, in any bank;
       the read issues in a later cycle and returns the right data
     - nothing
   * - a request on a brick that is pending in the slice
     - no second miss; the request waits for the pending fill and returns the
       filled data
     - nothing
   * - two requests one behind the other on one missing brick
     - one miss, one slot; both wait for the same fill
     - nothing
   * - two slices missing one brick
     - a miss that reaches the merge table while the brick's entry is
       requested and open joins it: one L2 request, and both slices see
       ``fill_sel`` on every beat. Otherwise the second miss makes a second
       L2 request and its slice fills from that one.
     - one or two L2 requests for the key, and which slice's miss goes first
   * - a miss arriving around a fill's first beat
     - with the first beat sampled on ``l2_fill`` at edge 0, a miss compared
       at the merge table before edge 0 joins and receives every beat, and a
       miss compared after edge 0 makes a new L2 request
     - which of the two, since the miss tree's delay depends on traffic
   * - a fill beat for a brick that no entry awaits (after a reset, or an ID
       that is not outstanding)
     - dropped by the spine or the slice
     - nothing
   * - a volume size packet and requests of that volume in flight
     - requests accepted at least 16 cycles after the packet was sampled on
       ``l2_fill`` (4 cycles after ``fill_valid`` at the slice) use the new
       size
     - old or new size for requests accepted earlier; software changes a size
       only while the volume has no requests in flight
   * - a border packet and footprints of that volume in flight (ECO version)
     - with the packet sampled at the slice's fill port at edge 0, every
       footprint on ``ret_valid`` at edge 4 or later carries the new value at
       its border positions, and every earlier one the old value. With the
       packet sampled on ``l2_fill`` at edge 0, the new value starts at edge 6
       for slices 7 and 6, 7 for 5 and 4, 8 for 3 and 2, and 9 for 1 and 0.
     - nothing; the two beats of a split request can carry different values
   * - a share control packet and requests in flight (metal version)
     - requests accepted at least 16 cycles after the packet was sampled on
       ``l2_fill`` (4 cycles after ``fill_valid`` at the slice) leave as the
       new value says
     - shared or split for requests accepted earlier, with the same texels
       and order; software writes the control only while no request is in
       flight
   * - an invalidate packet and requests of that volume in flight
     - requests accepted at least 16 cycles after the packet was sampled on
       ``l2_fill`` (4 cycles after ``fill_valid`` at the slice) return data
       from L2 requests that L2 accepted after it sent the packet
     - old or new data for requests accepted earlier, each request on its
       own, so a later request of a slice can return older data than an
       earlier one
   * - an invalidate packet and a pending fill of that volume
     - the entry turns stale, the fill completes and serves only the requests
       that already referenced it and the request waiting at the directory
       that holds it; a new request on the brick waits until the stale
       entry's last beat, then misses again
     - nothing
   * - an invalidate packet and a request that waits at the directory for
       slots
     - the request keeps every slot that it has matched or been given, also
       where the entry turns stale, and allocates only the bricks that it has
       no slot for yet. A stale entry that it holds still sends its miss,
       takes its fill and keeps its slot until the request has pushed and
       released it, so the request returns once the requests ahead of it have
       drained and its own fills are in, whatever the rate of packets
     - old or new data on each brick that it held when the packet came
   * - an invalidate packet and the merge table
     - every requested entry of the volume is closed; a later miss on the brick
       makes a new L2 request, even in the cycle in which the packet passes
     - nothing
   * - return credits exhausted
     - the FIFO head waits; issued beats still reach the port; the slice keeps
       taking requests until its FIFO is full, then ``req_ready`` falls
     - nothing
   * - every slot referenced or pending
     - the request waits at the directory until older requests release slots;
       ``req_ready`` falls when the stages in front are full
     - nothing
   * - reset
     - see `Reset`_
     - see `Reset`_

Waits
=====

The 12-cycle figure holds only for a hit that meets an empty FIFO, no fill and a
credit. Since returns are in order, other requests wait as follows.

A hit behind a miss waits for that miss's fill. If the last beat of the fill is
sampled at the slice's fill port at edge 0, the missing request can issue at
edge 5 and is on ``ret_valid`` at edge 9 at the earliest. The hit follows
without a gap, so its last beat is at edge 10, at edge 11 when the miss or the
hit splits, and at edge 12 when both do.
At the cluster, with the last beat sampled on ``l2_fill`` at edge 0, that is
edge 11 for slices 7 and 6, 12 for 5 and 4, 13 for 3 and 2, and 14 for 1 and
0. A miss reaches ``l2_req_valid`` at edge 10, counted from its request's
acceptance, when the miss tree and the merge table are free, and L2 then has up to
1,000 cycles to deliver its last beat.

A hit during a fill waits for the fill's beats. Every data beat written into
the slice takes one issue cycle (a beat sampled at the fill port at edge e
takes the issue cycle of edge e+2), so a request at the FIFO head is delayed by
one cycle for each such beat before it issues: up to 32 for one fill, and 32 for each
further fill of the slice's own pending entries that arrives while it waits.
Uniform beats, configuration packets and beats for other slices take no cycle.

Reset
=====

There is one clock and one reset. ``rst_n`` resets the spine and every slice
together. A slice's ``rst_n`` pin resets that slice alone, which the slice's
testbench uses with its own model of the spine and L2.

Counting the edge at which ``rst_n`` is first sampled low as edge 0, the spine
is in reset from edge 2 and the slices from edge 3: ``l2_req_valid`` is low
after edge 2, ``req_ready`` and ``miss_valid`` after edge 3, and ``ret_valid``
after edge 4. A request taken at edge 3 or earlier that has not returned by
then is discarded. Counting the edge at which ``rst_n`` is first sampled high
as edge 0, the spine leaves reset at edge 2 and the slices at edge 3, and the
first request can be taken at edge 4. A slice alone registers its own ``rst_n``
once: it is in reset from the edge at which its pin is sampled low, leaves
reset at the edge at which it is sampled high, and can take a request at the
next edge.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - port or state
     - during reset
     - when reset ends
   * - ``req_ready``
     - low
     - high after edge 3 of the release, with an empty pipeline
   * - requests in flight when the slice enters reset
     - discarded without a return
     - none in flight
   * - ``ret_valid``
     - low; beats in flight are lost
     - low until new requests return
   * - ``ret_credit``
     - ignored
     - the counter holds ``RET_CREDITS``
   * - ``miss_valid``, ``l2_req_valid``
     - low; misses and requests not yet taken by L2 are lost
     - low until new misses
   * - ``l2_fill_*``
     - every beat and packet is dropped or lost in the reset, up to edge 2 of
       the release
     - from edge 3 of the release every beat is handled, and beats whose ID
       is not outstanding are dropped
   * - directory, FIFO, merge table
     - cleared
     - every entry invalid or free
   * - volume sizes
     - 4096 on every axis
     - 4096 until a size packet
   * - read-sharing control (metal version)
     - 0
     - 0 until a share control packet
   * - a fill in progress
     - its remaining beats are dropped
     - its ID is free for reuse once the minimum reset length has passed

The minimum reset length is 1,600 cycles at the cluster port, and the same at a
slice's port when it is reset alone. It is derived in ``specification.rst``.

Integration requirements
========================

- L2 delivers the last beat of every request it has accepted within 1,000
  cycles of accepting it, also across a reset of the cluster.
- L2 answers each request exactly once, with 32 data beats in order or one
  uniform beat, and never interleaves a fill with another fill or packet.
- L2 reads a fill's data no earlier than it accepts the request, and sends an
  invalidate packet only once the volume's new data are in place, so that every
  request it accepts afterwards returns them.
- L2 presents no configuration packet on ``l2_fill`` while ``rst_n`` is low or
  at edges 0 to 2 after it is sampled high, because such a packet is lost. Volume sizes must be
  set again after every reset.
- The return receiver holds ``RET_CREDITS`` beats per slice and returns one
  credit per beat. During ``rst_n`` it empties its buffer and drops the credits
  it owes, and after the release it sends no credit for a beat from before the
  reset, because the slice restores all of its credits when reset ends.
- ``rst_n`` stays low for at least 1,600 cycles of ``clk``.
