==========================================================
Every version laid out again with the directory's hold
==========================================================

The directory's hold on the waiting request's slots (``runs/directory-wait.rst``)
changes the RTL of every version, and the slices' port budgets at 1.0 GHz
changed with it (``runs/budgets-1ghz.rst``), so every layout was made again
from its sources. Two stages that start from an earlier layout met the new
bases.

The ECO on the new frozen slice
-------------------------------

The late change still lands as an ECO on the routed frozen slice. On the new
frozen slice its detailed placement stopped on four of the twelve new
``beat_border`` flops of the scheduler (first layout with the estimated
budgets, in a scratch clone):

::

  [INFO DPL-0035]  u_scheduler.beat_border\[0\]$_DFF_P_
  ...
  [INFO DPL-9533] By their widths alone, 1 um^2 of cells find no place in the free pieces of rows.
  [ERROR DPL-0036] Detailed placement failed.

Their region, 8 by 8 um beside the scheduler's 178 frozen registers, had
three times their area free, but in pieces of rows too short for a flop.
``flow/eco/route.tcl`` now catches that failure, grows every region by one
step (0.5 um) on each side that stays clear of the others and places again,
up to four times; the stage checks count the caught error as handled
(``LAYOUT_HANDLED`` in ``tools/tools.mk``). One growth was enough on both
bases. With the derived budgets, in a scratch clone of the sources of commit 04be69d:

::

  eco: detailed placement found no room, every region grown by 0.5 um (1)
  eco: after routing, setup wns 53.7 ps, hold worst slack 8.2 ps
  eco: 1173 new cells after repair, 1 frozen cells moved, 2 resized
  frozen instances 31649 (fill left out), ECO instances 32553
  kept in place 31379, share 99.15% (at least 97%)

The frozen slice has 31,649 instances now, so the ECO configuration's goals
on removed and moved cells are 3% of that, 949.

With the port cells of the frozen slice kept dont_touch (below), the swap of
a scan_out driver between an inverter and a buffer stopped on ODB-0368, and
the ECO now lifts dont_touch for the swap. The ECO then places, routes and
keeps 99.15% of the frozen instances in place, but its netlist is wrong.
Sign-off's whole run of ``tc_slice_eco`` in the ``make signoff`` of commit
433be0a (``runs/make-signoff-relayout.rst``) found the next states of 12 of
7,799 registers different from the synthesized netlist and from the RTL:

::

  fail registers: 12 of 7799 registers' next states differ from the synthesised netlist: u_fifo.head_entry[274], u_fifo.head_entry[275], ...
  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 3467: lane 0 of request 153 (vol 5 u fffff v ff8fb w fffff) returned cd7f7b7f00000000000000000000000000000000, model cd7f7b7f000000000000000000008bc5000006e1

