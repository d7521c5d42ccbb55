===========================
Honeyberry-TC specification
===========================

Honeyberry-TC is the volume texture cache of one GPU cluster. Each of the
cluster's eight texture units sends it pairs of trilinear samples, and for each
sample it returns the eight texels around the sample point, their weights and
the sample's tag. Texels live in bricks of 8x8x8 16-bit texels. Each texture
unit has its own slice with a 16-brick cache, and the slices share a spine that
merges their misses, talks to L2 and broadcasts fills. The cluster is built in
ASAP7 at 1.0 GHz with about 204,000 cells and 64 SRAM macros as placed. The
medical-imaging GPU carries twelve such clusters.

The ports, the registers and the outcome wherever requests meet are given in
``interface.rst``.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 12

   * - level
     - RTL top
     - contents
     - cells
   * - partition
     - ``tc_slice``
     - one texture unit's cache with eight ``fakeram_256x64`` SRAMs
       (256 words of 64 bits)
     - 24,000
   * - top
     - ``tc_cluster``
     - eight ``tc_slice`` instances (``u_slice0`` to ``u_slice7``) and the
       spine
     - 12,000 own, 204,000 in all

The slice is hardened once and placed eight times. Its size is set by the
parameter ``FIFO_DEPTH`` (8 to 16 accepted, set to 8), which is chosen from
the first placed cell count as described under `Sizes and budgets`_. The second
parameter, ``RET_CREDITS``, is 8.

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
     - the 16 entries against every brick of both footprints
   * - 3
     - directory result
     - slot of every texel, bank word addresses, references taken,
       allocation of missing bricks, FIFO write
   * - 4
     - FIFO head
     - head register of the decoupling FIFO of ``FIFO_DEPTH`` requests
   * - 5
     - scheduler
     - slot readiness, merge or split, return credit taken, SRAM address and
       enable registered
   * - 6
     - SRAM
     - read inside the macro
   * - 7
     - bank register
     - each bank's output and its lane selects for both footprints,
       registered beside the SRAM
   * - 8
     - crossbar
     - bank-to-position permutation, range and uniform substitution,
       registered
   * - 9
     - return register
     - ``ret_data`` and ``ret_valid`` driven

A hit without bank conflicts therefore returns at edge 9. The specification's
limit is 12 cycles at the cluster boundary, and the cluster adds no register on
the request and return paths. We keep the three spare cycles for a stage that
timing closure has to split, and the late change must not spend them.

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
     - to invalid when its count is 0 and its fill is complete

The compare stage matches each entry against the base brick and its +1 neighbour
on each axis, which covers all eight bricks of a footprint with six 9-bit
compares per entry and sample besides the volume. A hit on a pending or valid
entry takes a reference. A brick without a match allocates a slot, one per cycle,
from invalid entries first and otherwise from valid entries without references,
chosen by a round-robin pointer. The new entry is pending, and its miss is
queued. The allocating request takes a reference on it like any hit, and it
waits at the result stage until every brick it needs has a slot. A request needs
at most 16 distinct bricks, so it can always finish once older requests drain.

Two bypasses keep the compare and result stages consistent:

- The result stage forwards its own allocation to the compare stage, so a
  request that follows one that allocated brick K sees K as pending and does
  not allocate it again.
- Registered matches are re-qualified every cycle against the directory. A
  match on an entry that has since turned stale or invalid, or was allocated
  for another key, is dropped, and the brick is handled as a miss. Without this,
  an invalidation between compare and result could free a slot that the request
  is about to reference.

The directory sends the queued misses one at a time through the miss port.
A miss for key K is held while another entry of the same slice with key K has
sent its miss and not completed its fill. That can only happen after an
invalidation has turned the older entry stale, and holding the miss means that
at most one entry per key awaits a fill, so a fill always names one entry.

References are released when the crossbar stage has taken the request's last
footprint, not at issue. A slot's data and uniform value therefore cannot change
under a request in flight.

An invalidation of volume V turns every pending and valid entry of V stale. A
stale entry matches no new lookup, still serves the requests that hold
references to it, still sends its miss and takes its fill, and turns invalid
when its count is 0 and its fill is complete.

FIFO and scheduler
------------------

A FIFO entry holds, per sample, the word address, slot and lane for each bank,
the base parity, the six range flags, the three weights and the tag, and for the
request the mask of slots that it references. The head register is loaded from
the FIFO, and a push into an empty FIFO reaches it at edge 4.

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

The scheduler takes the return credit when it issues a beat, at edge 5. The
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
includes reset, so state behind a gate is cleared like any other.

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
them outside CI.

