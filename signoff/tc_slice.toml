# Sign-off of the tc_slice partition
include = "signoff/tc_slice.limits.toml"
design = "designs/tc_slice.json"

[files]
synth = "build/tc_slice/synth.v"
def = "build/tc_slice/final.def"
gds = "build/tc_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_slice_shift.sdc"]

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
