===========================
Honeyberry-TC specification
===========================

Honeyberry-TC is the volume texture cache of one GPU cluster. Each of the
cluster's eight texture units sends it pairs of trilinear samples, and for each
sample it returns the eight texels around the sample point, their weights and
the sample's tag. Texels live in bricks of 8x8x8 16-bit texels. Each texture
unit has its own slice with a 16-brick cache, and the slices share a spine that
merges their misses, talks to L2 and broadcasts fills. The cluster is built in
ASAP7 at 1.0 GHz with 64 SRAM macros and 225,478 cells as placed, against the
204,000 planned. The medical-imaging GPU carries twelve such clusters.

The ports, the registers and the outcome wherever requests meet are given in
``interface.rst``. A second product runs the same cluster at 1.1 GHz, as
described under `1.1 GHz grade`_, and a third places the changed slices in
two rows of four, as described under `Square derivative`_.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 11 12 41 12 12 12

   * - level
     - RTL top
     - contents
     - cells planned
     - placed
     - routed
   * - partition
     - ``tc_slice``
     - one texture unit's cache with eight ``fakeram_256x64`` SRAMs
       (256 words of 64 bits)
     - 24,000
     - 26,702
     - 29,443
   * - top
     - ``tc_cluster``
     - eight ``tc_slice`` instances (``u_slice0`` to ``u_slice7``) and the
       spine
     - 12,000 own
     - 11,862 own
     - 17,867 own

Cell counts leave out fill, taps and decap. Placed counts are those of the
placement stage, before the clock tree, repair and hold buffers, and routed
counts those of the final layout, both from the runs ``slice-route-shrink``
and ``cluster-route-shrink`` in ``runs/``. The cluster holds 225,478 cells as
placed (8 x 26,702 + 11,862) and 253,411 routed. The planned 24,000 per
slice was corrected to the placed slice at the smallest accepted FIFO depth
(see `FIFO depth`_). Sign-off counts the synthesized netlists without
buffers and ties, 25,657 cells per slice and 7,956 in the spine.

The slice is hardened once and placed eight times. Its size is set by the
parameter ``FIFO_DEPTH`` (8 to 16 accepted, set to 8), which was chosen from
the placed cell counts (see `FIFO depth`_). The second parameter,
``RET_CREDITS``, is 8.

There is one clock, ``clk``, and one reset, ``rst_n``, which is active low and
synchronous to ``clk``. L2 is synchronous to the same clock, so the design has
no clock-domain crossing.

Function
========

Slice pipeline
--------------

Both samples of a request move through the slice together. The stages are
numbered by clock edges, edge 0 being the edge at which the request is
accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 20 60

   * - edge
     - stage
     - work
   * - 0
     - request register
     - ``req_data`` captured on ``req_valid`` and ``req_ready``
   * - 1
     - address
     - per axis the base index, the weight, the brick and in-brick
       coordinates and the range flags
   * - 2
     - directory compare
     - the 16 entries against every brick of both footprints, matches
       registered
   * - 3
     - directory result, FIFO head
     - slot of every texel, bank word addresses, references taken,
       allocation of missing bricks, FIFO write, and the head register of the
       decoupling FIFO of ``FIFO_DEPTH`` requests loaded with the write
   * - 4
     - scheduler
     - slot readiness, merge or split, return credit taken, SRAM address and
       enable registered
   * - 5
     - SRAM
     - read inside the macro
   * - 6
     - bank register
     - each bank's output and its lane selects for both footprints,
       registered beside the SRAM
   * - 7
     - crossbar
     - bank-to-position permutation, range and uniform substitution,
       registered
   * - 8
     - return register
     - ``ret_data`` and ``ret_valid`` driven

A hit without bank conflicts therefore returns at edge 8. The specification's
limit is 12 cycles at the cluster boundary, and the cluster adds no register on
the request and return paths. We keep the spare cycles for a stage that
timing closure has to split, and the late change must not spend them. Such a
stage must sit at or before issue (edge 4), because a stage after it would
lengthen the return credit's loop (see `Return credits`_).

The hit latency is defined for a conflict-free hit on valid bricks that reaches
a slice with an empty FIFO, no fill in progress and a return credit in hand.
Requests return in order, so a hit queued behind a miss waits for that miss's
fill, and a hit during a fill waits for the fill's beats. Both waits are given
in ``interface.rst``.

The slice takes a new request every cycle while its FIFO has room. It delivers
two footprints per cycle when both samples of every request read the same words,
and one per cycle at worst.

Address arithmetic
------------------

Sample coordinates u, v and w are unsigned Q12.8 numbers, that is 12 integer and
8 fractional bits in 20 bits, as "How to perform fixed-point arithmetic on an
FPGA?" (section 1, Understand Fixed-Point Representation) and "ECE 448 Lecture
16, Fixed-Point Representation of Real Numbers" (slide "Unsigned Binary
Representation") define the QK.L notation. A coordinate therefore lies between 0
and 4095.996 texels in steps of 1/256. The texel centres sit at half-integer
coordinates, so texel i covers i to i+1.

Each axis is handled alike (x from u, y from v, z from w):

1. t = c - 128, that is the coordinate less half a texel. The result is a signed
   Q13.8 number in two's complement (slide "Two's Complement Notation" of the
   lecture). Both operands are first brought to this format, as section 3 of the
   first reference asks for addition and subtraction. The range of t is -0.5 to
   just under 4095.5, so 21 bits cannot overflow and no saturation (section 4 of the same
   reference) is needed.
2. i0 = t >>> 8, an arithmetic shift that drops the fraction. Narrowing
   truncates, which for a two's complement number rounds towards minus
   infinity, so i0 is floor(t) and lies between -1 and 4095.
3. The weight is t[7:0], the 8-bit fraction. It is the weight of texel i0+1,
   and the weight of texel i0 is 256 minus it. Clamping never changes it.
4. i0 is clamped to the volume's last index: if i0 > size-1 then i0 = size-1.
   This is clamp-to-edge addressing, and it makes a sample far outside the
   volume read the edge texel.
5. The two texels along the axis are i0 and i1 = i0+1. The low range flag is
   i0 = -1 and the high range flag is i0 = size-1. At most one is set, except
   for an axis of size 1, where i0 = 0 sets the high flag.

A position whose index is out of range is not looked up or read. It takes its
in-range neighbour's texel after the crossbar: position 0 of an axis with the
low flag reads index 0, and position 1 of an axis with the high flag reads i0.

Examples on an axis of size 64:

.. list-table::
   :header-rows: 1

   * - c
     - c (hex)
     - t
     - i0
     - weight
     - flags
     - texels read
   * - 10.25
     - 0x00A40
     - 9.75
     - 9
     - 0xC0
     - none
     - 9, 10
   * - 0.25
     - 0x00040
     - -0.25
     - -1
     - 0xC0
     - low
     - 0, 0
   * - 63.75
     - 0x03FC0
     - 63.25
     - 63
     - 0x40
     - high
     - 63, 63
   * - 100.0
     - 0x06400
     - 99.5
     - 63 after clamping
     - 0x80
     - high
     - 63, 63

Bricks, banks and words
-----------------------

A texel index splits into a brick index b = index >> 3 (9 bits) and an in-brick
coordinate index[2:0]. The brick key is {vol[2:0], bz[8:0], by[8:0], bx[8:0]},
30 bits. A footprint touches one to eight bricks: the base brick and its +1
neighbour on every axis where the pair crosses a brick boundary.

Inside a brick, texel (x, y, z) is kept in bank {z[0], y[0], x[0]}, at word
address {slot[3:0], z[2:1], y[2:1]}, in lane x[2:1] of the 64-bit word. Lane L
occupies bits 16L+15 to 16L. A bank holds 16 words of each of 16 slots, which
is exactly one ``fakeram_256x64``. For example, texel (9, 4, 3) of a brick in
slot 2 has in-brick coordinates (1, 4, 3), so it is in bank 5, word
{0010, 01, 10} = 0x26, lane 0.

The eight texels of any footprint differ in the low bit of at least one
coordinate, so they always fall in eight different banks. The bank of
footprint position p = {dz, dy, dx} is {z0[0], y0[0], x0[0]} XOR p, where
x0, y0 and z0 are the base indices i0 (for i0 = -1 the low bit is 1). The
crossbar is therefore a fixed XOR permutation once the range flags are applied.

Two samples share every word that both read only when they are equal or differ
in x alone within one word. Samples one texel apart in y or z read different
words in the same banks and always conflict.

Directory
---------

The directory has 16 fully associative entries, one per slot. An entry holds the
key, a state, a flag that its miss has been sent, a flag that its fill is
complete, a uniform flag with a 16-bit value, and a 6-bit count of the requests
in flight that reference it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - state
     - lookup matches
     - data ready
     - can be allocated
     - leaves the state
   * - invalid
     - no
     - no
     - yes
     - to pending when allocated
   * - pending
     - yes
     - no
     - no
     - to valid when the fill completes, to stale on invalidation
   * - valid
     - yes
     - yes
     - when its count is 0
     - to stale on invalidation, to pending when allocated for another key
   * - stale
     - no
     - once the fill is complete, or if it never needed one
     - no
     - to invalid when its count is 0, the waiting request does not hold it
       and its fill is complete

The compare stage matches each entry against the base brick and its +1 neighbour
on each axis, which covers all eight bricks of a footprint with six 9-bit
compares per entry and sample besides the volume. A hit is a match on a pending
or valid entry. A brick without a match allocates a slot, one per cycle,
from invalid entries first and otherwise from valid entries without references,
chosen by a round-robin pointer. The new entry is pending, and its miss is
queued. The allocating request waits at the result stage until every brick it
needs has a slot, and takes its references, on hits and new entries alike, in
the cycle in which it is pushed into the FIFO. Until then it holds every slot
that it has matched or been given. A held entry is never a victim and never
turns invalid, even when it turns stale, so the request keeps each brick once
it has a slot. A request needs at most 16 distinct bricks, so it can always
finish once older requests drain, however often its volumes are invalidated.

The victim rule matters even without invalidations. Take a request that needs
bricks A and B, with B valid and unreferenced in slot 0, A missing, and slot 1
held by an older request. Slot 0 is the only candidate, so without the rule A
would be allocated there, and because every brick would then have a slot the
request would be pushed in the same cycle with A and B both on slot 0. The
pipeline model found this case (see `Protocol models`_).

The result stage forwards its own allocation to the compare stage, so a
request that follows one that allocated brick K sees K as pending and does not
allocate it again.

The directory sends the queued misses one at a time through the miss port.
A miss for key K is held while another entry of the same slice with key K has
sent its miss and not completed its fill. That can only happen after an
invalidation has turned the older entry stale, and holding the miss means that
at most one entry per key awaits a fill, so a fill always names one entry.
Queued misses are taken in round-robin order of their slots, so the order in
which held misses of one key leave is free, and is not that of the requests
that reference them.

References are released when the crossbar stage has taken the request's last
footprint, not at issue. A slot's data and uniform value therefore cannot change
under a request in flight.

An invalidation of volume V turns every pending and valid entry of V stale. A
stale entry matches no new lookup and still serves the requests that hold
references to it. If its miss has left the slice, it takes its fill and turns
invalid when its count is 0 and the fill is complete. If its miss has not left
yet, it sends the miss only while a request references or holds it. The
request waiting at the directory keeps its stale entries, since it was
accepted before the invalidation and may take old data, and allocates only
the bricks of V that it has no slot for yet (see ``interface.rst``). An entry
whose miss has not left was allocated for that request, which holds it until
the push and then references it until the fill is in, so a stale entry with a
count of 0 and no hold is always filled. The entry's logic would turn such an
entry invalid at once and drop its miss, unless the miss were the one already
chosen to be sent next, but since the hold no entry reaches that state.

FIFO and scheduler
------------------

A FIFO entry holds, per sample, the word address, slot and lane for each bank,
the base parity, the six range flags, the three weights and the tag, and for the
request the mask of slots that it references. The head register is loaded from
the FIFO, and a push into an empty FIFO reaches it at edge 3.

The head issues when every slot it references is data ready, a return credit is
in hand, and no fill beat takes the cycle. A sample reads the banks of its
in-range positions whose brick is not uniform. The uniform flags are read from
the directory at issue. If, for every bank that both samples read, they read the
same word, both footprints issue in one cycle and form one return beat. Otherwise
sample 0 issues first and sample 1 in a later cycle, each as its own beat with
its own credit.

A fill beat's write takes its cycle ahead of any read, and no read issues in a
cycle in which a fill beat is written. The SRAM's output is valid for one cycle
only, so a bank register loads only in a cycle after its SRAM was read, and
nothing after the scheduler stalls.

Return credit
-------------

The scheduler takes the return credit when it issues a beat, at edge 4. The
beat then reaches the return register four cycles later without a stall. The
credit counter holds ``RET_CREDITS`` when reset ends, every issued beat takes
one, and every cycle with ``ret_credit`` high returns one. The receiver's buffer
holds ``RET_CREDITS`` beats. With 8 credits one beat per cycle is sustained
when the receiver turns a credit around within the time given in
``interface.rst``.

Crossbar and substitution
-------------------------

The crossbar stage puts each bank's lane into its footprint position through the
XOR permutation. It then applies, per position, the uniform value of the
position's brick if that brick is uniform, and the in-range neighbour's texel if
the position is out of range. The uniform value comes from the directory entry,
which cannot change while the request holds its reference. The stage registers
the two footprints with their weights and tags and releases the request's
references after its last footprint.

Return order
------------

Returns leave in request order, and sample 0 leaves before sample 1. A merged
request gives one beat with both lanes valid. A split request gives two beats.

Spine
-----

The spine lies along the south edge of the cluster. It holds the reset
registers, the miss collector, the merge table, the L2 request port, the fill
input register and the fill broadcast.

Each slice's miss port ends in a two-entry skid buffer next to that slice. A
registered round-robin tree brings one miss per cycle to the merge table at the
east end.

The merge table has 16 entries, each with a key, an 8-bit slice mask, a state
(free, requested or filling) and a closed flag. A miss whose key matches a
requested entry that is not closed only sets its slice bit. Any other miss takes
a free entry and sends one L2 request with the entry number as its ID. With no
free entry the collector stalls. An entry turns to filling with its first beat
and takes no merges from then on, because a slice that joined late would miss
beats. The merge compare sees a first beat that is still in the fill input
register, so a miss in that cycle does not join either. The entry is freed with
the last beat.

An invalidation packet passing the merge table closes every requested entry of
its volume to further merges. A slice that misses the brick after the packet
then gets a new L2 request, which returns data fetched after the invalidation,
instead of joining a request that will return the old texels.

Fills whose ID is not in state requested or filling are dropped, and so is every
beat while the spine is in reset. The spine counts the beats of the current fill
and sends the count with each beat.

The fill bus runs west from the fill input register with a register stage every
second slice: slices 7 and 6 take the first stage, 5 and 4 the second, 3 and 2
the third, and 1 and 0 the fourth. Each slice receives the beat, the key, the
kind, the beat count and its own bit of the slice mask as ``fill_sel``.
Configuration packets go to every slice.

