# Placement of the cluster: global placement in the spine strip, scan stitching
# by location, repair and detailed placement

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/scan.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree will clock the spine's flops as late as the slices' registers. A
# latency set on a slice's clock pin is the latency of the registers behind it,
# with the insertion delay of its view taken off at the pin, so a latency of 0
# lines the slices' registers up with the spine's ideal clock.
set_clock_latency 0 [get_pins u_slice*/clk]

# first placement, with the scan inputs still open
global_placement -timing_driven -skip_io -density $place_density
foreach script $place_scripts {
  source $script
}

# chains and the scan enable tree by location, then the placement again with them
stitch_spine_chains $spine_chains $spine_first_chain $scan_chain_limit $scan_column
build_scan_enable_tree $scan_enable_fanout $scan_enable_buffer $scan_enable_block_pins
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
