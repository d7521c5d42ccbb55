# Settings of the slice's low-power version over flow/tc_slice/setup.tcl

# repair after the tree
# A scan input can meet a scan flop's test input with no cell between, which
# sign-off's port check fails (run 3 of the 1.1 GHz slice), so scan inputs
# always take a port buffer. Registers at the other ports stand at the port
# as in the changed slice: buffering the fill bus's 256 data ports too cost
# 0.26 mW and put the slice's worst static drop on those buffers. Port
# buffers are kept from later repair, which took out miss_ready's in the
# first whole run.
set always_buffered_ports {scan_in*}
set keep_port_cells 1

# Hold repair on the global routes put HB2xp67 cells, whose limit is 23 fF
# like every hold cell's, at fill_data pins in front of the wire to beat
# registers 135 um north (28.5 fF and 706 ps of slew at SS in the second whole
# run), and nothing repaired slew after them. Slew and capacitance are
# repaired again after hold repair.
set repair_after_hold 1

# clock tree
set clock_tree_scripts {flow/tc_slice/sram_clock.tcl}