Fills
-----

A data fill is 32 beats of 256 bits, in order and not interleaved with any other
fill or packet. Gaps between beats are allowed. Beat b holds the 16 texels of
linear index 16b to 16b+15, with linear index x + 8y + 64z. Texel j of the beat
(bits 16j+15 to 16j) is x = j[2:0], y = 2 b[1:0] + j[3], z = b[4:2]. Each beat
therefore writes one full word into four banks: banks {b[2], y0, x0} for all
y0 and x0, word {slot, b[4:3], b[1:0]}, lane j[2:1]. For example, beat 5 holds
z = 1 and y = 2 and 3, and writes word {slot, 00, 01} of banks 4 to 7.

A slice takes a data or uniform beat only when ``fill_valid`` and ``fill_sel``
are high, and writes it to the entry whose key equals ``fill_key``, whose miss
was sent, and whose fill has not completed. A beat that matches no such entry is
dropped. The entry's fill is complete, and a pending entry becomes valid, only
once the last beat's write has reached the macro, so a read issued at once
after the completion sees the new data.

A uniform brick comes as one beat of kind uniform with its value in bits 15:0.
It writes no SRAM. The entry takes the uniform flag and value and its fill is
complete.

Configuration packets
---------------------

A configuration packet is one beat of kind configuration. Its opcode is in bits
3:0, and every slice decodes it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 60

   * - opcode
     - packet
     - fields
   * - 4'h1
     - volume size
     - vol = data[6:4], size_x-1 = data[19:8], size_y-1 = data[31:20],
       size_z-1 = data[43:32]
   * - 4'h2
     - invalidate volume
     - vol = data[6:4]
   * - 4'h3
     - border value, in the ECO version only (see `Late change`_)
     - vol = data[6:4], border value = data[23:8]; the frozen design ignores
       the opcode
   * - 4'h4
     - read-sharing control, in the metal version only (see `Read-sharing
       control`_)
     - share_off = data[8]; the earlier versions ignore the opcode
   * - other
     - none
     - ignored

Volume sizes are 4096 on every axis after reset. A size packet applies to the
requests whose address stage runs after the slice has registered the packet.
Software changes a volume's size only while it has no requests in flight, and
the orderings that are free are listed in ``interface.rst``.

Reset
=====

The GPU's reset controller drives ``rst_n`` from a register on its clock spine.
The spine registers it twice and then once per slice (``slice_rst_n[k]``). Each
slice registers its copy once more and fans that register out. A slice is in
reset from the cycle after its ``rst_n`` pin is seen low, and leaves reset one
cycle after it is seen high. The cluster's reset pipeline is therefore four
registers long. The L2 request port takes its own copy after the first
register, one cycle ahead of the rest of the spine, so that ``l2_req_valid``,
which comes straight from a register, is low in every cycle of spine reset.
Each miss skid buffer uses the reset copy of its own slice.

Every control flop is reset. Flops that hold only data (texel words in flight,
FIFO payloads, keys and uniform values of invalid entries) are not, because a
valid or state bit that is reset guards each of them. Every clock gate's enable
includes reset, so state behind a gate is cleared like any other. Outside reset,
the address stage's clock gate opens only in a cycle in which a request enters
the stage or one leaves it, so that an idle slice does not clock the stage's
registers.

.. list-table::
   :header-rows: 1
   :widths: 25 60

   * - unit
     - state after reset
   * - request and address stages
     - empty, requests in flight discarded without a return
   * - directory
     - every entry invalid with a count of 0
   * - FIFO, scheduler, banks, crossbar, return register
     - empty, ``ret_valid`` low
   * - credit counter
     - ``RET_CREDITS``
   * - volume size registers
     - 4096 on every axis of every volume
   * - miss port and skid buffers
     - empty
   * - merge table
     - every entry free and open
   * - fill input and broadcast stages
     - empty, beat count 0

No port accepts a transfer while the logic behind it is in reset:
``req_ready``, ``ret_valid``, ``miss_valid`` and ``l2_req_valid`` are low, and
``ret_credit`` and every fill beat are ignored.

The L2 crossbar is not reset with the cluster, so it can still owe fills when
``rst_n`` is asserted in mid-traffic. The spine drops every beat during reset
and, after reset, every beat whose ID is not outstanding. An ID must not be
reused while L2 still owes a fill on it, so the reset must outlast every owed
fill.

The minimum reset length is 1,600 cycles of ``clk`` at the cluster port, for the
cluster and for a slice alone. It is the sum of L2's longest completion time of
1,000 cycles (an integration requirement), 512 cycles for 16 fills of 32 beats
queued behind one another on the one fill bus, and the four cycles of the reset
pipeline, 1,516 cycles, rounded up. The return receiver must also empty its
buffer and drop the credits it owes during reset, since the slice restores all
of its credits when reset ends.

Protocol models
===============

The miss and fill protocol is a main job of the block, so it is model-checked in
Murphi, at the smallest size at which requests collide: two slices, two keys,
two slots, two merge-table entries, a FIFO of two and fills of two beats. Both
models include invalidation and a reset in mid-traffic, and ``make model`` runs
them outside CI. Both pass, in the run recorded in ``model/murphi/README.rst``
(rumur 2025.02.02, four threads on a shared machine):

.. list-table::
   :header-rows: 1
   :widths: 24 52 12 8

   * - model
     - covers
     - states
     - time
   * - ``model/murphi/messages.m``
     - the messages between two slices, the merge table and L2: lookup, miss,
       merge, L2 request, fill beats, invalidate packets and reset. A message
       that a state does not expect is an error.
     - 6,106,317
     - 119 s
   * - ``model/murphi/slice_pipeline.m``
     - one slice cycle by cycle: lookup, allocation, the forwarding bypass,
       the result stage's hold on its slots, FIFO, issue, fill writes and
       reference release, with all of its tables
     - 3,866,678
     - 194 s

The models check ownership (a referenced slot holds the key of its requests, one
live entry per key, one entry per key awaiting a fill, one open merge entry per
key, and reference counts equal to the waiting requests), data (every return
carries words that a fill wrote for its own brick, and none that L2 read before
an invalidation that the request's lookup saw), order, and freedom from
deadlock. Twelve protocol rules are each switched off once. Every such run
fails with the expected error except that of ``VALID_AFTER_WRITE``, whose
fault needs an entry that awaits a fill with no reference and no hold, and the
result stage's hold leaves no such entry. These are the rules of ``messages.m``
(``CLOSE_ON_INVALIDATE``, ``HOLD_SECOND_MISS``, ``FIRST_BEAT_COMPARE``,
``L2_DONE_BEFORE_RESET_END``) and of ``slice_pipeline.m``
(``FORWARD_ALLOCATION``, ``SPARE_OWN_MATCHES``, ``HOLD_MATCHES``,
``HOLD_STALE``, ``STALE_STATE``, ``HOLD_SECOND_MISS``, ``RELEASE_AT_CROSSBAR``,
``VALID_AFTER_WRITE``). ``SPARE_OWN_MATCHES`` is the allocation rule under
`Directory`_.

The models assume that L2 may return any data for a request from the moment it
accepts it, that a volume's data are rewritten before its invalidate packet is
sent, and that the spine enters and leaves reset ahead of the slices. The first
two are requirements on L2 in ``interface.rst``, and the third holds by
construction. What the models leave out to finish within five minutes, the
decisions taken to build them, and for each rule the counterexample without it
and the testbench case that it calls for are in ``model/murphi/README.rst``.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clock
     - constraints
   * - ``func``
     - low
     - 1.0 GHz
     - the port budgets below, also used for capture
   * - ``shift``
     - high
     - 100 MHz
     - 4.0 ns on every cluster port and on the slice's scan ports; the
       slice's other ports keep their functional budgets

Every flop is a scan flop with a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Every clock gate is an ICG cell behind ``tc_clock_gate``
with ``scan_en`` as its test enable. Scan chains stay inside one level and hold
at most 2,000 flops. A slice has six chains, and the spine has two, so the
cluster's ``scan_in`` and ``scan_out`` are 50 bits wide. Slice k owns bits 6k+5
to 6k, and the spine owns bits 49 and 48. The chains are stitched by location
after global placement, and the slice's again by clock leaf after its clock
tree (see `Clocking`_), so their order and lengths come from the stitched
netlist. The ASAP7 scan flop has only an inverted output, so the
shifted value inverts at every flop, and a chain of odd length ends in an
inverter.

Floorplan
=========

Slice
-----

The slice die is 92.016 x 176.580 um, and its core 89.856 x 174.420 um (646
rows), 1.08 um in from every edge. The sizes are derived under
`Slice outline`_. The eight SRAMs stand in two columns of four, flush with the
west and east core edges. The west column is in MY and the east column in R0,
so that every SRAM's pins face the centre. The SRAMs of a column stand
0.288 um apart. The lowest pin of each SRAM lies 48 nm above its edge, and
with the SRAMs flush, the wire into that pin broke M4 spacing to the SRAM below
at every joint (``runs/slice-route-first.rst``). The gaps come out of the
margin above the stack, so the outline did not change. Rows stop 2 um short of
the SRAMs at the sides and 1 um above and below them.

The logic fills the centre column, 56.4 um wide, and its placement follows no
regions. On the routed slice the request and return ports sit under the north
pins with the crossbar below them, the FIFO, scheduler and address unit in the
middle, the directory and the fill input in the southern half, and the miss port
over the south pins.

Pins are on M5, over the centre column. The north edge carries the 467 request
and return pins (142 request data, 320 return data, 2 return valid, request
valid and ready, and the credit) at every second track (0.096 um), which take
45 um. The south edge carries the 341 miss, fill, reset and scan pins at every
third track, with the clock pin in the middle of them.

Cluster
-------

The cluster is a strip of 815.184 x 206.606 um (3.95 to 1), with the SM array
to the north and the L2 crossbar to the south. The slices sit in one row under
the north edge, slice 0 at the west end, with channels of 9.936 um between them.
They stand on a 0.432 um grid, a multiple of both the 0.054 um site and the
0.048 um M5 track, so that their pins fall on the cluster's tracks, and the
channel is what that grid leaves of 10 um.

Every request and return pin stands straight above its slice pin. Each of
these ports has a buffer of its own in a band of six rows between the slices
and the north edge, 2 um above the slices. The inputs' buffers are HB2xp67
delay cells, which give the hold that the slices ask for behind their clock
pins (``runs/cluster-route-first.rst``). The band made the die 2.97 um taller
than at the first placement.

The spine is a strip of 81 rows (21.87 um) along the south edge. It holds every
other standard cell of the top, because the channels are too narrow for taps.
The merge table, the L2 request port, the fill input register and the root of
the miss tree are held in the south half of its east end, under the L2 pins.

On the south edge, ``clk`` is 1.5 um from the southwest corner, and ``rst_n``,
``scan_en`` and the spine's chains (bits 49 and 48 of ``scan_in`` and
``scan_out``) follow from 3.0 um on. The twelve scan inputs and outputs of each
slice lie directly below that slice's own scan pins. A first placement had
them at the west end, and the scan outputs of the far slices, 700 um away,
missed the 400 ps functional budget by 35.5 ps
(``runs/cluster-place-first.rst``). The L2 ports are at the east end.

Clocking
========

There is one clock tree, from the ``clk`` pin at the southwest corner to every
register and SRAM of the cluster. Its buffers are SLVT cells at both levels, and
so are the clock gates that the tree builder resized.

Slice clock tree
----------------

The slice's tree runs from its clock pin at the middle of the south edge
through the clock gates to 7,479 registers and the eight SRAMs. It takes SLVT
buffers (``BUFx12f`` to ``BUFx4f``) and SLVT sizes of the clock gates, 471
cells or 1.6% of the slice, because a trial tree of strong LVT buffers came to
about 250 ps. Each SRAM clock pin has a leaf of its own on the register tree.
Arrivals from the pin on the routed slice, without derates
(``runs/slice-route-first.rst``):

.. list-table::
   :header-rows: 1

   * - corner
     - registers min (ps)
     - mean
     - max
     - spread
     - SRAM clock pins
   * - SS
     - 185.8
     - 196.4
     - 208.4
     - 22.6
     - 193.1 to 201.9
   * - FF
     - 119.0
     - 126.4
     - 136.1
     - 17.1
     - 127.2 to 130.3

After the tree the scan chains are stitched again. Each chain keeps its band of
the slice and takes the flops of one clock leaf after another, so that few
shift steps cross from one leaf to another. Stitched by location alone, two
thirds of the steps crossed leaves, and about 1,400 of them fell under the
8 ps hold margin.

Cluster clock tree
------------------

A root buffer (``BUFx24``) stands 2 um east of the ``clk`` pin. It drives a
trunk of three 137 um segments, with a repeater after each, along the middle of
the strip to its centre. From there a balanced binary tree reaches a leaf buffer
(``BUFx16f``) under each slice's clock pin: 209 um to the middle of each half,
104 um to the middle of each pair of slices, and 52 um and 9 um up to the leaf.
Every branch from the corner to a leaf buffer is therefore alike, about 784 um
of wire, almost all of it on M6. The flow places these buffers itself, and
their nets are routed on M6 and M7 at 0.16 um width with double spacing and
kept from repair.

Each spine register and clock gate joins the leaf of the nearest slice. The tree
builder runs first on the spine's 69 gated nets and then on the eight leaf
nets, whose sinks are the slice's clock pin, carrying the insertion delay of the
slice's timing view, and the spine's gates and flops. The spine's registers
under a leaf therefore come out about as late as the slice's own, and not a
slice's insertion delay ahead of them. Leaf 4 has no spine register, and leaf 7
has 1,366 (merge table, L2 ports and fill input).

