# Honeyberry-TC

Honeyberry-TC is the volume texture cache of one GPU cluster. Eight texture
units each send it two trilinear samples per cycle; for every sample it returns
the eight surrounding 16-bit texels, their 8-bit weights and the sample's tag.
Texels live in 8x8x8 bricks that each unit's slice caches in a 16-entry
directory and eight 256x64 SRAMs. A spine merges the slices' misses, drives
the single L2 request port and broadcasts fills and configuration packets.
The design is eight identical hardened slices (`tc_slice`) and the top level
(`tc_cluster`) in ASAP7 at 1.0 GHz.

![placed cluster](doc/images/tc_cluster_place.png)

The placed cluster: eight slices under the north edge, the spine strip along
the south edge (run `cluster-place-first`).

## Status

Both levels are placed at full size at 1.0 GHz. Clock trees, routing, GDS,
the hand-off views, the whole sign-off run and the clamp-to-border change are
not done yet, so nothing is signed off.

Closed:
- specification, interface, integration notes and the design review table
  (`doc/`)
- RTL of both levels, the reference model and both self-checking benches;
  every bench run passes and gives the throughput and latency figures
- the flow through placement of both levels, with scan flops swapped and
  stitched, the floorplan checks, equivalence of the slice's synthesized and
  placed netlists with the RTL, and the early sign-off checks
  (SIGNOFF PARTIAL on both levels, nothing failing)

Open (each also in `signoff/pending` where the sign-off command judges it):
- mutants: see `signoff/pending` for the caught counts
- the Murphi protocol models (`make model`) are listed in
  `doc/design_review.rst` with their results
- clock trees, routing, GDS, views from the routed slice, flat timing,
  IR drop, DRC and LVS, the whole sign-off run, coverage, RTL freeze
- the late change (clamp-to-border) as an ECO
- the slice is 26,700 cells as placed at the smallest accepted FIFO depth,
  11% over the planned 24,000 (see `runs/slice-place-depth8.rst`)

## Targets and results

Figures are from the runs in `runs/` on the commits named there
(slice `a73abcd`, cluster `f589162`, benches and mutants on this README's
commit). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
30 ps of uncertainty, after placement, with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | slice WNS +83.8 ps, cluster WNS +83.8 ps, TNS 0 | slice-place-depth8, cluster-place-first |
| slice cells as placed | about 24,000 | 26,700 (FIFO_DEPTH 8) | slice-place-depth8 |
| cluster cells as placed | about 204,000 | 225,440 (8 x 26,700 + 11,840) | cluster-place-first |
| SRAM macros | 64 | 64 | both |
| partition utilization | 53% | 45.2% (sized for the late change) | slice-place-depth8 |
| channels between slices | at most 10 um | 9.72 um | cluster-place-first |
| SLVT share | at most 32% | 0% at both levels | both |
| cluster aspect | about 4:1 | 836 x 204 um, 4.1:1 | cluster-place-first |
| hit latency | at most 12 cycles | 9 cycles | both benches |
| merged throughput | 2 footprints per cycle | 2.000 | merged runs |
| conflict throughput | at least 1 footprint per cycle | 1.000 | conflict runs |
| insertion delay | at most 600 ps | not measured (no clock tree yet) | |
| skew across the hierarchy | at most 100 ps | not measured | |
| static IR drop | 2% per rail | not measured | |

## Use

The test command, which CI runs on every landing:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the slice flow through placement with its floorplan check,
equivalence proofs and early sign-off checks, and the cluster flow through
placement with its floorplan check and early sign-off checks. It ends with a
line `ci: N passed, M failed`.

Other targets: `make sim` (both benches), `make model` (the Murphi models,
outside CI), `make place` (both levels through placement),
`make tc_slice-picture tc_cluster-picture`.

## What it needs

The installed `signoff` command is the project's sign-off. The flow needs
OpenROAD, Verilator, the ASAP7 platform under `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also says which tool runs each step. `make model` needs rumur.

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
