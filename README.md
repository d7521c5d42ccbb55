# Honeyberry-TC

Honeyberry-TC is the volume texture cache of one GPU cluster, in ASAP7 at
1.0 GHz. Eight texture units each send it two trilinear samples per cycle,
and for every sample it returns the eight surrounding 16-bit texels, their
8-bit weights and the sample's tag. Texels live in 8x8x8 bricks that each
unit's slice caches in a 16-entry directory and eight 256x64 SRAMs. A spine
merges the slices' misses, drives the single L2 request port and broadcasts
fills and configuration packets. The design is eight identical hardened
slices (`tc_slice`) under the top level (`tc_cluster`). The later versions
below are built from the same frozen RTL with patches in `eco/` and layout
steps of their own.

<img src="doc/images/tc_cluster_route.png" width="400" alt="routed cluster">

The routed cluster, 815 x 207 um: eight slices under the north edge, the
spine strip along the south edge (run [cluster-route-shrink](runs/cluster-route-shrink.rst)).

## Status

Releases 1.0 to 1.4 are signed off. Each release is one `make signoff` on a
fresh clone of its commit, with an empty build folder and an empty HOME,
which rebuilt every level of every version up to it and gave SIGNOFF PASS
for all their configurations with every project check passing, and then
`signoff run --release` on the release's new configurations in the same
clone, with nothing pending. Release 1.4 rebuilt all seven versions and
passed all thirteen configurations in 195 minutes. The RTL is frozen at
commit a73abcd. The figures of the targets table come from the release
commits in this table, and each open item names the run of its figures.

| version | configurations | release | commit | release record | layout and sign-off runs |
|---|---|---|---|---|---|
| frozen design (clamp-to-edge) | `tc_slice`, `tc_cluster` | 1.0 | b1acf37 | [release 1.0](runs/make-signoff-release.rst) | [slice](runs/slice-route-shrink.rst), [cluster](runs/cluster-route-shrink.rst), [first make signoff](runs/make-signoff-frozen.rst) |
| late change as an ECO (clamp-to-border) | `tc_slice_eco`, `tc_cluster_eco` | 1.0 | b1acf37 | [release 1.0](runs/make-signoff-release.rst) | [ECO](runs/slice-eco-first.rst), [first make signoff](runs/make-signoff-both.rst), [sign-off](runs/signoff-eco.rst) |
| 1.1 GHz grade of the changed design | `tc_slice_fast`, `tc_cluster_fast` | 1.1 | 3345e31 | [release 1.1](runs/make-signoff-release11.rst) | [read at 909 ps](runs/fast-read909.rst), [layout](runs/fast-layout.rst), [sign-off](runs/fast-signoff.rst) |
| square cluster, two rows of four | `tc_cluster_square` | 1.2 | 59c8bb7 | [release 1.2](runs/make-signoff-release12.rst) | [layout and sign-off](runs/square-layout.rst) |
| low-power version | `tc_slice_lp`, `tc_cluster_lp` | 1.3 | 4bd83f1 | [release 1.3](runs/make-signoff-release13.rst) | [baseline](runs/lp-baseline.rst), [layout](runs/lp-layout.rst), [sign-off](runs/lp-signoff.rst) |
| spare version | `tc_slice_spare`, `tc_cluster_spare` | 1.4 | 0aa913b | [release 1.4](runs/make-signoff-release14.rst) | [layout](runs/spare-layout.rst), [sign-off](runs/spare-signoff.rst) |
| metal-only change | `tc_slice_metal`, `tc_cluster_metal` | 1.4 | 0aa913b | [release 1.4](runs/make-signoff-release14.rst) | [layout](runs/metal-layout.rst), [sign-off](runs/spare-signoff.rst) |
| half-capacity derivative, eight fakeram7_128x64 a slice | `tc_slice_half`, `tc_cluster_half` | 1.5 not yet made | | | [slice layout and sign-off](runs/half-layout.rst), [cluster layout](runs/half-cluster-layout.rst) |

Commit d148f8e, after release 1.4, adds the spare flops' clock trace to the
floorplan check and bad inputs to the metal stage's checks, which ran on the
project's build. The half-capacity derivative's figures come from its layouts of
commit 46bed34 and their sign-off runs, which later commits record; it is
not released. Each version is
described in its section of the specification (`doc/specification.rst`),
and every run is in the table of [runs/README.rst](runs/README.rst).