The budgets at the slow corner, and what the routed layouts give
(``runs/slice-route-first.rst``, ``runs/cluster-route-first.rst``, and the flat
check under `Checks and results`_):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - part
     - insertion delay
     - skew
     - as built
   * - trunk and tree to each slice clock pin
     - 330 ps
     - 40 ps between slice pins
     - 262.3 to 265.6 ps
   * - inside the slice, pin to register or SRAM
     - 200 ps
     - 40 ps
     - 185.8 to 208.4 ps, spread 22.6 ps
   * - spine registers against the slice's mean
     - (within the slice's 200 ps)
     - 20 ps
     - group means from about 26 ps before to 25 ps after the slice's
       registers
   * - margin
     - 70 ps
     - 20 ps
     -
   * - specification's limit
     - 600 ps
     - 100 ps
     - 513.7 ps, skew 61.8 ps

The spine's local trees miss their 20 ps share, and the total stays inside the
limit. Sign-off's extraction gives the wide trunk wires about 3.6 times the
resistance that the flow's gives them. With its parasitics the slice pins see
300.0 to 302.9 ps at SS, the latest arrival is 555.3 ps and the skew 65.1 ps,
still inside the limits, and the slice pins inside their 330 ps.

Power grid
==========

The slice grid has M1 and M2 followpin rails and M5 straps (0.12 um wide, on a
5.4 um pitch) over the whole core, including the SRAMs, whose M4 supply pins the
straps meet by via. The M5 straps are the slice's power pins. The cluster has
M6 straps (0.288 um) on a 5.4 um pitch, and on a 2.7 um pitch over the slices,
where they land on the slice straps along their whole length, and M7 straps
(0.544 um) on a 5.4 um pitch as its own supply pins. In the spine strip, its
own rails are tied up to M6 by M5 straps (0.216 um on a 5.4 um pitch), which
are left out over the slices. The slice routes
signals on M2 to M5, and the cluster up to M7.

The specification's static IR drop limit is 2% per rail. The drops of the two
levels add, so the limit is split: 0.5% from the slice's straps to its cells
and SRAMs, and 1.5% from the cluster's supply pins to the slice straps and the
spine's cells. The first split was 1.0% each. The routed slice then measured
0.23% and the cluster's grid, which has to bring each slice's whole current to
the slice's centre, 1.23%, so the budget moved to where the drop is, with the
sum unchanged. Each SRAM is taken at 1.2 mW (9.6 mW per slice), and the logic
at the activity of the testbench's workload run.

Drops are stated as sign-off measures them, as a share of the nominal supply
of 0.7 V at which sign-off's static analysis runs (the typical corner). The
2% limit is therefore 14 mV per rail, the slice's share 3.5 mV and the
cluster's 10.5 mV. For example, a drop of 20.1 mV reads as 2.87%. Against the
slow corner's 0.63 V the same millivolts would read about 11% higher.

SLVT cells stay under 32% of the cells of each level and of the whole.

Sizes and budgets
=================

The sizes here were first estimated from the plan. The slice outline and the
FIFO depth were then set from the first synthesis and placement, and each
measured figure names its run in ``runs/``.

Utilization
-----------

Partition utilization, as the specification uses it, is the placed standard-cell
area (taps, tie cells, buffers and the clock tree included, fill and decap
excluded) over the core area less the SRAMs, on the final layout. The target is
53%. The sign-off command's own utilization figure counts the macros too, so
the project's floorplan check computes the specification's figure.

Slice outline
-------------

The slice's outline, pins and macros are frozen at sign-off, and the late change
then adds its cells to the frozen slice. We therefore size the outline so that
the slice with the change stays at or under 53%. The first outline was sized
from the synthesized area with an assumed growth of 1.15 for taps, repair, the
clock tree and hold buffers. The routed slice of that outline
(``runs/slice-route-first.rst``) measured 5,027.3 um2 of cells, a growth of
1.10, so the frozen outline is derived from that measured area instead:

- Cell area: 5,027.3 um2 routed, plus the late change, taken at 300 um2 (its
  estimate of about 350 flops and small gates is 245 um2, and the rest is margin
  for that estimate), gives 5,327.3 um2.
- Core outside the SRAMs at 53%: 10,051.5 um2.
- SRAM area: 8 x 16.72 x 42 = 5,617.9 um2.
- Height: a column of four SRAMs of 42 um is 168 um. With about 3 um of margin
  at each end for the rows beside the halos, in whole rows of 0.27 um, the core
  is 646 rows, 174.420 um. The three gaps of 0.288 um in each column come out
  of the top margin.
- Width: (10,051.5 + 5,617.9) / 174.42 = 89.84 um, rounded up to 1,664 sites of
  0.054 um, 89.856 um. The SRAM columns take 2 x 16.72 = 33.44 um and the
  centre column 56.42 um, 2.8 um narrower than in the first outline.
- Die: the core and 1.08 um of margin on each side, 92.016 x 176.580 um,
  16,248 um2, within the goal of 16,250 um2 in the limits.

The core outside the SRAMs is 10,054.8 um2. The floorplan script takes the
measured area and the change's 300 um2 as settings, so a rebuild gives the same
outline. The routed slice on this outline (``runs/slice-route-shrink.rst``)
uses 5,038.2 um2, 50.1% before the change. That is 10.9 um2 more than the
area the outline was sized from, mostly hold buffers and a clock tree of 547
buffers against 423 before, so 290.8 um2 of cells fit under 53%. The ECO
layout's own floorplan check holds the slice with the change to 53%.

Cluster outline
---------------

Eight slice dies of 92.016 um, seven channels and 4.752 um at each end make
the width. The slices stand on a 0.432 um grid, a multiple of the 0.054 um site
and the 0.048 um M5 pitch, so the slice pitch is the largest multiple of 0.432
um up to 102.016 um (a die and 10 um), 101.952 um, and each channel is 9.936
um. The die is 815.184 um wide and 168,422 um2, within the goal of 168,450 um2.
The height is 25.056 um up to the slices (1.08 um of core
margin, the 21.87 um spine strip and 2 um of clearance, rounded up to the slice
grid), the 176.580 um slice die, and 4.970 um above it (2 um of clearance, the
port band of six rows with one row more for rounding, and the core margin),
206.606 um in all, 3.95 to 1. The far slice starts 718.416 um from the west
edge.

The north edge carries 3,736 signal pins, each above its slice pin. The south
edge carries 432: the clock, reset and the spine's scan pins at the west end,
the twelve scan pins of each slice below it, and the 329 L2 pins at the east
end. The cluster's own pins stand 0.192 um apart.

FIFO depth
----------

``FIFO_DEPTH`` moves the slice's size most, since a FIFO entry holds 274 bits.
The requirements count cells as placed, and cells grow after synthesis, mostly
from hold buffers on the 592 SRAM inputs of a slice (50 ps of hold, 55 ps with
the derate) and from the clock tree. The depth is therefore the value from 8 to
16 that brings the placed slice nearest 24,000 cells (fill, tap and decap
aside). The same flow was run at three depths (``runs/slice-place-depth12.rst``
and ``runs/slice-place-depth8.rst``):

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - placed cells
     - core width
   * - 8
     - 26,700
     - 92.7 um
   * - 10
     - 27,366
     - 95.9 um
   * - 12
     - 27,913
     - 98.9 um

Depth 8 is the accepted value nearest 24,000 and is the one taken. The slice
still misses the planned count by 11%, because no function is cut and nothing
is padded.

Return credits
--------------

A beat takes its credit at issue (edge 4) and is on the port at edge 8. The
receiver returns the credit, the slice registers ``ret_credit``, and the counter
counts it one edge later, so a credit is away for 7 cycles when the receiver
answers in the cycle in which it sees the beat, and 8 when it answers one cycle
later. Eight credits therefore sustain one beat per cycle.

A stage added after issue would keep every credit away one cycle longer, 9
cycles with the later answer. Eight credits would then carry 8/9 = 0.889
beats per cycle, or 1.78 footprints per cycle merged and 0.89 in conflict,
below the 2.0 and 1.0 asked, and a ninth credit would overrun the receiver's
buffer of eight beats.

Slice port budgets
------------------

The cluster's budgets are counted from the mean clock arrival at the port
registers, and those registers are inside the slices. Each slice's budgets
are its own, not locked, and give the cluster's share of every path through a
port group in the clusters that the slice goes into, so that a slice closed
exactly to its budgets still meets timing in each of them. They hold in both
modes, apart from the scan ports.

The shares are read off the flat timing of both levels as for the grade (see
`Slice budgets of the grade`_): ``flow/flat_budgets.tcl`` in ``func`` mode at
SS on the flow's extracted parasitics, by ``make flat-budgets``,
``flat-budgets-eco`` and ``flat-budgets-square``, and by ``make flat-lp``,
``flat-spare``, ``flat-metal`` and ``flat-half`` with
``FLAT_GOALS=flat-budgets``. They were read on the layouts of commit bd5ac37,
the releases' layouts with the earlier, estimated budgets
(``runs/budgets-1ghz.rst``). A budget covers the worst share over the 100
worst paths of its group in each of the eight slices of every cluster of its
set, rounded up to 5 ps. There are three sets: the frozen and the changed
slice (``constraints/tc_slice_interface.sdc``), the low-power, spare and metal
slices (the same file as the low-power patch leaves it), and the derivative's
slice (the same file as its patch leaves it).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 8 12 8 10 8

   * - group
     - frozen, changed, square
     - worst in
     - budget
     - low-power, spare, metal
     - budget
     - half-capacity
     - budget
   * - north inputs (``req_valid``, ``req_data``, ``ret_credit``)
     - 553.2, 554.1, 551.1 ps
     - changed, ``u_slice5``
     - 555 ps
     - 535.7, 522.6, 522.6 ps
     - 540 ps
     - 500.5 ps
     - 505 ps
   * - north outputs (``req_ready``, ``ret_valid``, ``ret_data``)
     - 481.0, 482.2, 512.7 ps
     - square, ``u_slice5``
     - 515 ps
     - 508.4, 506.3, 505.6 ps
     - 510 ps
     - 471.8 ps
     - 475 ps
   * - fill control (``fill_valid``, ``fill_sel``, ``fill_kind``)
     - 442.2, 439.7, 412.6 ps
     - frozen, ``u_slice0``
     - 445 ps
     - 503.7, 482.7, 479.5 ps
     - 505 ps
     - 455.7 ps
     - 460 ps
   * - fill payload (``fill_key``, ``fill_beat``, ``fill_data``)
     - 661.4, 661.5, 650.4 ps
     - changed, ``u_slice6``
     - 665 ps
     - 690.3, 666.7, 663.5 ps
     - 695 ps
     - 637.4 ps
     - 640 ps
   * - spine handshake (``miss_ready``, ``rst_n``)
     - 472.4, 469.9, 369.4 ps
     - frozen, ``u_slice4``
     - 475 ps
     - 473.0, 395.4, 392.2 ps
     - 475 ps
     - 417.6 ps
     - 420 ps
   * - miss request (``miss_valid``, ``miss_key``)
     - 291.7, 294.1, 295.6 ps
     - square, ``u_slice6``
     - 300 ps
     - 288.9, 321.8, 325.0 ps
     - 325 ps
     - 257.1 ps
     - 260 ps

The scan ports have 400 ps in ``func``, as at the cluster ports, and 4.0 ns
in shift, where every other port keeps its ``func`` budget. The slice keeps
1,000 - 30 ps less the budget, so 305 ps from a fill payload pin to its
register in the first set and 275 ps in the second. An input's share includes
the slice's own wire from its pin to its first cell, so the input budgets are
slightly conservative. The files of each set are the interface constraints
above and the ``timing.port`` entries of the slices' sign-off configurations.
The flat timing of every version (``make flat`` and its variants) times every
path across the boundary again on that version's own layouts.

Minimum delays are 0 ps on every slice port, as at the cluster. Hold across the
slice boundary depends on how the spine's flops are clocked against the
slice's, so it is checked in flat timing across both levels with the real clock
arrivals, and not from the slice's budgets.

The cluster's L2 ports have 550 ps. The fill input register and the L2 request
register stand under the L2 pins, so 1,000 - 550 - 30 = 420 ps covers the short
wire to them.

Insertion delay and skew
------------------------

The specification allows 600 ps of insertion delay from the ``clk`` pin and
100 ps of skew across both levels, at the slow corner. The budget gave 330 ps to
the trunk and tree, first estimated at 290 to 380 ps for about 730 um of wide M6
and M7 with strong buffers every 100 to 150 um. The slice took 200 ps from its
south-edge pin through the clock gates to about 8,000 flops and eight SRAMs over
174 um, and 70 ps was left as margin for the trunk's spread beyond 330 ps.

We split the skew so that the worst pair stays inside 100 ps. Two flops in
different slices differ by at most the 40 ps between slice pins plus the 40 ps
inside a slice, 80 ps. A spine flop and a slice flop differ by at most 40 ps
between pins, 20 ps for half the slice's internal skew, and 20 ps for the spine
tree's match to the slice's mean, again 80 ps. The remaining 20 ps is margin.
On-chip variation only acts on the parts of two paths that are not shared, which
for spine-to-slice paths are the last stages below the leaf branch.

Checks and results
==================

Besides the benches and the sign-off command, the project runs its own checks
(``tests/checks.mk`` and ``flow/flat.mk``). Each of them is seen to fail on a
bad input made with ``tests/cases/`` (``make checks-bad`` and
``make flat-bad``): a netlist with the scan inputs of two flops in different
chains swapped, a scheduler register left without reset, the slice's parasitics
at 1.5 times, the wire of slice 7's clock leaf at 40 times, and a slice of SLVT
cells alone. The results below, and those in each later version's own
section, are of the release that brought the check or the version in
(release 1.0 here). The layouts with the directory's hold and the derived
budgets have their figures in ``runs/make-signoff-relayout.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - what it does
     - result
   * - ``make scan``
     - shifts a random pattern through every chain of a netlist in the
       simulator at the shift mode's 100 MHz, and compares what comes out with
       the chain traced in the netlist
     - every chain intact. Slice: 6 chains of 1,246 and 1,247 flops. Cluster:
       50 chains, 62,993 flops, the spine's of 1,548 and 1,613. Both on the
       routed netlists.
   * - ``make fourstate``
     - 1,600 cycles of reset from unknown flops and SRAM words, then random
       traffic with packets, in a four-state simulator. No control output may
       be unknown from the end of reset on.
     - passes on the RTL of both levels and on the slice's synthesized
       netlist, three seeds each
   * - flat timing (``make flat``)
     - setup and hold of both levels together, each slice with its own
       netlist and parasitics, in ``func`` and ``shift`` at SS and FF
     - met in both modes and corners. Worst setup +65.8 ps (``func`` at SS),
       worst hold +9.7 ps (``func`` at FF).
   * - flat clock (``make flat``)
     - clock arrivals from the ``clk`` port at every register and SRAM clock
       pin, on the parasitics of both levels' sign-off runs (release 1.0 read
       the flow's)
     - insertion delay 513.0 ps at SS (limit 600 ps), skew 58.9 ps at SS and
       41.3 ps at FF over 62,993 registers (limit 100 ps)
   * - cells and final floorplan (``make flat``)
     - SLVT share of each level and of the whole, utilization and channels on
       the final layouts
     - SLVT 2.0% of the whole cluster, of a slice and of the spine (limit
       32%). Slice utilization 50.1% before the late change (53% with it).
       Channels 9.936 um (at most 10 um).

Skew is the spread, over every register of the cluster, of each register's
mean of its early and late clock arrival. The 5% derates are applied
symmetrically, so that mean is the nominal arrival. Insertion delay is the
latest late arrival, derates included, at any register or SRAM clock pin. The
SRAM clock pins lie within the registers' spread.

The checks ran on the routed layouts of commit d982fa6 (``slice-route-shrink``
and ``cluster-route-shrink``), on which both levels also passed a whole
sign-off run (``signoff-tc_slice-shrink``, ``signoff-tc_cluster-shrink``).
The slice's static IR drop there is 0.29% of 0.7 V (2.06 mV on VDD), inside
its 0.5% share, and the cluster's 1.00% on VDD and 1.25% on VSS, inside its
1.5%. At both levels the mutant draw (27 or more of 30 caught) and the control
draw pass, and sign-off's line and branch coverage is 100%.

Late change
===========

The design as frozen at sign-off uses clamp-to-edge addressing, as described
under `Address arithmetic`_. Clamp-to-border addressing was added after
sign-off as an ECO on the frozen slice. In the ECO version a texel position
outside its volume returns the volume's 16-bit border value instead of its
in-range neighbour's texel. A new configuration packet sets the values, so no
pins change. The outline, pins and macros stay fixed, at least 97% of
instances stay in place, the hit still returns at edge 8, and the same limits
hold in all eight contexts and flat. The outline was sized for the change (see
`Slice outline`_).

The RTL and testbench changes are the patch ``eco/clamp_to_border.patch``.
``make eco-src`` copies the sources to ``build/eco/src`` and applies it there,
and stops if a hunk does not apply exactly. The frozen sources and scripts are
not touched, so ``make`` still rebuilds the frozen database.

Border rule
-----------

The address arithmetic, the range flags and the clamp of i0 are unchanged. An
axis is wholly outside when i0 before the clamp is above size-1, so that both
texels of the pair lie beyond the last index. Coordinates are unsigned, so i0 is
never below -1 and no sample lies wholly below the volume.

Footprint position p = {dz, dy, dx} returns the border value when any axis is
wholly outside, or when some axis has its low flag set and offset 0 there, or
its high flag set and offset 1 there. Every other position returns its texel,
or the brick's uniform value when its brick is uniform, as before. A position
outside the volume takes the border value even when the brick that its clamped
index names is uniform. Weights and tags do not change.

The clamped i0 and the flags alone cannot tell u = 64.0 from u = 100.0 on an
axis of 64, which is why the wholly-outside flag is needed. Examples on an axis
of size 64 and on one of size 1, with the texels returned at dx = 0 and dx = 1:

.. list-table::
   :header-rows: 1

   * - size
     - c
     - t
     - i0 (clamped)
     - flags
     - wholly outside
     - clamp-to-edge
     - clamp-to-border
   * - 64
     - 0.0
     - -0.5
     - -1
     - low
     - no
     - 0, 0
     - border, 0
   * - 64
     - 0.5
     - 0.0
     - 0
     - none
     - no
     - 0, 1
     - 0, 1
   * - 64
     - 63.5
     - 63.0
     - 63
     - high
     - no
     - 63, 63
     - 63, border
   * - 64
     - 64.0
     - 63.5
     - 63
     - high
     - no
     - 63, 63
     - 63, border
   * - 64
     - 64.5
     - 64.0
     - 63
     - high
     - yes
     - 63, 63
     - border, border
   * - 64
     - 100.0
     - 99.5
     - 63
     - high
     - yes
     - 63, 63
     - border, border
   * - 1
     - 0.25
     - -0.25
     - -1
     - low
     - no
     - 0, 0
     - border, 0
   * - 1
     - 0.5
     - 0.0
     - 0
     - high
     - no
     - 0, 0
     - 0, border
   * - 1
     - 1.25
     - 0.75
     - 0
     - high
     - no
     - 0, 0
     - 0, border
   * - 1
     - 1.5
     - 1.0
     - 0
     - high
     - yes
     - 0, 0
     - border, border

A sample can straddle the low edge on one axis and the high edge on another.
At u = 0.25, v = 63.75 and w = 10.5 in a volume of 64 on every axis, x has the
low flag and y the high flag. Positions 1 and 5 return the texels (0, 63, 10)
and (0, 63, 11), and the six positions with dx = 0 or dy = 1 return the border
value. On an axis of size 1 every pair straddles an edge, so one of its two
offsets always returns the border value.

The change does not alter which texels are looked up and read. A position with
its range flag set is still neither looked up nor read. A sample that is wholly
outside on an axis still looks up and reads the texels of its clamped index on
that axis, as the frozen design does, and then returns the border value in all
eight positions. Such a sample can still miss and can still split a request.

Border packet
-------------

The border packet is a configuration packet with opcode 4'h3 (see
`Configuration packets`_), with vol = data[6:4] and the border value in
data[23:8]. The slice holds eight 16-bit border registers, one per volume, and
every one is 0 after reset. A packet during reset is ignored, as every fill
beat is.

