# Honeyberry-TC

Honeyberry-TC is the volume texture cache of one GPU cluster. Eight texture
units each send it two trilinear samples per cycle; for every sample it returns
the eight surrounding 16-bit texels, their 8-bit weights and the sample's tag.
Texels live in 8x8x8 bricks that each unit's slice caches in a 16-entry
directory and eight 256x64 SRAMs. A spine merges the slices' misses, drives
the single L2 request port and broadcasts fills and configuration packets.
The design is eight identical hardened slices (`tc_slice`) and the top level
(`tc_cluster`) in ASAP7 at 1.0 GHz. A 1.1 GHz grade of the version with the
late change (`tc_slice_fast`, `tc_cluster_fast`) is built from the same RTL
and floorplans as a drop-in for it. A square derivative, `tc_cluster_square`,
places the same changed slices in two rows of four facing the spine's
channel, for a GPU that feeds the cache from the north and the south. A
low-power version of the changed design (`tc_slice_lp`, `tc_cluster_lp`)
gates each SRAM's clock and the fill write data, and is a drop-in for it at
1.0 GHz. Its spare version (`tc_slice_spare`, `tc_cluster_spare`) holds
islands of spare cells at both levels, and the metal version
(`tc_slice_metal`, `tc_cluster_metal`) adds a read-sharing control drawn in
those spares as a metal-only change.

![routed cluster](doc/images/tc_cluster_route.png)

The routed cluster: eight slices under the north edge, the spine strip along
the south edge (run `cluster-route-shrink`).

![routed square cluster](doc/images/tc_cluster_square_route.png)

The routed square cluster: slices 0, 2, 4 and 6 in the north row, their
mirrored neighbours in the south row, the spine in the middle channel and
the east column under the L2 pins (run 6 of `runs/square-layout.rst`).

## Status

Release 1.4 is signed off: the spare and metal versions, commit 0aa913b,
beside releases 1.0 to 1.3. One `make signoff` on a fresh clone of 0aa913b,
with an empty build folder, an empty HOME and the locked files beside it,
rebuilt every level of all seven versions and gave SIGNOFF PASS for all
thirteen configurations with every project check passing, in 195 minutes
with its steps side by side; `signoff run --release` gave SIGNOFF PASS for
`tc_slice_spare`, `tc_cluster_spare`, `tc_slice_metal` and
`tc_cluster_metal` in the same clone, with nothing pending
(`runs/make-signoff-release14.rst`). The rebuilt layouts of all thirteen
levels equal the project's build, on which the whole runs of the spare and
metal versions ran: SIGNOFF PASS with 25.60 mW for the spare slice and
217.91 mW for the spare cluster, 25.60 mW for the metal slice and
217.95 mW for the metal cluster (`runs/spare-signoff.rst`). Commit d148f8e,
after the release, adds the spare flops' clock trace to the floorplan check
and bad inputs to the metal stage's checks, run on the project's build;
later commits change records and documents.

The spare version is the low-power design with 27 islands of fifteen spare
cells in the slice and 15 along the spine strip (two scan flops, NAND2,
NOR2, INV, AOI22, OAI22, XOR2, AO22 and BUFx4 gates of x1 or larger, and
their own ties), placed FIXED after the first global placement, the flops
in the scan chains and on the ungated clock. No row site of the slice lies
farther than 17.4 um from an island (bound 20 um), none of the spine strip
farther than 34.1 um (bound 40 um). The floorplan check holds every spare's
master, place and orientation, the islands, the distance and each spare
flop's clock, traced to `clk` through tree buffers alone, on the final
layouts, and fails on a spare moved, resized, taken off its tie or clocked
behind a clock gate (`make spare-bad`; the clock trace came after release
1.4). The derivation, and the spares as an exception to the rule
that every cell serves the function, are in the specification's section on
the version; `runs/spare-layout.rst` has the way there.

The read-sharing control (configuration opcode 4'h4, `share_off` from
data[8], every request issues split while it is set) is `eco/share_off.patch`
on the low-power sources, with its bench part and a phased run (`make
metal-sim`, all 11 hand mutants caught by `make metal-mutants`). On the
routed spare slice a scripted stage (`flow/tc_slice_metal/`) finds the
change's nets by tracing from named registers, takes 33 pins of the spares
beside the configuration decoder and the scheduler off their ties, routes
the 22 touched nets alone with every other net held, and splices them into
the spare slice's DEF: no cell added, removed, moved or resized, and eqcheck
proves the routed netlist equal to the patched RTL. The masks of V1 to V4 and
M2 to M5 change, M1 and every base layer do not (`runs/metal-layout.rst`).
The metal cluster is the spare cluster's top layout as it is, with the metal
slice in all eight places.

