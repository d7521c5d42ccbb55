=====================================
Spare version, layout and first runs
=====================================

Both levels of the spare version were built with ``make tc_slice_spare-final
tc_slice_spare-views`` and ``make tc_cluster_spare-final
tc_cluster_spare-views``, eight threads, about a minute a level. The layouts
below are those of commit 7feed32, which the whole runs of
``runs/spare-signoff.rst`` read. A rebuild of both levels from that commit
gave byte-identical DEF, netlists, parasitics and views (the GDS carries the
time it was written).

The islands
-----------

The insertion stage places the islands after the first global placement and
writes ``spares.tsv``. The floorplan check then reads (``make
tc_slice_spare-check``, ``make flat-spare``)::

  ok: 405 spares of build/spare/tc_slice/spares.tsv FIXED in their planned places, orientations and masters
  ok: 27 spare islands of 2 SDFH, 2 NAND2, 2 NOR2, 2 INV, 1 AOI22, 1 OAI22, 1 XOR2, 1 AO22, 1 BUFx4, 1 TIELO, 1 TIEHI each, no other spare
  ok: 634948 row sites of 646 rows in the rows within 20 um of a spare island, the farthest, at (37.233, 1.215) um, 17.388 um from island g00
  ok: spare inputs on their island's ties and outputs open, less 0 pins listed as used
  ok: 225 spares of build/spare/tc_cluster/spares.tsv FIXED in their planned places, orientations and masters
  ok: 15 spare islands of ... each, no other spare
  ok: 1219536 row sites of 81 rows in the region within 40 um of a spare island, the farthest, at (109.431, 1.215) um, 34.128 um from island s01

The island beside the scheduler lies at (54.4, 74.3) um and the one beside
the configuration decoder at (39.5, 63.5) um, at the centres of their
registers after the first global placement. The slice's chains grow to 1,308
and 1,309 flops and the spine's to 1,566 and 1,625 (``make spare-checks``,
scan PASS on both levels).

The layouts
-----------

The flow's final timing, against the low-power version's layouts of
``runs/lp-layout.rst``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - low-power slice
     - spare slice
     - low-power cluster
     - spare cluster
   * - cells (fill, taps, decap left out)
     - 29,753
     - 30,570 (405 spares)
     - 17,759
     - 17,527 (225 spares)
   * - standard-cell area (um2)
     - 5205.7
     - 5274.3 (52.8 spares)
     - 2474.2
     - 2487.0 (29.3 spares)
   * - utilization
     - 51.8%
     - 52.5%
     -
     -
   * - setup at SS (ps)
     - +62.7
     - +57.5
     - +33.5
     - +21.9
   * - hold at FF (ps)
     - +12.9
     - +9.0
     - +12.7
     - +13.9

Flat timing with the spare slice in all eight places (``make flat-spare``)
meets every mode and corner: +11.2 ps setup at SS, on ``l2_fill_data[63]``
into the fill broadcast's input register, and +12.9 ps hold at FF. The
thinnest path is the cluster's own (below).

Failures and fixes
------------------

Four runs failed on the way, each fixed before the runs that the records
keep.

1. The spare slice's first logic and timing run (``--only`` on size,
   structure, equiv, rtl, frozen, placement, slack, electrical, clocks)
   failed sign-off's port check::

     FAIL  electrical   12 of 13 items passed, 120 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: fill_data[44], fill_data[45], fill_data[74], fill_data[91]

   Registers stand at the data ports in the low-power slice, which took a
   hold buffer at every one of them, so that version never showed that
   sign-off wants a buffer at each port. In the spare slice hold repair left
   four ports at their registers. Fix: a port that hold repair leaves at a
   register gets its port buffer after hold repair (``buffer_bare_ports``),
   which took 30 ports in the rebuilt slice.

2. The spare cluster's first logic and timing run failed the slew limit::

     FAIL  electrical   11 of 13 items passed, 84 s
           fail slew/func/SS: 12 pins over; worst scan_en_buffer_0/A 0.3393 ns (at most 0.32), scan_en_buffer_1/A 0.3392 ns (at most 0.32)

   The 30 spare flops joined the scan enable tree, and the BUFx4 of its
   second level drove 32 loads over about 200 um of the strip. The tree is
   dont_touch, so repair cannot mend it. Fix: the version's tree takes
   ``BUFx6f`` buffers throughout.

3. The spare slice's first whole run failed its bench, mutant and power
   checks (``unknown test border``, RTL that Yosys could not read, a
   workload that failed on the final netlist). A make call beside it had
   rebuilt the patched source copies, which the run reads, because a new
   file under ``tests/`` changed their stamp, and two such builds at once had
   patched one copy twice. Fix: the copies hold only ``rtl``, ``tb`` and
   ``constraints``, are made in a folder of their own and moved into place,
   and refuse a hunk that patch takes as reversed. The run was stopped and
   run again.

4. The spare cluster's first whole run failed its levels, power, drop and
   goal checks (``there is no file build/signoff/tc_slice_spare/report.json``)
   because the slice's whole run was started again beside it and had emptied
   its folder. The cluster's run was repeated after the slice's had ended.

A make call of the metal stage also called the spare slice's own targets
from within their make, without end, until it was stopped; the metal stage
no longer asks for its base inside that make (``flow/metal_layout.mk``).

Not done
--------

The thin setup margin of the cluster was not improved: the fill broadcast's
input register of bit 63 takes three hold cells (about 300 ps at SS) behind
its port. No lever was tried on it in this version. An earlier reading here
compared the reference register's late arrival with the input register's
early one (54 ps apart at SS), which is the setup view. Read on the final
layout with one corner loaded at a time, the hold check pairs the
reference's early arrival with the register's late one, 61 ps apart at FF,
and the cause of the hold cells is in the README's open items.

Picture
-------

``doc/images/tc_slice_spare_route.png`` is the routed spare slice (``make
tc_slice_spare-route-picture``), drawn as the low-power slice's.