A border packet applies to the footprints whose SRAM stage (edge 5) runs after
the slice has registered the new value, which it does one edge after its fill
port samples the packet. Every other footprint takes the old value. The value
is taken per footprint, so the two beats of a split request can take different
values. Unlike a size, a border value may be changed while requests of its
volume are in flight. The edges at the ports are given in ``interface.rst``.

Implementation
--------------

The crossbar stage needs each sample's volume and its three wholly-outside
flags, which the frozen slice does not carry. These 6 bits per sample, 12 per
request, go from the address stage through the directory's result stage, the
FIFO, the scheduler's issue register and the crossbar's read register, beside
the stage that they ride with. In the FIFO entry they stand above the frozen
fields, so every frozen register keeps its bit numbers, and elsewhere they are
registers of their own.

Beside the SRAM read, the crossbar forms each position's border select from the
range and wholly-outside flags and looks up the volume's border value, and
registers both beside the bank registers. At the crossbar stage a 2:1 mux in
front of the footprint register replaces the selected positions, one mux level
on the stage's path, so the hit still returns at edge 8. The packet decode and
the border registers stand in a new module, ``tc_border``, next to
``tc_config_decode``, each volume's register behind its own clock gate.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - new register
     - bits
     - reset
     - module
   * - border value, per volume
     - 8 x 16
     - 0
     - ``tc_border``
   * - wholly-outside flags, address stage
     - 6
     - none
     - ``tc_addr_unit`` (``out_outside``)
   * - wholly-outside flags, directory result stage
     - 6
     - none
     - ``tc_directory`` (``result_outside``)
   * - volume and flags, FIFO entries and head register
     - 9 x 12
     - none
     - ``tc_fifo`` (field ``border`` of the entry)
   * - volume and flags, issue register
     - 12
     - none
     - ``tc_scheduler`` (``beat_border``)
   * - volume and flags, read register
     - 12
     - none
     - ``tc_crossbar`` (``read_border``)
   * - border selects and values, bank stage
     - 2 x (8 + 16)
     - none
     - ``tc_crossbar`` (``bank_border``, ``bank_border_value``)

The registers that hold only data are not reset, as elsewhere in the slice. The
patched RTL was synthesized with the frozen slice's script and settings
(``make tc_slice-synth`` with ``TC_SLICE_RTL`` set to the patched files):

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - clock gates
     - area (um2)
   * - frozen slice
     - 25,672
     - 7,479
     - 101
     - 9,541.6
   * - with the change
     - 26,267
     - 7,799
     - 109
     - 9,683.8
   * - difference
     - 595
     - 320
     - 8
     - 142.2

This is well inside the estimate of about 1,500 cells and 245 um2, and the
300 um2 that the outline keeps for it. Every register and clock gate of the
frozen synthesis is found under its own name in the new one.

Verification
------------

The reference model returns the border value by the rule above, and both
testbenches take, for each returned footprint, the value that is in effect at
the edge at which it is on ``ret_valid``. The clamp-to-edge expectations of the
frozen runs therefore turn into clamp-to-border ones where a position is
outside, with the checks as strict as before. Each bench has a new run,
``+test=border``, which does the following:

- gives every volume an axis of 64 and an axis of 1 and its own border value,
  then the complement of that value;
- sends samples on every edge of every axis (the faces, the first and last
  texel centres, u = 64.0, the last coordinate before a sample is wholly
  outside and the first one after it, u = 100.0 and the largest coordinate),
  at corners where a sample lies partly below one axis and partly above
  another, and at random edges, with uniform bricks among them;
- changes the value in each cycle around a request of the volume, on each
  slice in turn at the cluster, and fails unless footprints were seen within
  four edges on each side of a change;
- sends data, uniform and reserved beats that carry the border opcode, which
  must change nothing;
- changes values at random in random traffic around the edges;
- resets the design in mid-traffic, with border packets during the reset, and
  sends a request that is accepted in the first cycle after reset and must
  return 0 at its border positions.

``make eco-sim`` runs every run of both benches on the patched copy. The ECO's
sign-off configurations, ``signoff/tc_slice_eco.toml`` and
``signoff/tc_cluster_eco.toml``, hold the same locked limits as the frozen ones
and read the patched copy and the ECO's own netlists and layouts in
``build/eco``. On the patched sources they give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - tc_slice
     - tc_cluster
   * - ``make eco-sim``
     - 11 of 11 runs pass
     - 9 of 9 runs pass
   * - merged, conflict (footprints per cycle)
     - 2.000, 1.000
     - 2.000, 1.000
   * - ``hit_latency_cycles``, border run included
     - 9
     - 9
   * - sign-off lock, design and bench
     - pass, ``bench_cycles`` 14,532
     - pass, ``bench_cycles`` 12,239
   * - sign-off coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
   * - sign-off mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 30 of 30, 20 of 20

Every figure equals the frozen design's; the mutant figures are those of the
release runs (``runs/make-signoff-release.rst``). The mutants that fall in the
new logic (a border select and the border registers' gate enables at the
slice, a border register bit at the cluster) are caught, by the conflict,
stress and border runs at the slice and the workload run at the cluster. The
slice's five survivors are those that survive on the frozen design, and the
cluster has none. The checks that need the ECO's netlists and layouts (gate
simulation, equivalence, the [frozen] figures, timing, layout, DRC and LVS)
are not part of this table; their runs are in ``runs/signoff-eco.rst`` and
``runs/make-signoff-release.rst``.

One frozen check lost strength with the change and was strengthened. The
directory runs set each volume's size and read its far corner, which showed
every bit of the size in the edge texel under clamp-to-edge but lies wholly
outside under clamp-to-border. Those runs now also read the centre of the last
texel, whose position 0 is that texel in either mode. Without it, a size
register bit stuck at 1 in one slice survived in the cluster's draw.

ECO on the layout
-----------------

``make tc_slice_eco-final`` brings the change into the frozen routed slice
(``runs/slice-eco-first.rst``). Synthesis of the patched RTL keeps every
frozen register's name but maps the rest of the logic anew, so the netlist
change is found by function: nets of the two synthesized netlists are
matched by simulation from the registers and ports, and each match of unlike
cells is proved. On the layouts of ``runs/make-signoff-af69740.rst`` it adds
1,007 cells (978 at release 1.0) and removes the 256 gates of the texel
select's last stage, which the substitution replaces. The ECO stage places
the new registers in regions around the frozen registers they ride with,
stitches them into the scan chains and joins each new register to the
nearest leaf of its clock tree. A leaf that then drives more loads than its
buffer drives anywhere in the frozen tree gets the smallest of the tree's
buffers that drives as many, so that its clock slew stays within the frozen
tree's. The stage puts a clock buffer behind each new clock gate and a
buffer in front of the new loads of any frozen net that gains four or more,
so that frozen paths keep their timing, repairs at SS and FF with every
frozen cell locked, and routes the changed nets again. 99.15% of the frozen
instances keep their place (at least 97% asked; 99.14% at release 1.0),
utilization is 52.1% (53% asked), and the outline, pins, pin order and macros are unchanged
(``make tc_slice_eco-share`` and the LEF comparison of
``make tc_slice_eco-views``).

On the changed slice's views the frozen cluster meets setup, hold and every
electrical limit at both corners, so the cluster with the change keeps the
frozen layout, netlist and parasitics, and only its GDS and timing views
change (``make tc_cluster_eco-final``). Flat timing with the changed slice
in all eight places is met (+56.9 ps setup at SS, +11.1 ps hold at FF).
The border registers, behind their gates and buffers, are the latest
registers of the cluster: on sign-off's parasitics the insertion delay
rises from 557.8 to 581.0 ps and the skew from 50.8 to 68.5 ps at SS,
inside 600 and 100 ps (at release 1.0, on the flow's parasitics, from
513.0 to 544.0 ps and from 58.9 to 83.8 ps).

1.1 GHz grade
=============

A second product runs the cluster at 1.1 GHz, a clock of 909 ps. We call it
the grade, and its two levels are ``tc_slice_fast`` and ``tc_cluster_fast``,
whose RTL tops are still ``tc_slice`` and ``tc_cluster``. The grade has the
function of the changed design. Its RTL is the frozen RTL with
``eco/clamp_to_border.patch``, which make applies to the copy in
``build/eco/src``. The grade changes no RTL, so the pipeline, the hit at
edge 8 and the credit loop are those of the changed design.

The grade is a drop-in for release 1.0's changed version, so a chip can
take it in that version's place without moving anything.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - level
     - kept from release 1.0's changed version
     - held by
   * - slice
     - outline 92.016 x 176.580 um, pins and their order on each edge, ports,
       places and orientations of the eight SRAMs
     - the [frozen] items of ``signoff/tc_slice_fast.toml``, and
       ``make dropin-slice`` for the SRAMs
   * - cluster
     - outline 815.184 x 206.606 um, pins and their order on each edge,
       ports, places of the eight slices, the clock entry and the trunk
     - the [frozen] items of ``signoff/tc_cluster_fast.toml``, and
       ``make dropin-cluster`` for the slices, the clock entry and the trunk

Everything else is built again. Release 1.0's changed layouts were built
against 1,000 ps and use 2.0% SLVT cells. Read at 909 ps as they stand, the
slice fails by 16.1 ps on 58 endpoints (-254 ps in all, worst from
``u_directory.g_entry[0].u_entry.state[0]`` to
``u_directory.miss_pointer[2]``). The cluster fails by 29.2 ps from
``u_slice7/miss_valid`` to a spine skid's clock gate enable, and its slice
view has a minimum period of 937.6 ps. Flat timing fails by 28.6 ps on 1,509
endpoints (-17,960 ps in all), 888 of them from the request port to the
address unit and 448 inside the directory (``runs/fast-read909.rst``). The
standard cells of both levels are therefore synthesized, placed and routed
afresh against 909 ps, on release 1.0's floorplans.

Clock and constraints of the grade
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - mode
     - clock
     - slice constraints
     - cluster constraints
   * - ``func``
     - 909 ps
     - ``tc_slice_fast_func.sdc``
     - ``tc_cluster_fast_func.sdc``
   * - ``shift``
     - 10 ns, as before
     - ``tc_slice_fast_shift.sdc``
     - ``tc_cluster_shift.sdc``, release 1.0's

Both slice files read their port budgets from ``tc_slice_fast_interface.sdc``.
The uncertainty stays at 30 ps for setup and 8 ps for hold, with 5% on-chip
variation (10% on the SRAM). Setup is timed at SS, and hold at SS and FF.

The cluster's port budgets keep their share of the period, so 400 and 550 ps
of 1,000 ps become 364 and 500 ps of 909 ps:

.. list-table::
   :header-rows: 1

   * - cluster ports
     - ``func``
     - share of the period
     - ``shift``
   * - ``req_*``, ``ret_*``
     - 364 ps
     - 40%
     - 4.0 ns
   * - ``l2_*``
     - 500 ps
     - 55%
     - 4.0 ns
   * - ``rst_n``, ``scan_*``
     - 364 ps
     - 40%
     - 4.0 ns