The low-power version (`signoff/tc_slice_lp.toml`, `signoff/tc_cluster_lp.toml`)
passes whole sign-off runs at both levels on the layouts of commit 91377a5:
SIGNOFF PASS with 25.41 mW for the slice against its 38.0 mW goal and
216.95 mW for the cluster against 317 mW, where release 1.0's changed
version reads 41.24 and 343.36 mW with the same configurations
(`runs/lp-baseline.rst`, `runs/lp-signoff.rst`). The project's checks pass
on the same layouts (`make lp-checks`, `make flat-lp`, `make lp-sim`, `make
tc_slice_lp-equiv-changed`), and each is seen to fail on a bad input (`make
lp-bad`, `make lp-sim-bad`).

Release 1.3 is signed off: the low-power version, commit 4bd83f1, beside
releases 1.0 to 1.2. One `make signoff` on a fresh clone of 4bd83f1, with
an empty build folder, an empty HOME and the locked files beside it,
rebuilt every level of all five versions and gave SIGNOFF PASS for all nine
configurations with every project check passing, in 192 minutes with its
steps side by side; `signoff run --release` gave SIGNOFF PASS for
`tc_slice_lp` and `tc_cluster_lp` in the same clone, with nothing pending
(`runs/make-signoff-release13.rst`). The rebuilt layouts of all nine levels
equal the project's build, and those of the earlier releases the layouts
that they signed off. The low-power version adds repair settings to the
levels' shared scripts, each off by default, and moves the SRAM clock leaf
script beside the slice's stages; the earlier configurations gave their
figures again in the same run. Later commits change records, documents, the
picture targets, the tool notes and the number of cluster sign-off runs that
`make signoff` lets go at once.

The version is the changed design with `eco/low_power.patch`, which make
applies to a copy after the clamp-to-border patch: a clock gate in front of
each SRAM, open in the cycles with a read or a write, and one on each bank's
fill write data, open with a beat for that bank. Sign-off's power table of
the changed slice put 21.6 of its 31.6 mW of cell power on the SRAMs' clock
pins, which the SRAM's Liberty view charges on every edge whether or not
the macro is enabled, and the SRAMs are enabled in a third of the cycles.
That saving is therefore an estimate on the SRAM's model: with a compiled
SRAM that spends little clock energy while disabled, the changed slice
itself would read about 26.8 mW and the version would save about 1.4 mW a
slice. No port changes in any cycle. Both levels are built afresh at 1.0 GHz
on release 1.0's floorplans and are drop-ins for the changed version
(`make dropin`, held to its outlines, pins, SRAMs, slice places and trunk).
The way there, with the levers that were measured and not taken, is in
`runs/lp-layout.rst` and the specification's section on the version.

Release 1.2 is signed off: the square cluster, commit 59c8bb7, beside
releases 1.0 and 1.1. One `make signoff` on a fresh clone of 59c8bb7, with
an empty build folder and an empty HOME and the locked files beside it,
rebuilt every level of all four versions and gave SIGNOFF PASS for all
seven configurations with every project check passing; `signoff run
--release` then gave SIGNOFF PASS for `tc_cluster_square` in the same
clone, with nothing pending (`runs/make-signoff-release12.rst`). The
rebuilt layouts of release 1.0's and 1.1's six levels equal release 1.1's
build (final DEF and netlist), and the square's equals the layout of its
run 6. Release 1.2 changes shared layout scripts (`flow/cluster.mk`,
`flow/tc_cluster/`, `flow/lib/scan.tcl`, `flow/lib/views.tcl`) in ways that
leave the earlier levels' stages doing what they did, and adds `SYMMETRY X`
to the changed slice's abstract, which is the one change to release 1.0's
views; both earlier releases' configurations gave their figures again in
the same run. Later commits
change records, documents, the square's picture target, CI's schedule
(`tests/ci.sh`) and the thread count of the slice's early check in CI.

