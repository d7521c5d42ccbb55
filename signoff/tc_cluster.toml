include = "signoff/tc_cluster.limits.toml"
design = "design.json"

[vars]
slice_views = "build/tc_slice"

[files]
synth = "build/tc_cluster/synth.v"
def = "build/tc_cluster/final.def"
gds = "build/tc_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_cluster_shift.sdc"]

[[macro]]
name = "tc_slice"
lef = "$slice_views/tc_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/tc_slice_SS.lib", typical = "$slice_views/tc_slice_TT.lib", fast = "$slice_views/tc_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after the first placement"
