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

# Port budgets of the slice, derived from the cluster's in doc/specification.rst.
# South edge: fill bus, miss port and reset from the spine.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: request and return, under the cluster's pins
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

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

# At least 97% of the frozen slice's 31,401 instances (fill left out) stay in
# place, so neither removed nor moved instances may pass 3% of them (942);
# flow/eco/check_frozen_share.py holds the two together to the 97%. The
# change was planned at about 1,500 cells.
[[goal]]
figure = "cells_removed"
max = 942

[[goal]]
figure = "cells_moved"
max = 942

[[goal]]
figure = "cells_added"
max = 1500
