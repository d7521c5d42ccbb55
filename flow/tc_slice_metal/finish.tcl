# The metal slice's final database, read back from the spliced DEF

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl

read_cell_views
read_def $build_dir/final.def
set block [ord::get_db_block]

# dont_touch as the spare slice holds it, which the DEF does not carry
set file [open $build_dir/dont_touch.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    fail "metal: $kind $name of the spare slice's dont_touch list is not in the final layout"
  }
  $object setDoNotTouch 1
}
close $file

# the router's own check of the whole spliced layout
detailed_route -check_only -no_timing -output_drc $build_dir/final.drc.rpt -verbose 0
if {![file exists $build_dir/final.drc.rpt] || [file size $build_dir/final.drc.rpt] > 0} {
  fail "metal: the spliced layout has violations, see $build_dir/final.drc.rpt"
}

set ::clock_tree_built 1
read_timing_views $repair_corners
read_constraints
set_propagated_clock [all_clocks]
check_placement -verbose
require_power_grid
write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# Parasitics come after the save, as in the slice's own final stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

foreach corner $repair_corners {
  report_clock_latency -scene $corner
  report_clock_skew -scene $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final

# The change has no repair of its own, so the slice's margins must hold as
# they stand: setup at 0 and hold at the flow's margin
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < 0 || $hold < $hold_margin} {
  fail [format "metal: setup %.1f ps and hold %.1f ps, against 0 and %s ps" $setup $hold $hold_margin]
}