Closed:
- the specification, interface, integration notes and design review table in `doc/`, and the two Murphi protocol models (`make model`, both pass)
- RTL of both levels, the reference model and both self-checking benches, with bound checks on every clock gate (`make sim`)
- the flow of both levels from synthesis to GDS, hand-off views of every version (`make handoff`), and `make signoff` within 15 threads
- the frozen outlines, `tc_slice` 92.016 x 176.580 um (16,248 um2) and `tc_cluster` 815.184 x 206.606 um (168,422 um2)
- the late change as a patch with its benches (review finding R6), an ECO on the routed frozen slice with 99.14% of instances in place, and the cluster with the changed slices on its frozen layout
- every signed-off version of the table above to GDS with its hand-off, SIGNOFF PASS in whole runs and in its release, and review rows S1 to S3, P1 to P5, L1 to L6 and M1 to M7
- the project's own checks on every version (scan through every chain, four-state, flat timing, clock arrivals, SLVT, floorplan and drop-in), each seen to fail on a bad input in `tests/cases/`
- the ECO's share check fails on a moved or turned SRAM (`make eco-share-bad`)
- the square's slice-view check and its hold classes of S3 (`make tc_cluster_square-hold-classes`)
- the low-power gates' checkers in every bench run (`make lp-sim`) and the proof of the low-power slice against the changed RTL
- the spare islands at both levels, placed FIXED after the first global placement (`flow/lib/spares.tcl`) and held by the floorplan check with each spare's master, place, distance and clock
- the read-sharing control's phased run and 11 of 11 hand mutants caught (`make metal-mutants`), the metal-only ECO stage on the routed spare slice (`make tc_slice_metal-eco`), and its routed netlist proved equal to the patched RTL
- the half-capacity derivative's function as `eco/half.patch` (`make half-src`): eight `fakeram7_128x64` banks, an eight-slot directory and the split of pairs that need more than eight bricks, with the protocol model's half-capacity part (`make model`), both benches with the split runs (`make half-sim`), 31 of 31 hand mutants caught (`make half-mutants`) and review rows H1 to H3
- the derivative's slice laid out on an outline derived from its first routed area at 53% and signed off in a whole run (SIGNOFF PASS), its cluster laid out as a 3.98:1 strip with every sign-off check passing in group runs, flat timing met (`make flat-half`), scan through every chain with the spare flops and four-state runs (`make half-checks`), each seen to fail on a bad input (`make half-bad`, `make tc_slice_half-check-bad`, `make half-cluster-spare-bad`)

