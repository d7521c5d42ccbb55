# Global routing and repair on the global routes, after the level's setup

load_routed_stage repair
foreach script $groute_scripts {
  source $script
}

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage groute_first

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
if {$repair_after_hold} {
  repair_design
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
require_power_grid
require_constrained groute
