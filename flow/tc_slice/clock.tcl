# Clock tree of the slice from its pin at the middle of the south edge, and
# the scan chains stitched again by clock leaf

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/tc_slice/scan.tcl
source flow/tc_slice/restitch.tcl

# The tree is built at the slow corner alone: with the fast corner loaded too,
# the builder chose a tree two levels deeper, 40 ps later at the slow corner.
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, a mix of thin layers; the tree
# runs on M5, which has 19.
set_wire_rc -clock -layer $clock_wire_layer

# tree
# The SRAM clock pins stay on the register tree: each gets a leaf of its own,
# balanced with the registers.
set_dont_use $clock_flavour_cells
unset_dont_use [concat $clock_cells $clock_gate_cells]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew
set_dont_use [concat $clock_cells $clock_gate_cells]
foreach script $clock_tree_scripts {
  source $script
}

restitch_scan_chains $scan_chains $scan_stripe
global_connect
detailed_placement
check_placement -verbose
require_power_grid

# timing against the tree, before repair
set ::clock_tree_built 1
read_constraints
set_dont_use $clock_flavour_cells
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_stage clock
save_stage clock
