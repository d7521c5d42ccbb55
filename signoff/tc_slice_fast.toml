# Sign-off of the tc_slice partition's 1.1 GHz grade: the changed design
# (clamp-to-border) synthesized, placed and routed afresh against 909 ps
include = "signoff/tc_slice_fast.limits.toml"
design = "designs/tc_slice_fast.json"

[files]
synth = "build/fast/tc_slice/synth.v"
def = "build/fast/tc_slice/final.def"
gds = "build/fast/tc_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tc_slice_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_slice_fast_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets of the grade's slice, derived from the cluster's and the flat
# paths of release 1.0 in doc/specification.rst. Every entry after the first
# only raises a group's budget above the scan ports' 364 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# North edge: request and return, under the cluster's port cells
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.45]

# South edge: miss handshake and reset from the spine's registers beside the
# slice, the fill bus's beat control and its payload
[[timing.port]]
name = "miss_ready"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.47]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.44]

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
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The grade is a drop-in for release 1.0's changed slice: it keeps that
# slice's outline, its pins and their order on the edges, and its ports.
# The SRAMs' places and orientations are held by the project's own check
# (make dropin-slice), since no standard cell of the grade is kept.
[frozen]
start = "build/eco/tc_slice/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the 1.1 GHz grade replaces release 1.0's changed slice in place, with its outline, pins and macros fixed"
