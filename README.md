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
the south edge (run `cluster-route-first`).

## Status

Both levels are built at full size from RTL to routed GDS at 1.0 GHz, and
the RTL is frozen (last RTL change: commit a73abcd; from here an RTL change
needs a reason from a report, a review or a failing test). The slice has
passed a whole sign-off run (SIGNOFF PASS, `runs/signoff-tc_slice-first.rst`).
The cluster's whole run passed every check but the static IR drop, which
reads 1.23% on VSS against the cluster's 1.0% share after three denser grids
and stands in `signoff/pending` (`runs/signoff-tc_cluster-first.rst`). With
that open, and the clamp-to-border change (the ECO) not made yet, the design
is not signed off.

Closed:
- specification, interface, integration notes and the design review table
  (`doc/`), and the two Murphi protocol models (`make model`, both pass)
- RTL of both levels, the reference model and both self-checking benches;
  every bench run passes, with mutants, coverage and gate-level runs passing
  in sign-off at both levels
- the flow of both levels from synthesis to GDS (scan swap and stitching,
  designed clock trees, routing, views), the hand-off views (`make handoff`)
  and `make signoff`
- the project's own checks: scan shift through all 50 chains (`make scan`),
  four-state reset check (`make fourstate`), flat timing and clock arrivals
  across both levels and the floorplan targets on the final layouts
  (`make flat`); each is seen to fail on a bad input in `tests/cases/`

Open:
- the cluster's static IR drop (1.23% on VSS against 1.0%), where sign-off
  feeds each slice's power in at the slice's centre
- the late change (clamp-to-border) as an ECO on the frozen slice, with its
  own sign-off configuration
- the bench cases of the late change (review finding R6)
- the slice is 29,095 cells as routed at the smallest accepted FIFO depth,
  21% over the planned 24,000 (`runs/slice-place-depth8.rst`)
- the SRAM is a black box without layout in DRC and LVS, and its timing and
  power rest on a typical-only view, so those figures are estimates
- the slice's and the cluster's routing, finishing and floorplan-check
  scripts repeat each other in places and are to be folded into `flow/lib/`

## Targets and results

Figures are from the runs in `runs/` on the commits named there: the routed
slice of commit 5ae5233, the routed cluster of commit b6e7e29 (its grid as
changed in 4fa9067 for the IR figures), the benches of commit e6089f2.
Timing is at sign-off's slow (SS, 0.63 V, 100 C) and fast corners with 5%
derates, on extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz | slice setup +44.4 ps, hold +10.8 ps (sign-off) | signoff-tc_slice-first |
| flat timing, both levels | met | setup +36.4 ps, hold +4.7 ps (func, SS / FF) | `make flat`, spec "Checks" |
| insertion delay | at most 600 ps | 555 ps to the latest register (SS) | cluster-route-first |
| skew across the hierarchy | at most 100 ps | 65 ps (SS), 46 ps (FF) | cluster-route-first |
| slice cells | about 24,000 | 26,700 placed, 29,095 routed (FIFO_DEPTH 8) | slice-route-first |
| cluster cells | about 204,000 | 250,165 routed (8 x 29,095 + 17,405) | cluster-route-first |
| SRAM macros | 64 | 64 | both |
| partition utilization | 53% | 47.7% routed (sized for the late change) | slice-route-first |
| channels between slices | at most 10 um | 9.72 um | cluster-route-first |
| SLVT share | at most 32% | 1.6% slice, 1.9% spine, 1.6% in all | `make flat` |
| static IR drop | 1.0% slice + 1.0% cluster | slice 0.23%; cluster 0.99% VDD, 1.23% VSS (open) | signoff-tc_slice-first, signoff-tc_cluster-first |
| cluster aspect | about 4:1 | 836 x 207 um, 4.05:1 | cluster-route-first |
| hit latency | at most 12 cycles | 9 cycles | both benches |
| merged throughput | 2 footprints per cycle | 2.000 | merged runs |
| conflict throughput | at least 1 footprint per cycle | 1.000 | conflict runs |

## Use

The test command, which CI runs on every landing (`.ci/run` installs the
packages that the scripts use and then calls it):

    make ci

It checks that the tools are installed (`make tools-check`), runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the slice flow through placement with its floorplan check,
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
