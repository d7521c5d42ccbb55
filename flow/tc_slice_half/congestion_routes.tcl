# The router's own global routes on the repaired slice, again, with the
# gcells that overflow after each round of rerouting in
# congestion_routes-N.rpt

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl

load_routed_stage repair
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion_routes.rpt \
  -congestion_report_iter_step 1 -verbose
