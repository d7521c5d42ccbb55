# Congestion map of the repaired slice, for reading beside the router's own
# report: the viewer's global routes on the same placement and layer
# adjustments, drawn as a heat map and written as a table of gcells

source flow/tc_slice/setup.tcl

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 100

gui::design_created
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]
gui::dump_heatmap Routing $::env(PICTURE_TABLE)
file delete $::env(PICTURE)
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "ERROR: no picture written to $::env(PICTURE)"
  exit 1
}
