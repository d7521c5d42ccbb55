# Settings of the slice's spare version over flow/tc_slice_lp/setup.tcl

source flow/tc_slice_lp/setup.tcl

# repair after the tree
# Registers stand at the data ports as in the low-power slice, which took a
# hold buffer at every one of them. Here hold repair left fill_data[44],
# [45], [74] and [91] at their registers, which sign-off's port check failed
# in the spare slice's first logic and timing run. Such ports get their port
# buffer after hold repair.
set buffer_bare_ports 1

# spare islands
# A grid of columns by rows over the logic between the SRAM columns, an island
# in each corner strip under and over the SRAM columns, and one beside each
# place that a control change is likeliest to touch
set spare_grid {3 7}
set spare_logic_islands {
  sched {u_scheduler.split_pending* u_scheduler.beat_valid* u_scheduler.credits*}
  config {u_config_decode.invalidate_*}
}
set place_scripts {flow/tc_slice_spare/spares.tcl}
