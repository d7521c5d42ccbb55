# Honeyberry-TC

Honeyberry-TC is the volume texture cache of one GPU cluster, in ASAP7 at
1.0 GHz. Eight texture units each send it two trilinear samples per cycle,
and for every sample it returns the eight surrounding 16-bit texels, their
8-bit weights and the sample's tag. Texels live in 8x8x8 bricks that each
unit's slice caches in a 16-entry directory and eight 256x64 SRAMs. A spine
merges the slices' misses, drives the single L2 request port and broadcasts
fills and configuration packets. The design is eight identical hardened
slices (`tc_slice`) under the top level (`tc_cluster`). The later versions
below are built from the same RTL with patches in `eco/` and layout steps of
their own.

<img src="doc/images/tc_cluster_route.png" width="400" alt="routed cluster">

The routed cluster, 815 x 207 um: eight slices under the north edge, the
spine strip along the south edge (run [cluster-route-shrink](runs/cluster-route-shrink.rst)).

## Status

Releases 1.0 to 1.4 are signed off, each by one `make signoff` on a fresh
clone of its commit (below), with an empty build folder and an empty HOME,
which gave SIGNOFF PASS for all its configurations with every project check
passing, and `signoff run --release` on its new configurations. Those commits
still build them. Release 1.5 is not made.

Since commit 332ed8b the RTL holds the slots of the request that waits at
the directory, so that frequent invalidations cannot starve it, and since
commit 4ad0c0b every 1.0 GHz slice has port budgets derived from the flat
paths of its clusters. Every level of all eight versions is laid out again
from them. One `make signoff` of all fifteen configurations on a fresh clone
of commit 433be0a ran for 152 minutes before this commit
(`runs/make-signoff-relayout.rst`). It gave SIGNOFF PASS for ten configurations (`tc_slice`, `tc_cluster`, `tc_slice_fast`, `tc_cluster_fast`, `tc_slice_lp`, `tc_cluster_lp`, `tc_slice_spare`, `tc_cluster_spare`, `tc_slice_metal` and, with `--release`, `tc_slice_half`), `tc_slice_eco` failed, `tc_cluster_metal` and `tc_cluster_half` had not ended, and the changed cluster and the square did not run. The changed slice's ECO on the
rebuilt frozen slice gave a netlist that sign-off proves wrong on 12 FIFO
head registers, so `tc_slice_eco` failed there and the changed cluster and
the square, which take it, did not run; commit 8bc0a2c mends its cause in the ECO's netlist
comparison, and the changed slice's whole run on the mended ECO then fails
only sign-off's clock slew check (60.641 ps at TT on 6 pins, over 60 ps). The figures of the targets table are those of the
releases in the status table, on their own commits' layouts; the new
layouts' figures are in `runs/make-signoff-relayout.rst`.

| version | configurations | signed off in release, commit | new layout, commit 433be0a | records |
|---|---|---|---|---|
| frozen design (clamp-to-edge) | `tc_slice`, `tc_cluster` | 1.0, b1acf37 | see below | [release 1.0](runs/make-signoff-release.rst), [slice](runs/slice-route-shrink.rst), [cluster](runs/cluster-route-shrink.rst) |
| late change as an ECO (clamp-to-border) | `tc_slice_eco`, `tc_cluster_eco` | 1.0, b1acf37 | see below | [ECO](runs/slice-eco-first.rst), [sign-off](runs/signoff-eco.rst), [ECO on the new frozen slice](runs/relayout-mend.rst) |
| 1.1 GHz grade of the changed design | `tc_slice_fast`, `tc_cluster_fast` | 1.1, 3345e31 | see below | [release 1.1](runs/make-signoff-release11.rst), [layout](runs/fast-layout.rst), [sign-off](runs/fast-signoff.rst) |
| square cluster, two rows of four | `tc_cluster_square` | 1.2, 59c8bb7 | see below | [release 1.2](runs/make-signoff-release12.rst), [layout and sign-off](runs/square-layout.rst) |
| low-power version | `tc_slice_lp`, `tc_cluster_lp` | 1.3, 4bd83f1 | see below | [release 1.3](runs/make-signoff-release13.rst), [layout](runs/lp-layout.rst), [sign-off](runs/lp-signoff.rst) |
| spare version | `tc_slice_spare`, `tc_cluster_spare` | 1.4, 0aa913b | see below | [release 1.4](runs/make-signoff-release14.rst), [layout](runs/spare-layout.rst), [sign-off](runs/spare-signoff.rst) |
| read-sharing control (metal version) | `tc_slice_metal`, `tc_cluster_metal` | 1.4, 0aa913b, metal-only | laid out afresh, see below | [metal-only change](runs/metal-layout.rst), [new layout](runs/relayout-mend.rst) |
| half-capacity derivative, eight fakeram7_128x64 a slice | `tc_slice_half`, `tc_cluster_half` | not released | see below | [slice](runs/half-layout.rst), [cluster](runs/half-cluster-layout.rst) |

