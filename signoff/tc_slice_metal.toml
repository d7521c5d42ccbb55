# Sign-off of the tc_slice partition's metal version: the spare version with
# the read-sharing control, placed and routed afresh at 1.0 GHz with the spare
# version's islands. Its layout comes from the folder "slice".
include = "signoff/tc_slice_spare.limits.toml"
design = "designs/tc_slice_metal.json"

[vars]
slice = "build/metal/tc_slice"

[files]
synth = "$slice/synth.v"
def = "$slice/final.def"
gds = "$slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/metal/src/tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/tc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/tc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets of the slice at 1.0 GHz, each group's cluster share in the flat
# paths of the low-power, spare and metal clusters (doc/specification.rst,
# slice port budgets). The first entry gives the scan ports' 400 ps and the
# miss request's output budget; every later one raises a group's budget above
# it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: request and return, under the cluster's port cells
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.51]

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
input_ns = [0.0, 0.505]

[[timing.port]]
name = "fill_key*"
input_ns = [0.0, 0.695]

[[timing.port]]
name = "fill_beat*"
input_ns = [0.0, 0.695]

[[timing.port]]
name = "fill_data*"
input_ns = [0.0, 0.695]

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

# The metal version is a drop-in for release 1.0's changed slice: it keeps
# that slice's outline, its pins and their order on the edges, and its ports.
# The SRAMs' places and orientations are held by the project's own check
# (make dropin-slice), and the spares' masters and places by the floorplan
# check.
[frozen]
start = "build/eco/tc_slice/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the metal version replaces release 1.0's changed slice in place, with its outline, pins and macros fixed"
