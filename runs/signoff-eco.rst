=====================================================
Whole sign-off runs of both levels with the change
=====================================================

``signoff run signoff/tc_slice_eco.toml -j 8 --record`` and then
``signoff run signoff/tc_cluster_eco.toml -j 8 --record`` in the project, on
the layouts of commit 7a956b9 (``slice-eco-first``). Both use the locked
limits of their level, read the patched copy in ``build/eco/src``, and add a
``[frozen]`` table against the frozen layout and goals of their own. The
runs wrote the two configurations' rows of ``runs/signoff.csv``.

tc_slice_eco
------------

::

  PASS  frozen       4 of 4 items passed, 110 s
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass ports: 0 changes
  PASS  slack        36 of 36 items passed, 143 s
          pass setup/func/SS: 0.074919 ns (at least 0), u_directory.g_entry[0].u_entry.state[0]$_DFFE_PP_/QN to u_directory.miss_pointer[2]$_DFFE_PP_/D
          pass hold/func/SS: 0.033059 ns (at least 0), u_directory.result_sample[34]$_DFF_P_/QN to u_directory.result_sample[153]$_DFF_P_/SI
  PASS  bench        14 of 14 items passed, 406 s
  PASS  clocks       10 of 10 items passed, 448 s
          pass slew/func/TT: 50.317 ps (at most 60), u_crossbar.bank_border_value[29]$_DFF_P_/CLK; 0 of 7799 pins over
  PASS  gatesim      22 of 22 items passed, 490 s
  PASS  drc          3 of 3 items passed, 518 s
  PASS  ir           2 of 2 items passed, 585 s
          pass drop/VDD: 0.29386 % (at most 0.5), 2.06 mV at hold3128 (71.982, 38.07)
  PASS  mutants      2 of 2 items passed, 585 s
  PASS  goals        6 of 6 items passed, 0 s
          pass die_area_um2: 16248 (at most 16250)
          pass cells_removed: 268 (at most 942)
          pass cells_moved: 1 (at most 942)
          pass cells_added: 1085 (at most 1500)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack is +74.9 ps and hold +9.7 ps (frozen: +74.9 ps, +10.3 ps), power
41.24 mW (frozen 40.97 mW), and 26,259 synthesized cells by sign-off's count.
The equivalence checks compare the routed netlist with the patched RTL and
with its synthesis, and the bench runs every run, the border run included,
on the patched design. The slice keeps its outline, pins, pin order and
ports, and 99.14% of its frozen instances stay in place
(``make tc_slice_eco-share``).

tc_cluster_eco
--------------

::

  PASS  slack        36 of 36 items passed, 97 s
          pass setup/func/SS: 0.061827 ns (at least 0), u_slice7/miss_valid to u_spine.gen_skid[7].u_miss_skid.u_out_gate.u_icg/ENA
          pass hold/func/SS: 0.029813 ns (at least 0), scan_in[48] to u_spine.gen_skid[0].u_miss_skid.spare_data_q[15]$_DFF_P_/SI
  PASS  frozen       20 of 20 items passed, 102 s
          pass netlist: 0 changes
  PASS  ir           2 of 2 items passed, 644 s
          pass drop/VDD: 1.0077 % (at most 1.5), 7.05 mV at u_slice4 (458.032, 113.346)
          pass drop/VSS: 1.2546 % (at most 1.5), 8.78 mV at u_slice5 (559.792, 113.346)
  PASS  mutants      2 of 2 items passed, 1207 s
  PASS  drc          3 of 3 items passed, 1682 s
  PASS  levels       1 of 1 items passed, 0 s
          pass tc_slice: build/signoff/tc_slice_eco/report.json says PASS
  PASS  goals        6 of 6 items passed, 0 s
  ERROR size         0 of 1 items passed, 0 s
  ERROR equiv        0 of 1 items passed, 44 s
  ERROR gatesim      9 of 10 items passed, 578 s
          error synth/build | files.synth: there is no file build/eco/tc_cluster/synth.v
  SIGNOFF FAIL tc_cluster_eco (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, faults, record

The run failed three checks that read the synthesized netlist of the changed
cluster, which had not been built: the ``make signoff`` step of the changed
cluster built its layout and views but not its synthesis. The step now
builds ``tc_cluster_eco-synth`` first. Every other check passed: the cluster
keeps its frozen netlist, placement, clock tree and every layer (20 of 20
frozen items), its setup slack is +61.8 ps and hold +9.1 ps, its drop
1.01% on VDD and 1.25% on VSS, its power 343.4 mW with the changed slices,
and the mutant draws catch 30 of 30 and 20 of 20.

With the synthesis built, ``--only size,equiv,gatesim`` passed all three
(2, 6 and 18 items): the changed cluster's netlist is proved equal to its
synthesis of the patched RTL, and the gate-level runs pass. A second whole
run of the changed cluster on the same layouts, with the synthesis built,
then passed:

::

  PASS  size         2 of 2 items passed, 37 s
  PASS  equiv        6 of 6 items passed, 70 s
  PASS  gatesim      18 of 18 items passed, 382 s
  PASS  mutants      2 of 2 items passed, 881 s
  PASS  drc          3 of 3 items passed, 1228 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tc_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
