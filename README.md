# Honeyberry-TC

Honeyberry-TC is the volume texture cache of one GPU cluster. Eight texture
units each send it two trilinear samples per cycle; for every sample it returns
the eight surrounding 16-bit texels, their 8-bit weights and the sample's tag.
Texels live in 8x8x8 bricks that each unit's slice caches in a 16-entry
directory and eight 256x64 SRAMs. A spine merges the slices' misses, drives
the single L2 request port and broadcasts fills and configuration packets.
The design is eight identical hardened slices (`tc_slice`) and the top level
(`tc_cluster`) in ASAP7 at 1.0 GHz.

![routed cluster](doc/images/tc_cluster_route.png)

The routed cluster: eight slices under the north edge, the spine strip along
the south edge (run `cluster-route-shrink`).

## Status

Both levels are built at full size from RTL to routed GDS at 1.0 GHz on their
frozen outlines, and each has passed a whole run of the sign-off command
(SIGNOFF PASS: `runs/signoff-tc_slice-shrink.rst`,
`runs/signoff-tc_cluster-shrink.rst`), with the project's own checks passing
on the same layouts. The RTL is frozen at commit a73abcd. The late change
(clamp-to-border) is being added as an ECO on the frozen slice and is not
signed off yet.

Closed:
- specification, interface, integration notes and the design review table
  (`doc/`), and the two Murphi protocol models (`make model`, both pass)
- RTL of both levels, the reference model and both self-checking benches;
  every bench run passes, with mutants, coverage and gate-level runs passing
  in sign-off at both levels
- the flow of both levels from synthesis to GDS (scan swap and stitching,
  designed clock trees, routing, views), with the code that the levels share
  in `flow/lib/`, the hand-off views (`make handoff`) and `make signoff`
- the frozen outlines, derived from the routed cell area plus the late
  change at 53%: `tc_slice` 92.016 x 176.580 um (16,248 um2), `tc_cluster`
  815.184 x 206.606 um (168,425 um2), both within their die-area goals
- the project's own checks: scan shift through all 50 chains (`make scan`),
  four-state reset check (`make fourstate`), flat timing and clock arrivals
  across both levels and the floorplan targets on the final layouts
  (`make flat`); each is seen to fail on a bad input in `tests/cases/`

Open:
- the late change (clamp-to-border) as an ECO on the frozen slice, its
  sign-off configurations for both levels, and release 1.0
- sign-off's own bench still counts five slice mutants as surviving: three
  are caught by the checkers that `make sim` binds into the clock gates,
  which sign-off's flattened bench cannot bind, one is shown equivalent by a
  proof and one changes only a register that nothing reads while it is
  invalid (`runs/signoff-tc_slice-shrink.rst`)
- the cluster's VSS rail reads 1.25% against 1.00% on VDD (both within the
  cluster's 1.5%); the cause is traced to where sign-off feeds each slice's
  current against the M6 strap phase, and the grid was left as signed off
  (`runs/signoff-tc_cluster-shrink.rst`)
- the SRAM is a black box without layout in DRC and LVS, and its timing and
  power rest on a typical-only view, so those figures are estimates

## Targets and results

Figures are from the runs in `runs/` on commit d982fa6: the routed slice of
`slice-route-shrink`, the routed cluster of `cluster-route-shrink`, their
whole sign-off runs, and the project's checks on those layouts. Timing is at
sign-off's slow (SS, 0.63 V, 100 C) and fast corners with 5% derates, on
extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | setup +74.9 ps slice, +79.7 ps cluster; hold +10.3 ps, +9.1 ps | signoff-tc_slice-shrink, signoff-tc_cluster-shrink |
| flat timing, both levels | met | setup +65.8 ps (func, SS), hold +9.7 ps (func, FF) | `make flat` |
| insertion delay | at most 600 ps | 513.0 ps to the latest register (SS) | `make flat` |
| skew across the hierarchy | at most 100 ps | 58.9 ps (SS), 41.3 ps (FF) | `make flat` |
| slice cells, as placed | about 24,000 (see below) | 26,702 placed, 29,443 in the final layout | slice-route-shrink |
| cluster cells, as placed | about 204,000 | 225,478 placed (8 x 26,702 + 11,862), 253,411 in the final layout | cluster-route-shrink |
| SRAM macros | 64 | 64 | both |
| partition utilization | 53% with the late change | 50.1% before it (290.8 um2 left under 53%) | slice-route-shrink |
| die area | 16,250 um2 slice, 168,450 um2 cluster | 16,248 um2, 168,425 um2 | sign-off goals |
| channels between slices | at most 10 um | 9.936 um | `make flat` |
| SLVT share | at most 32% | 2.0% slice, 2.0% spine, 2.0% in all | `make flat` |
| static IR drop | 0.5% slice + 1.5% cluster, of 0.7 V | slice 0.29%; cluster 1.00% VDD, 1.25% VSS | signoff-tc_slice-shrink, signoff-tc_cluster-shrink |
| cluster aspect | about 4:1 | 815 x 207 um, 3.95:1 | cluster-route-shrink |
| hit latency | at most 12 cycles | 9 cycles | both benches |
| merged throughput | 2 footprints per cycle | 2.000 | merged runs |
| conflict throughput | at least 1 footprint per cycle | 1.000 | conflict runs |

Cell counts leave out fill, taps and decap, and count cells as placed: the
placement stage's layout, before the clock tree, repair and hold buffers,
which take each slice to 29,443 cells and the spine to 17,867. The planned
24,000 cells per slice were corrected to the placed slice at the smallest
accepted FIFO depth (8), because the FIFO moves the size most and nothing was
cut or padded (`runs/slice-place-depth8.rst`). Sign-off counts the
synthesized netlists without buffers and ties: 25,657 cells per slice and
7,956 in the spine, 213,212 in all.

## Use

The test command, which CI runs on every landing (`.ci/run` installs the
packages that the scripts use and then calls it):

    make ci

It checks that the tools are installed (`make tools-check`), runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels, both benches with their bound checks on the clock gates
(`make sim`), its lock, design and bench checks on both levels with the late
change applied (`make eco-src`), the slice flow through placement with its floorplan check,
equivalence proofs and early sign-off checks, and the cluster flow through
placement with its floorplan check and early sign-off checks. It ends with a
line `ci: N passed, M failed`.

Other targets: `make sim` (both benches), `make model` (the Murphi models,
outside CI), `make place` (both levels through placement),
`make tc_slice-final tc_cluster-final` (both levels to GDS), `make handoff`,
`make checks` and `make flat` (the project's own checks), and
`make signoff`, which rebuilds every level from a clean checkout, runs the
sign-off command on both levels and the project's checks (outside CI).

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
