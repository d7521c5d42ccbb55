# Repair after the clock tree, at the slow and the fast corner, with the port
# budgets counted from the tree's mean arrival

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/clock_report.tcl

# Port budgets count from the mean clock arrival at the spine's registers,
# which the SDC reads off the tree once clock_tree_built is set
set ::clock_tree_built 1
load_stage clock $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $clock_flavour_cells
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A port that meets logic or a slice gets a buffer of its own; registers,
# buffers and inverters at a port need none. Behind an output's buffer only the
# port stays; other loads go back to the driver's net. A port at a slice pin
# takes its buffer straight over or under that pin, the north ones in the
# port band, which opens for them now. Their nets keep out of later repair,
# which could only reach them from the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set slice_top [tcl::mathfunc::max {*}[lmap slice $slices { [$slice getBBox] yMax }]]
set band_bottom [expr {$slice_top + round($port_clearance * $dbu)}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
set band_y [expr {($band_bottom + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set south_y [expr {$core_margin + 1.0}]
set port_buffers 0
set port_cells [lsearch -all -inline -not [lsort -unique [list $port_input_cell $port_output_cell]] $port_buffer_cell]
unset_dont_use $port_cells
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength [lsearch -all -inline -not -regexp $masters $port_ready_cells]]} continue
  set place {}
  set cell $port_buffer_cell
  set at_slice [llength [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]]
  if {$at_slice} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set north [expr {[$box yMin] > $slice_top}]
    set place [list -location [list $x [expr {$north ? $band_y : $south_y}]]]
    if {[regexp {^(req|ret)_} [$bterm getName]]} {
      set cell [expr {[$bterm getIoType] eq "INPUT" ? $port_input_cell : $port_output_cell}]
    }
    if {[llength [lmap pattern $plain_port_inputs { expr {[string match $pattern [$bterm getName]] ? 1 : [continue]} }]]} {
      set cell $port_buffer_cell
    }
    $net setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] {*}$place \
    -buffer_name port_buffer -net_name port_net]
  incr port_buffers
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_side [$bterm getNet]
    set driver_side [[[$block findInst [get_name $buffer]] findITerm A] getNet]
    foreach iterm [$port_side getITerms] {
      if {[[$iterm getInst] getName] eq [get_name $buffer]} continue
      $iterm disconnect
      $iterm connect $driver_side
    }
  }
  if {$at_slice} {
    set inst [$block findInst [get_name $buffer]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    $inst setDoNotTouch 1
  } elseif {$keep_port_nets} {
    [$bterm getNet] setDoNotTouch 1
  }
}
set_dont_use $port_cells
puts "repair: $port_buffers port buffers"

# Each slice's scan_en pin takes a buffer of its own just outside the pin. On
# a leaf of the scan enable tree, its input edge was slower than the view
# allows. Repair may take a buffer out again where its own estimate sees no
# need, as it did for slice 3's, so each is kept from repair.
foreach slice $slices {
  set box [[$slice findITerm scan_en] getBBox]
  set outline [$slice getBBox]
  set y [expr {[$box yMin] == [$outline yMin] ? [$outline yMin] / $dbu - $strip_clearance - 0.5
               : [$outline yMax] / $dbu + $strip_clearance + 0.5}]
  set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins [$slice getName]/scan_en] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y] \
    -buffer_name scan_en_slice -net_name scan_en_slice_net]
  [$block findInst [get_name $buffer]] setDoNotTouch 1
}

repair_design
repair_timing -setup {*}$setup_repair_options

# Most hold cells go on the L2 fill inputs, whose register is clocked early in
# its leaf, on the miss ports from the slices and on scan steps between leaves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_connect

detailed_placement
check_placement -verbose
require_power_grid
estimate_parasitics -placement
require_constrained repair
report_clock_arrivals repair $repair_corners
report_stage repair
save_stage repair
