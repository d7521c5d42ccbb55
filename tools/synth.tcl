# Partition synthesis, driven by the make variables of tools/tools.mk

set top     $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Flops without a scan twin stay out, because every flop is swapped for a scan
# flop after the floorplan. Scan flops and latches come in only through that swap.
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and polarity, so that sign-off's register-by-register
# check against the RTL and the scan swap both find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened blocks enter as black boxes, timed by their views among the libraries
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach block $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $block
  }
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)
link_design

# SDC files may source the sign-off procedures and their neighbours
foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir /opt/signoff $sdc
}

# instantiated clock gates stay as written
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  error "no clock gate found in $top"
}
set_dont_touch $gates

synthesize -stages $out_dir/stages
report_results > $out_dir/synth.results.txt
report_cell_usage > $out_dir/synth.cells.txt
report_checks -path_count 20 > $out_dir/synth.paths.txt
write_netlist $out_dir/synth.v
