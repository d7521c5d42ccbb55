# The routed cluster on the changed slice's views: timed at both corners as it
# stands, and repaired and routed again only where it now fails

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/clock_report.tcl

load_routed_stage frozen
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The frozen cluster's own extraction times it. Its wires are those of the
# routed database, and an extraction here would drop the router's patches
# from the database before it is saved.
read_spef $::env(ECO_FROZEN_SPEF)
report_clock_arrivals start $repair_corners
report_stage start

# misses at either corner, and slew, capacitance or fanout over their limits
set misses {}
foreach scene [sta::scenes] {
  set name [$scene name]
  if {[sta::worst_slack -max -scene $name] < 0} { lappend misses "$name setup" }
  if {[sta::worst_slack -min -scene $name] < 0} { lappend misses "$name hold" }
}
if {[file size $build_dir/start.limits.txt] > 0} { lappend misses limits }

if {![llength $misses]} {
  puts "eco: the frozen cluster meets every check on the changed views, so it stays as it is"
  require_power_grid
  save_stage route
  return
}
puts "eco: the frozen cluster misses [join $misses {, }] on the changed views"

# Repair keeps every frozen cell in its place and the clock tree as it is. It
# may size cells and add buffers, but removes no cell and swaps no pins, so
# that only the nets of new and sized cells need new wires. A sized cell is
# freed for legalization in case it grew.
set block [ord::get_db_block]
set frozen_masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set frozen_masters $inst [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {"limits" in $misses} {
  repair_design
}
if {[llength [lsearch -all $misses "* setup"]]} {
  repair_timing -setup -skip_cell_moves -skip_placing_again -skip_buffer_removal -skip_pin_swap -skip_remap
}
# Hold repair takes the ends that miss up to the flow's margin and leaves the
# others as the frozen layout has them
if {[llength [lsearch -all $misses "* hold"]]} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  set_dont_use $hold_cells
}
global_connect

set changed {}
set added 0
set sized 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_masters $inst]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [dict get $frozen_masters $inst]} {
    incr sized
    $inst setPlacementStatus PLACED
  } else {
    continue
  }
  lappend changed $inst
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_route -end_incremental

# The wires of every net on a new or sized cell go, and the router lays them
# again on their global routes
set rewired 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $added cells added, $sized sized, wires of $rewired more nets removed"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route.drc.rpt -verbose 1

require_power_grid
require_constrained route
save_stage route

# Timing on extracted wires comes after the save, because extraction drops the
# router's patches from the database
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_arrivals route $repair_corners
report_stage route
