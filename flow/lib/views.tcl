# Abstract and timing view of a level at one corner, for the level above

source flow/lib/common.tcl
source flow/$::env(DESIGN_TOP)/setup.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_platform $corner
read_db $build_dir/$stage.odb

# The views are timed without the port drivers of the level's own runs, because
# the model would count the driving cell into every arc from clk. The level
# above drives these pins with its own cells. The copies come from the
# folder of the level's own constraints, which a version may patch.
set view_sdc_dir $build_dir/views_sdc
file mkdir $view_sdc_dir
foreach sdc [glob [file dirname [lindex $sdc_files 0]]/${design}_*.sdc] {
  set file [open $sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
  close $file
  set file [open $view_sdc_dir/[file tail $sdc] w]
  puts -nonewline $file [join $lines \n]
  close $file
}
if {$::env(VIEW_INSERTION_PS) eq ""} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  read_sdc $view_sdc_dir/[file tail $sdc]
}
source $platform_dir/setRC.tcl

# Before the level has a clock tree, the view carries the assumed insertion
# delay of its ideal clock; with no figure given, the tree's own.
if {$::env(VIEW_INSERTION_PS) ne ""} {
  set_clock_latency $::env(VIEW_INSERTION_PS) [get_clocks clk]
} else {
  set_propagated_clock [get_clocks clk]
}

# a routed level with its extracted parasitics, a placed one with estimates
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# A level that the level above may place mirrored states the symmetry that
# allows it, after its size
if {[info exists ::env(VIEW_LEF_SYMMETRY)] && [info exists ::env(VIEW_LEF)]} {
  set file [open $::env(VIEW_LEF)]
  set text [read $file]
  close $file
  if {![regsub {(\n *SIZE [^\n]*;)} $text "\\1\n  SYMMETRY $::env(VIEW_LEF_SYMMETRY) ;" text]} {
    fail "no SIZE statement in $::env(VIEW_LEF)"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file $text
  close $file
}

# Port constraints of each mode as the timer resolves them, once the views are
# written, for the budgets of the hand-off. The clock goes before each mode's
# SDC, and every port delay with it, since a clock made anew stops the run.
if {[info exists ::env(VIEW_BUDGET_MODES)]} {
  foreach mode $::env(VIEW_BUDGET_MODES) {
    delete_clock [all_clocks]
    read_sdc $view_sdc_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $build_dir/${design}_ports_$mode.sdc
  }
}
