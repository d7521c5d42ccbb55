# Sign-off of the tc_slice partition with the late change (clamp-to-border)
include = "signoff/tc_slice.limits.toml"
design = "designs/tc_slice_eco.json"

[files]
synth = "build/eco/tc_slice/synth.v"
def = "build/eco/tc_slice/final.def"
gds = "build/eco/tc_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/tc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/tc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets of the slice at 1.0 GHz, each group's cluster share in the flat
# paths of the frozen, the changed and the square cluster
# (doc/specification.rst, slice port budgets). The first entry gives the scan
# ports' 400 ps and the miss request's output budget; every later one raises a
# group's budget above it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: request and return, under the cluster's port cells
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.515]

# South edge: miss handshake and reset from the spine's registers beside the
# slice, the fill bus's beat control and its payload
[[timing.port]]
name = "miss_ready"
input_ns = [0.0, 0.475]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.475]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.445]

[[timing.port]]
name = "fill_key*"
input_ns = [0.0, 0.665]

[[timing.port]]
name = "fill_beat*"
input_ns = [0.0, 0.665]

[[timing.port]]
name = "fill_data*"
input_ns = [0.0, 0.665]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The ECO starts from the signed-off slice. It keeps the outline, the pins and
# their order on the edges, and the ports, which the specification fixes for
# the late change. Placement is not kept: the change removes the frozen gates
# whose function it replaces (the last stage of the texel select, 256 gates),
# and a scan chain that gains an odd number of flops changes its scan_out
# driver between an inverter and a buffer, which may have to move.
[frozen]
start = "build/tc_slice/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "clamp-to-border lands as an ECO on the frozen slice, with its outline, pins and macros fixed"

# At least 97% of the frozen slice's 31,649 instances (fill left out) stay in
# place, so neither removed nor moved instances may pass 3% of them (949);
# flow/eco/check_frozen_share.py holds the two together to the 97%. The
# change was planned at about 1,500 cells.
[[goal]]
figure = "cells_removed"
max = 949

[[goal]]
figure = "cells_moved"
max = 949

[[goal]]
figure = "cells_added"
max = 1500