.. list-table::
   :header-rows: 1
   :widths: 28 60

   * - model
     - covers
   * - ``model/murphi/messages.m``
     - the messages between two slices, the merge table and L2: lookup, miss,
       merge, L2 request, fill beats, invalidate packets and reset. A message
       that a state does not expect is an error.
   * - ``model/murphi/slice_pipeline.m``
     - one slice cycle by cycle: lookup, allocation, the forwarding and
       re-qualification bypasses, FIFO, issue, fill writes and reference
       release, with all of its tables and only the stalls and bypasses
       stated here

The models check ownership (a referenced slot holds the key of its requests,
one live entry per key, one entry per key awaiting a fill, one open merge entry
per key, and reference counts equal to the waiting requests), data (every
return carries words that a fill wrote for its own brick, and none that L2
read before an invalidation that the request's lookup saw), order, and freedom
from deadlock.
Each of the protocol rules below is switched off once in the model to see its
check fail:

- an invalidate packet closes the requested merge entries of its volume,
- a second miss on a key waits until the stale entry with that key is filled,
- the merge compare sees a first beat in the fill input register,
- reset lasts until L2 has delivered every fill it owes.

To finish within five minutes, ``messages.m`` is cut down to one skid entry per
slice instead of two, one fill-bus stage instead of four, and one invalidation
per run. It therefore does not show a miss or a beat queued two deep on its way
between a slice and the merge table, or an invalidation that overtakes another.

The models assume that L2 may return any data for a request from the moment it
accepts it, that a volume's data are rewritten before its invalidate packet is
sent, and that the spine enters and leaves reset ahead of the slices. The first
two are requirements on L2 in ``interface.rst``, and the third holds by
construction. Each counterexample is kept as a testbench case (see
``design_review.rst``).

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
after the first global placement, so their order and lengths come from the
stitched netlist. The ASAP7 scan flop has only an inverted output, so the
shifted value inverts at every flop, and a chain of odd length ends in an
inverter.

Floorplan
=========

Slice
-----

The slice core is about 85 um wide and 174 um tall, in a die 1.08 um larger on
every side (see `Slice outline`_). Its eight SRAMs stand in two columns of four
along the west and east edges, flush with the core and with each other. The
east column is in R0 and the west column in MY, so that every SRAM's pins, which
lie along its west side, face the centre. The logic fills the centre column,
about 51 um wide, in data-flow order from north to south: the request and return
registers under the north-edge pins, then the address unit, the directory and
the FIFO, then the scheduler and crossbar at the middle, and the fill input at
the south end under the south-edge pins. Each bank register and write-data
register sits near its SRAM's pins. The registers that drive SRAM inputs stand
a few microns away from them, so that the hold buffers that the macro's 50 ps
hold time needs find room. Rows stop 2 um short of the SRAMs at the sides and
1 um at the ends.

Pins are on M5, over the centre column. The request and return pins are on the
north edge, and the miss, fill, reset and scan pins on the south edge, with the
clock pin in the middle of them.

Cluster
-------

The cluster is a strip of about 3.8 to 1, about 776 um wide and 204 um tall,
with the SM array to the north and the L2 crossbar to the south. The slices sit
in one row under the north edge, slice 0 at the west end, with channels of
9.9 um between them, and they stand on a 0.432 um grid so that their pins fall
on the cluster's M5 tracks. The cluster's request and return pins lie straight
above the matching slice pins, so those nets are 2 um drops with no buffer. The
spine is a strip of 81 rows (21.9 um) along the south edge, and it holds every
standard cell of the top level, because the channels are too narrow for taps.
It carries the fill bus on M4 and M6, with a register stage between every
second pair of slices. The merge table, the L2 request port and the fill input
register sit at its east end, under the L2 pins. ``clk`` is on the south edge
at the southwest corner, and ``rst_n`` and the scan ports are next to it.

Clocking
========

The single clock arrives from the GPU's clock spine at the southwest corner,
about 0.7 mm from the clock pin of the far slice. A root buffer at the corner
drives a trunk along the spine to the middle of the strip on M6 and M7, with
double width and double spacing. From the middle a balanced binary tree of
three levels reaches the clock pin in the middle of each slice's south edge, so
every branch has about 730 um of wire (390 um of trunk and 340 um of tree).

The slice's own tree is balanced to its clock pin, and every copy has the same
latency because it is the same layout. The spine's flops near each slice hang
off that slice's leaf branch. Their local trees are balanced to the slice's
internal latency as the slice's timing view gives it, so that a spine flop is
clocked with the slice flops beside it. Left at the leaf, they would be clocked
about 150 ps early, which breaks the skew limit and costs thousands of hold
buffers on the fill bus. Spine-to-slice paths then share the clock tree down to
the leaf branch, and only the last stages differ. Until the tree is built, the
cluster's timing takes each slice's clock pin 200 ps early, the slice's
insertion delay, to stand for this balance.

The budgets, at the slow corner and measured from the corner:

.. list-table::
   :header-rows: 1

   * - part
     - insertion delay
     - skew
   * - trunk and tree to each slice clock pin
     - 330 ps
     - 40 ps between slice pins
   * - inside the slice, pin to flop or SRAM
     - 200 ps
     - 40 ps
   * - spine local trees against the slice's mean latency
     - (within the slice's 200 ps)
     - 20 ps
   * - margin
     - 70 ps
     - 20 ps
   * - specification's limit
     - 600 ps
     - 100 ps

The derivation is under `Insertion delay and skew`_.

Power grid
==========

The slice grid has M1 and M2 followpin rails and M5 straps (0.12 um wide, on a
5.4 um pitch) over the whole core, including the SRAMs, whose M4 supply pins the
straps meet by via. The M5 straps are the slice's power pins. The cluster has
M6 straps on a 5.4 um pitch that land on the slice straps, and M7 straps on a
10.8 um pitch as its own supply pins. In the spine strip, its own rails are
tied up to M6 by M5 straps, which are left out over the slices. Partitions route
M1 to M5, and the cluster routes signals up to M7.

The specification's static IR drop limit is 2% per rail. The drops of the two
levels add, so the limit is split: 1.0% (6.3 mV at 0.63 V) from the slice's
straps to its cells and SRAMs, and 1.0% from the cluster's supply pins to the
slice straps and the spine's cells. Each SRAM is taken at 1.2 mW (9.6 mW per
slice), and the logic at the activity of the testbench's workload run.

SLVT cells stay under 32% of the cells of each level and of the whole.

Sizes and budgets
=================

The numbers here are first estimates. They are recomputed from the first
synthesis and the first placement, and those runs are recorded in ``runs/``
with the figures that replaced the estimates.

Utilization
-----------

Partition utilization, as the specification uses it, is the placed standard-cell
area (taps, tie cells, buffers and the clock tree included, fill and decap
excluded) over the core area less the SRAMs, on the final layout. The target is
53%. The sign-off command's own utilization figure counts the macros too, so
the project's script computes the specification's figure.

Slice outline
-------------

The slice's outline, pins and macros are frozen at sign-off, and the late change
then adds about 1,500 cells to the frozen slice. We therefore size the outline
so that the slice with those cells stays at or under 53%, which puts the slice
before the change at 50%.

- Cell area: about a third of the 24,000 cells are scan flops (an ``SDFHx1`` is
  1.35 x 0.27 um, 0.36 um2), and the others average about 0.105 um2, which
  gives about 4,600 um2, or 0.19 um2 per cell.
- Late change: about 350 of its 1,500 cells are flops (a dozen bits per request
  in the FIFO and the pipeline, and the eight 16-bit border values), and the
  rest are small gates, about 245 um2 in all.
- Area at 50% before the change: 4,600 / 0.50 = 9,200 um2 of core outside the
  SRAMs. With the change, 4,845 / 9,200 = 52.7%, inside the 53%.
- Height: a column of four SRAMs of 42 um is 168 um. About 3 um of margin at
  each end, for the rows beside the halos, makes the core 174 um (646 rows of
  0.27 um).
- SRAM area: 8 x 16.72 x 42 = 5,618 um2.
- Width: (9,200 + 5,618) / 174 = 85 um, of which 2 x 16.72 = 33.4 um are the
  SRAM columns and about 51 um the centre column.

The floorplan script computes the width the same way from the synthesized area:
the area after scan-flop substitution, times 1.15 for taps, repair, the clock
tree and hold buffers, over 50%, in whole sites. The factor of 1.15 is checked
on the first placed slice.

Pins: the north edge carries 467 signal pins (142 request data, 320 return
data, 2 return valid, request valid and ready, and the credit) and the south
edge 342 with the clock. Over the 51 um centre column, at every second M5 track
(0.096 um), the north pins take 45 um.

Cluster outline
---------------

Eight slice dies of about 87 um, seven channels of 9.9 um and 4.8 um at each
end make about 776 um. The height is 21.9 um of spine strip and its margin,
about 3 um up to the slices, the 176.6 um slice die and 2 um above it, about
204 um in all. The far slice starts about 684 um from the west edge, and its
clock pin is about 0.73 mm from the corner.

The north edge carries 3,736 signal pins, each above its slice pin. The south
edge carries the 329 L2 pins at the east end and the 102 reset and scan pins
at the west end, 0.192 um apart.

FIFO depth
----------

``FIFO_DEPTH`` moves the slice's size most, since a FIFO entry holds 274 bits.
The requirements count cells as placed, and cells grow after synthesis, mostly
from hold buffers on the 592 SRAM inputs of a slice (50 ps of hold, 55 ps with
the derate) and from the clock tree. The depth is therefore set to the value
from 8 to 16 that brings the placed slice nearest 24,000 cells (fill, tap and
decap aside), from the cell counts of the first synthesis and the first
placement.

Return credits
--------------

A beat takes its credit at issue (edge 5) and is on the port at edge 9. The
receiver returns the credit, the slice registers ``ret_credit``, and the counter
counts it one edge later, so a credit is away for 7 cycles when the receiver
answers in the cycle in which it sees the beat, and 8 when it answers one cycle
later. Eight credits therefore sustain one beat per cycle.

Slice port budgets
------------------

The cluster's budgets are counted from the mean clock arrival at the port
registers, and those registers are inside the slices. The slice's budgets are
derived from them and are its own, not locked. They hold in both modes, apart
from the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 26 10 54

   * - slice ports
     - max delay
     - derivation
   * - ``req_*``, ``ret_*`` (north edge, in and out)
     - 410 ps
     - the cluster's 400 ps plus 10 ps for the straight drop of under 10 um
       from the cluster pin to the slice pin
   * - ``fill_*``, ``miss_ready``, ``rst_n`` (south edge, in)
     - 300 ps
     - about 130 ps clock to output of the spine register at the slow corner
       and about 150 ps for up to 120 um of repeated wire, with 5% derate
   * - ``miss_valid``, ``miss_key`` (south edge, out)
     - 150 ps
     - about 70 ps for 30 um of wire with one repeater to the spine's skid
       buffer, 35 ps for its input select and 25 ps of setup, with 5% derate
   * - ``scan_*``
     - 400 ps func, 4.0 ns shift
     - as at the cluster ports

Minimum delays are 0 ps on every slice port, as at the cluster. Hold across the
south edge depends on how the spine's flops are clocked against the slice's, so
it is checked in flat timing across both levels with the real clock arrivals,
and not from the slice's budgets. The slice keeps 1,000 - 410 - 30 = 560 ps
from a north pin to its register, and 670 ps from a south pin.

The cluster's L2 ports have 550 ps. The fill input register and the L2 request
register stand under the L2 pins, so 1,000 - 550 - 30 = 420 ps covers the short
wire to them.

Insertion delay and skew
------------------------

The specification allows 600 ps of insertion delay from the corner and 100 ps of
skew across both levels, at the slow corner.

- Trunk and tree, 330 ps: about 730 um of wide M6 and M7 on every branch, with
  strong buffers every 100 to 150 um, estimated at 290 to 380 ps. The tree is
  balanced, so every slice pin sees the same count of buffers and about the
  same wire.
- Slice, 200 ps: from the south-edge pin through the clock gates to about
  8,000 flops and eight SRAMs over 174 um.
- Margin, 70 ps, for the trunk's spread beyond 330 ps.

We split the skew so that the worst pair stays inside 100 ps. Two flops in
different slices differ by at most the 40 ps between slice pins plus the 40 ps
inside a slice, 80 ps. A spine flop and a slice flop differ by at most 40 ps
between pins, 20 ps for half the slice's internal skew, and 20 ps for the spine
tree's match to the slice's mean, again 80 ps. The remaining 20 ps is margin.
On-chip variation only acts on the parts of two paths that are not shared, which
for spine-to-slice paths are the last stages below the leaf branch.

Late change
===========

After sign-off, clamp-to-border addressing is added. A texel position outside
its volume takes the volume's 16-bit border value instead of its edge
neighbour's texel. A new configuration packet (opcode 4'h3, vol = data[6:4],
border value = data[23:8]) sets the values, so no pins change. The border value
is 0 after reset.

The substitution sits after the crossbar, beside the return register. It needs
each request's volume and, per axis, a flag for a sample that lies wholly
outside (i0 beyond size-1 before clamping), because the clamped i0 cannot tell
u = 64.0 from u = 100.0 on an axis of 64. The frozen slice carries neither,
since clamp-to-edge has no use for them. The change therefore adds about a dozen
bits per request from the address unit through the FIFO to the crossbar, the
eight border registers, the packet decode and the substitution, about 1,500
cells.

The change lands as an ECO on the frozen slice. Outline, pins and macros stay
fixed, at least 97% of instances stay in place, and the hit still returns at
edge 9. The same limits hold in all eight contexts and flat. The outline was
sized for it (see `Slice outline`_), so every region of the centre column keeps
whitespace for the new cells.