Open:
- The spare and metal clusters' thinnest margin is setup at SS, +2.7 ps (+11.2 ps flat, +8.0 ps with the metal slice), on `l2_fill_data[63]` behind three hold cells; their release stays as signed off ([spare-signoff](runs/spare-signoff.rst)). The cause, read on the spare cluster's stages and final layout one corner at a time: the fill inputs' 0 ns minimum input delay counts from the reference register's early clock arrival while their registers capture on the late one, so the 5% derates over about 350 ps of insertion at FF, with no common-path credit on a port path, and the registers' place 14 ps after the mean arrival behind the fill broadcast's clock gate leave 75 ps of hold to find at FF at sign-off. The flow asked for 86 ps because it read the constraints, and so chose its reference register, before the clock wires were estimated (a register 6.7 ps early at FF), and repair added its 20 ps margin; two of the three cells would have passed sign-off with +20.5 ps of hold and +91.4 ps of setup.
- The metal-only change reroutes its 22 nets whole, so every routing mask above M1 changes (V1 to V4, M2 to M5), where the plan expected 12 to 15 nets ([metal-layout](runs/metal-layout.rst)).
- Sign-off's `[frozen]` layers item counts the via enclosures on M1 and cannot hold M1, so the metal slice's masks are read from the GDS ([metal-layout](runs/metal-layout.rst)).
- Sign-off's frozen check refuses a start equal to the final layout, so `make tc_cluster_metal-same` holds the metal cluster's top to the spare cluster's ([spare-signoff](runs/spare-signoff.rst)).
- The spare flops are in neither the RTL nor the synthesized netlist, so sign-off's equivalence checks leave them out ([spare-signoff](runs/spare-signoff.rst)).
- The port band above the slices has no spare island, and the distance bound counts the spine strip's rows alone (the specification's section on the spare version).
- The metal stage's cut bank is a setting that it does not choose again if the base changes, and the stage stops instead ([metal-layout](runs/metal-layout.rst)).
- The low-power saving rests on the SRAM model, which charges clock energy on every edge, and with a compiled SRAM the SRAM gates would save almost nothing ([lp-baseline](runs/lp-baseline.rst)).
- The SRAM gates' test enable is exercised by no check, since no scan chain runs through an SRAM (the specification's section on the low-power version).
- The low-power cluster's thinnest margin is hold at FF from `scan_in[49]` to a skid's scan flop, +1.0 ps at sign-off and +4.9 ps flat ([lp-signoff](runs/lp-signoff.rst)).
- The rebuilt low-power spine reads 13.71 mW, over the plan's 13.0 mW share, with the cluster 100 mW under its goal ([lp-signoff](runs/lp-signoff.rst)).
- The plan's levers other than gating (an LVT tree, power recovery in repair, leaves aimed at a slower slew) were measured on the slice and not taken ([lp-layout](runs/lp-layout.rst)).
- Sign-off's own bench counts five slice mutants as surviving in every version, of which `make sim`'s clock-gate checkers catch four and a proof shows one equivalent ([signoff-tc_slice-shrink](runs/signoff-tc_slice-shrink.rst)).
- The strip cluster's VSS rail reads 1.25% against 1.00% on VDD (1.38% and 1.11% in the grade, within 1.5%), traced to where sign-off feeds each slice's current against the M6 strap phase, and left as signed off ([signoff-tc_cluster-shrink](runs/signoff-tc_cluster-shrink.rst)).
- The square's rails read 1.08% on VDD and 1.04% on VSS, and a residual difference of up to 1.5 mV between the rails at a slice was not traced ([square-layout](runs/square-layout.rst)).
- Every slice port group's cluster share in the square exceeds the slice's 1.0 GHz budget (fill payload 650.4 ps against 300 ps), each path meets flat, and the budgets were not derived again (`doc/integration.rst`).
- The SRAM is a black box without layout in DRC and LVS, and its timing and power rest on a typical-only view, so those figures are estimates.
- Sign-off's `drc` runs on a drawn share of windows (36 of 180 a slice, 345 of 1,722 a cluster) and does not judge markers of rules that stock blocks break too, and after four more draws of release 1.0, two of the square and none of the other versions, windows remain unchecked ([release 1.0](runs/make-signoff-release.rst), [release 1.2](runs/make-signoff-release12.rst)).
- CI took 26 minutes 19 seconds beside a sign-off run, over its 20-minute aim, and its time without load is not measured ([release 1.4](runs/make-signoff-release14.rst)).
- Release 1.5 is not made: `make signoff` has not run with the derivative's fifteen configurations, nor `signoff run --release` on `tc_slice_half` and `tc_cluster_half`, so its time against the four-hour aim is not known.
- `tc_cluster_half` has no whole sign-off run with a verdict yet: every check passed in group runs on its final layout (`runs/half-cluster-layout.rst`), and its figures were recorded by a group run; `tc_slice_half` passed its whole run.
- CI took 36 minutes 56 seconds on a fresh clone with `CI_JOBS=10` beside a cluster's sign-off run, and its time without load, against the 20-minute aim, is not measured; the derivative's benches took 863 s of it at two threads.
- In the derivative's split test the range terms, and in its result stage the owned slots' mask by enabled positions, repeat what the address unit's in-range neighbour bricks and the dropped matches of the absent sample already give, so no mutant of them can be caught (`make half-mutants` drew none there).
- The derivative's slice is at 52.9% of its core outside the SRAMs, 8.6 um2 under 53%, so a later change of more than a few cells needs the outline derived again ([half-layout](runs/half-layout.rst)).
- The derivative slice's whole run listed four surviving mutants of sign-off's own draw (clock-gate enables, an inverted gated clock, the address unit's load term), not yet compared with the other versions' five or run against the bound checkers ([half-layout](runs/half-layout.rst)).
- 62 of the derivative cluster's L2 fill inputs keep a third, small hold cell that the repair stage's placement estimate asked for and the routed layout does not need ([half-cluster-layout](runs/half-cluster-layout.rst)).

## Targets and results

Each column comes from its release's `make signoff` and `--release` runs,
whose layouts equal those of the runs in the status table. Timing is at
sign-off's slow (SS, 0.63 V, 100 C) and fast corners with 5% derates, on
extracted parasitics. Flat timing (SS setup, FF hold), insertion delay and
skew come from `make flat` and each version's `make flat-*`. Power
is sign-off's at TT on the benches' workload run, with 1.2 mW for each SRAM.
The square reuses the changed slice as signed off, so its slice rows read as
in that column.

| target | specification | [frozen](runs/make-signoff-release.rst) | [with the late change](runs/make-signoff-release.rst) | [1.1 GHz grade](runs/make-signoff-release11.rst) | [square](runs/make-signoff-release12.rst) | [low-power](runs/make-signoff-release13.rst) | [spare](runs/make-signoff-release14.rst) | [metal](runs/make-signoff-release14.rst) | [half-capacity](runs/half-layout.rst), not released |
|---|---|---|---|---|---|---|---|---|---|
| slice setup, hold (ps) | met at 1.0 GHz, the grade 1.1 GHz | +74.9, +10.3 | +74.9, +9.7 | +20.7, +7.7 | changed slice | +78.1, +12.2 | +69.9, +8.9 | +69.8, +9.0 | +48.5, +9.9 |
| cluster setup, hold (ps) | met | +79.7, +9.1 | +61.8, +9.1 | +32.1, +10.9 | +75.9, +15.8 | +38.6, +1.0 | +2.7, +13.8 | +2.7, +11.2 | +60.4, +18.6 in group runs |
| flat setup, hold (ps) | met | +65.8, +9.7 | +62.4, +10.0 | +32.5, +12.1 | +41.2, +8.3 | +41.2, +4.9 | +11.2, +12.9 | +8.0, +11.9 | +38.0, +9.6 |
| insertion delay, skew (ps) | at most 600, 100 | 513.0, 58.9 | 544.0, 83.8 | 522.9, 73.8 | 468.0, 86.7 | 525.4, 61.1 | 515.0, 53.8 | 515.0, 53.8 | 480.2, 35.0 |
| hit latency (cycles) | at most 12 | 9 | 9 | 9 | 9 | 9 | 9 | 9 | 9 |
| footprints per cycle, merged and conflict | 2, at least 1 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 (1.000 merged with the control set) | 2.000, 1.000 |
| slice cells, placed (routed) | about 24,000 | 26,702 (29,443) | 30,260 routed | 27,690 (30,356) | changed slice | 26,889 (29,753) | 26,972 and 405 spares (30,165 and 405) | spare slice, 33 pins of 11 spares rewired | 21,015 and 330 spares (24,062 in all) |
| cluster cells, placed (routed) | about 204,000 | 225,478 (253,411) | 259,947 routed | 232,825 (260,428) | spine 10,153 (259,086) | spine 11,922 (255,783) | spine 11,735 and 225 spares (258,622 and 3,465) | spare cluster | spine 11,099 placed |
| SRAM macros | 64 | 64 | 64 | 64 | 64 | 64 | 64 | 64 | 64 of half the depth |
| partition utilization | 53% with the late change | 50.1% | 51.9% | 51.8% | changed slice | 51.8% | 52.5% | 52.5% | 52.9% |
| die area (um2) | 16,250 slice, 168,450 cluster, 165,000 square | 16,248, 168,422 | unchanged | unchanged | 157,576 | unchanged | unchanged | unchanged | 11,530, 124,866 (goals 13,500, 145,000) |
| instances in place after the ECO | at least 97% | | 99.14% | | | | | 100%, 22 nets rerouted | |
| channels between slices | at most 10 um | 9.936 um | unchanged | unchanged | 9.936 um, the middle channel too | unchanged | unchanged | unchanged | 9.774 um |
| SLVT share | at most 32% | 2.0% | 2.0% | 2.2% | 2.0% | 1.8% | 1.7% | 1.7% | 1.9% |
| static IR drop of 0.7 V, slice | 0.5% | 0.29% | 0.29% | 0.37% | changed slice | 0.21% | 0.25% VDD, 0.34% VSS | 0.25% VDD, 0.34% VSS | 0.32% |
| static IR drop, cluster VDD, VSS | 1.5% | 1.00%, 1.25% | 1.01%, 1.25% | 1.11%, 1.38% | 1.08%, 1.04% | 0.62%, 0.77% | 0.63%, 0.78% | 0.63%, 0.78% | 1.13%, 1.05% |
| power, slice and cluster (mW) | 38.0 and 317 for the low-power version | 40.97, 341.24 | 41.24, 343.36 | 45.48, 376.99 | changed slice, 340.63 | 25.41, 216.95 | 25.60, 217.91 | 25.60, 217.95 | 25.50, 218.3 |
| cluster aspect | about 4:1, the square about 1:1 | 815 x 207 um, 3.95:1 | unchanged | unchanged | 421 x 374 um, 1.13:1 | unchanged | unchanged | unchanged | 705 x 177 um, 3.98:1 |

Cell counts leave out fill, taps and decap. As placed is the placement
stage's layout, before the clock tree, repair and hold buffers. The planned
24,000 cells per slice were corrected to the placed slice at the smallest
accepted FIFO depth (8), since nothing was cut or padded
([slice-place-depth8](runs/slice-place-depth8.rst)). Sign-off's own counts of
the synthesized netlists are in the release records.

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
For the half-capacity derivative it runs the lock, design and bench checks of
both configurations, both of its benches with the low-power gates' checkers
(`make half-sim`), and its slice through placement with the floorplan check,
equivalence and early checks (`make tc_slice_half-ci`).
The steps run side by side within `CI_JOBS` threads (15 by default), each at
a fixed thread count and the layout stages at eight (`tests/ci.sh`, with the
scheduler in `tests/steps.sh`). It ends with a line `ci: N passed, M failed`.
`.ci/run` on a fresh clone of commit d148f8e, with an empty HOME and
`CI_JOBS=10`, passed all 26 steps in 26 minutes 19 seconds with a cluster's
sign-off run at three threads beside it
([release 1.4](runs/make-signoff-release14.rst)).

Other targets:

| target | what it does |
|---|---|
| `make sim`, `make model`, `make place` | both benches, the Murphi models (outside CI), both levels through placement |
| `make LEVEL-final`, `make LEVEL-STAGE` | one level to GDS, or one stage of it, for `tc_slice`, `tc_cluster` and the grade's, square's, low-power and spare levels (the ECO's levels to GDS only) |
| `make tc_slice_metal-eco`, `make tc_cluster_metal-final` | the metal-only change on the spare slice, and the metal cluster |
| `make tc_slice_half-final`, `make tc_cluster_half-final` | the half-capacity derivative's levels to GDS |
| `make eco-src`, `make lp-src`, `make metal-src`, `make half-src`, `make eco-sim`, `make lp-sim`, `make metal-sim`, `make half-sim` | the patched source copies and their benches |
| `make handoff` | the views of every version in `build/handoff` |
| `make checks`, `make eco-checks`, `make fast-checks`, `make square-checks`, `make lp-checks`, `make spare-checks`, `make metal-checks`, `make half-checks` | scan shift through every chain and the four-state runs of each version (`make checks` is `make scan fourstate`), with the drop-in check where the version has one |
| `make flat`, `make flat-eco`, `make flat-fast`, `make flat-square`, `make flat-lp`, `make flat-spare`, `make flat-metal`, `make flat-half` | flat timing, insertion delay, skew, SLVT share and the floorplan checks of both levels of each version |
| `make dropin`, `make square-slice-views`, `make tc_cluster_square-hold-classes`, `make tc_slice_lp-equiv-changed`, `make tc_slice_metal-check`, `make tc_slice_metal-equiv`, `make tc_cluster_metal-same`, `make metal-mutants`, `make half-mutants`, `make tc_cluster_half-hold-classes` | the checks of a single version |
| `make flat-budgets-eco`, `make flat-budgets-square` | the cluster's share of each slice port group |
| `make checks-bad`, `make flat-bad`, `make square-bad`, `make square-slice-views-bad`, `make lp-bad`, `make lp-sim-bad`, `make spare-bad`, `make metal-bad`, `make half-bad`, `make tc_slice_half-check-bad`, `make half-cluster-bad` | the same checks on bad inputs |
| `make signoff` | every level and version rebuilt from a clean checkout, the sign-off command on all fifteen configurations and the project's checks, within 15 threads (outside CI, `tests/make_signoff.sh`; 195 minutes for thirteen at release 1.4, not yet run with the derivative) |

## What it needs

The sign-off is the machine's installed `signoff` command, configured in
`signoff/`. The flow needs OpenROAD, Verilator, KLayout, Python 3.11 or
newer, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools. [tools/README.rst](tools/README.rst)
gives those tools' versions and which tool runs each step. `make model`
needs rumur, and the ECO's netlist comparison needs the z3 solver (Debian
package `z3`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, benches, behavioural models of the SRAM and clock gate |
| `model/murphi/` | protocol models |
| `constraints/` | SDC per level and mode |
| `eco/` | the patches of the later versions |
| `flow/` | layout scripts per level and the make includes |
| `tools/` | everything that names a particular tool |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and records |
| `tests/cases/` | inputs the project's own checks are seen to fail on |
