# Settings of the square cluster over flow/tc_cluster/setup.tcl

# floorplan
# Two rows of four slices with the spine's channel between them. Slice x
# origins stand on the 0.432 um grid as in the strip, and every y origin and
# band on the 0.027 um fin grid, so that a slice lands on it in R0 and in MX.
set column_count 4
set fin_grid 0.027
set band_height 5.508
set middle_channel 9.936
set channel_clearance 1.0
set east_clearance 1.08
set east_width 16.2

# Pins on the west and east edges are on M4, those on the north and south
# edges on M5, each on its own layer's tracks. The L2 pins stand at
# l2_pin_pitch around the middle channel's height.
set side_pin_layer M4
set l2_pin_pitch 0.192
set west_pin_pitch 0.384

# The east column's registers are held within east_span um of the middle
# channel, level with the L2 pins
set east_span 60.0

# power grid
# Taps keep clear of the slices only by the channel clearance
set tap_halo $channel_clearance
# The M6 straps over a slice stand at 2.7 um as in the strip, and leave
# free_end um of its spine-side end to the fill bus and miss links. VDD and
# VSS straps stand at 0.192 um either side of the slice's middle.
set slice_strap_pitch 2.7
set free_end 20.0

# scan: the spine's chains and their ports at the west end of the channel
set scan_column 5.4
# A slice's scan_en pin faces the channel while its centre lies 88 um away
# over the slice, so the scan enable tree groups each slice load at its pin.
# Grouped at the centre, a tree buffer stood far from the pin, and sign-off
# read 336 ps of slew at the pin's buffer against the library's 320 ps.
set scan_enable_block_pins 1

# clock tree
# The trunk and its tree run along the middle of the channel, where each
# column's tap drives the two facing slice clock pins
set trunk_y 187.056
set leaf_y 187.056

# repair after the tree
# The slices' clock pins are reached by half the wire of the strip, so the
# slice registers that drive the return bits are clocked earlier against the
# spine's mean arrival, from which the port budgets count. With a plain
# buffer the return outputs missed hold at FF by up to 7 ps.
set port_output_cell HB1xp67_ASAP7_75t_R
# Setup repair reshaped the logic behind l2_req_ready and tied two new gates
# to the port ahead of its buffer, which sign-off's port buffer check failed.
# The net between each port and its buffer keeps out of repair here.
set keep_port_nets 1

# routing
# The tree's upper nets run across the die, so its buffers that drive other
# tree buffers take the strong cell, as in the 1.1 GHz grade
set groute_scripts {flow/tc_cluster_fast/scan_enable_drive.tcl}
