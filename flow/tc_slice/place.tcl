# Placement of the slice: global placement, scan stitching by location,
# repair, detailed placement

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/tc_slice/scan.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, with the scan inputs still open
global_placement -timing_driven -skip_io -density $place_density
foreach script $place_scripts {
  source $script
}

# chains and the scan enable tree by location, then the placement again with them
stitch_scan_chains $scan_chains $scan_chain_limit $scan_stripe
build_scan_enable_tree $scan_enable_fanout $scan_enable_buffer
global_connect
global_placement -incremental -timing_driven -skip_io -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

detailed_placement
check_placement -verbose
require_power_grid
estimate_parasitics -placement
require_constrained place
report_stage place
save_stage place
