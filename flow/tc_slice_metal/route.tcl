# The change's nets routed alone, from the patched DEF

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl

read_cell_views
read_def $build_dir/patched.def
set block [ord::get_db_block]

# Views and constraints only to let the routers run; neither routes by timing
read_timing_views SS
read_constraints

set file [open $build_dir/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    fail "metal: touched net $name is not in the patched layout without wires"
  }
  dict set touched $net 1
}
close $file

# The router moves neighbouring and clock wires when it routes on a routed
# design, whatever their wire type, but leaves special wiring as it is. So
# each other net's wires and vias become special boxes of the same layers and
# places, and only the touched nets' wires leave this session.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring, [dict size $touched] to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing \
  -output_drc $build_dir/route.drc.rpt -verbose 1

# The router's report of the violations left must be there and empty
if {![file exists $build_dir/route.drc.rpt]} {
  fail "metal: the router wrote no violation report"
}
if {[file size $build_dir/route.drc.rpt] > 0} {
  fail "metal: the router left violations, see $build_dir/route.drc.rpt"
}
dict for {net -} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    fail "metal: [$net getName] has no wires after routing"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched $net]} {
    fail "metal: [$net getName] is neither held nor touched"
  }
}
write_def $build_dir/routed.def
