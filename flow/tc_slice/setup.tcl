# Settings of the tc_slice partition, by stage

set design $::env(DESIGN_TOP)

# libraries and constraints, shared with synthesis through flow/flow.mk
set vt_flavours $::env(VT_FLAVOURS)
set macro_masters $::env(MACRO_MASTERS)
set sdc_files $::env(SDC_FILES)

# Repair may size scan flops and clock gates, but adds no flop of its own
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
# Utilization is placed standard-cell area over core area less the SRAMs. The
# outline is frozen at sign-off and the late change must fit in it, so the
# specification's 53% applies to the slice with the change. The core is sized
# from the cell area of the routed slice (run slice-route-first, about 50% of
# this core) plus the late change, taken at 300 um2.
set utilization_final 0.53
set routed_cell_area 5027.3
set late_change_area 300
set sram_halo_x 2.0
set sram_halo_y 1.0
set sram_stack_margin 3.0
set sram_gap 0.288
# empty: the core is as tall as the SRAM stack
set core_aspect {}
set sram_stack_middle 0.5
set die_margin 1.08
set pin_layer M5
set pin_length 0.288

# routing layers of the partition; M1 holds the rails and cell pins
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.0
set tap_distance 25

# scan: chains run in serpentine stripes of scan_stripe um, and scan_en fans
# out through a tree of buffers with at most scan_enable_fanout loads each
set scan_chains 6
set scan_chain_limit 2000
set scan_stripe 2.7
set scan_enable_fanout 32
set scan_enable_buffer BUFx4_ASAP7_75t_R

# placement
set place_density 0.60
# scripts that add fixed cells after the first global placement
set place_scripts {}

# clock tree
# The slice's tree must stay within 200 ps from its pin at the slow corner.
# Strong buffers alone left about 250 ps in LVT, so the tree takes its
# buffers and the sizes of its clock gates from SLVT, which joins the cell
# views here (about 500 cells, 2% of them). Every other SLVT cell stays barred.
set clock_flavour_cells *_ASAP7_75t_SL
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_gate_cells ICG*_ASAP7_75t_SL
set clock_max_skew 40
set clock_wire_layer M5
# scripts that place or size parts of the new tree before legalization
set clock_tree_scripts {}

# repair after the tree, at both corners
# Hold keeps 8 ps in hand, because the slice's paths time 4 to 6 ps worse in
# the cluster's flat timing. The HB delay cells, which the platform bars with
# the other *xp* cells, serve hold repair alone.
set repair_corners {SS FF}
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_ready_cells {^(BUF|INV|HB|SDFH|fakeram)}
set always_buffered_ports {}
# Port buffers are kept from later repair, and a port that hold repair leaves
# at a register gets one. With the 1.0 GHz budgets derived from the clusters,
# setup repair took out fill_valid's, and hold repair left 11 fill_data ports
# of the low-power slice without a hold cell, which sign-off's port check
# fails.
set keep_port_cells 1
set buffer_bare_ports 1
set hold_margin 8
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
# options of setup repair after the tree, such as a margin
set setup_repair_options {}
# whether slew and capacitance are repaired again after hold repair on the
# global routes
set repair_after_hold 0

# routing
# scripts that change the repaired layout before its global routes
set groute_scripts {}
# Global routes keep a quarter of each layer's tracks back for detailed
# routing, as the platform does, but only 15% on M4: the SRAM pins are on M4,
# and with 25% the edges in front of them stayed over capacity.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25}

# fill, in every Vt flavour of the design, since a gap takes the fill of its
# neighbours' implant
set fill_cells [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# a grade of the level sets its own settings over these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