The square cluster (`signoff/tc_cluster_square.toml`) is the changed design
at 1.0 GHz on a floorplan of two rows of four: column c holds slice 2c in R0
in the north row and slice 2c+1 in MX in the south row, the spine stands in
the 9.936 um channel between the rows and an east column under the L2 pins,
and the clock enters on the west edge at the channel. Each slice is the
signed-off changed slice, its layout, abstract, views, parasitics and GDS
used as they are (`make square-slice-views` checks the files and the GDS
cell, and is seen to fail on a changed pin); its abstract now states the
symmetry that allows MX. No RTL change was needed. The way there is in
`runs/square-layout.rst`, and the floorplan, clock, grid and budgets are
derived in the specification's section on the square.

Release 1.1 is signed off: the 1.1 GHz grade, commit 3345e31, beside
release 1.0. One `make signoff` on a fresh clone of 3345e31, with an empty
build folder and an empty HOME, rebuilt every level of the frozen design,
the version with the late change and the grade, and gave SIGNOFF PASS for
all six configurations with every project check passing; `signoff run
--release` then gave SIGNOFF PASS for `tc_slice_fast` and `tc_cluster_fast`
in the same clone, with nothing pending
(`runs/make-signoff-release11.rst`). The rebuilt layouts of all six levels
equal the project's own build, and release 1.0's four configurations gave
its figures again. Later commits change records, documents and the picture
targets.

Release 1.0 is signed off: it is commit b1acf37, and its figures come from
that commit. One `make signoff` on a fresh clone of b1acf37, with an empty
build folder and an empty HOME, rebuilt both levels and both versions and
gave SIGNOFF PASS for all four configurations (`tc_slice`, `tc_cluster`,
`tc_slice_eco`, `tc_cluster_eco`) with every project check passing; `signoff
run --release` then gave SIGNOFF PASS for all four in the same clone, with
nothing pending (`runs/make-signoff-release.rst`). Later commits change
records and documents, add a bound checker to `make sim` with its bad input,
and add the 1.1 GHz grade. Two of them change inputs of release 1.0's
flows. Commit d3a9a4c moved a hunk of the bench part of
`eco/clamp_to_border.patch` (its RTL part is unchanged, so the patched RTL
and constraints are too). The grade's commits add hooks to the levels'
make includes and layout scripts (`flow/flow.mk`, `flow/cluster.mk`,
`flow/tc_slice/setup.tcl`, `flow/tc_slice/clock.tcl`,
`flow/tc_cluster/setup.tcl`, `flow/tc_cluster/repair.tcl`,
`flow/lib/groute.tcl`) that leave release 1.0's stages running the same
commands; the fresh clone of release 1.1 rebuilt release 1.0's layouts
byte for byte.

The frozen design (clamp-to-edge) has its RTL frozen at commit a73abcd. The
late change (clamp-to-border) is an ECO on the frozen slice: the patch
`eco/clamp_to_border.patch`, the scripted ECO stage in `flow/eco/`, and its
own sign-off configurations `signoff/tc_slice_eco.toml` and
`signoff/tc_cluster_eco.toml`. The way there is in `runs/`: the first
`make signoff` of both versions (`runs/make-signoff-both.rst`), in which the
changed slice failed its clock slew, the three fixes to the ECO stage
(`runs/slice-eco-first.rst`) and the changed levels' whole runs
(`runs/signoff-eco.rst`).

