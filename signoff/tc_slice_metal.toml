# Sign-off of the tc_slice partition's metal version: the read-sharing
# control drawn in the spare slice's spares by a metal-only change. Its
# layout comes from the folder "slice"; sign-off proves it against the
# patched RTL's own synthesis.
include = "signoff/tc_slice_spare.limits.toml"
design = "designs/tc_slice_metal.json"

[vars]
slice = "build/metal/tc_slice"

[files]
synth = "build/metal/tc_slice_synth/synth.v"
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

# Port budgets of the changed slice, derived from the cluster's in doc/specification.rst.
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

# The change keeps every cell of the routed spare slice, fill and taps
# included, in its place, and its tree, outline, pins and ports. It reroutes
# its own nets on V1 to V4 and M2 to M5, and adds via enclosures on M1, so no
# routing layer of the slice is kept whole; the GDS shows the M1 mask
# unchanged (runs/metal-layout.rst).
[frozen]
start = "build/spare/tc_slice/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the read-sharing control lands in the routed spare slice's metal and via layers alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change's nets: ten new ones and the twelve that it takes over or rewires
[[goal]]
figure = "nets_rerouted"
max = 22
