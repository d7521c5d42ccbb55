=======================================================
tc_cluster, whole sign-off runs on the frozen outline
=======================================================

``signoff run signoff/tc_cluster.toml -j 8 --record`` on the layouts of
``cluster-route-shrink``, after the slice's own whole run had passed on the
same slice GDS (``signoff-tc_slice-shrink``). The cluster's share of the
static drop is now 1.5%, and its die area is held to 168,450 um2.

The first run, on the layout of commit 6ec7c5f, failed one check:

::

  FAIL  electrical   11 of 13 items passed, 338 s
          fail slew/func/SS: 1 pins over; worst u_slice3/scan_en 0.2838 ns (at most 0.2304)
          fail slew/shift/SS: 1 pins over; worst u_slice3/scan_en 0.2838 ns (at most 0.2304)
  SIGNOFF FAIL tc_cluster (not signed off): 28 passed; failed: electrical

Repair had removed the buffer under slice 3's ``scan_en`` pin
(``cluster-route-shrink.rst``). With the eight buffers kept from repair
(commit d982fa6), the second run passed:

::

  PASS  electrical   13 of 13 items passed, 260 s
          pass slew/func/SS: 0 pins over; worst u_spine.u_fill_broadcast.u_stage2.u_payload_gate.u_icg/SE 0.2743 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 260 s
          pass setup/func/SS: 0.079748 ns (at least 0), l2_fill_data[91] to u_spine.u_fill_broadcast.input_data_q[91]$_DFF_P_/D
          pass hold/func/SS: 0.029813 ns (at least 0), scan_in[48] to u_spine.gen_skid[0].u_miss_skid.spare_data_q[15]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed, 860 s
          pass drop/VDD: 1.0013 % (at most 1.5), 7.01 mV at u_slice4 (458.032, 113.346)
          pass drop/VSS: 1.2466 % (at most 1.5), 8.73 mV at u_slice5 (559.792, 113.346)
  PASS  mutants      2 of 2 items passed, 1586 s
  PASS  drc          3 of 3 items passed, 2072 s
  PASS  levels       1 of 1 items passed, 0 s
          pass tc_slice: build/signoff/tc_slice/report.json says PASS
  PASS  goals        4 of 4 items passed, 0 s
          pass die_area_um2: 1.6842e+05 (at most 1.6845e+05)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (``signoff-tc_cluster-first``)
     - frozen outline, second run
   * - die area
     - 172,751 um2
     - 168,422 um2
   * - setup, hold slack
     - +61.2 ps, +10.0 ps
     - +79.7 ps, +9.1 ps
   * - static drop, VDD and VSS
     - 0.99%, 1.23% (against 1.0%)
     - 1.00%, 1.25% (against 1.5%)
   * - power with the slices
     - 340.8 mW
     - 341.2 mW
   * - port register skew at SS
     - 32.0 ps
     - 36.3 ps
   * - mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Why VSS reads a quarter more than VDD on the same grid was then traced from
the layout and from sign-off's per-node voltages and per-segment currents.
The grid is alike for both rails: over the slices each has 65 M6 straps on a
2.7 um pitch, every crossing of a slice pin with an M6 strap of its rail has
a two-cut V5 (8,840 per rail, none missing), every M6 and M7 crossing a
six-cut V6, and the M7 pins number 150 and 151. The difference is where
sign-off feeds the current: each slice pin takes its share at its middle,
88.29 um up the slice (y = 113.346 um). At the M6 offset of 1.5 um the VDD
strap lies 6 nm from that row, so the VDD feed sits on a V5 via, while the
nearest VSS strap lies 0.39 um away and the next 2.31 um on the other side.
Each VSS pin's current therefore runs along the 0.12 um M5 pin (3.86 ohm/um)
before it reaches M6. A resistor model fitted to sign-off's currents (2.3%
RMS) reproduces the peaks (8.76 and 7.05 mV) and splits the worst VSS drop
into 5.19 mV on the M5 pins, 1.12 mV in V5, 1.38 mV on M6 and 1.07 mV in V6,
against 2.71, 1.37, 1.67 and 1.30 mV for VDD. The spread over the slices
has another cause: it follows each slice's distance to the nearest M7 strap
of the rail, about 0.9 mV per um, because the slice pitch of 101.952 um is
18.88 M7 pitches.

An M6 offset of 1.698 um puts the feed row halfway between a VSS and a VDD
strap, and with it both rails read 7.00 mV (1.00%) in a scratch build
(``--only grid,power,ir,routing``), with VDD unchanged on every slice. The
change was not taken. It moves the straps to where the analysis feeds its
current, and a slice draws its current along the whole length of its pins,
so it would lower the figure without lowering the drop in silicon. Both
rails are within the cluster's 1.5%, and the grid stays as signed off.

The one surviving mutant of the control draw, ``tc_directory_entry.sv:98``
(``miss_sent`` stuck at 1 in ``~miss_sent``, in one slice's entry), keeps a
stale entry whose miss never left from being freed. The cluster bench's
directory run now fills the merge table and the miss tree, invalidates a
volume whose misses are still queued, and expects one L2 request per brick;
with it the control draw catches 20 of 20 (``--only mutants`` runs after this
record's sign-off run), and ``make bench-bad`` shows the run failing on the
mutant (``tests/cases/tc_directory_entry_retire_unsent.sed``).

The project's checks on these layouts (commit d982fa6): ``make checks``
(scan shift through the 6 slice chains and the 50 cluster chains on the
routed netlists, and the four-state check) and ``make flat`` passed. Flat
timing: setup +65.8 ps (``func``, SS), hold +9.7 ps (``func``, FF);
insertion 513.0 ps and skew 58.9 ps at SS over 62,993 registers; SLVT 2.0%
of each level and of the whole.
