# Repair after the clock tree, at the slow and the fast corner, with the port
# budgets counted from the tree's mean arrival

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl

# Port budgets count from the mean clock arrival at the registers, which the
# SDC reads off the tree once clock_tree_built is set
set ::clock_tree_built 1
load_stage clock $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $clock_flavour_cells
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port buffer, with the loads of an output moved to its input side
proc buffer_port {bterm} {
  global port_buffer_cell keep_port_cells
  set net [$bterm getNet]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
  if {$keep_port_cells} { [[ord::get_db_block] findInst [get_name $buffer]] setDoNotTouch 1 }
  if {[$bterm getIoType] ne "OUTPUT"} return
  set port_side [$bterm getNet]
  set buffer [lsearch -inline -regexp [lmap iterm [$port_side getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] .]
  set driver_side [[[$buffer getInst] findITerm A] getNet]
  foreach iterm [$port_side getITerms] {
    if {$iterm eq $buffer} continue
    $iterm disconnect
    $iterm connect $driver_side
  }
}

# net of a signal port, or NULL
proc signal_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return "NULL" }
  return $net
}

# A port that meets logic gets a buffer of its own. Registers, buffers,
# inverters and the SRAM at a port need none, unless the port is one of
# always_buffered_ports. Behind an output's buffer only the port stays; other
# loads go back to the driver's net. With keep_port_cells, every port buffer,
# and a buffer or inverter that stands at a port in place of one, is kept
# from later repair, which may otherwise take it out as it did at miss_ready.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [signal_port_net $bterm]
  if {$net eq "NULL"} continue
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  set always [lmap pattern $always_buffered_ports { expr {[string match $pattern [$bterm getName]] ? 1 : [continue]} }]
  if {![llength $always] && ![llength [lsearch -all -inline -not -regexp $masters $port_ready_cells]]} {
    if {$keep_port_cells} {
      foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
      }
    }
    continue
  }
  buffer_port $bterm
}

repair_design
repair_timing -setup

# Ports and SRAM pins take most of the hold cells: inputs have a minimum
# delay of 0 ps against the mean arrival, and the SRAM asks 50 ps of hold
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# A register left at a port by hold repair gets the port buffer that
# sign-off asks for at every port that switches
if {$buffer_bare_ports} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [signal_port_net $bterm]
    if {$net eq "NULL"} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV|HB)}]]} {
      puts "repair: port buffer at [$bterm getName], which meets [join [lsort -unique $masters] {, }]"
      buffer_port $bterm
    }
  }
}
global_connect

detailed_placement
check_placement -verbose
require_power_grid
estimate_parasitics -placement
require_constrained repair
foreach corner $repair_corners {
  report_clock_latency -scene $corner
}
report_stage repair
save_stage repair
