# Clock structure of the cluster: root buffer at the southwest corner, trunk
# along the spine strip to its middle, a balanced binary tree to the clock pin
# at the middle of each slice's south edge, and the spine's flops near each
# slice on local trees behind that slice's leaf buffer

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/clock_report.tcl

# The tree is built at the slow corner alone, as in the slice
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { global dbu; expr {round($microns * $dbu)} }

# A buffer of the trunk or the tree, centred on x y, that drives a new clock
# net. The net's name differs from the buffer's: a SPEF reader takes NAME:N
# for a pin of an instance of that name, and dropped the trunk's wires.
proc clock_buffer {name master x y input} {
  global db block
  set cell [$db findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [regsub {^clock_} $name clock_net_]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Slices west to east with their clock pins. Slices whose pins share an x
# form a column, which one leaf serves.
set slices [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set pin_x {}
set columns {}
foreach slice $slices {
  set box [[$slice findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[llength $pin_x] && abs([lindex $pin_x end] - $x) < 1.0} {
    lset columns end [concat [lindex $columns end] [list $slice]]
    continue
  }
  lappend pin_x $x
  lappend columns [list $slice]
}

# sinks of the spine on clk: flops and clock gates, before the tree moves them
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal]} continue
  lappend sinks $iterm
}

# root buffer beside the pin
set clock_port [$block findBTerm clk]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu + 2.0}]
foreach iterm $sinks { $iterm disconnect }
foreach slice $slices { [$slice findITerm clk] disconnect }
set net [clock_buffer clock_root $trunk_cell $root_x $trunk_y $clock_net]
set trunk_nets [list $net]

# trunk to the middle of the strip, with repeaters at equal steps
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2.0}]
set steps [expr {int(ceil(($middle - $root_x) / $trunk_segment))}]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$root_x + ($middle - $root_x) * $step / $steps}]
  set net [clock_buffer clock_trunk_$step $trunk_cell $x $trunk_y $net]
  lappend trunk_nets $net
}

# Balanced binary tree: each node stands at the middle of the clock pins that
# it serves, so that every branch of one level has the same length
proc tree_node {name indices input} {
  global pin_x trunk_cell leaf_cell trunk_y leaf_y trunk_nets leaf_nets
  set first [lindex $pin_x [lindex $indices 0]]
  set last [lindex $pin_x [lindex $indices end]]
  set x [expr {($first + $last) / 2.0}]
  if {[llength $indices] == 1} {
    dict set leaf_nets [lindex $indices 0] [clock_buffer clock_leaf_[lindex $indices 0] $leaf_cell $x $leaf_y $input]
    return
  }
  set net [clock_buffer $name $trunk_cell $x $trunk_y $input]
  lappend trunk_nets $net
  set half [expr {[llength $indices] / 2}]
  tree_node ${name}_0 [lrange $indices 0 $half-1] $net
  tree_node ${name}_1 [lrange $indices $half end] $net
}
set leaf_nets [dict create]
set indices [lsearch -all $pin_x *]
set half [expr {[llength $indices] / 2}]
tree_node clock_tree_0 [lrange $indices 0 $half-1] $net
tree_node clock_tree_1 [lrange $indices $half end] $net

# Each leaf takes its slice's clock pin and the spine's sinks nearest to it,
# a clock gate by the middle of the flops that it drives
proc sink_x {iterm} {
  global dbu
  set inst [$iterm getInst]
  set points {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set points [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$load isInputSignal] ? [$load getInst] : [continue]}
    }]
  }
  if {![llength $points]} { set points [list $inst] }
  set sum 0.0
  foreach point $points {
    set box [$point getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  expr {$sum / [llength $points] / $dbu}
}
foreach column $columns index $indices {
  foreach slice $column {
    [$slice findITerm clk] connect [dict get $leaf_nets $index]
  }
}
set counts {}
foreach iterm $sinks {
  set x [sink_x $iterm]
  set nearest 0
  foreach index $indices {
    if {abs([lindex $pin_x $index] - $x) < abs([lindex $pin_x $nearest] - $x)} { set nearest $index }
  }
  $iterm connect [dict get $leaf_nets $nearest]
  dict incr counts $nearest
}
puts "clock: [llength $trunk_nets] trunk and tree nets, spine sinks by leaf: $counts"

# Trunk and tree are legalized once, then fixed; their wires keep to M6 and M7
# with their own width and double spacing
global_connect
detailed_placement
create_ndr -name clock_trunk -width $trunk_width -spacing *2
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    [$iterm getInst] setPlacementStatus FIRM
    set_dont_touch [[$iterm getInst] getName]
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $trunk_layers [$net getName]
  set_dont_touch [$net getName]
}
foreach net [dict values $leaf_nets] {
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  $driver setPlacementStatus FIRM
  set_dont_touch [$driver getName]
}

# Clock gates stand at the middle of the flops that they drive, so that
# their own trees stay short
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated getName]
  set x [sink_x [$inst findITerm CLK]]
  set loads [lmap load [$gated getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getLocation] 1 }]] / [llength $loads]}]
  $inst setLocation [dbu $x] $y
}
global_connect
detailed_placement

# Local trees: first behind the spine's clock gates, then behind each leaf
# buffer. The second call counts the gated trees below each gate and the
# slice's insertion delay from its timing view at its clock pin, so the spine's
# flops of a leaf are clocked with that slice's registers.
set_wire_rc -clock -layer M5
set_dont_use $clock_flavour_cells
unset_dont_use [concat $clock_cells $clock_gate_cells]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_cells -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [lmap net [dict values $leaf_nets] { $net getName }] \
  -buf_list $clock_cells -max_skew $clock_max_skew
set_dont_use [concat $clock_cells $clock_gate_cells]

global_connect
detailed_placement
check_placement -verbose
require_power_grid

# timing against the tree, before repair
set ::clock_tree_built 1
read_constraints
set_dont_use $clock_flavour_cells
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_arrivals clock SS
report_stage clock
save_stage clock
