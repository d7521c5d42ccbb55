=====================================================
Low-power version: the baseline and the power table
=====================================================

Before any change, the low-power configurations' power check was run on
release 1.0's changed layouts, to show that the measure is the one that
release 1.0 was signed off with. The configurations take the layout folders
as variables, so the same files serve::

  signoff run signoff/tc_slice_lp.toml --only power -D slice=build/eco/tc_slice \
    --out build/signoff/lp-baseline/tc_slice -j 4
  signoff run signoff/tc_cluster_lp.toml --only power -D cluster=build/eco/tc_cluster \
    -D slice_views=build/eco/tc_slice -D slice_report=build/signoff/tc_slice_eco/report.json \
    --out build/signoff/lp-baseline/tc_cluster -j 3

Both read release 1.0's figures again::

  tc_slice_lp    PASS  power  3 of 3 items passed   figures: power_mw=41.238
  tc_cluster_lp  PASS  power  3 of 3 items passed   figures: power_mw=343.36
          note: each tc_slice counts with the 41.24 mW of its own run

The cluster counts each slice with the power of the slice's own whole run,
and only of a run that passed on the same GDS and RTL. A first run of the
cluster, given the slice's ``--only power`` run above, read 13.23 mW: the
slices counted with nothing. For the run above, the cluster took release
1.0's whole run of the changed slice (``build/signoff/tc_slice_eco``), and the
version's source copy in ``build/lp/src`` was made without the low-power
patch, so that its RTL was the changed RTL. Nothing else differed from the
version's configurations.

The workload is the run ``test=workload`` of the locked benches, 14,532
cycles at the slice and 12,239 at the cluster, each starting with 1,608
cycles of reset (11.1% and 13.1%).

The power table
---------------

``flow/power_breakdown.py`` sums the baseline runs' ``power/instances.tsv``
by cell class and by unit. A cell whose synthesized name lost its hierarchy,
and a buffer that layout added, counts to the unit of the first named
instance that it drives. Clock buffers are the buffers and inverters that
the clock reaches through buffers, inverters and clock gates. The figures are
the cells' own power, without the fixed 1.2 mW of each SRAM that sign-off
adds (9.6 mW in the slice's 41.24 mW). Slice, by class (mW)::

  class         cells  internal  switching  leakage  total   %
  SRAM          8      21.559    0.035      1.031    22.626  71.5
  register      7799   3.783     0.600      0.003    4.386   13.9
  clock gate    109    0.127     0.072      0.003    0.203   0.6
  clock buffer  555    0.784     1.384      0.019    2.187   6.9
  other         21797  0.599     1.634      0.003    2.236   7.1
  all           30268  26.854    3.725      1.059    31.638  100.0

The SRAM is the largest line by far. Its Liberty view charges 1.345 pJ on
each clock edge, 2.69 pJ a cycle, whatever ``ce_in`` is, and its clock pin
runs every cycle. ``ce_in`` is high in 32% to 36% of the cycles of the
workload by bank (33% on average, from the activity file), so two thirds of
the 21.56 mW go to cycles in which the SRAM neither reads nor writes. The plan had taken the
slice's 31.6 mW of cell power as logic. The logic is 9.0 mW, so the 3.24 mW
that the goal asks is 36% of it, and the SRAM clock comes first. By unit
(mW)::

  unit              SRAM    register  clock gate  clock buffer  other  total
  g_bank[*].u_bank  22.626  0.182     0.042       0.430         0.136  23.416
  u_directory       0.000   1.078     0.085       0.595         0.514  2.271
  u_fill_write      0.000   0.888     0.001       0.199         0.137  1.225
  u_fifo            0.000   0.699     0.021       0.361         0.133  1.213
  u_crossbar        0.000   0.349     0.011       0.230         0.332  0.922
  u_fill_input      0.000   0.407     0.003       0.116         0.200  0.726
  ports             0.000   0.000     0.000       0.000         0.464  0.464
  u_scheduler       0.000   0.238     0.004       0.056         0.063  0.362

The second register line is the fill write data, 512 flops behind no gate
(0.888 mW with 0.199 mW of their leaf buffers). The scheduler's SRAM address
and strobe registers, the other 80 ungated flops, take 0.238 mW with the
scheduler's other registers.

The spine (the cluster less its slices, 13.46 mW) by class and unit::

  class         cells  internal  switching  leakage  total   %
  register      3161   2.406     0.322      0.001    2.729   20.3
  clock gate    69     0.153     0.019      0.006    0.178   1.3
  clock buffer  287    1.156     1.053      0.013    2.223   16.5
  other         14358  1.294     7.035      0.002    8.331   61.9

  unit                      register  clock gate  clock buffer  other  total
  u_spine.u_fill_broadcast  2.376     0.026       1.163         5.069  8.634
  ports                     0.000     0.000     0.000         3.196  3.196
  u_spine.u_merge_table     0.118     0.082       0.286         0.028  0.514
  u_spine.u_miss_arbiter    0.111     0.032       0.281         0.024  0.447

Two thirds of the spine is the fill bus: its four stages (gated on the
bus's valid already) and the repeaters along its 0.7 mm, whose power is
switching on the wire. The ``ports`` line is the port buffers that drive the
cluster's outputs, nearly all of them the slices' return data.

What was not run
----------------

The table's split of the reset cycles is taken from the cycle counts, not
measured: sign-off reports power over the whole run only.