These are the FIFO head register's twelve new bits, the border fields that
the change adds to each FIFO entry; the same bits of the eight entries are
equal, as are the head register's clock gate and every other register. The
new bits' cone selects among the eight entries and the bypass of a push into
an empty FIFO. Its bypass select, the synthesized net ``_11947_``
(``INVx5 _30119_`` of the FIFO's empty test ``_10802_``), was taken from the
routed slice under the same name, but there repair had kept ``_30119_`` and
moved its input to ``net775``, an inverted copy of ``_10802_`` made by
``rebuffer775``:

::

  routed  _11947_ <- INVx1 _30119_ (A net775)
          net775  <- INVx2 rebuffer775 (A _10802_)
  synth   _11947_ <- INVx5 _30119_ (A _10802_)

So the routed ``_11947_`` is the complement of the synthesized one and the
bypass chose the wrong source. The netlist comparison
(``flow/eco/netlist_diff.py``) took a frozen net whenever its driver kept its
name in the routed slice. It now reads the routed netlist as a netlist of its
own, with the clock tree's cells, and takes a frozen net only where the
routed net of that name has the synthesized net's values under the shared
random patterns, and it names the routed driver, which repair may have
renamed (``_10802_`` is driven by ``remap1194`` there). On the rebuilt slice
the change then adds 1,007 cells (1,010 before), the ECO keeps 99.15% of the
frozen instances in place, and sign-off's ``equiv`` and ``rtl`` checks pass
(``--only equiv,rtl`` in the scratch clone, 6 of 6 items each).

The whole run of ``tc_slice_eco`` on that ECO, in the scratch clone with
``--record`` (commit 8bc0a2c's sources), passed 28 checks, gatesim, power and
drc among them, and failed one:

::

  FAIL  clocks       8 of 10 items passed, 934 s
          fail slew/func/TT: 60.641 ps (at most 60), u_crossbar.bank_border_value[26]$_DFF_P_/CLK; 6 of 7799 pins over

The ECO joins each new flop's clock pin to the nearest leaf of its
partners' tree, and 18 of the crossbar's new border registers joined one
leaf of 30 frozen flops, a BUFx6f, which then drove 48 loads. A trial that
let a leaf take new flops only up to 40 loads while another had room sent
them to farther leaves and made it worse (95.49 ps on 43 pins), so it was
not kept. The frozen tree's largest leaf on a BUFx6f has 38 loads, on a
BUFx8 43 and on a BUFx12f 56 (the frozen slice's routed netlist). The ECO
now reads those figures from the frozen tree, and a leaf that takes more
loads than its buffer carries anywhere in that tree gets the smallest of the
tree's buffers whose largest leaf has as many (commit af69740). On the
rebuilt frozen slice two leaves changed:

::

  eco: clock leaf clknet_leaf_1__07996_ has 48 loads for 30, clkbuf_leaf_1__07996_ becomes BUFx12f_ASAP7_75t_SL
  eco: clock leaf clknet_leaf_6__07996_ has 26 loads for 20, clkbuf_leaf_6__07996_ becomes BUFx6f_ASAP7_75t_SL
  eco: new clock pins on 42 leaves, 2 leaf drivers made stronger
  eco: after routing, setup wns 56.9 ps, hold worst slack 7.7 ps
  eco: 1112 new cells after repair, 1 frozen cells moved, 4 resized

Sign-off's ``--only clocks,timing,frozen,goals,equiv`` on that layout (a
scratch clone of the build of commit 433be0a with the new ECO script) passed
``clocks`` (10 of 10), ``slack`` (36 of 36, setup +68.1 ps, hold +8.0 ps),
``frozen`` and ``equiv``; ``goals`` could not judge the bench figures, which
that selection does not measure. The whole runs are those of release 1.5
(``runs/make-signoff-release15.rst``).

The metal version laid out afresh
---------------------------------

The metal-only stage traces the read-sharing control's cut and joins through
the spare slice's synthesized gates and stops on any other finding. On the
new spare slice the first trace already found another structure:

::

  ERROR: metal: 0 loads on _07727_ are an OAI21 at B, not one

The split-pending register's inverted output no longer meets the merge
check in one OAI21, because synthesis mapped the rebuilt slice's scheduler
differently. A metal-only change has to be drawn again for each base
netlist, and the derived budgets change the synthesis once more, so the
metal version is now placed and routed afresh from its patched RTL with the
spare version's islands and settings, at both levels, as the spare version
is (``flow/metal_cluster.mk``). Its configurations keep the drop-in
``[frozen]`` against the changed version and lose the checks that held it to
the spare layout (masks, moved cells, the top layout's byte comparison). The
metal-only stage (``flow/metal_layout.mk``, ``flow/tc_slice_metal/``) stays
in the tree outside the build and runs at commit bd5ac37.

Port buffers
------------

The first ``make signoff`` of the new layouts (a fresh clone of commit
04be69d, stopped after 27 minutes) failed the frozen slice's whole run on
sign-off's port check, and ``--only electrical`` on the other slices of that
build showed the same fault in three more:

::

  tc_slice       fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid
  tc_slice_eco   fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_valid
  tc_slice_fast  fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_sel, fill_valid, miss_ready
  tc_slice_lp    fail port_buffers: 11 ports meet logic with no buffer or pad between: fill_data[44], fill_data[45], ...

With the derived budgets the fill control has 525 ps inside the frozen slice
instead of 670, and setup repair took out the port buffers of the control
inputs, as it had taken out ``miss_ready``'s in the low-power slice's first
whole run. In the low-power slice hold repair left 11 fill_data ports at
their registers without a hold cell. The spare, metal and half-capacity
slices passed, because the spare version's settings keep every port buffer
(``keep_port_cells``) and buffer a port that hold repair leaves bare
(``buffer_bare_ports``). Both settings now hold for every slice
(``flow/tc_slice/setup.tcl``). Rebuilt in the scratch clone, the frozen
slice added 4 port buffers at bare fill_data ports and the low-power slice
17, and both passed ``electrical`` and ``slack``: setup +80.2 and +59.7 ps,
hold +6.2 and +12.2 ps.

Slice timing on the new layouts
-------------------------------

Sign-off's ``slack`` check (``--only slack``) on the scratch clone's slices
with the derived budgets, against release 1.4's figures:

.. list-table::
   :header-rows: 1

   * - slice
     - setup, hold (ps)
     - release 1.4
   * - tc_slice
     - +74.9, +6.9
     - +74.9, +10.3
   * - tc_slice_eco
     - +66.2, +7.0
     - +74.9, +9.7
   * - tc_slice_lp
     - +56.9, +11.5
     - +78.1, +12.2
   * - tc_slice_spare
     - +50.3, +9.8
     - +69.9, +8.9
   * - tc_slice_metal
     - +45.3, +12.5
     - +69.8, +9.0

Setup fell by up to 24.5 ps in the low-power family, whose fill payload now
has 275 ps inside the slice, and every slice meets its budgets. Those
figures move by more than 2% of the period, so the release's whole runs
write the record again.
