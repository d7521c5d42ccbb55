# Detailed routing on the level's signal layers, after its setup

load_routed_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router cures antenna violations as it goes. The platform's LEF has no
# antenna rules and no diode cell, so there is no antenna check or repair to
# run here.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route.drc.rpt -verbose 1

require_power_grid
save_stage route

# Timing on extracted wires comes after the save, because extraction drops the
# router's patches from the database
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
