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
set top_margin 2.0
set strip_rows 81
set strip_clearance 2.0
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

# scan: the spine's own chains take the cluster's scan ports from
# spine_first_chain on, and run in columns of scan_column um
set spine_chains 2
set spine_first_chain 48
set scan_chain_limit 2000
set scan_column 5.4
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R

# placement
# The strip is mostly empty, so a moderate density keeps each group of cells
# near the slice pins that it serves.
set place_density 0.60
