# Sign-off of the square cluster: the version with the late change on two rows
# of four slices, each slice the changed slice's signed-off layout and views
include = "signoff/tc_cluster_square.limits.toml"
design = "designs/tc_cluster_square.json"

[vars]
slice_views = "build/eco/tc_slice"

[files]
synth = "build/square/tc_cluster/synth.v"
def = "build/square/tc_cluster/final.def"
gds = "build/square/tc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/tc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/tc_cluster_shift.sdc"]

# The changed slice, as its own whole run signed it off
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