The records of the new layouts: [the waiting request's starvation and the hold](runs/directory-wait.rst),
[the derived budgets](runs/budgets-1ghz.rst), [the layouts made again](runs/relayout-mend.rst)
and [their make signoff](runs/make-signoff-relayout.rst). Each version is
described in its section of the specification (`doc/specification.rst`),
and every run is in the table of [runs/README.rst](runs/README.rst).

Closed:
- the specification, interface, integration notes and design review table in `doc/`, and the two Murphi protocol models (`make model`; both pass, one rule's mutant no longer fails, below)
- RTL of both levels, the reference model and both self-checking benches, with bound checks on every clock gate (`make sim`)
- the flow of both levels from synthesis to GDS, hand-off views of every version (`make handoff`), and `make signoff` of all fifteen configurations within 15 threads
- the frozen outlines, `tc_slice` 92.016 x 176.580 um (16,248 um2) and `tc_cluster` 815.184 x 206.606 um (168,422 um2)
- the late change as a patch with its benches (review finding R6), an ECO on the routed frozen slice (99.14% of instances in place at release 1.0, 99.15% on the rebuilt frozen slice), and the cluster with the changed slices on its frozen layout
- every released version of the table above to GDS with its hand-off, SIGNOFF PASS in whole runs and in its release at its commit, and review rows S1 to S3, P1 to P5, L1 to L6, M1 to M7 and H1 to H3
- the request that waits at the directory holds its slots, so frequent invalidations cannot starve it: the cluster's wait run (`make metal-sim`, `make half-sim`) passes, and fails on the old directory (`make wait-bad`) ([directory-wait](runs/directory-wait.rst))
- the 1.0 GHz slices' port budgets derived from the flat paths of the clusters that each goes into, in their constraints, sign-off configurations and hand-off, with every slice's port buffers kept and bare ports buffered ([budgets-1ghz](runs/budgets-1ghz.rst), [relayout-mend](runs/relayout-mend.rst))
- insertion delay and skew of every version on sign-off's parasitics at SS and FF, the flat clock check's default, with the flow's figures beside them for the timing views (`make flat-clock-flow`)
- the project's own checks on every version (scan through every chain, four-state, flat timing, clock arrivals, SLVT, floorplan and drop-in), each seen to fail on a bad input in `tests/cases/`
- the ECO's share check fails on a moved or turned SRAM (`make eco-share-bad`), and its netlist comparison takes a frozen net only where the routed slice still computes it ([relayout-mend](runs/relayout-mend.rst))
- the square's slice-view check and its hold classes of S3 (`make tc_cluster_square-hold-classes`)
- the low-power gates' checkers in every bench run (`make lp-sim`) and the proof of the low-power slice against the changed RTL
- the spare islands at both levels, placed FIXED after the first global placement (`flow/lib/spares.tcl`) and held by the floorplan check with each spare's master, place, distance and clock
- the read-sharing control's phased run and 11 of 11 hand mutants caught (`make metal-mutants`), its version laid out afresh with the spare version's islands at both levels
- the half-capacity derivative's function as `eco/half.patch` (`make half-src`): eight `fakeram7_128x64` banks, an eight-slot directory and the split of pairs that need more than eight bricks, with the protocol model's half-capacity part (`make model`), both benches with the split runs (`make half-sim`), hand mutants caught (`make half-mutants`) and review rows H1 to H3
- the derivative's slice on an outline derived from its first routed area at 53%, its cluster as a 3.98:1 strip, with flat timing, scan through every chain with the spare flops and four-state runs (`make half-checks`), each seen to fail on a bad input (`make half-bad`, `make tc_slice_half-check-bad`, `make half-cluster-spare-bad`), and its figures recorded for its release runs (commit 04be69d)

Open:
- The cluster's timing views, whose clock latency the integration notes tell the chip to balance against, are written on the flow's parasitics; on the new frozen layouts sign-off's parasitics give an insertion delay 33.0 ps later at SS and 45.5 ps later at FF (557.8 against 524.8 ps and 394.6 against 349.1 ps), which `doc/integration.rst` states.
- The metal version is no longer a metal-only change: a metal-only change is drawn for one base netlist, and the stage (`flow/metal_layout.mk`, at commit bd5ac37) stopped on the rebuilt spare slice's gates, so the version is laid out afresh ([relayout-mend](runs/relayout-mend.rst)).
- After the hold, a stale entry with a count of 0 and no hold is always filled, so the entry's retire terms for an unsent miss and for the fill decide nothing and no mutant of them can be caught; the Murphi model's `VALID_AFTER_WRITE` mutant no longer fails for the same reason, and `make model` reports it as a miss ([directory-wait](runs/directory-wait.rst)).
- The wait run's length (50,000 and 80,000 cycles) rests on 100 seeds of each tree in which the old directory failed, not on a bound, and sign-off's own bench does not run it ([directory-wait](runs/directory-wait.rst)).
- CI passed 30 of 30 steps in 1,984 s on a fresh clone of the earlier schedule, over its 20-minute aim; the new order (`tests/ci.sh`) replays the measured step times in about 1,530 s, and its own time without load is not measured. The steps' thread counts sum to about 24 minutes of the 15 threads, so the aim needs less work, not only another order.
- The spare flops are in neither the RTL nor the synthesized netlist, so sign-off's equivalence checks leave them out ([spare-signoff](runs/spare-signoff.rst)).
- The port band above the slices has no spare island, and the distance bound counts the spine strip's rows alone (the specification's section on the spare version).
- The low-power saving rests on the SRAM model, which charges clock energy on every edge, and with a compiled SRAM the SRAM gates would save almost nothing ([lp-baseline](runs/lp-baseline.rst)).
- The SRAM gates' test enable is exercised by no check, since no scan chain runs through an SRAM (the specification's section on the low-power version).
- The plan's levers other than gating (an LVT tree, power recovery in repair, leaves aimed at a slower slew) were measured on the slice and not taken ([lp-layout](runs/lp-layout.rst)).
- Sign-off's own bench counts 4 of its 30 slice mutants and 3 of its 20 control mutants as surviving in the new layouts' slice runs ([make-signoff-relayout](runs/make-signoff-relayout.rst)); at releases 1.0 to 1.4 `make sim`'s clock-gate checkers caught four of its five and a proof showed one equivalent ([signoff-tc_slice-shrink](runs/signoff-tc_slice-shrink.rst)).
- The SRAM is a black box without layout in DRC and LVS, and its timing and power rest on a typical-only view, so those figures are estimates.
- Sign-off's `drc` runs on a drawn share of windows (36 of 180 a slice, 345 of 1,722 a cluster) and does not judge markers of rules that stock blocks break too, so windows remain unchecked.
- In the derivative's split test the range terms, and in its result stage the owned slots' mask by enabled positions, repeat what the address unit's in-range neighbour bricks and the dropped matches of the absent sample already give, so no mutant of them can be caught.
- The derivative's slice is at 52.8% of its core outside the SRAMs (4,311.4 of 8,158.2 um2 of the scratch build of the release's sources), 12 um2 under 53%, so a later change of more than a few cells needs the outline derived again.
- Release 1.5 is not made, and the derivative is not released. The `make signoff` of commit 433be0a was stopped when the session ended, after 152 minutes, with SIGNOFF PASS for ten configurations (`tc_slice`, `tc_cluster`, `tc_slice_fast`, `tc_cluster_fast`, `tc_slice_lp`, `tc_cluster_lp`, `tc_slice_spare`, `tc_cluster_spare`, `tc_slice_metal` and, with `--release`, `tc_slice_half`), `tc_slice_eco` failed, `tc_cluster_metal` and `tc_cluster_half` had not ended, and the changed cluster and the square did not run ([make-signoff-relayout](runs/make-signoff-relayout.rst)).
- The changed slice is not signed off on the rebuilt frozen slice. With the ECO's netlist comparison mended (commit 8bc0a2c) its netlist is proved equal and 28 of 29 checks pass in a whole run, but its new border registers' clock leaf reaches 60.641 ps of slew at TT on 6 pins, over 60 ps, so the changed cluster and the square, which take it, have no run on the new layouts ([relayout-mend](runs/relayout-mend.rst)).
- At release 1.4 the spare and metal clusters' thinnest margin was setup at SS, +2.7 ps, on `l2_fill_data[63]` behind three hold cells, and at release 1.3 the low-power cluster's was hold at FF, +1.0 ps, from `scan_in[49]` to a skid's scan flop; the cause of the first is in [spare-signoff](runs/spare-signoff.rst), and the new layouts' margins are in [make-signoff-relayout](runs/make-signoff-relayout.rst).
- The strip cluster's VSS rail read 1.25% against 1.00% on VDD at release 1.0 (1.38% and 1.11% in the grade, within 1.5%), traced to where sign-off feeds each slice's current against the M6 strap phase ([signoff-tc_cluster-shrink](runs/signoff-tc_cluster-shrink.rst)).
- The rebuilt low-power spine read 13.71 mW at release 1.3, over the plan's 13.0 mW share, with the cluster 100 mW under its goal ([lp-signoff](runs/lp-signoff.rst)).
- 62 of the derivative cluster's L2 fill inputs kept a third, small hold cell on its layout of commit 46bed34, which the routed layout did not need; the new layout was not read for it ([half-cluster-layout](runs/half-cluster-layout.rst)).

