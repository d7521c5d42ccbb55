# Hold at FF on the two classes of path that the square changes against the
# strip: each fill stage to the two slices of its column, and the fill bus
# between columns 1 and 2, whose clocks part at the trunk's middle

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
load_routed_stage $::env(HOLD_STAGE)
if {$::env(HOLD_STAGE) eq "final"} {
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final.spef
  }
} else {
  estimate_parasitics -placement
}

# Stage k of the fill broadcast serves column 3 - k
set report [open $build_dir/$::env(HOLD_STAGE).hold_classes.txt w]
puts $report "hold at FF, worst slack in ps, stage $::env(HOLD_STAGE)"
for {set stage 0} {$stage < 4} {incr stage} {
  set column [expr {3 - $stage}]
  set from [get_cells u_spine.u_fill_broadcast.u_stage$stage.*]
  foreach slice [list u_slice[expr {2 * $column}] u_slice[expr {2 * $column + 1}]] {
    set path [find_timing_paths -path_delay min -scene FF -from $from -to [get_pins $slice/fill_*]]
    if {![llength $path]} {
      fail "no path from fill stage $stage to $slice"
    }
    puts $report [format "fill stage %d to %s (column %d): %.1f" $stage $slice $column [get_property $path slack]]
  }
}
set path [find_timing_paths -path_delay min -scene FF -from [get_cells u_spine.u_fill_broadcast.u_stage1.*] \
  -to [get_cells u_spine.u_fill_broadcast.u_stage2.*]]
if {![llength $path]} {
  fail "no path from fill stage 1 to fill stage 2"
}
puts $report [format "fill stage 1 (column 2) to fill stage 2 (column 1): %.1f" [get_property $path slack]]
close $report
