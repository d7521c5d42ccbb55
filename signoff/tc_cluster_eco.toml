# Sign-off of the tc_cluster top with the late change (clamp-to-border)
include = "signoff/tc_cluster.limits.toml"
design = "designs/tc_cluster_eco.json"

[vars]
slice_views = "build/eco/tc_slice"

[files]
synth = "build/eco/tc_cluster/synth.v"
def = "build/eco/tc_cluster/final.def"
gds = "build/eco/tc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/tc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/tc_cluster_shift.sdc"]

# The changed slice's own whole run
[[macro]]
name = "tc_slice"
lef = "$slice_views/tc_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/tc_slice_SS.lib", typical = "$slice_views/tc_slice_TT.lib", fast = "$slice_views/tc_slice_FF.lib" }
report = "build/signoff/tc_slice_eco/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "constant_output"
names = ["l2_req_data[34]", "l2_req_data[35]", "l2_req_data[36]", "l2_req_data[37]", "l2_req_data[38]", "l2_req_data[39]",
         "l2_req_data[40]", "l2_req_data[41]", "l2_req_data[42]", "l2_req_data[43]", "l2_req_data[44]", "l2_req_data[45]",
         "l2_req_data[46]", "l2_req_data[47]", "l2_req_data[48]", "l2_req_data[49]", "l2_req_data[50]", "l2_req_data[51]",
         "l2_req_data[52]", "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]", "l2_req_data[57]",
         "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[62]", "l2_req_data[63]"]
reason = "the L2 request format reserves bits 63 to 34 of l2_req_data, which the specification drives to 0"

# The change lands inside the slices. On the changed slice's views the frozen
# cluster meets setup and hold at both corners and every slew, capacitance and
# fanout limit, so the stage keeps the frozen routed database as it is: its
# netlist, placement, clock tree and every layer, and the final stage adds the
# same fill. The start is the frozen cluster's routed DEF, the stage's own
# start, because its final DEF is the changed cluster's byte for byte.
[frozen]
start = "build/tc_cluster/route.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the late change lands inside the slices; the cluster keeps its frozen layout"

# The cluster's own targets for the change: no frozen cell moves or goes
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
