# Settings of the tc_cluster top, by stage

set design $::env(DESIGN_TOP)

# libraries, the slice views and constraints, shared with synthesis through flow/cluster.mk
set vt_flavours $::env(VT_FLAVOURS)
set macro_masters {}
set blocks $::env(BLOCKS)
set block_dir $::env(BLOCK_DIR)
set sdc_files $::env(SDC_FILES)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
# Slices stand on a 0.432 um grid, a multiple of both the 0.054 um site and the
# 0.048 um M5 pitch, so that their pins fall on the cluster's tracks. The
# channel is what that grid leaves of channel_limit.
set slice_count 8
set slice_grid 0.432
set channel_limit 10.0
set side_margin [expr {11 * $slice_grid}]
set core_margin 1.08
set strip_rows 81
set strip_clearance 2.0

# Every cluster port that meets a slice pin gets a buffer of its own. Those of
# the north ports stand in a band of port_rows rows between the slices and the
# north edge, port_clearance above the slices, clear of their tap halo. One
# more row's height covers the rounding of the core to whole rows.
set port_rows 6
set port_clearance 2.0
set top_margin [expr {$port_clearance + ($port_rows + 1) * 0.27 + $core_margin}]
set pin_layer M5
set pin_pitch 0.192
set pin_clearance 0.144
set edge_offset 3.0
set clock_offset 1.5

# routing layers of the top; the slices route M1 to M5 inside
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# power grid
set rail_width 0.018
set rail_pitch 0.54
set tap_distance 25
set tap_halo 2.0
set slice_halo 1.0
# pitch of the M6 straps over the slices
set slice_strap_pitch 2.7

# scan: the spine's own chains take the cluster's scan ports from
# spine_first_chain on, and run in columns of scan_column um
set spine_chains 2
set spine_first_chain 48
set scan_chain_limit 2000
set scan_column 5.4
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_block_pins 0

# placement
# The strip is mostly empty, so a moderate density keeps each group of cells
# near the slice pins that it serves.
set place_density 0.60
# scripts that add fixed cells after the first global placement
set place_scripts {}

# clock tree
# A root buffer beside the clk pin drives a trunk along the strip to its middle,
# and a balanced binary tree from there reaches a leaf buffer under each slice
# clock pin. Trunk and tree are placed by the script, on M6 and M7 with a wide
# rule of double spacing; the tree builder then adds only the local trees
# behind the leaf buffers. Trunk repeaters stand at most trunk_segment um apart.
set clock_flavour_cells *_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_segment 150.0
set trunk_y 11.0
set trunk_layers M6-M7
# M6 and M7 take only the widths of their table (0.032, 0.16 um and up), so
# the trunk's wires are 0.16 um wide there, the next width above double. At
# 0.064 um the router kept them at the least width, without the rule.
set trunk_width {M1:M5 *1 M6:M7 0.16 M8:Pad *1}
set leaf_cell BUFx16f_ASAP7_75t_SL
set leaf_y 20.0
set clock_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_gate_cells ICG*_ASAP7_75t_SL
set clock_max_skew 30

# repair after the tree, at both corners
# Hold keeps 20 ps in hand at SS and FF. The flow's extraction gives the wide
# trunk wires under a third of the resistance that sign-off's gives them, so
# paths between two branches of the tree read up to 12 ps better here than at
# sign-off. The HB delay cells, which the platform bars with the other
# *xp* cells, serve hold repair alone.
set repair_corners {SS FF}
set port_buffer_cell BUFx2_ASAP7_75t_R
# The north inputs run straight into the slices, whose views ask about 94 ps
# of hold at FF behind the clock pin. Against the spine's mean arrival, with
# the derates on the longer clock paths of this level, a plain buffer left
# them 2 ps short at sign-off and HB1xp67 1 ps over, so their port buffers
# are HB2xp67, which leave 8 ps of hold and 100 ps of setup.
set port_input_cell HB2xp67_ASAP7_75t_R
set port_output_cell $port_buffer_cell
# north inputs whose slice pins ask less hold, which take the plain buffer
set plain_port_inputs {}
# whether the net between every other port and its buffer keeps out of repair
set keep_port_nets 0
set port_ready_cells {^(BUF|INV|HB|SDFH)}
set hold_margin 20
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
# options of setup repair after the tree, such as a margin
set setup_repair_options {}
# whether slew and capacitance are repaired again after hold repair on the
# global routes
set repair_after_hold 0

# routing
# scripts that change the repaired layout before its global routes
set groute_scripts {}
# Global routes keep a quarter of each layer's tracks back for detailed routing,
# as in the slice
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# fill, in every Vt flavour of the design
set fill_cells [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# a grade of the level sets its own settings over these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