## Targets and results

Each column comes from its release's `make signoff` and `--release` runs,
whose layouts equal those of the runs in the status table, at the release's
commit; the derivative's column comes from its layouts of commit 46bed34.
The layouts of later commits, with the directory's hold and the derived
budgets, have their figures in `runs/make-signoff-relayout.rst`. Timing is at
sign-off's slow (SS, 0.63 V, 100 C) and fast corners with 5% derates, on
extracted parasitics. Flat timing (SS setup, FF hold), insertion delay and
skew come from `make flat` and each version's `make flat-*`, at those
releases on the flow's parasitics; the flat clock check reads sign-off's
since commit 8fb7eef. Power
is sign-off's at TT on the benches' workload run, with 1.2 mW for each SRAM.
The square reuses the changed slice as signed off, so its slice rows read as
in that column.

| target | specification | [frozen](runs/make-signoff-release.rst) | [with the late change](runs/make-signoff-release.rst) | [1.1 GHz grade](runs/make-signoff-release11.rst) | [square](runs/make-signoff-release12.rst) | [low-power](runs/make-signoff-release13.rst) | [spare](runs/make-signoff-release14.rst) | [metal](runs/make-signoff-release14.rst) | [half-capacity](runs/half-layout.rst), commit 46bed34, not released |
|---|---|---|---|---|---|---|---|---|---|
| slice setup, hold (ps) | met at 1.0 GHz, the grade 1.1 GHz | +74.9, +10.3 | +74.9, +9.7 | +20.7, +7.7 | changed slice | +78.1, +12.2 | +69.9, +8.9 | +69.8, +9.0 | +48.5, +9.9 |
| cluster setup, hold (ps) | met | +79.7, +9.1 | +61.8, +9.1 | +32.1, +10.9 | +75.9, +15.8 | +38.6, +1.0 | +2.7, +13.8 | +2.7, +11.2 | +60.4, +18.6 in group runs |
| flat setup, hold (ps) | met | +65.8, +9.7 | +62.4, +10.0 | +32.5, +12.1 | +41.2, +8.3 | +41.2, +4.9 | +11.2, +12.9 | +8.0, +11.9 | +38.0, +9.6 |
| insertion delay, skew (ps) | at most 600, 100 | 513.0, 58.9 | 544.0, 83.8 | 522.9, 73.8 | 468.0, 86.7 | 525.4, 61.1 | 515.0, 53.8 | 515.0, 53.8 | 480.2, 35.0 |
| hit on `ret_valid`, edges after acceptance (the benches' `hit_latency_cycles`) | at most 12 | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) |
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

### The new layouts

Sign-off runs of the `make signoff` of commit 433be0a
([make-signoff-relayout](runs/make-signoff-relayout.rst)), and the flat clock
check on both levels' sign-off parasitics, with the flow's in brackets, which
the timing views are written on:

| version | slice | cluster | insertion delay, skew at SS (ps) | at FF (ps) |
|---|---|---|---|---|
| frozen | PASS, +80.2 / +6.2 ps, 41.04 mW | PASS, +60.7 / +17.4 ps, 341.37 mW | 557.8, 50.8 (524.8, 48.5) | 394.6, 38.7 (349.1, 37.2) |
| with the late change | FAIL (gatesim, equiv, rtl, power, ir) | not run (needs a failed step) |  |  |
| 1.1 GHz grade | PASS, +17.8 / +9.2 ps, 45.53 mW | PASS, +26.3 / +12.0 ps, 376.97 mW | 550.9, 43.8 (518.7, 44.1) | 390.2, 33.0 (346.2, 34.1) |
| square | the changed slice | not run (needs a failed step) |  |  |
| low-power | PASS, +59.7 / +12.2 ps, 25.33 mW | PASS, +63.0 / +4.3 ps, 215.30 mW | 562.4, 65.6 (526.5, 63.3) | 396.0, 44.6 (348.4, 43.0) |
| spare | PASS, +50.3 / +9.8 ps, 25.46 mW | PASS, +84.4 / +3.3 ps, 216.37 mW | 540.4, 48.3 (507.9, 46.3) | 384.7, 35.4 (339.7, 34.2) |
| metal | PASS, +45.3 / +12.5 ps, 25.40 mW | not ended before the stop |  |  |
| half-capacity | PASS, +66.5 / +9.2 ps, 25.55 mW | not ended before the stop | 502.9, 34.8 (479.2, 35.5) | 352.0, 21.9 (318.3, 23.0) |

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
`.ci/run` with an empty HOME and nothing else of weight beside it, on a
fresh clone of the sources between commits bd5ac37 and 332ed8b (with the
hold and the derived budgets, before the wait run), passed all 30 steps in
1,984 s in the earlier order of the steps
([make-signoff-relayout](runs/make-signoff-relayout.rst)).

Other targets:

| target | what it does |
|---|---|
| `make sim`, `make model`, `make place` | both benches, the Murphi models (outside CI), both levels through placement |
| `make LEVEL-final`, `make LEVEL-STAGE` | one level to GDS, or one stage of it, for `tc_slice`, `tc_cluster` and the grade's, square's, low-power, spare and metal levels (the ECO's levels to GDS only) |
| `make tc_slice_half-final`, `make tc_cluster_half-final` | the half-capacity derivative's levels to GDS |
| `make eco-src`, `make lp-src`, `make metal-src`, `make half-src`, `make eco-sim`, `make lp-sim`, `make metal-sim`, `make half-sim` | the patched source copies and their benches |
| `make handoff` | the views of every version in `build/handoff` |
| `make checks`, `make eco-checks`, `make fast-checks`, `make square-checks`, `make lp-checks`, `make spare-checks`, `make metal-checks`, `make half-checks` | scan shift through every chain and the four-state runs of each version (`make checks` is `make scan fourstate`), with the drop-in check where the version has one |
| `make flat`, `make flat-eco`, `make flat-fast`, `make flat-square`, `make flat-lp`, `make flat-spare`, `make flat-metal`, `make flat-half` | flat timing, insertion delay, skew, SLVT share and the floorplan checks of both levels of each version |
| `make dropin`, `make square-slice-views`, `make tc_cluster_square-hold-classes`, `make tc_slice_lp-equiv-changed`, `make tc_slice_metal-check`, `make tc_slice_metal-equiv`, `make metal-mutants`, `make half-mutants`, `make tc_cluster_half-hold-classes` | the checks of a single version |
| `make flat-budgets`, `make flat-budgets-eco`, `make flat-budgets-square`, `make flat-VERSION FLAT_GOALS=flat-budgets` | the cluster's share of each slice port group |
| `make flat-clock-flow`, `make flat-VERSION FLAT_GOALS=flat-clock-flow` | insertion delay and skew on the flow's parasitics, beside sign-off's |
| `make checks-bad`, `make flat-bad`, `make square-bad`, `make square-slice-views-bad`, `make lp-bad`, `make lp-sim-bad`, `make spare-bad`, `make metal-bad`, `make half-bad`, `make tc_slice_half-check-bad`, `make half-cluster-bad`, `make wait-bad` | the same checks on bad inputs |
| `make signoff` | every level and version rebuilt from a clean checkout, the sign-off command on all fifteen configurations and the project's checks, within 15 threads (outside CI, `tests/make_signoff.sh`; 195 minutes for thirteen at release 1.4; the fifteen of commit 433be0a did not end within the session). A release sets `SIGNOFF_FLAGS=--record` and names its new configurations in `SIGNOFF_RELEASE`, which then run with `--release` |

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
