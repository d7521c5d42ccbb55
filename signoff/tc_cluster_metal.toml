# Sign-off of the tc_cluster top's metal version, on the version's slices.
# Its layout comes from the folder "cluster", the slices' views from
# "slice_views" and their whole run from "slice_report".
include = "signoff/tc_cluster_spare.limits.toml"
design = "designs/tc_cluster_metal.json"

[vars]
cluster = "build/metal/tc_cluster"
slice_views = "build/metal/tc_slice"
slice_report = "build/signoff/tc_slice_metal/report.json"

[files]
synth = "$cluster/synth.v"
def = "$cluster/final.def"
gds = "$cluster/final.gds"

[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/tc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/tc_cluster_shift.sdc"]

# The version's slice and its own whole run
[[macro]]
name = "tc_slice"
lef = "$slice_views/tc_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/tc_slice_SS.lib", typical = "$slice_views/tc_slice_TT.lib", fast = "$slice_views/tc_slice_FF.lib" }
report = "$slice_report"

[[macro]]
name = "fakeram_256x64"
model = ["build/metal/src/tb/models/fakeram_256x64.sv"]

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

# The metal version is a drop-in for release 1.0's changed cluster: it keeps
# that cluster's outline, its pins and their order on the edges, and its ports.
# The slices' places, the clock entry and the trunk are held by the project's
# own check (make dropin-cluster).
[frozen]
start = "build/eco/tc_cluster/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the metal version replaces release 1.0's changed cluster in place, with its outline, pins and slice places fixed"
