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

The routed cluster of commit af69740, 815 x 207 um: eight slices under the
north edge, the spine strip along the south edge
([make-signoff-af69740](runs/make-signoff-af69740.rst)).

## Status

Releases 1.0 to 1.4 are signed off, each by one `make signoff` on a fresh
clone of its commit, with an empty build folder and an empty HOME, which gave
SIGNOFF PASS for all its configurations with every project check passing,
and `signoff run --release` on its new configurations. Their records stay
in `runs/`. Since release 1.4 the directory holds the slots of the request
that waits for them, every 1.0 GHz slice has port budgets derived from its
clusters' flat paths, and every level was laid out again.

Release 1.5 is not made. One `make signoff` of all fifteen configurations on
a fresh clone of commit af69740 gave SIGNOFF PASS for fourteen, and every
project check that could run passed, but the metal cluster missed setup at
SS by 3.5 ps on nine L2 fill inputs. Commit 85da069 mends the metal
cluster's layout, and its whole run then passes (+56.2 ps setup at SS, +16.0 ps hold at FF). `signoff run
--release` passed on `tc_slice_half` and `tc_cluster_half` at commit
af69740 ([make-signoff-af69740](runs/make-signoff-af69740.rst)). Release 1.5
needs one more `make signoff`, of commit 85da069 or later.

| version | configurations | released, commit | current layout (commit af69740) | records |
|---|---|---|---|---|
| frozen design (clamp-to-edge) | `tc_slice`, `tc_cluster` | 1.0 b1acf37 | PASS | [release 1.0](runs/make-signoff-release.rst), [slice](runs/slice-route-shrink.rst), [cluster](runs/cluster-route-shrink.rst) |
| late change as an ECO (clamp-to-border) | `tc_slice_eco`, `tc_cluster_eco` | 1.0 b1acf37 | PASS | [ECO](runs/slice-eco-first.rst), [sign-off](runs/signoff-eco.rst), [ECO on the new frozen slice](runs/relayout-mend.rst) |
| 1.1 GHz grade of the changed design | `tc_slice_fast`, `tc_cluster_fast` | 1.1 3345e31 | PASS | [release 1.1](runs/make-signoff-release11.rst), [layout](runs/fast-layout.rst), [sign-off](runs/fast-signoff.rst) |
| square cluster, two rows of four | `tc_cluster_square` | 1.2 59c8bb7 | PASS | [release 1.2](runs/make-signoff-release12.rst), [layout and sign-off](runs/square-layout.rst) |
| low-power version | `tc_slice_lp`, `tc_cluster_lp` | 1.3 4bd83f1 | PASS | [release 1.3](runs/make-signoff-release13.rst), [layout](runs/lp-layout.rst), [sign-off](runs/lp-signoff.rst) |
| spare version | `tc_slice_spare`, `tc_cluster_spare` | 1.4 0aa913b | PASS | [release 1.4](runs/make-signoff-release14.rst), [layout](runs/spare-layout.rst), [sign-off](runs/spare-signoff.rst) |
| read-sharing control (metal version) | `tc_slice_metal`, `tc_cluster_metal` | 1.4 0aa913b, metal-only | slice PASS; cluster FAIL, PASS on commit 85da069 | [metal-only change](runs/metal-layout.rst), [new layout](runs/relayout-mend.rst) |
| half-capacity derivative, eight fakeram7_128x64 a slice | `tc_slice_half`, `tc_cluster_half` | not released | PASS, `--release` PASS | [slice](runs/half-layout.rst), [cluster](runs/half-cluster-layout.rst) |

Since release 1.4: [the waiting request's starvation and the hold](runs/directory-wait.rst),
[the derived budgets](runs/budgets-1ghz.rst), [the layouts made again](runs/relayout-mend.rst),
[the proofs of the directory's surviving mutants](runs/directory-proofs.rst) and
[the make signoff of commit af69740](runs/make-signoff-af69740.rst). Each version is described in
its section of the specification (`doc/specification.rst`), and every run is
in the table of [runs/README.rst](runs/README.rst).

Closed:
- the specification, interface, integration notes and design review table in `doc/`, and the two Murphi protocol models (`make model`, with one listed miss below)
- RTL of both levels, the reference model and both self-checking benches, with bound checks on every clock gate (`make sim`)
- the flow of both levels from synthesis to GDS, hand-off views of every version (`make handoff`), and `make signoff` of all fifteen configurations within 15 threads
- the frozen outlines, `tc_slice` 92.016 x 176.580 um (16,248 um2) and `tc_cluster` 815.184 x 206.606 um (168,422 um2)
- the late change as a patch with its benches (review finding R6), an ECO on the routed frozen slice that keeps 99.15% of its instances in place, and the cluster with the changed slices on its frozen layout
- every version of the table above to GDS with its hand-off, SIGNOFF PASS in its release at its commit and on the current layouts (the metal cluster on commit 85da069), and review rows S1 to S3, P1 to P5, L1 to L6, M1 to M7 and H1 to H3
- the request that waits at the directory holds its slots, so frequent invalidations cannot starve it: the cluster's wait run (`make metal-sim`, `make half-sim`) passes, and fails on the old directory (`make wait-bad`) ([directory-wait](runs/directory-wait.rst))
- the 1.0 GHz slices' port budgets derived from the flat paths of the clusters that each goes into, in their constraints, sign-off configurations and hand-off ([budgets-1ghz](runs/budgets-1ghz.rst))
- insertion delay and skew of every version on sign-off's parasitics at SS and FF, the flat clock check's default, with the flow's figures beside them for the timing views (`make flat-clock-flow`)
- the project's own checks on every version (scan through every chain, four-state, flat timing, clock arrivals, SLVT, floorplan and drop-in), each seen to fail on a bad input in `tests/cases/`
- the three directory mutants that sign-off's mutant check leaves alive are proved equivalent in the slice by induction (`make proofs`, each proof seen to fail in `make proofs-bad`) ([directory-proofs](runs/directory-proofs.rst))
- the ECO's share check fails on a moved or turned SRAM (`make eco-share-bad`); its netlist comparison takes a frozen net only where the routed slice still computes it, and a clock leaf that it loads past the frozen tree's largest leaf gets a stronger buffer ([relayout-mend](runs/relayout-mend.rst))
- the square's slice-view check and its hold classes of S3 (`make tc_cluster_square-hold-classes`)
- the low-power gates' checkers in every bench run (`make lp-sim`) and the proof of the low-power slice against the changed RTL
- the spare islands at both levels, placed FIXED after the first global placement (`flow/lib/spares.tcl`) and held by the floorplan check with each spare's master, place, distance and clock
- the read-sharing control's phased run and 11 of 11 hand mutants caught (`make metal-mutants`)
- the half-capacity derivative's function as `eco/half.patch` (`make half-src`): eight `fakeram7_128x64` banks, an eight-slot directory and the split of pairs that need more than eight bricks, with the protocol model's half-capacity part (`make model`), both benches with the split runs (`make half-sim`), hand mutants caught (`make half-mutants`), its checks and their bad inputs (`make half-checks`, `make half-bad`, `make tc_slice_half-check-bad`, `make half-cluster-spare-bad`)
- CI on a clean checkout, within its 20-minute aim: the landing of commit 6596cce ran `.ci/run` in 921 s

Open:
- Release 1.5 is not made: in the `make signoff` of commit af69740 the metal cluster failed sign-off's setup at SS (-3.5 ps on `l2_fill_data[108]`, nine endpoints), and no `make signoff` of commit 85da069, which mends it, has run ([make-signoff-af69740](runs/make-signoff-af69740.rst)). The derivative is not released for that reason alone.
- `make signoff` of the fifteen took 294 minutes at commit af69740, over the four hours aimed at, with other runs beside it; the derivative's checks, whose 27 hand mutants run two at a time, were the last step and took 105 minutes ([make-signoff-af69740](runs/make-signoff-af69740.rst)).
- The metal cluster's figures below come from its whole run and `make flat-metal` on commit 85da069 in a scratch clone whose metal slice equals the run's, not from a `make signoff`.
- The spare cluster keeps the settings on which the metal cluster's L2 fill inputs took four hold cells each, because the port budgets' reference register is chosen on a tree without wire delays and each leaf's spine registers are balanced only within 30 ps ([make-signoff-af69740](runs/make-signoff-af69740.rst), [spare-signoff](runs/spare-signoff.rst)); its own layout met setup with +84.4 ps, so it was not laid out again.
- The cluster's timing views, whose clock latency the integration notes tell the chip to balance against, are written on the flow's parasitics; sign-off's parasitics give the frozen cluster an insertion delay 33.0 ps later at SS and 45.5 ps later at FF (557.8 against 524.8 ps and 394.6 against 349.1 ps), which `doc/integration.rst` states.
- The thinnest margins are hold at FF on port paths, +3.3 ps in the spare cluster, +4.3 ps in the low-power cluster and +6.2 ps in the frozen slice, each from a port to the first register behind it, and +4.4 ps of flat hold in the spare version; their causes were not traced further ([make-signoff-af69740](runs/make-signoff-af69740.rst)).
- The metal version is no longer a metal-only change: a metal-only change is drawn for one base netlist, and the stage (`flow/metal_layout.mk`, at commit bd5ac37) stopped on the rebuilt spare slice's gates, so the version is laid out afresh ([relayout-mend](runs/relayout-mend.rst)).
- After the hold, the entry's retire terms for an unsent miss and for the fill decide nothing (proved in [directory-proofs](runs/directory-proofs.rst)), so no mutant of them can be caught: `make bench-bad` ends on its cluster case, which is such an input, as a listed miss, and the Murphi model's `VALID_AFTER_WRITE` mutant no longer fails, which `make model` reports as a miss ([directory-wait](runs/directory-wait.rst)).
- The directory's induction proofs hold at the slice's FIFO depth of 8, outside scan shift and from the first reset on; the miter has not been seen to fail from reset, and the slice's covers reach no release or retire within their 26 steps ([directory-proofs](runs/directory-proofs.rst)).
- Sign-off's own bench counts 4 of its 30 slice mutants and 3 of its 20 control mutants as surviving. The directory's three are proved equivalent. The four clock-gate mutants were caught by `make sim`'s clock-gate checkers, which sign-off's bench does not run, at release 1.0; on the current RTL `make bench-bad` shows two of them caught (the open bank gate and the idle address stage), and the other two were not run again ([signoff-tc_slice-shrink](runs/signoff-tc_slice-shrink.rst), [directory-proofs](runs/directory-proofs.rst)).
- The wait run's length (50,000 and 80,000 cycles) rests on 100 seeds of each tree in which the old directory failed, not on a bound, and sign-off's own bench does not run it ([directory-wait](runs/directory-wait.rst)).
- The spare flops are in neither the RTL nor the synthesized netlist, so sign-off's equivalence checks leave them out ([spare-signoff](runs/spare-signoff.rst)).
- The port band above the slices has no spare island, and the distance bound counts the spine strip's rows alone (the specification's section on the spare version).
- The low-power saving rests on the SRAM model, which charges clock energy on every edge, and with a compiled SRAM the SRAM gates would save almost nothing ([lp-baseline](runs/lp-baseline.rst)).
- The SRAM gates' test enable is exercised by no check, since no scan chain runs through an SRAM (the specification's section on the low-power version).
- The plan's levers other than gating (an LVT tree, power recovery in repair, leaves aimed at a slower slew) were measured on the slice and not taken ([lp-layout](runs/lp-layout.rst)).
- The SRAM is a black box without layout in DRC and LVS, and its timing and power rest on a typical-only view, so those figures are estimates.
- Sign-off's `drc` runs on a drawn share of windows (36 of 180 a slice, 345 of 1,722 a cluster) and does not judge markers of rules that stock blocks break too, so windows remain unchecked.
- In the derivative's split test the range terms, and in its result stage the owned slots' mask by enabled positions, repeat what the address unit's in-range neighbour bricks and the dropped matches of the absent sample already give, so no mutant of them can be caught.
- The derivative's slice is at 52.8% of its core outside the SRAMs (4,311.4 of 8,158.2 um2), 12 um2 under 53%, so a later change of more than a few cells needs the outline derived again.
- The strip cluster's VSS rail read 1.25% against 1.00% on VDD at release 1.0, traced to where sign-off feeds each slice's current against the M6 strap phase ([signoff-tc_cluster-shrink](runs/signoff-tc_cluster-shrink.rst)); the frozen cluster's worst rail reads 1.25% on the current layout too.
- The rebuilt low-power spine read 13.71 mW at release 1.3, over the plan's 13.0 mW share, with the cluster 100 mW under its goal ([lp-signoff](runs/lp-signoff.rst)).
- 62 of the derivative cluster's L2 fill inputs kept a third, small hold cell on its layout of commit 46bed34, which the routed layout did not need; the current layout was not read for it ([half-cluster-layout](runs/half-cluster-layout.rst)).

## Targets and results

The `make signoff` of commit af69740 and its `--release` runs
([make-signoff-af69740](runs/make-signoff-af69740.rst)), but for the metal
cluster, whose figures come from its whole run and `make flat-metal` on
commit 85da069. Timing is at sign-off's slow (SS, 0.63 V, 100 C) and fast
corners with 5% derates, on extracted parasitics. Flat timing (SS setup, FF
hold) comes from each version's `make flat*`, and insertion delay and skew
from its flat clock check on both levels' sign-off parasitics, with the
flow's, on which the timing views are written, in brackets. Power is
sign-off's at TT on the benches' workload run, with 1.2 mW for each SRAM.
The square takes the changed slice, so its slice rows read as in that
column. The released figures of releases 1.0 to 1.4 are in their records.

| target | specification | frozen | with the late change | 1.1 GHz grade | square | low-power | spare | metal (cluster: commit 85da069) | half-capacity |
|---|---|---|---|---|---|---|---|---|---|
| slice setup, hold (ps) | met at 1.0 GHz, the grade 1.1 GHz | +80.2, +6.2 | +68.1, +8.0 | +17.8, +9.2 | changed slice | +59.7, +12.2 | +50.3, +9.8 | +45.3, +12.5 | +66.5, +9.2 |
| cluster setup, hold (ps) | met | +60.7, +17.4 | +60.7, +17.4 | +26.3, +12.0 | +68.5, +17.2 | +63.0, +4.3 | +84.4, +3.3 | +56.2, +16.0 (-3.5, +3.4 at af69740) | +67.5, +13.3 |
| flat setup, hold (ps) | met | +64.8, +12.8 | +56.9, +11.1 | +30.4, +8.4 | +56.9, +11.1 | +63.9, +9.1 | +47.6, +4.4 | +49.0, +12.6 | +50.6, +9.9 |
| insertion delay, skew at SS (ps) | at most 600, 100 | 557.8, 50.8 (524.8, 48.5) | 581.0, 68.5 (550.5, 68.8) | 550.9, 43.8 (518.7, 44.1) | 478.0, 77.8 (463.8, 80.0) | 562.4, 65.6 (526.5, 63.3) | 540.4, 48.3 (507.9, 46.3) | 556.1, 49.2 (525.0, 49.8) | 502.9, 34.8 (479.2, 35.5) |
| insertion delay, skew at FF (ps) | | 394.6, 38.7 (349.1, 37.2) | 412.5, 53.2 (368.6, 53.2) | 390.2, 33.0 (346.2, 34.1) | 326.6, 51.0 (303.5, 51.0) | 396.0, 44.6 (348.4, 43.0) | 384.7, 35.4 (339.7, 34.2) | 390.6, 35.2 (346.5, 35.0) | 352.0, 21.9 (318.3, 23.0) |
| hit on `ret_valid`, edges after acceptance (the benches' `hit_latency_cycles`) | at most 12 | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) | 8 (9) |
| footprints per cycle, merged and conflict | 2, at least 1 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 | 2.000, 1.000 (1.000 merged with the control set) | 2.000, 1.000 |
| slice cells, placed (routed) | about 24,000 | 26,723 (29,711) | 30,554 routed | 27,666 (30,269) | changed slice | 27,523 (30,051) | 27,753 (30,354), 405 spares | 27,943 (30,878), 405 spares | 21,436 (24,083), 330 spares |
| spine cells placed (cluster routed) | about 204,000 in all | 11,818 (255,211) | frozen spine (261,955) | 11,212 (259,572) | 10,236 (261,245) | 11,799 (257,904) | 11,896 (260,503), 225 spares | 12,150 (265,214), 225 spares | 10,951 (209,318), 195 spares |
| SRAM macros | 64 | 64 | 64 | 64 | 64 | 64 | 64 | 64 | 64 of half the depth |
| partition utilization | 53% with the late change | 50.3% | 52.1% | 51.8% | changed slice | 52.1% | 52.4% | 52.8% | 52.8% |
| die area (um2) | 16,250 slice, 168,450 cluster, 165,000 square | 16,248, 168,422 | unchanged | unchanged | 157,576 | unchanged | unchanged | unchanged | 11,530, 124,865 (goals 13,500, 145,000) |
| instances in place after the ECO | at least 97% | | 99.15% | | | | | | |
| channels between slices | at most 10 um | 9.936 um | unchanged | unchanged | 9.936 um, the middle channel too | unchanged | unchanged | unchanged | 9.774 um |
| SLVT share, cluster | at most 32% | 1.7% | 1.7% | 1.7% | 1.7% | 1.7% | 1.7% | 1.8% | 1.9% |
| static IR drop of 0.7 V, worst rail, slice and cluster | 0.5% and 1.5% | 0.25%, 1.25% | 0.25%, 1.26% | 0.33%, 1.39% | changed slice, 1.08% | 0.20%, 0.77% | 0.28%, 0.77% | 0.29%, 0.77% | 0.24%, 1.13% |
| power, slice and cluster (mW) | 38.0 and 317 for the low-power version and the derivative | 41.04, 341.37 | 41.28, 343.30 | 45.53, 376.97 | changed slice, 340.70 | 25.33, 215.30 | 25.46, 216.37 | 25.40, 216.35 | 25.55, 218.52 |
| cluster aspect | about 4:1, the square about 1:1 | 815 x 207 um, 3.95:1 | unchanged | unchanged | 421 x 374 um, 1.13:1 | unchanged | unchanged | unchanged | 705 x 177 um, 3.98:1 |

Cell counts leave out fill, taps and decap and include the spares. As
placed is the placement stage's layout, before the clock tree, repair and
hold buffers; a cluster's routed count is eight slices and its spine. The
planned 24,000 cells per slice were corrected to the placed slice at the
smallest accepted FIFO depth (8), since nothing was cut or padded
([slice-place-depth8](runs/slice-place-depth8.rst)).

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
The landing of commit 6596cce ran `.ci/run` on a clean checkout in 921 s.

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
| `make proofs`, `make proofs-bad`, `make proofs-cover` | induction proofs of the directory's invariants, on their bad inputs, and their covers (outside CI) |
| `make dropin`, `make square-slice-views`, `make tc_cluster_square-hold-classes`, `make tc_slice_lp-equiv-changed`, `make tc_slice_metal-check`, `make tc_slice_metal-equiv`, `make metal-mutants`, `make half-mutants`, `make tc_cluster_half-hold-classes` | the checks of a single version |
| `make flat-budgets`, `make flat-budgets-eco`, `make flat-budgets-square`, `make flat-VERSION FLAT_GOALS=flat-budgets` | the cluster's share of each slice port group |
| `make flat-clock-flow`, `make flat-VERSION FLAT_GOALS=flat-clock-flow` | insertion delay and skew on the flow's parasitics, beside sign-off's |
| `make checks-bad`, `make flat-bad`, `make square-bad`, `make square-slice-views-bad`, `make lp-bad`, `make lp-sim-bad`, `make spare-bad`, `make metal-bad`, `make half-bad`, `make tc_slice_half-check-bad`, `make half-cluster-bad`, `make wait-bad` | the same checks on bad inputs |
| `make signoff` | every level and version rebuilt from a clean checkout, the sign-off command on all fifteen configurations and the project's checks, within 15 threads (outside CI, `tests/make_signoff.sh`; 294 minutes for the fifteen of commit af69740, over the four hours aimed at). A release sets `SIGNOFF_FLAGS=--record` and names its new configurations in `SIGNOFF_RELEASE`, which then run with `--release` |

## What it needs

The sign-off is the machine's installed `signoff` command, configured in
`signoff/`. The flow needs OpenROAD, Verilator, KLayout, Python 3.11 or
newer, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools. [tools/README.rst](tools/README.rst)
gives those tools' versions and which tool runs each step. `make model`
needs rumur, `make proofs` needs SymbiYosys with Yices, and the ECO's netlist
comparison needs the z3 solver (Debian package `z3`).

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
| `tests/` | the project's own checks, the induction proofs, and in `tests/cases/` the inputs that the checks are seen to fail on |
