# Settings of the slice's 1.1 GHz grade over flow/tc_slice/setup.tcl

# repair after the tree
# Sign-off wants a buffer at every port that switches. A scan input can meet
# a scan flop's test input with no hold cell in between, so registers at a
# port take a port buffer as logic does.
set port_ready_cells {^(BUF|INV|HB|fakeram)}

# clock tree
set clock_tree_scripts {flow/tc_slice/sram_clock.tcl}