The 1.1 GHz grade (`signoff/tc_slice_fast.toml`, `signoff/tc_cluster_fast.toml`)
runs the changed design at 909 ps. Its standard cells are synthesized,
placed and routed afresh against 909 ps by the levels' own stages
(`flow/fast.mk`), and it keeps the changed version's outlines, pins, pin
order, SRAM places, slice places, ports, clock entry and trunk. Its slice
budgets come from the cluster's share of each port group in release 1.0's
flat paths (the specification's section on the grade). No RTL change was
needed. The way there is in `runs/`: release 1.0 read at 909 ps
(`runs/fast-read909.rst`), the seven layout runs (`runs/fast-layout.rst`) and
the whole sign-off runs (`runs/fast-signoff.rst`).

Closed:
- specification, interface, integration notes and the design review table
  (`doc/`), and the two Murphi protocol models (`make model`, both pass)
- RTL of both levels, the reference model and both self-checking benches,
  with bound checks on every clock gate (`make sim`); every run passes, with
  mutants, coverage and gate-level runs passing in sign-off at both levels
- the flow of both levels from synthesis to GDS (scan swap and stitching,
  designed clock trees, routing, views), with the code that the levels share
  in `flow/lib/`, the hand-off views of both versions (`make handoff`) and
  `make signoff`
- release 1.0: `make signoff` on a fresh clone and `signoff run --release`,
  SIGNOFF PASS for both levels and both versions
- release 1.1: `make signoff` on a fresh clone, SIGNOFF PASS for all six
  configurations with every project check passing, and `signoff run
  --release` on the grade's two, SIGNOFF PASS
- the frozen outlines, derived from the routed cell area plus the late
  change at 53%: `tc_slice` 92.016 x 176.580 um (16,248 um2), `tc_cluster`
  815.184 x 206.606 um (168,422 um2), both within their die-area goals
- the late change as a patch with its benches (review finding R6), the ECO
  on the routed frozen slice (99.14% of instances in place, 51.9%
  utilization), and the cluster with the changed slices, which keeps its
  frozen layout
- the project's own checks on both versions: scan shift through all 50
  chains (`make scan`), four-state reset check (`make fourstate`), flat
  timing and clock arrivals across both levels and the floorplan targets on
  the final layouts (`make flat`, `make flat-eco`, `make eco-checks`); each
  is seen to fail on a bad input in `tests/cases/`
- the 1.1 GHz grade of both levels: layouts from synthesis to GDS, the
  views and their hand-off (`make handoff`, `build/handoff/fast`), SIGNOFF
  PASS for both levels in whole runs, and the project's checks on the
  grade (`make fast-checks`, `make flat-fast`): scan through all chains,
  four-state, flat timing in every mode and corner, clock arrivals, SLVT
  share, floorplan targets and the drop-in check against the changed version
  (`make dropin`, seen to fail on a moved SRAM)
- the ECO's share check fails on any moved or turned SRAM (`make
  eco-share-bad`)
- the square cluster: layout from synthesis to GDS on the changed slice's
  views, its hand-off (`build/handoff/square/tc_cluster`), SIGNOFF PASS in
  a whole run and in release 1.2, review findings S1 to S3 with their runs,
  and the project's checks on it: the floorplan check (`make
  tc_cluster_square-check`, also on the final layout), scan through all 50
  chains and four-state (`make square-checks`), flat timing in every mode
  and corner with the slice in all eight places, insertion delay, skew and
  SLVT share (`make flat-square`), the slice-view check, and the hold
  classes of S3 (`make tc_cluster_square-hold-classes`); each check is seen
  to fail on a bad input (`make square-bad`, `make square-slice-views-bad`)
- release 1.2: `make signoff` on a fresh clone, SIGNOFF PASS for all seven
  configurations with every project check passing, and `signoff run
  --release` on the square, SIGNOFF PASS
- the low-power version: the baseline and the power table of the changed
  design, the patch with the table line of each hunk, both levels from
  synthesis to GDS, their hand-off (`build/handoff/lp`), SIGNOFF PASS for
  both in whole runs with both power goals met, review rows P1 to P5 and
  L1 to L6, and the project's checks on it: scan through all chains,
  four-state, flat timing in every mode and corner, insertion delay, skew,
  SLVT share, floorplan and drop-in checks (`make lp-checks`, `make
  flat-lp`), the checkers of its new gates in every bench run (`make
  lp-sim`) and the proof against the changed RTL (`make
  tc_slice_lp-equiv-changed`); each is seen to fail on a bad input (`make
  lp-bad`, `make lp-sim-bad`)
- release 1.3: `make signoff` on a fresh clone, SIGNOFF PASS for all nine
  configurations with every project check passing, and `signoff run
  --release` on the low-power version's two, SIGNOFF PASS
- `make signoff` runs its steps side by side within 15 threads
  (`tests/make_signoff.sh`, sharing CI's scheduler in `tests/steps.sh`)
- the spare version: islands of spare cells at both levels, placed FIXED
  after the first global placement (`flow/lib/spares.tcl`), both levels
  from synthesis to GDS, their hand-off (`build/handoff/spare`), SIGNOFF
  PASS for both in whole runs with both power goals met, and the project's
  checks on it: the floorplan check with every spare's master and place,
  the island count and the distance bound, scan through every chain with
  the spare flops, four-state, flat timing in every mode and corner,
  insertion delay, skew, SLVT share and drop-in (`make spare-checks`, `make
  flat-spare`); each is seen to fail on a bad input (`make spare-bad`)
- the metal version: the read-sharing control as a patch with its bench
  part and phased run (`make metal-sim`) and hand mutants of its lines
  (`make metal-mutants`, 11 of 11 caught), the metal-only ECO stage on the
  routed spare slice (`make tc_slice_metal-eco`), the proof of its routed
  netlist against the patched RTL (`make tc_slice_metal-equiv`), both
  levels' hand-off (`build/handoff/metal`), SIGNOFF PASS for both in whole
  runs, and the project's checks on it (`make metal-checks`, `make
  flat-metal`, `make tc_slice_metal-check`, `make tc_cluster_metal-same`),
  each seen to fail on a bad input (`make metal-bad`)
- review rows M1 to M7 with their tests and runs (`doc/design_review.rst`)
- release 1.4: `make signoff` on a fresh clone, SIGNOFF PASS for all
  thirteen configurations with every project check passing, in 195 minutes,
  and `signoff run --release` on the spare and metal versions' four, SIGNOFF
  PASS (`runs/make-signoff-release14.rst`)

Open:
- the spare cluster's thinnest margin is setup at SS, +2.7 ps at sign-off
  (+11.2 ps flat, +8.0 ps flat with the metal slice), on `l2_fill_data[63]`
  into the fill broadcast's input register behind three hold cells; no
  lever was tried on it (`runs/spare-signoff.rst`)
- the metal-only change reroutes its 22 nets whole, so every routing mask
  above M1 changes (V1 to V4, M2 to M5); the plan expected 12 to 15 nets.
  Sign-off's [frozen] layers item counts the via enclosures on M1, so it
  cannot hold M1, whose mask the GDS shows unchanged; the metal slice's
  [frozen] table holds the base layers, tree, pins, outline and ports, and
  the masks are read from the GDS (`runs/metal-layout.rst`). Sign-off's
  frozen check refuses a start equal to the final layout, so the metal
  cluster's top is held to the spare cluster's by `make
  tc_cluster_metal-same`
- the spare flops are in neither the RTL nor the synthesized netlist, so
  sign-off's equivalence checks leave them out. The port band above the
  slices has no island, and the distance bound counts the spine strip's
  rows alone
- the metal stage's cut bank is a setting that it does not choose again if
  the base changes: the stage stops instead
- the low-power version's saving rests on the SRAM's model, which charges
  its clock energy on every edge whether or not the macro is enabled; with
  a compiled SRAM that spends little clock energy while disabled, the gates
  in front of the SRAMs would save almost nothing (the specification's
  section on the version). The SRAM gates' test enable is exercised by no
  check, since no scan chain runs through an SRAM
- the low-power cluster's thinnest margin is hold at FF from the spine's
  scan input `scan_in[49]` to a skid's scan flop, +1.0 ps at sign-off and
  +4.9 ps flat; the rebuilt spine reads 13.71 mW, over the 13.0 mW share
  that the plan gave it, with the cluster 100 mW under its goal
  (`runs/lp-signoff.rst`)
- the levers of the plan other than gating (an LVT tree, power recovery in
  repair, leaves aimed at a slower slew) were measured on the slice and not
  taken: the first cost power, the repair took the second back, and the
  third saved 0.18 mW for a clock slew nearer its limit (`runs/lp-layout.rst`)
- sign-off's own bench still counts five slice mutants as surviving in every
  version, the grade's and the low-power version's included (both draws
  pass their bars): four are
  caught by the checkers that `make sim` binds into the clock gates, which
  sign-off's flattened bench cannot bind, and one is shown equivalent by a
  proof (`runs/signoff-tc_slice-shrink.rst`)
- the strip cluster's VSS rail reads 1.25% against 1.00% on VDD (1.38%
  against 1.11% in the grade; all within the cluster's 1.5%); the cause is
  traced to where sign-off feeds each slice's current against the M6 strap
  phase, and the grid was left as signed off
  (`runs/signoff-tc_cluster-shrink.rst`). The square's grid stands its M6
  straps symmetric about that feed point, and its rails read 1.08% on VDD
  and 1.04% on VSS; a residual difference of up to 1.5 mV between the rails
  at a slice, of either sign by column, was not traced
  (`runs/square-layout.rst`)
- every slice port group's cluster share in the square exceeds the slice's
  1.0 GHz budget (the fill payload takes 650.4 ps against 300 ps), and each
  path meets timing flat; the slice's budgets were not derived again for
  the square, since the slice is reused as signed off (the specification's
  section on the square, `doc/integration.rst`)
- the SRAM is a black box without layout in DRC and LVS, and its timing and
  power rest on a typical-only view, so those figures are estimates
- sign-off's `drc` runs the deck on a drawn share of each die's windows (36
  of 180 in a slice, 345 of 1,722 in the cluster) and does not judge the
  markers of rules that stock blocks break too; the release runs and four
  further draws of release 1.0 passed, the grade had no further draw, and
  two further draws of the square (seeds 2 and 3, 327 of its 1,634 windows
  each) passed, which still leaves windows unchecked (`runs/make-signoff-release.rst`,
  `runs/make-signoff-release11.rst`, `runs/make-signoff-release12.rst`)

## Targets and results

Figures of release 1.0 are those of commit b1acf37: `make signoff` on a
fresh clone and `signoff run --release` there (`runs/make-signoff-release.rst`).
Its layouts equal those of the runs that first made them (commit d982fa6
for the frozen design, `runs/slice-route-shrink.rst` and
`runs/cluster-route-shrink.rst`; commit 7a956b9 for the late change,
`runs/slice-eco-first.rst`). Figures of the 1.1 GHz grade are those of
release 1.1, commit 3345e31: `make signoff` on a fresh clone and `signoff
run --release` there (`runs/make-signoff-release11.rst`), whose layouts
equal those of commit c8bd0c6 (`runs/fast-layout.rst`,
`runs/fast-signoff.rst`). Figures of the square cluster are those of
release 1.2, commit 59c8bb7: `make signoff` on a fresh clone and `signoff
run --release` there (`runs/make-signoff-release12.rst`), whose layout
equals run 6 of `runs/square-layout.rst`; its slice is the changed slice as
signed off, so the slice's rows read as in that column. Figures of the
low-power version are those of release 1.3, commit 4bd83f1: `make signoff`
on a fresh clone and `signoff run --release` there
(`runs/make-signoff-release13.rst`), whose layouts equal those of its whole
runs on the scripts of commit 91377a5 (`runs/lp-signoff.rst`). Figures of
the spare and metal versions are those of release 1.4, commit 0aa913b:
`make signoff` on a fresh clone and `signoff run --release` there (`runs/make-signoff-release14.rst`), whose
layouts equal those of their whole runs on the layouts of commit 7feed32
(`runs/spare-signoff.rst`, `runs/spare-layout.rst`,
`runs/metal-layout.rst`). Power is sign-off's figure
at TT on the workload run of the benches, with 1.2 mW for each SRAM. Timing
is at sign-off's slow (SS, 0.63 V, 100 C) and fast corners with 5% derates,
on extracted parasitics; flat timing, insertion delay and skew come from
`make flat`, `make flat-eco`, `make flat-fast`, `make flat-square`, `make
flat-lp`, `make flat-spare` and `make flat-metal`.

| target | specification | frozen | with the late change | 1.1 GHz grade | square cluster | low-power version | spare version | metal version |
|---|---|---|---|---|---|---|---|---|
| core clock, slice | 1.0 GHz; the grade 1.1 GHz | setup +74.9 ps, hold +10.3 ps | setup +74.9 ps, hold +9.7 ps | setup +20.7 ps, hold +7.7 ps | the changed slice's | setup +78.1 ps, hold +12.2 ps | setup +69.9 ps, hold +8.9 ps | setup +69.8 ps, hold +9.0 ps |
| core clock, cluster | 1.0 GHz; the grade 1.1 GHz | setup +79.7 ps, hold +9.1 ps | setup +61.8 ps, hold +9.1 ps | setup +32.1 ps, hold +10.9 ps | setup +75.9 ps, hold +15.8 ps | setup +38.6 ps, hold +1.0 ps | setup +2.7 ps, hold +13.8 ps | setup +2.7 ps, hold +11.2 ps |
| flat timing, both levels | met | setup +65.8 ps, hold +9.7 ps | setup +62.4 ps, hold +10.0 ps | setup +32.5 ps, hold +12.1 ps | setup +41.2 ps, hold +8.3 ps | setup +41.2 ps, hold +4.9 ps | setup +11.2 ps, hold +12.9 ps | setup +8.0 ps, hold +11.9 ps |
| insertion delay | at most 600 ps | 513.0 ps | 544.0 ps | 522.9 ps | 468.0 ps | 525.4 ps | 515.0 ps | 515.0 ps |
| skew across the hierarchy | at most 100 ps | 58.9 ps | 83.8 ps | 73.8 ps | 86.7 ps | 61.1 ps | 53.8 ps | 53.8 ps |
| hit latency | at most 12 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| merged, conflict throughput | 2 and at least 1 footprints per cycle | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 (1.000 merged with the control set) |
| slice cells, as placed | about 24,000 (see below) | 26,702 (29,443 routed) | 30,260 routed | 27,690 (30,356 routed) | the changed slice's | 26,889 (29,753 routed) | 26,972 and 405 spares (30,165 and 405 routed) | the spare slice's, 33 pins of 11 spares rewired |
| cluster cells, as placed | about 204,000 | 225,478 (253,411 routed) | 259,947 routed | 232,825 (260,428 routed) | spine 10,153 (259,086 routed) | spine 11,922 (255,783 routed) | spine 11,735 and 225 spares (258,622 and 3,465 routed) | the spare cluster's |
| SRAM macros | 64 | 64 | 64 | 64 | 64 | 64 | 64 | 64 |
| partition utilization | 53% with the late change | 50.1% | 51.9% | 51.8% | the changed slice's | 51.8% | 52.5% | 52.5% |
| die area | 16,250 um2 slice, 168,450 um2 cluster, 165,000 um2 square | 16,248 um2, 168,422 um2 | unchanged | unchanged | 157,576 um2 | unchanged | unchanged | unchanged |
| power, `func` at TT, workload | 38.0 mW slice and 317 mW cluster for the low-power version | 40.97 mW, 341.24 mW | 41.24 mW, 343.36 mW | 45.48 mW, 376.99 mW | the changed slice's, 340.63 mW | 25.41 mW, 216.95 mW | 25.60 mW, 217.91 mW | 25.60 mW, 217.95 mW |
| instances in place after the ECO | at least 97% |  | 99.14% |  |  |  |  | 100%: no cell added, removed, moved or resized; 22 nets rerouted; masks V1 to V4 and M2 to M5 changed, M1 and the base layers not |
| channels between slices | at most 10 um | 9.936 um | unchanged | unchanged | 9.936 um, the middle channel too | unchanged | unchanged | unchanged |
| SLVT share | at most 32% | 2.0% | 2.0% | 2.2% | 2.0% | 1.8% | 1.7% | 1.7% |
| static IR drop, of 0.7 V | 0.5% slice, 1.5% cluster | 0.29%; 1.00% VDD, 1.25% VSS | 0.29%; 1.01% VDD, 1.25% VSS | 0.37%; 1.11% VDD, 1.38% VSS | 0.29%; 1.08% VDD, 1.04% VSS | 0.21%; 0.62% VDD, 0.77% VSS | 0.25% VDD, 0.34% VSS; 0.63% VDD, 0.78% VSS | 0.25% VDD, 0.34% VSS; 0.63% VDD, 0.78% VSS |
| cluster aspect | about 4:1, the square about 1:1 | 815 x 207 um, 3.95:1 | unchanged | unchanged | 421 x 374 um, 1.13:1 | unchanged | unchanged | unchanged |

Cell counts leave out fill, taps and decap, and count cells as placed: the
placement stage's layout, before the clock tree, repair and hold buffers,
which take each slice to 29,443 cells and the spine to 17,867. The planned
24,000 cells per slice were corrected to the placed slice at the smallest
accepted FIFO depth (8), because the FIFO moves the size most and nothing was
cut or padded (`runs/slice-place-depth8.rst`). Sign-off counts the
synthesized netlists without buffers and ties: 25,657 cells per slice and
7,956 in the spine, 213,212 in all. The grade's slice has 27,690 cells as placed
and 30,356 routed, and its spine 11,305 and 17,580; sign-off counts 26,652
cells per slice and 8,152 in the spine, 221,368 in all. The square's spine
has 10,153 cells as placed and 17,006 routed, beside eight changed slices of
30,260 routed cells each; sign-off counts 8,011 cells in its spine and
217,994 in all. The low-power slice has 26,889 cells as placed and 29,753
routed, and its spine 11,922 and 17,759; sign-off counts 26,003 cells per
slice and 8,034 in the spine, 216,058 in all. The spare version's cells are
counted apart from its spares: the slice has 26,972 cells and 405 spares as
placed, 30,165 and 405 routed, and its spine 11,735 and 225 as placed,
17,302 and 225 routed; sign-off, which counts the synthesized netlists
without the spares, counts 26,003 cells per slice and 8,008 in the spine,
216,032 in all. The metal slice has the spare slice's cells; sign-off counts
26,027 cells in the patched slice's own synthesis.

## Use

The test command, which CI runs on every landing (`.ci/run` installs the
packages that the scripts use and then calls it):

    make ci

It checks that the tools are installed (`make tools-check`), runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels, both benches with their bound checks on the clock gates
(`make sim`), its lock, design and bench checks on both levels with the late
change applied (`make eco-src`) and on both levels of the 1.1 GHz grade, the
slice flow through placement with its floorplan check, equivalence proofs
and early sign-off checks, the cluster flow through placement with its
floorplan check and early sign-off checks, and the grade's slice through
placement with the same checks and its drop-in check against the frozen
slice's floorplan (`make tc_slice_fast-ci`). It also runs the lock and
design checks of the square cluster and its flow through global placement
(`make tc_cluster_square-ci`), the lock, design and bench checks of both
levels of the low-power version, its benches with the checkers of its new
clock gates (`make lp-sim`), and its slice through placement with the same
checks as the grade's and the proof against the changed RTL (`make
tc_slice_lp-ci`). For the spare and metal versions it runs the lock,
design and bench checks of their four configurations, the metal benches with
the checkers of the low-power gates (`make metal-sim`), and the spare slice
through placement with its floorplan check, the check's four bad inputs,
equivalence, early checks and its drop-in check (`make tc_slice_spare-ci`).
The steps run side by side within `CI_JOBS` threads (15
by default), each at a fixed thread count and the layout stages at eight,
as in the releases (`tests/ci.sh`, with the scheduler in `tests/steps.sh`).
It ends with a line `ci: N passed, M failed`. `.ci/run` on a fresh clone of
commit d148f8e, with an empty HOME and `CI_JOBS=10`, passed all 26 steps in
26 minutes 19 seconds (the longest step the cluster's function checks at
696 s), with a cluster's sign-off run at three threads beside it
(`runs/make-signoff-release14.rst`); that is over the 20 minutes aimed at.
On commit b65b7c6, with two cluster sign-off runs at seven threads each
beside it, the 26 steps took 25 minutes 23 seconds. At release 1.3, alone but for one sign-off run at four
threads, 20 steps took 15 minutes 18 seconds at 15 threads; CI's time
without load at 26 steps is not measured.

Other targets: `make sim` (both benches), `make model` (the Murphi models,
outside CI), `make place` (both levels through placement),
`make tc_slice-final tc_cluster-final` (both levels to GDS),
`make eco-src` and `make eco-sim` (the patched copy and its benches),
`make tc_slice_eco-final tc_cluster_eco-final` (the ECO on both levels),
`make tc_slice_fast-final tc_cluster_fast-final` (the 1.1 GHz grade, and
`tc_slice_fast-STAGE` or `tc_cluster_fast-STAGE` for any stage of the
levels), `make tc_slice_lp-final tc_cluster_lp-final` (the low-power
version, and `tc_slice_lp-STAGE` or `tc_cluster_lp-STAGE` for any stage),
`make lp-src` and `make lp-sim` (its patched copy and its benches with the
gate checkers), `make tc_cluster_square-final` (the square cluster, and
`tc_cluster_square-STAGE` for any of its stages), `make handoff` (the views
of every version in `build/handoff`), `make checks`, `make flat`,
`make eco-checks`, `make flat-eco`, `make fast-checks`, `make flat-fast`,
`make dropin`, `make lp-checks`, `make flat-lp`,
`make tc_slice_lp-equiv-changed`, `make square-checks`, `make flat-square`,
`make square-slice-views` and `make tc_cluster_square-hold-classes` (the
project's own checks), `make flat-budgets-eco` and `make
flat-budgets-square` (the cluster's share of each slice port group),
`make checks-bad`, `make flat-bad`, `make square-bad`, `make
square-slice-views-bad`, `make lp-bad`, `make lp-sim-bad`, `make spare-bad`
and `make metal-bad` (the same checks on bad inputs), and `make signoff`,
which rebuilds every level and version from a clean checkout, runs the
sign-off command on all thirteen configurations and the project's checks,
side by side within 15 threads, in 195 minutes at release 1.4 (outside CI;
`tests/make_signoff.sh`).

## What it needs

The installed `signoff` command is the project's sign-off. The flow needs
OpenROAD, Verilator, the ASAP7 platform under `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also says which tool runs each step. `make model` needs rumur, and the
ECO's netlist comparison needs the z3 solver (Debian package `z3`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, benches, behavioural models of the SRAM and clock gate |
| `model/murphi/` | protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | layout scripts per level and the make includes |
| `tools/` | everything that names a particular tool |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records |
| `tests/cases/` | inputs the project's own checks are seen to fail on |