The fill input and L2 request registers under the L2 pins keep
909 - 500 - 30 = 379 ps for their short wires.

Flow of the grade
-----------------

The grade runs the same stage scripts as release 1.0 (``flow/tc_slice/*.tcl``
and ``flow/tc_cluster/*.tcl``). ``flow/fast.mk`` calls each level's targets
with the grade's sources, constraints, settings and sign-off configuration,
and builds in ``build/fast``. Its settings, ``flow/tc_slice_fast/setup.tcl``
and ``flow/tc_cluster_fast/setup.tcl``, are sourced after each level's own
``setup.tcl``. They change two settings of each level.

At the cluster, setup repair after the clock tree keeps 60 ps of margin. The
cluster's port budgets count from the mean clock arrival at its port
registers, which at the cluster level are the spine's. Flat, the slices'
registers set that mean, and they are clocked about 60 ps earlier, so a port
path has about 60 ps less there than the cluster's own timing shows. A first
layout of the grade without the margin met the cluster's own timing and
missed flat timing by 18.9 ps on ``l2_req_data``, behind four hold cells.

At the cluster, every buffer of the scan enable tree that drives other
buffers of the tree is the strong ``BUFx12f``
(``flow/tc_cluster_fast/scan_enable_drive.tcl``, run by the global routing
stage first). The tree
groups up to 32 loads on a net by place, and its first level serves flops
close together, but the nets above it run along the strip. In a layout of
the grade one of them drove 26 buffers over about a quarter of the strip with
360 ps of slew against the library's 320 ps. A smaller grouping mended the
slew but changed the placement, which then missed hold at a scan input.

At the slice, a register at a port takes a port buffer as logic does.
Sign-off asks for a buffer at every port that switches, and in release 1.0's
flow a scan input could meet a scan flop with no hold cell in between. A first
layout of the grade failed sign-off's ``port_buffers`` item on
``scan_in[3]`` for that reason.

At the slice, the leaf buffer of each SRAM's clock pin also moves off the
end of its row, over the first M5 strap inside the row
(``flow/tc_slice/sram_clock.tcl``, run by the clock stage before
legalization). The rows beside an SRAM column end in its halo, where the
straps above meet no rail, so a cell at a row end draws its current along
the M1 and M2 rails from the nearest strap inside. A leaf buffer switches
every cycle, and six of the eight stood at row ends in a layout of the grade,
whose static drop read 0.53% against the slice's 0.5%. Moved by 3.2 to 4.7
um, they leave 0.37%. The first layouts are described in
``runs/fast-layout.rst``.

Slice budgets of the grade
--------------------------

The grade derives its slice budgets from the flat paths of the clusters, as
the 1.0 GHz slices do (see `Slice port budgets`_).

It derives each port group's budget from the flat timing of
release 1.0's changed version at 1.0 GHz (``make flat-budgets-eco``, script
``flow/flat_budgets.tcl``, ``func`` mode at SS on the flow's extracted
parasitics, report ``build/flat-eco/budgets.txt``). For every path through
the group's slice pins, the script takes the cluster's share of the path,
counted from the slice's mean clock arrival at its registers as the slice's
budgets count it. The means are 451.3 to 454.0 ps.

- An input's share is the arrival at its first cell input inside the slice,
  less that mean.
- An output's share is the period, less the setup uncertainty, less what the
  path spends up to its last cell inside the slice, less the path's slack.

The budget covers the worst share over the 100 worst paths of each group in
each of the eight slices. On the south edge the shares rest on spine
registers, clock gates and fixed wire, which do not scale with the clock, so
they are taken as they are. On the north edge the cluster's port cells and
wire stay, and the external part drops from 400 to 364 ps.

As an example, take the miss request. Its largest share is on ``u_slice7``,
from the register of ``miss_key[6]`` to the data register
``out_data_q[6]`` of the spine's skid. The path leaves its last cell inside
the slice at 603.7 ps, 149.8 ps after that slice's mean of 453.9 ps, and
meets setup with 526.1 ps to spare, so the cluster takes
1,000 - 30 - 149.8 - 526.1 = 294.1 ps. That is 232.5 ps of load buffer, wire
and the skid's input select, 47.3 ps of setup, and a capture clock 42.9 ps
before the slice's mean, of which 28.5 ps comes back as reconvergence credit.
The paths from ``miss_valid`` to the skids' clock gate enables, with about
75 ps of setup, take up to 237.9 ps. None of it scales with the clock, so the
budget is 295 ps at 909 ps too, and the slice keeps 909 - 30 - 295 = 584 ps.

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 31 9 9 9

   * - group
     - slice ports
     - 1.0 GHz budget of the frozen and changed slice
     - cluster's share at 1.0 GHz
     - worst in
     - budget
     - slice's share at 909 ps
   * - north inputs
     - ``req_valid``, ``req_data``, ``ret_credit``
     - 555 ps
     - 554.1 ps, of which 400 ps outside and 154.1 ps in the cluster's port
       band (the HB2xp67 port cell, its wire and the late derate on the clock
       that the cluster's budget counts from)
     - ``u_slice5``
     - 364 + 154 = 518, taken as 520 ps
     - 359 ps
   * - north outputs
     - ``req_ready``, ``ret_valid``, ``ret_data``
     - 515 ps
     - 482.2 ps, of which 400 ps outside and 82.2 ps for the ``BUFx2`` port
       cell, its wire and the early derate on the reference clock
     - ``u_slice1``
     - 364 + 82 = 446, taken as 450 ps
     - 429 ps
   * - fill control
     - ``fill_valid``, ``fill_sel``, ``fill_kind``
     - 445 ps
     - 439.7 ps
     - ``u_slice0``
     - 440 ps
     - 439 ps
   * - fill payload
     - ``fill_key``, ``fill_beat``, ``fill_data``
     - 665 ps
     - 661.5 ps, from the broadcast's stage 0 at the east end to slice 6
       through four repeaters
     - ``u_slice6``
     - 665 ps
     - 214 ps
   * - spine handshake
     - ``miss_ready``, ``rst_n``
     - 475 ps
     - 469.9 ps
     - ``u_slice4``
     - 470 ps
     - 409 ps
   * - miss request
     - ``miss_valid``, ``miss_key``
     - 300 ps
     - 294.1 ps, into a skid register clocked early
     - ``u_slice7``
     - 295 ps
     - 584 ps
   * - scan (``func``)
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - the cluster's own budget
     -
     - 364 ps
     - 515 ps

The slice's share is 909 - 30 = 879 ps less the budget. In ``shift`` the
scan ports have 4.0 ns and every other port keeps its ``func`` budget.
Minimum delays stay 0 ps on every port, and hold across the boundary is
checked in flat timing, as at 1.0 GHz. The files are
``constraints/tc_slice_fast_interface.sdc`` and the ``timing.port`` entries
of ``signoff/tc_slice_fast.toml``.

The fill's control and payload have budgets of their own. The control ports
also reach the enable of the fill input's clock gate, which is clocked about
120 ps before the slice's mean. One fill budget of 665 ps left that path
54.5 ps short in a first layout of the grade (``runs/fast-layout.rst``),
while the control ports' own share at 1.0 GHz is only 440 ps.

An input's share includes the slice's own wire from its pin to its first
cell, so the input budgets are slightly conservative. Every budget rests on
release 1.0's layouts, and the grade's flat timing (``make flat-fast``)
times every path across the boundary again on the grade's own layouts.

Targets of the grade
--------------------

The targets are those of release 1.0 at the new clock, in the fixed outlines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - the grade
   * - core clock, both levels and flat
     - 1.1 GHz (909 ps) at SS, with the budgets above
   * - insertion delay
     - at most 600 ps
   * - skew across both levels
     - at most 100 ps
   * - slice utilization
     - at most 53% in the kept outline
   * - SLVT share
     - at most 32% of each level and of the whole
   * - static IR drop, of 0.7 V
     - 0.5% slice and 1.5% cluster, each SRAM at 1.32 mW (its 1.2 mW scaled
       with the clock)
   * - channels between slices
     - 9.936 um, as the slice places are kept (at most 10 um)
   * - die area
     - 16,248 um2 slice and 168,422 um2 cluster, the kept outlines
   * - hit latency
     - at most 12 cycles
   * - merged, conflict throughput
     - 2.0 and 1.0 footprints per cycle

The grade is signed off by ``signoff/tc_slice_fast.toml`` and
``signoff/tc_cluster_fast.toml``, with the locked limits
``signoff/tc_slice_fast.limits.toml`` and
``signoff/tc_cluster_fast.limits.toml``. The cluster's configuration reads
the grade slice's views from ``build/fast/tc_slice``. The project's own
checks on the grade are ``make fast-checks`` and ``make flat-fast``.

Square derivative
=================

A second GPU places the texture cache between two SM arrays, one to the north
and one to the south, with the L2 crossbar to the east. Its cluster,
``tc_cluster_square``, takes requests on both long edges and is about 1:1. It
has the function of the changed design at 1.0 GHz: the same RTL (the frozen
RTL with ``eco/clamp_to_border.patch``), ports, cycle behaviour and benches,
and the constraints of the changed cluster. The slice is not rebuilt. Each of
the eight places takes the signed-off changed slice, ``tc_slice_eco``, with
its routed layout, abstract, timing views, parasitics and GDS as they are.
Only the top level is new: outline, slice places, pins, spine placement,
power grid and clock tree.

Slice places
------------

The slices stand in two rows of four with the spine's channel between the
rows. Column c (0 to 3, west to east) holds slice 2c in the north row in R0
and slice 2c+1 in the south row in MX.

.. list-table::
   :header-rows: 1

   * - column
     - x of the slices
     - north row, R0, y 192.024 um
     - south row, MX, y 5.508 um
     - fill stage
     - miss pair node
   * - 0
     - 4.752 um
     - ``u_slice0``
     - ``u_slice1``
     - ``u_stage3``
     - ``gen_pair[0]``
   * - 1
     - 106.704 um
     - ``u_slice2``
     - ``u_slice3``
     - ``u_stage2``
     - ``gen_pair[1]``
   * - 2
     - 208.656 um
     - ``u_slice4``
     - ``u_slice5``
     - ``u_stage1``
     - ``gen_pair[2]``
   * - 3
     - 310.608 um
     - ``u_slice6``
     - ``u_slice7``
     - ``u_stage0``
     - ``gen_pair[3]``

The fill broadcast registers the bus once for every two slices, and the miss
tree pairs slices 2c and 2c+1, so each column has one fill stage and one pair
node, and both sit in the channel between the column's two slices. The fill
bus runs west from the east column one column at a time. MX turns the south
row's request and return pins to the south edge and its spine-side pins
(fill, miss, clock, reset and scan) to its north edge, so every slice faces
the middle channel with its spine side. MX mirrors about the x axis, so the
x positions and order of the pins and of the slice's M5 straps stay as they
are.

The changed slice's abstract allows MX by a ``SYMMETRY X`` statement after
its size, which the abstract's writer adds for the changed slice
(``TC_SLICE_ECO_SYMMETRY`` in ``flow/eco_views.mk``). The slice's layout,
pins and timing views are those of its signed-off run. ``make
square-slice-views`` checks that the square's layout, GDS, sign-off
configuration and flat timing read exactly the files of the changed slice's
hand-off.

Outline
-------

The outline is derived from the slices, the channels and the spine's own
cells.

- Width: a west margin of 4.752 um (11 steps of the 0.432 um slice grid),
  four slices of 92.016 um and three channels of 9.936 um (402.624 um), then
  1.08 um of clearance, the east column of 16.2 um and the core margin of
  1.08 um, rounded up to the slice grid: 421.200 um.
- Height: a band of 5.508 um at the south edge, the south row of 176.580 um,
  the middle channel of 9.936 um, the north row and a band of 5.508 um at the
  north edge: 374.112 um. Every value is on the 0.027 um fin grid, so a slice
  lands on it in both orientations.
- Die: 421.200 x 374.112 um, 157,576 um2, 1.13 to 1, within the goal of
  165,000 um2.

The middle channel is a channel between slices and is held to 10 um like the
others: 9.936 um, 368 fin pitches. Its rows keep 1.0 um clear of the slices
on each side, which is what the taps' halo needs, so 28 rows of 0.27 um
remain (7.56 um). Per column it holds a fill stage (about 300 flops), two miss
skids and a pair node (about 160 flops), the reset copies, the clock tap and
their logic. At the first placement the channel's cells took 1,160 um2 of its
3,168 um2 of rows, 37% (38.4% of the rows less their taps, as the
square's floorplan check counts it), and the busiest column (column 3,
beside the east column) 51%, against the review's target of at most 70%
(finding S2). The
channels between the columns have no rows, as in the strip, because they are
too narrow for taps.

The east column holds the registers of the merge table, the L2 request port,
the fill input and the root of the miss tree, held in a region within 60 um
of the channel's middle, level with the L2 pins, with their logic free
around them. Those cells took 636 um2 at the first placement. A first
column of 10.8 um held them at 34% but left the global routes at the
column's south end 15% over what detailed routing can fill, with the 329
L2 pins on its east edge and the fill bus leaving it westward; at 16.2 um
the tightest place moved into the channel's east end
(``runs/square-layout.rst``).

The bands at the north and south edges hold eight rows each, 2 um clear of
the slices, for the port buffers.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - edge
     - ports
     - place
   * - north (M5)
     - ``req_*``, ``ret_*`` and the scan ports of slices 0, 2, 4, 6
     - each straight above the slice pin that it meets
   * - south (M5)
     - ``req_*``, ``ret_*`` and the scan ports of slices 1, 3, 5, 7
     - each straight below the mirrored slice pin that it meets
   * - east (M4)
     - ``l2_*``
     - 0.192 um apart, centred on the middle channel's height
   * - west (M4)
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[49:48]``,
       ``scan_out[49:48]``
     - 0.384 um apart, centred on the middle channel, ``clk`` in the
       middle

Every request and return port passes a port cell in its band, straight over
or under its pin. Inputs take the HB2xp67 delay cell as in the strip, and
outputs take HB1xp67: the slices' clock pins are reached by half the wire of
the strip, so the slice registers that drive the return bits are clocked
earlier against the spine's mean arrival, and a plain buffer missed hold at
FF by up to 7 ps.

The scan ports of each slice go where its chains are shortest. A slice's
scan pins face the channel, and its six scan inputs and six outputs lie at
x 21.5 to 22.2 um and 69.8 to 70.6 um, outside the 23.6 to 68.4 um that its
request and return pins take on the outer edge. Each slice's scan ports
therefore stand on its outer edge straight over its scan pins, and their
wires cross the slice on M7, about 180 um. Ports at the west end would have
put up to 48 scan wires of up to 360 um along the channel, which the fill bus
needs. The spine's two chains start and end at the west edge beside the
clock.

Clock
-----

A root buffer beside the ``clk`` pin on the west edge drives a trunk along
the middle of the channel on M6 and M7 to its middle (x 203.6 um), and a
balanced tree from there reaches one tap per column in the channel, at the
x of the column's clock pins. Each tap drives the two clock pins of its
column, which face each other across the channel about 5 um away, and the
spine's flops of the column behind local trees. The east column's flops hang
off column 3's tap. Every slice is reached by about 354 um of wire, against
about 720 um in the strip. The clock stage is the strip's
(``flow/tc_cluster/clock.tcl``), which gives one leaf to the slices whose
clock pins share an x.

Two classes of hold path differ from the strip (review finding S3): each fill
stage to the two slices of its column, across about 5 um of channel, and the
fill bus between columns 1 and 2, whose clocks part at the trunk's middle.
``make tc_cluster_square-hold-classes`` reads both at FF with the 5% derates,
at the first clock tree and on the final layout.

Power grid
----------

The square takes the strip's own grid: M1 and M2 rails in its rows, M5 straps
from the rails up to M6, and M6 and M7 straps on a 5.4 um pitch over the
whole die, with the M7 straps as the supply pins. Over each slice, M6 straps
of 0.288 um on a 2.7 um pitch land on the slice's M5 supply pins. They stop
20 um short of each slice's spine-side end, which carries the fill bus and
the miss links along the channel (review finding S1). Each row's grid counts
from the lower edge of its slices, so that in both rows the VDD and VSS
straps stand 0.192 um either side of the slice's middle, where sign-off feeds
the slice's current, and both rails meet every slice in the same pattern.
In the strip the VDD strap sat on the slice's middle and the VSS strap
0.39 um away, and VSS read 1.25% against VDD's 1.00%.

Routing along the channel
-------------------------

The channel's own tracks (207 on M4 and 155 on M6 in 9.936 um) cannot carry
the 294-bit fill bus between stages, the miss links, the reset copies and the
scan enable together. The slices route M1 to M5 only, so the cluster's M6
over their spine-side ends adds about 312 tracks on each side of the channel
within the 20 um that the grid leaves free. ``flow/channel_tracks.py``
counts the horizontal wires at cuts across the channel on the routed layout.
At each cut between columns the channel's M4 and M6 carry most of the bus
and the slice ends on M6 take the rest (``runs/square-layout.rst``).

Budgets of the square
---------------------

The square takes the changed slice, whose 1.0 GHz budgets cover the square's
shares with the strip's (see `Slice port budgets`_). The square's largest
share sets two of them, 512.7 ps on the north outputs
(``u_slice5/u_ret_port.ret_valid[1]`` through its HB1xp67 port cell to
``ret_valid[11]``) and 295.6 ps on the miss request (``u_slice6``'s
``miss_key[25]`` to ``gen_skid[6].u_miss_skid.out_data_q[25]``), because the
square's slices sit closer to its ports and the spine's skids take their
clock earlier. The square's own sign-off times every path into and out of a
slice through the slice's timing view, and flat timing with the changed slice
in all eight places, four of them mirrored, times both shares together
(``make flat-square``).

Targets and checks of the square
--------------------------------

The targets are the cluster's, with the square's own die-area goal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - the square
   * - core clock
     - 1.0 GHz at SS, uncertainty 30 ps setup and 8 ps hold, 5% derates,
       hold at SS and FF
   * - port budgets
     - 400 ps request and return, 550 ps L2
   * - insertion delay
     - at most 600 ps from the ``clk`` pin
   * - skew across both levels
     - at most 100 ps
   * - channels between slices
     - at most 10 um, the middle channel included
   * - SLVT share
     - at most 32%
   * - static IR drop, of 0.7 V
     - 1.5% for the cluster, with the slice's 0.5% as signed off
   * - die area
     - at most 165,000 um2
   * - hit latency
     - at most 12 cycles
   * - merged, conflict throughput
     - 2.0 and 1.0 footprints per cycle

The square is signed off by ``signoff/tc_cluster_square.toml`` with the
locked limits ``signoff/tc_cluster_square.limits.toml``. Its levels check
reads the changed slice's own whole run. The project's own checks on the
square are ``make tc_cluster_square-check`` (the floorplan on the placed
layout), ``make square-checks`` (scan shift through all 50 chains and the
four-state runs), ``make flat-square`` (flat timing in both modes at SS and
FF, insertion delay and skew, the SLVT share, and the floorplan checks of
both levels on the final layouts) and ``make square-slice-views``. ``make
square-bad`` and ``make square-slice-views-bad`` show each of them failing
on a bad input from ``tests/cases``.

On the layout of release 1.2 (run 6 of ``runs/square-layout.rst``) the
checks give these results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - floorplan (``make tc_cluster_square-check``, placed and final)
     - all targets met. Die 421.200 x 374.112 um, 1.13 to 1; slices by
       column, north R0 and south MX; channels 9.936 um; middle channel 38.4%
       full placed and 44.8% final; SLVT 2.3% of the spine's cells
   * - scan and four-state (``make square-checks``)
     - 50 of 50 chains shift intact, 65,553 flops, 1,246 to 1,596 a chain;
       the four-state runs pass on the RTL of both levels and on the changed
       slice's synthesized netlist
   * - flat timing (``make flat-square``)
     - met in ``func`` and ``shift`` at SS and FF. Worst setup +41.2 ps
       (``func`` at SS), worst hold +8.3 ps (at FF)
   * - flat clock (``make flat-square``)
     - insertion delay 468.0 ps at SS (limit 600 ps), skew 86.7 ps at SS and
       63.5 ps at FF over 65,553 registers (limit 100 ps)
   * - cells (``make flat-square``)
     - SLVT 2.0% of the whole, 2.3% of the spine (limit 32%)
   * - slice views (``make square-slice-views``)
     - every file the square reads for the slice equals the changed slice's
       hand-off, and the slice cell in the square's GDS equals the hand-off
       GDS on all 30 layers

Low-power version
=================

The GPU carries twelve clusters, and at the changed design's 343.4 mW each
the texture cache takes about 4.1 W. The low-power version fits about 3.8 W:
at most 38.0 mW for a slice and 317 mW for the cluster (eight slices and a
spine of 13.0 mW). Its levels are ``tc_slice_lp`` and ``tc_cluster_lp``,
whose RTL tops are still ``tc_slice`` and ``tc_cluster``. It has the function
of the changed design at 1.0 GHz, the same modes, ports and benches, and it is
a drop-in for release 1.0's changed version, held as the 1.1 GHz grade is.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - level
     - kept from release 1.0's changed version
     - held by
   * - slice
     - outline 92.016 x 176.580 um, pins and their order on each edge, ports,
       places and orientations of the eight SRAMs
     - the [frozen] items of ``signoff/tc_slice_lp.toml``, and
       ``make dropin-slice`` for the SRAMs
   * - cluster
     - outline 815.184 x 206.606 um, pins and their order on each edge,
       ports, places of the eight slices, the clock entry and the trunk
     - the [frozen] items of ``signoff/tc_cluster_lp.toml``, and
       ``make dropin-cluster`` for the slices, the clock entry and the trunk

Every timing, drop, SLVT, insertion, skew, channel and latency target of the
changed version holds. Setup keeps at least 20 ps at sign-off at both levels
and flat, so that no margin is given away for power.

The measure
-----------

Power is sign-off's ``power_mw`` on the level's final netlist with its
extracted parasitics, in ``func`` at TT, with the activity of the workload run
of the benches (``test=workload``) over the whole run, and 1.2 mW added for
each SRAM. The cluster counts each slice with the power of the slice's own
whole run. This is how release 1.0's changed version was measured, and the
version's configurations change nothing in it. The workload has 14,532 cycles
at the slice and 12,239 at the cluster, and each starts with 1,608 cycles of
reset (11.1% and 13.1%) in which every register's gate is open.

Run on release 1.0's changed layouts, the version's configurations read
41.24 mW for the slice and 343.36 mW for the cluster again
(``runs/lp-baseline.rst``). The spine is therefore 343.36 - 8 x 41.24 =
13.46 mW.

Where the power is
------------------

``flow/power_breakdown.py`` sums sign-off's ``power/instances.tsv`` by cell
class and by unit. A cell whose synthesized name lost its hierarchy, and a
buffer that layout added, counts to the unit of the first named instance that
it drives, and clock buffers are those that the clock reaches through
buffers, inverters and clock gates. The figures below are the cells' own
power, without the fixed 1.2 mW of each SRAM, on release 1.0's changed slice
and spine (mW):

.. list-table::
   :header-rows: 1

   * - class
     - slice cells
     - internal
     - switching
     - leakage
     - slice total
     - spine total
   * - SRAM
     - 8
     - 21.559
     - 0.035
     - 1.031
     - 22.626
     - none
   * - register
     - 7,799
     - 3.783
     - 0.600
     - 0.003
     - 4.386
     - 2.729
   * - clock gate
     - 109
     - 0.127
     - 0.072
     - 0.003
     - 0.203
     - 0.178
   * - clock buffer
     - 555
     - 0.784
     - 1.384
     - 0.019
     - 2.187
     - 2.223
   * - other
     - 21,797
     - 0.599
     - 1.634
     - 0.003
     - 2.236
     - 8.331
   * - all
     - 30,268
     - 26.854
     - 3.725
     - 1.059
     - 31.638
     - 13.461

By unit the slice's banks take 23.42 mW (22.63 of it the SRAMs), the
directory 2.27, the fill write stage 1.23 (0.89 of it its 512 write data
flops), the FIFO 1.21 and the crossbar 0.92 mW. In the spine the fill
broadcast takes 8.63 mW, two thirds of it the repeaters and stages of the
256-bit fill bus along the strip, and the port buffers of the cluster's
outputs 3.20 mW. The tables by unit are in ``runs/lp-baseline.rst``.

The SRAM line is the surprise. The macro's Liberty view charges 1.345 pJ on
each edge of its clock, 2.69 pJ a cycle, whatever ``ce_in`` is, and its clock
pin sees every edge of ``clk``. ``ce_in`` is high in 32% to 36% of the
workload's cycles by bank, 33% on average, so two thirds of the SRAMs' 21.56
mW of clock energy falls in cycles in which they neither read nor write. Taken away, the slice's logic is 9.0
mW, not 31.6, and the 3.24 mW that the goal asks is a third of it: the clock
tree, sizes and thresholds alone would not reach it. So the SRAM clock is the
first lever.

The patch
---------

The RTL change is ``eco/low_power.patch``, which make applies after the
clamp-to-border patch to a copy in ``build/lp/src`` (``make lp-src``). Each
hunk answers one line of the table.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - hunk
     - change
     - table line
     - cycles it acts in
   * - ``tc_bank.sv``
     - a clock gate in front of each SRAM's clock pin, open when
       ``sram_enable`` is high, with ``scan_en`` as its test enable
     - SRAM, 21.56 mW internal on the clock pins
     - every cycle without a read or a write, reset included
   * - ``tc_fill_write.sv``
     - a clock gate per bank on the write data registers, open with a fill
       beat for that bank (``fill_write_valid`` and the beat's bank parity)
     - register, ``u_fill_write``, 0.89 mW on 512 ungated flops
     - every cycle without a beat for the bank, reset included

The gate's enable is the registered ``sram_enable`` that already drives the
macro's ``ce_in``, so the macro takes an edge exactly when it is enabled. The
write data registers feed only the macros' ``wd_in``, which a macro reads
only with ``we_in``, and the write data now holds its last beat instead of
following the fill bus. No port changes in any cycle, and the hit still returns
at edge 8. The scheduler's 64 address and 16 strobe registers, the other flops
without a gate, were left as they are: the address must follow the read or
fill in every enabled cycle, and the whole scheduler's registers take 0.24
mW.

The saving in the 1,608 reset cycles is counted apart. In reset
``sram_enable`` is low, so the SRAM gates are shut there as in every idle
cycle. At 21.56 pJ a cycle for the eight SRAMs' clocks, the reset cycles hold
21.56 x 0.111 = 2.39 mW of the gate's saving, and those of the write data
gates about 0.12 mW with their leaf buffers. Without any saving in reset the
slice would read about 27.9 mW, still well inside the goal. No change was
made that saves power in reset alone.

The saving is an estimate, because it rests on the macro's model, whose
Liberty view charges the same clock energy on an edge with ``ce_in`` low as
with it high. Behind the gate the macro sees only enabled edges, so the
version's own figure does not depend on that. The changed design's does: a
compiled SRAM that spends no clock energy while disabled would have given the
changed slice about 41.24 - 21.56 x 0.67 = 26.8 mW. The SRAM gates would then
save nothing, and the version would save about 1.4 mW a slice over the
changed design, from the write data gates and its layout, instead of 15.8.

Equivalence
-----------

``make tc_slice_lp-equiv-changed`` proves the version's synthesized slice
equal to the changed RTL from reset on, with every SRAM's ``clk`` and
``wd_in`` pins left out in both designs. The proof compares the slice's
outputs and the SRAMs' ``ce_in``, ``we_in`` and ``addr_in``, with registers
matched by behaviour rather than one to one, and takes the SRAMs' outputs as
free values, so the logic that reads them agrees for any read data. It shows
that the patch changes nothing at the ports or at those SRAM pins. It says
nothing of the two gates themselves, since the gated clock and the write
data drive only the pins that are left out. Run with the pins compared, the
proof fails at exactly the eight ``clk`` pins and the 512 write data
registers, which the patch changes by design (``runs/lp-layout.rst``), and
``make tc_slice_lp-equiv-changed-bad`` shows it failing at ``wd_in`` when only
``clk`` is left out.

The gates are checked in simulation. ``make lp-sim`` runs every run of both
benches on the version's copy with the checkers of ``tests/lp_gate_checks.sv``
bound in: each SRAM's gated clock rises in exactly the cycles whose edge
found ``sram_enable`` high, and each bank's write data clock in exactly those
with a fill beat for the bank. ``make lp-sim-bad`` shows them failing on two
faults made with ``tests/cases``, SRAM gates that open for writes alone and
write data gates that open with every beat. The benches alone would miss
some dropped edges. The SRAM model makes its output unknown after an edge
without ``ce_in``, to show a design that reads stale data, but behind the gate
the macro sees no such edge and its output holds, so a dropped read of the
same word as the read before it returns the right texels. The logic that
reads the output is the changed design's, proved equal above and verified
with that guard. The scan check shifts through the write data registers,
whose gates must pass the shift clock on their test enable. The SRAM gates'
test enable is not exercised by any check, since no scan chain runs through
an SRAM.

Flow of the version
-------------------

``flow/lp.mk`` calls each level's targets with the version's sources, the
changed version's constraints, the version's settings and its sign-off
configuration, and builds in ``build/lp``. The settings,
``flow/tc_slice_lp/setup.tcl`` and ``flow/tc_cluster_lp/setup.tcl``, are
sourced after each level's own.

At the slice, each SRAM's clock leaf, now its clock gate, moves off the end
of its row over the first strap inside it (``flow/tc_slice/sram_clock.tcl``),
as in the 1.1 GHz slice. Registers stand at the data ports as in the changed
slice, scan inputs always take a port buffer, and every port buffer is kept
from later repair. Slew and capacitance are repaired again after hold repair
on the global routes. At the cluster, ``req_valid`` takes the plain port
buffer in place of ``HB2xp67``. The runs that called for each of these are in
``runs/lp-layout.rst``.

.. figure:: images/tc_slice_lp_route.png
   :width: 190

   The routed low-power slice (``make tc_slice_lp-route-picture``).

.. figure:: images/tc_cluster_lp_route.png

   The routed low-power cluster (``make tc_cluster_lp-route-picture``).

The clock tree keeps the changed version's cells and settings. Its cell count
fell from 555 buffers and 109 gates to 457 and 125, since the SRAM leaves now
hang behind their gates and the write data behind eight more. Unlike every
gate of the changed design, the 16 new gates stay shut in reset: neither the
SRAM nor the write data registers have a reset, so they need no edge there. Each gate drives
its registers through the tree builder's leaves, which keep within the gate's
Liberty ``max_capacitance``, and sign-off's electrical check reads every
clock net's capacitance and slew.

The other levers of the plan were each measured on the slice and not taken.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - lever
     - power (mW)
     - outcome
   * - LVT clock buffers and gates in place of SLVT
     - +0.08
     - slower leaves needed more of them; insertion 242 to 260 ps against 205
       to 219 ps. Not taken.
   * - power recovery on the global routes, setup margin 50, 30 and 20 ps
     - 0.00
     - the repair took each attempt back, as it cost slack or saved nothing.
       Not taken.
   * - leaves aimed at 55 ps of slew in place of 37.5 ps
     - -0.18
     - 426 leaf buffers against 457; the saving is under 1% of the slice
       and the clock slew would move toward sign-off's 60 ps limit. Not
       taken.

The spine keeps its design. Its registers are gated already, two thirds of
its power is the fill bus's wire, and the cluster's goal holds by far with
the version's slices. Built again around the new slices, it reads 13.71 mW,
0.25 mW more than before and 0.71 mW over the 13.0 mW share that the plan
gave it, mostly in the port buffers of the return data (3.53 mW against
3.20). No spine lever was taken, since the cluster is 100 mW under its goal.

Targets of the version
----------------------

The targets are those of the changed version, with the power goals.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - the low-power version
   * - power, ``func`` at TT, the workload's whole run
     - at most 38.0 mW slice and 317 mW cluster
   * - core clock, both levels and flat
     - 1.0 GHz at SS, with at least 20 ps of setup slack at sign-off; hold at
       SS and FF
   * - insertion delay
     - at most 600 ps
   * - skew across both levels
     - at most 100 ps
   * - SLVT share
     - at most 32% of each level and of the whole
   * - static IR drop, of 0.7 V
     - 0.5% slice and 1.5% cluster, each SRAM at 1.2 mW
   * - channels, die area, outlines
     - those of the changed version, kept
   * - hit latency
     - at most 12 cycles (9 as designed)
   * - merged, conflict throughput
     - 2.0 and 1.0 footprints per cycle

The version is signed off by ``signoff/tc_slice_lp.toml`` and
``signoff/tc_cluster_lp.toml``, with the locked limits
``signoff/tc_slice_lp.limits.toml`` and ``signoff/tc_cluster_lp.limits.toml``.
The project's own checks on it are ``make lp-checks`` (scan shift through
every chain, the four-state runs and the drop-in checks) and ``make flat-lp``
(flat timing in both modes at SS and FF, insertion delay and skew, the SLVT
share and the floorplan checks of both levels on the final layouts), and
``make lp-bad`` shows each of them failing on a bad input from
``tests/cases`` made from the version's own files. The SDCs set no slew limit
on clock paths, so there is no clock slew check of the project's own.

On the layouts of the whole runs (``runs/lp-signoff.rst``) the checks give
these results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - power, sign-off (``func``, TT, whole run)
     - slice 25.41 mW (goal 38.0), of which the SRAMs 8.20 mW and their fixed
       9.60 mW; cluster 216.95 mW (goal 317), eight slices at 25.41 mW and
       the spine at 13.71 mW
   * - setup and hold, sign-off
     - slice +78.1 ps and +12.2 ps; cluster +38.6 ps and +1.0 ps (a scan
       input of the spine to a scan flop's test input, at FF)
   * - flat timing (``make flat-lp``)
     - met in ``func`` and ``shift`` at SS and FF. Worst setup +41.2 ps
       (``func`` at SS), worst hold +4.9 ps (the same scan input, at FF)
   * - flat clock (``make flat-lp``)
     - insertion delay 525.4 ps at SS (limit 600 ps), skew 61.1 ps at SS and
       46.7 ps at FF over 65,553 registers (limit 100 ps)
   * - cells (``make flat-lp``)
     - SLVT 1.8% of the whole, 1.8% of the slice and 2.0% of the spine
       (limit 32%)
   * - static drop, sign-off
     - slice 0.21% VDD and 0.20% VSS (0.5%); cluster 0.62% VDD and 0.77%
       VSS (1.5%)
   * - floorplan and drop-in (``make flat-lp``, ``make lp-checks``)
     - every target met on both final layouts; slice utilization 51.8%; the
       drop-in check passes 825 items of the slice and 4,189 of the cluster
   * - scan and four-state (``make lp-checks``)
     - 6 of 6 slice chains and 50 of 50 cluster chains shift intact, 65,553
       flops, 1,299 to 1,609 a chain; the four-state runs pass on the RTL of
       both levels and on the slice's synthesized netlist
   * - gate checkers (``make lp-sim``)
     - every run of both benches passes with the checkers bound in; hit
       latency 9 cycles, merged 2.0 and conflict 1.0 footprints a cycle
   * - equivalence with the changed RTL (``make tc_slice_lp-equiv-changed``)
     - equivalent with the SRAMs' ``clk`` and ``wd_in`` left out

Spare version
=============

Once a version is built, its base layers (every cell, tap and filler in its
place) cost the most to change, so a later fix should need new metal masks
only. That needs spare cells in the base from the start. The spare version,
levels ``tc_slice_spare`` and ``tc_cluster_spare``, is the low-power design
with spare cells at both levels. It has the low-power version's RTL, ports,
clock, modes, benches and targets, is a drop-in for release 1.0's changed
version at 1.0 GHz as the low-power version is, and keeps the low-power goals
of at most 38.0 mW a slice and 317 mW a cluster, measured the same way. The
read-sharing control (``tc_slice_metal`` and ``tc_cluster_metal``) is the
first change drawn in its spares.

Islands
-------

A control change of the kind that the slice is likeliest to need costs a few
gates and one register. The read-sharing control needs a compare of the fill
beat's kind and opcode, a hold multiplexer and a synchronous reset in front
of one flop, and one gate on the share condition, which is about eight gates
and a flop. The spares are sized for a few such changes, in islands of
fifteen cells:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - serves
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - a new register, of the design's own scan flop, in a scan chain
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - compares, enables and the synchronous reset
   * - ``INVx1``
     - 2
     - polarity, and the multiplexer's select
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-level terms, such as a compare of two bits against a constant
   * - ``XOR2x1``
     - 1
     - a compare against a register, a parity
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with an ``INVx1`` on its select
   * - ``BUFx4``
     - 1
     - a long net
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the island's own constants

The gates are LVT (``_ASAP7_75t_L``) of x1 drive, because a change drawn in
spares pays for the wire to its island and sits on paths that were closed
without it. An island is about 7.2 um of one row.

Every input of an island's gates and the D pin of its flops sit on the
island's own ``TIELO``, and the gates' outputs are left open, so a change only
rewires. ``TIEHI`` is open too, and serves a change that needs a one. The
flops take ``clk`` ahead of the clock tree, so they are sinks of an ungated
leaf from the start, and their ``SE`` and ``SI`` join the scan enable tree and
the chains like every other flop. A used flop keeps its chain and its clock,
so a change touches no clock net. Every spare is placed FIXED. The gates, the
ties and the tie nets are dont_touch, so that repair leaves them alone. The
flops are free of dont_touch, because the tree builder stops on a
dont_touch sink.

The islands are placed after the first global placement
(``flow/tc_slice_spare/spares.tcl`` and ``flow/tc_cluster_spare/spares.tcl``,
with ``flow/lib/spares.tcl``), and the placement is then run again around
them. The stage writes the plan ``spares.tsv`` (island, instance, master,
place, orientation), to which the floorplan check holds the final layout.

The slice
---------

A change can land anywhere in the logic, so the slice's islands form a grid
over the standard-cell area between the SRAM columns, which is 52.4 um wide
(2 um of halo off each column) and 174.4 um tall. A grid of 3 by 7 islands
has a pitch of 17.5 by 24.9 um. With islands 7.2 um long, the farthest row
site lies 5.1 um across and 12.5 um along from the nearest island, 17.6 um
in all (Manhattan), within the plan's bound of 20 um. The strips under and
over the SRAM columns, 16.7 um wide and 2.2 um tall, lie up to 34 um from the
grid, so each corner strip takes an island of its own. Two more islands
stand beside the logic that a control change is likeliest to touch: the
scheduler's issue registers (``split_pending``, ``beat_valid``, ``credits``)
and the configuration decoder's registers, each placed at the centre of those
registers after the first global placement.

That makes 27 islands and 405 cells, 1.3% of the slice's 30,570 cells and
52.8 um2 of cell area. The floorplan check measures the farthest row site
at 17.4 um from an island.

The spine
---------

The spine strip is 813 um long and 21.9 um (81 rows) tall, so 20 um to the
nearest island would need about 45 islands, 3.3% of the spine's cells. The
strip instead takes 15 islands along its middle, one every 54.2 um, so that
no row site is farther than about 40 um from one: 23.5 um along the strip
and 10.9 um across. That is 225 cells, 1.3% of the spine's cells. The
port band above the slices holds only taps and the north port buffers, which
a control change does not touch, and takes no island; the distance bound
counts the strip's rows alone. The floorplan check measures the farthest row
site at 34.1 um.

An exception to the rule on cells
---------------------------------

Every cell of the design serves its function, except the spares. They serve
no function of the base, and are there only so that a later change can be
drawn in metal. They are counted apart from the design's cells everywhere in
this document and in the README. Their cost, against the low-power version
(whole sign-off runs of ``runs/spare-signoff.rst`` and ``runs/lp-signoff.rst``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - spares
     - standard-cell area (um2)
     - power, ``func`` at TT (mW)
   * - slice
     - 405 in 27 islands, 1.3% of 30,570 cells
     - 52.8 of 5274.3
     - 25.60, against 25.41
   * - spine
     - 225 in 15 islands, 1.3% of 17,527 cells
     - 29.3 of 2487.0
     - 13.13, against 13.70
   * - cluster
     - 3,465 in all
     -
     - 217.91, against 216.95

The slice's 0.19 mW includes the clock pins of its 54 spare flops and the 30
port buffers of ``buffer_bare_ports`` as well as the differences of a new
layout. The spine reads less than the low-power spine, so its spares cost
less than such differences. Both goals hold with about the same margin as
before.

Equivalence and test
--------------------

The synthesized netlist has no spares, since they enter at placement. The
sign-off command's equivalence checks compare every register of the RTL and
of the synthesized netlist with the final one. The spare flops have no
counterpart in either and are left out of those comparisons. Their outputs
reach only the next flop's scan input, which the functional mode holds off,
so they can change no compared output. The scan check shifts through every
chain with the spare flops in it.

Flow settings of the version
----------------------------

Two settings differ from the low-power version's, each forced by a run. In
the spare slice's first logic and timing run, hold repair left four
``fill_data`` ports at their registers, with no buffer, which sign-off's port
check fails. The low-power slice had taken a hold buffer at every data port,
so that setting had not shown it. A port that hold repair leaves at a
register now gets its port buffer (``buffer_bare_ports``), which took 30 of
them. In the spare cluster, the spare flops joined the scan enable tree,
whose second level then drove 32 loads over about 200 um of the strip with
0.339 ns of slew at its loads, against 0.32 ns. The tree is dont_touch, so it
takes ``BUFx6f`` buffers throughout.

Read-sharing control
====================

A driver that can turn read sharing off can isolate a fault in the conflict
scheduler and compare results with sharing on and off. The control was made
as a metal-only change on the spare version, and its levels are
``tc_slice_metal`` and ``tc_cluster_metal``. Since the directory's hold
rebuilt every version, the metal version is placed and routed afresh from its
patched RTL with the spare version's islands and settings at both levels
(``flow/metal_cluster.mk``, ``runs/relayout-mend.rst``). Its cluster also
takes the half-capacity cluster's two settings against hold cells at the L2
fill inputs (``flow/tc_cluster_metal/setup.tcl``), without which its fill
inputs took four hold cells each and missed setup by 3.5 ps
(``runs/make-signoff-af69740.rst``). The metal-only stage
that drew the control in the routed spare slice's spares
(``flow/metal_layout.mk``) runs at commit bd5ac37. Its RTL and bench changes are
``eco/share_off.patch``, which make applies after the clamp-to-border and
low-power patches to a copy in ``build/metal/src`` (``make metal-src``), and
which must apply without offset or fuzz as the other two must.

A configuration packet with opcode 4'h4 writes the register ``share_off`` in
every slice from data[8], and the register is 0 after reset. While it is 1,
the conflict scheduler never lets the two samples of one request share a read.
Every request then issues split, sample 0 and then sample 1, in two beats with
two return credits, as a pair on different words of one bank does. This holds
for every pair, including one whose samples read no bank in common. While it
is 0 the function is the low-power version's, and the earlier versions ignore
the opcode as they ignore every opcode that they don't know. The control
applies to the requests whose issue decision comes after the slice has
registered the packet, one edge after its fill port samples it. Software
writes it only while the slice has no requests in flight, and
``interface.rst`` lists the outcome of requests in flight as free. No pin
changes, and a hit still returns at edge 8. When it is split, its sample 0
leaves at edge 8 and its sample 1 at edge 9. The merged workload gives 1.0
footprints per cycle while the control is set.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - change
   * - ``rtl/tc_pkg.sv``
     - opcode ``OP_SHARE_CONTROL`` = 4'h4
   * - ``rtl/tc_config_decode.sv``
     - output ``share_off``, a plain register on ``clk``: cleared in reset,
       loaded with data[8] when a configuration packet with opcode 4'h4 is on
       the decoder's input, held otherwise
   * - ``rtl/tc_scheduler.sv``
     - input ``share_off``; a request merges only when no bank conflicts and
       ``share_off`` is low
   * - ``rtl/tc_slice.sv``
     - ``share_off`` from the decoder to the scheduler

Unlike the decoder's other registers, ``share_off`` has no clock gate, so
that the spare cells could build it: a compare of the packet's kind and opcode,
a hold multiplexer and the synchronous reset in front of one spare flop, and
one gate on the merge condition. Bit 8 already enters the decoder as bit 0 of
a volume's x size.

The locked benches send opcode 4'h4 with random data among the packets that
the design ignores, so the metal version cannot run them unchanged (finding
M1 of the design review). The patch's bench part does the following:

- The reference model and the monitors of both benches follow the control of
  each slice. A request records the control's value when it is accepted, and
  must leave split if it was set. A request accepted before the edge at which
  a share packet was sampled plus the bench's order window (4 edges at the
  slice's fill port, 16 on ``l2_fill``) was in flight at the packet, and may
  leave shared or split unless its samples conflict.
- The runs that measure throughput or give the activity for power keep data[8]
  of every opcode-4'h4 packet at 0: the workload run of both benches and the
  cluster's merge run. The merged and conflict runs send no such packet, and
  the slice's stress run keeps random data. The workload runs stay cycle for
  cycle those of the low-power version.
- A new slice run, ``+test=share``, works in phases (finding M5). A clearing
  packet with every other data bit set and a setting one with every other
  bit clear are each followed by a hit on an idle slice, which must leave as
  2'b11 at edge 8 and then as 2'b01 at edge 8 and 2'b10 at edge 9 (the run
  counts from the cycle before the acceptance, so its log reads 9 and 10). The merged
  stream with the control set must give exactly 1,000 footprints in 1,000
  beats over 1,000 cycles, printed as the figure
  ``share_off_footprints_per_cycle``, which no goal reads. In mixed
  traffic with misses the control is then set and cleared 24 times, with
  invalidate packets among the share packets. Last, the slice is reset in
  mid-traffic while the control is set, with share packets during the reset,
  and a pair on one word accepted in the first cycle after reset must leave as
  one beat. The run fails unless at least 500 requests split on shared words
  and some request met a share packet in flight.
- The cluster's credits run sets and clears the control on every slice ten
  times in traffic with held credits, and checks the same counts (at least
  100 split requests).

The sign-off command draws its mutants over the whole design and may miss the
patch's few lines. ``make metal-mutants`` therefore applies eleven mutants of
those lines to a copy, each made by a ``tests/cases/share_off_*.sed`` script,
and runs the benches on each, the share run first, until a run fails. The
mutants are the compare constant with bit 0 or bit 2 inverted, the opcode
compare lost, data[9] in place of data[8], the hold lost, the load enable
stuck at 0, a reset value of 1, the value held through reset, and the
scheduler's ``~share_off`` term stuck at 1, stuck at 0 and inverted. Every
mutant must be caught, and the share run caught each of them, the one that
holds its value through reset with the access after the reset. Since the
share run always fails first, ``make metal-cluster-bad`` runs the cluster's
credits run alone on the mutant whose term is stuck at 1, and it must fail on
a pair that leaves as one beat.

The base keeps the locked benches, and ``make lp-sim`` runs them unchanged on
the low-power copy, where a random 4'h4 packet changes nothing. On the
sources alone the version gives the results below. The checks that need its
netlists and layouts are not part of this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``make metal-sim``, slice
     - 12 of 12 runs pass in 3.2 s; merged 2.000, conflict 1.000 and, with
       the control set, 1.000 footprints per cycle; ``hit_latency_cycles`` 9;
       workload 13,762 cycles as in the low-power version
   * - ``make metal-sim``, cluster
     - 10 of 10 runs pass, the wait run among them (``runs/directory-wait.rst``);
       merged 2.000, conflict 1.000; ``hit_latency_cycles`` 9; workload
       9,814 cycles
   * - ``make metal-mutants``
     - 11 of 11 mutants caught
   * - ``make metal-cluster-bad``
     - the cluster's credits run fails at cycle 2,139 (slice 2), as it must
   * - ``make lp-sim`` (locked benches on the low-power copy)
     - 11 of 11 slice runs and 9 of 9 cluster runs pass

Half-capacity derivative
========================

A lower-cost GPU of the same family carries the cluster with half the texture
cache. The derivative, levels ``tc_slice_half`` and ``tc_cluster_half``, has
the function of the metal version (the frozen RTL with the clamp-to-border,
low-power and read-sharing patches) with eight ``fakeram7_128x64`` SRAMs in
each slice in place of eight ``fakeram_256x64``, so a slice holds 8 resident
bricks instead of 16. It keeps the ports, the clock ``clk``, the modes
``func`` (1.0 ns) and ``shift`` (10 ns), the cluster's port budgets and every
timing, drop, SLVT, insertion, skew, channel and latency target of this
specification. It is a new tape-out, so it carries spare islands as the spare
version does, and its floorplans are new at both levels. The earlier versions
stay as they are beside it.

Memories and slots
------------------

``fakeram7_128x64`` is 16.72 x 21.6 um, half the height of
``fakeram_256x64``, with 7 address bits. Its Liberty view has the same timing
and power tables as the larger macro, so the read path, the setup and hold at
its pins and the clock pin energy are those of the full slice, and each SRAM
is taken at 1.2 mW. Its 138 signal pins lie on M4 along one 21.6 um edge at a
pitch of 0.144 um, twice the pin density of the larger macro. The kit ships
an empty model of it, and the project's own model
(``tb/models/fakeram7_128x64.sv``, plain writes and unknown read data after
an idle cycle, as for the larger macro) stands for it in the benches and at
sign-off.

A bank holds 16 words of each of 8 slots. Slot numbers are 3 bits wide
through the directory, the FIFO, the scheduler, the fill write and the
crossbar. Texel (x, y, z) of the brick in slot s is in bank
{z[0], y[0], x[0]} at word {s[2:0], z[2:1], y[2:1]}, and fill beat b of that
brick writes word {s[2:0], b[4:3], b[1:0]}. The SRAM wrapper takes the depth
as a parameter and chooses the macro by it.

The split
---------

The directory has eight entries, one per slot. The full slice relies on every
request fitting in the directory: a request needs at most 16 distinct bricks,
so it finishes once older requests drain. With 8 slots that no longer holds.
A sample whose looked-up texels cross a brick boundary on all three axes
touches 8 bricks, a 2x2x2 box, and a pair of such samples in different boxes
needs up to 16. Without a further rule such a request fills all 8 slots with
its own references and waits at the result stage for ever, with ``req_ready``
low until reset.

Each sample's box is the set of bricks that it actually looks up, after the
range flags: on each axis, the brick of each in-range texel of the pair. A box
is full (8 bricks) when, on every axis, both texels are in range and lie in
different bricks. Boxes hold 1, 2, 4 or 8 bricks, so two boxes of at most 4
bricks need at most 8 slots. The union of the two samples' bricks therefore
exceeds 8 exactly when one sample's box is full and the other sample is in a
different volume or looks up a brick outside that box. The volume counts: two
samples at (8.0, 8.0, 8.0) in volumes 0 and 1 have the same brick
coordinates, and need 16 slots (finding H1 of the design review). With the
range rules every sample looks up at least one texel on each axis, and a
sample with no brick would count as inside any box.

Such a request is split at the compare stage into two passes. Sample 0 goes on
to the result stage alone, with sample 1 absent, and the address register
holds the request for one more cycle at least. Sample 1 then enters the
compare stage again as the next lookup, alone, and is compared again against
the directory as it then stands, with pass 1's allocations and evictions, and
takes its references only in its own pass. Each pass is its own FIFO entry
with the other sample absent, and the pair issues as two beats with two
credits, sample 0 first, and returns in order, as a conflicting pair does. A
pass needs at most 8 bricks, and the first pass never waits on the second, so
every request finishes once older ones drain. Merged pairs read the same words
in one volume and so have the same box, and are never split.

Keeping sample 1's first compare results instead is wrong (finding H2). Take
slots 0 to 3 holding four of sample 1's bricks, slots 4 to 7 invalid, and a
pair at (8.0, 8.0, 8.0) and (24.0, 24.0, 24.0) in volume 0. If pass 2's hits
take their references at once, pass 1 allocates slots 4 to 7 and waits for
ever for the slots that pass 2 holds. If they don't, pass 1 evicts sample 1's
bricks, and pass 2 writes its FIFO entry from stale hits and returns the wrong
texels, because the result stage keeps its registered matches and does not
check them again. The protocol model shows the deadlock, the wrong texels as
pass 2 reaching the result stage with a match on a slot that pass 1 has given
to another brick, and a brick allocated twice when pass 2 keeps a miss that
pass 1 has since allocated (``model/murphi/README.rst``). So the absent
sample's compare results are dropped at the split, and
the slots that the waiting request may not evict are those that its present,
in-range positions have matched.

Latency and throughput
----------------------

A split needs at least 9 distinct bricks against 8 slots, so a split pair
always misses at least one brick and always conflicts in some bank (finding
H3). The 12-cycle limit on the hit latency, with a hit at edge 8, and the
throughput of 2.0 footprints per cycle merged and 1.0 with conflicts are
therefore stated for working sets of at most 8 bricks, in which no split can
occur. The split's cost is at least one fill of 32 beats, one extra cycle in
the compare stage, and a second FIFO entry; a stream of such pairs refills
bricks for every pass and is fill-bound. The runs that exercise the split
check data, order and completion only, and print no throughput or latency
figure.

The patch
---------

The change is ``eco/half.patch``, RTL and bench together, which make applies
after the read-sharing patch to a copy in ``build/half/src``
(``make half-src``), without offset or fuzz as the other patches must. The
frozen RTL and the locked benches stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - change
   * - ``rtl/tc_pkg.sv``
     - 8 slots, 3-bit slot numbers and 7-bit word addresses; the FIFO entry
       carries which samples it holds (``present``), and a beat whether it
       takes its entry off the FIFO (``last``)
   * - ``rtl/tc_sram.sv``
     - the depth as a parameter, ``fakeram7_128x64`` for 128 words
   * - ``rtl/tc_directory.sv``
     - the per-axis brick compares move from the result stage to the compare
       stage and are registered with the samples; the split test on them,
       the hold of the address register for the second pass, the absent
       sample's positions disabled and its matches dropped, owned slots from
       enabled positions only
   * - ``rtl/tc_scheduler.sv``
     - an entry with one sample issues that sample alone as its own beat
   * - ``rtl/tc_crossbar.sv``
     - references released with the entry's last beat
   * - ``rtl/tc_bank.sv``, ``rtl/tc_fill_write.sv``, ``rtl/tc_slice.sv``
     - word and slot widths
   * - ``constraints/tc_slice_func.sdc``, ``constraints/tc_slice_shift.sdc``
     - the SRAM's derates name ``fakeram7_128x64``
   * - ``tb/models/fakeram7_128x64.sv``
     - the project's model of the macro
   * - ``tb/``
     - the bench part: 8 slots in the bench's directory checks and the
       split runs

The split's compares share the per-axis brick compares that the result stage
already made, now one stage earlier: the result stage reads them from
registers, and the split adds its own test logic and one flag register.

Slice floorplan of the derivative
---------------------------------

The half-capacity slice is 78.354 x 147.150 um (11,530 um2), with a core of
76.194 x 144.990 um (537 rows of 1,411 sites), 1.08 um in from every edge.
Its eight ``fakeram7_128x64`` SRAMs stand in two columns of four, flush with
the west (MY) and east (R0) core edges so that every SRAM's pins face the
centre, 0.288 um apart as in the full slice. A column is 87.264 um tall,
well short of the core, so the stack stands in the middle of the core's
height, from y = 30.240 um (a multiple of 4.32 um, where M4 tracks and rows
meet) to 117.504 um. Full-width bands of rows lie under the stack (29.2 um)
and over it (28.6 um), and the column between the SRAMs is 42.75 um wide,
38.75 um inside the 2 um halos.

The outline follows the full slice's rule, sized from the derivative's own
first routed cell area at 53%. The provisional outline took the synthesized
3,372.1 um2 grown by the spare slice's factor from synthesis to routing
(1.261). Its routed slice (``runs/half-layout.rst``, run
``half-route-first``) used 4,323.2 um2, and nothing is added for a late
change:

- Core outside the SRAMs at 53%: 4,323.2 / 0.53 = 8,157.0 um2.
- SRAM area: 8 x 16.72 x 21.6 = 2,889.2 um2, so the core is 11,046.2 um2.
- Shape: eight slices in a row with channels on the 0.432 um grid make a
  4:1 strip when the slice core is about 1.9 times as tall as it is wide.
  Height sqrt(11,046.2 x 1.9) = 144.87 um, 537 rows, 144.990 um.
- Width: 11,046.2 / 144.990 = 76.186 um, rounded up to 1,411 sites,
  76.194 um.
- Die: 78.354 x 147.150 um, 11,530 um2, within the goal of 13,500 um2.

The routed slice on this outline uses 4,313.4 um2, 52.9% of the 8,158.2 um2
of core outside the SRAMs, inside the window of 50% to 53%.

Pins are on M5, as in the full slice: the 467 request and return pins on the
north edge at every second track (16.8 to 61.5 um), and the 342 south pins
at every second track (22.8 to 55.5 um) with ``clk`` at 39.132 um, the
middle of the die.

The grid is the full slice's: M1 and M2 rails and 0.12 um M5 straps on a
5.4 um pitch over the whole core and the SRAMs. The first drop run read
0.29%, and the routed slice 0.32% of the 0.5% share, both at row ends
beside the west SRAM column. A wider pitch lengthens the rails at exactly
those row ends, and M5 is not where routing is short of tracks, so the
pitch stays.

The spares form grids of 3 by 2 islands in each band and 2 by 4 in the
column between the SRAMs, 20 islands, and two more beside the scheduler's
issue registers and the configuration decoder, 22 in all (330 cells,
43.0 um2). The farthest row site lies 17.0 um from an island.

Cluster floorplan of the derivative
-----------------------------------

The cluster is the strip's floorplan on the half slice, derived by the
strip's own script from the slice's size. The slice pitch is the largest
multiple of the 0.432 um slice grid up to the slice and 10 um, 204 steps or
88.128 um, which leaves channels of 9.774 um. The die is 4.752 um at each
end, eight slices of 78.354 um and seven channels, 704.754 um wide, and
25.056 um up to the slices (core margin, the spine strip's 81 rows and 2 um
of clearance), the slice's 147.150 um and a 4.970 um port band above them,
177.176 um tall: 124,866 um2 against the goal of 145,000 um2, at 3.98 to 1.
The SM array is to the north, L2 to the south, the L2 ports at the east end
of the spine strip and the clock at the southwest corner, as in the strip of
the full cluster.

The clock trunk and the balanced tree are the strip's, with each leaf's spine
registers balanced against its slice within 10 ps instead of 30, which put
the fill input registers at the mean arrival (``runs/half-cluster-layout.rst``).
Once the tree is built, each stage estimates the clock wires before it reads
the constraints, so that the reference register of the port budgets is the
one nearest the mean arrival on the stage's own delays. The grid is the
strip's, with M6 straps over the slices at 2.7 um: the slice draws about the
spare slice's power in 70% of its area, and at 5.4 um the drop read 1.58%
against the cluster's 1.5%. The spine strip carries 13 spare islands 54 um
apart, so that no row site of the strip is farther than 34.1 um from one.
Each of the spine's scan inputs takes a delay cell of its own before the
global routes, because hold repair on estimated wires left the first spine
flop of chain 48 at +3.8 ps at sign-off.
