# SLVT share of the whole cluster, its eight slices counted, from the final netlists.
# Usage: FLAT_CLUSTER_NETLIST, FLAT_SLICE_NETLIST, FLAT_REPORT

source [file join [file dirname [info script]] flat_load.tcl]

# target of the specification: SLVT cells at most 32% of the cells, as the
# floorplan checks count them (macros, taps, fill and decap left out)
set slvt_limit 0.32

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set slices [flat_link]

set cells [flat_logic_filter]
append cells " && ref_name != $flat_macro"
set lines {}
set total 0
set slvt 0
foreach scope [concat {""} [lmap slice $slices { string cat [get_full_name $slice] / }]] {
  set count [llength [get_cells -filter $cells ${scope}*]]
  set low [llength [get_cells -filter "$cells && ref_name =~ *_ASAP7_75t_SL" ${scope}*]]
  if {!$count} { flat_fail "no cell in [expr {$scope eq "" ? "the spine" : $scope}]" }
  lappend lines [format "  %-9s %6d cells, %5d SLVT, %.1f%%" [expr {$scope eq "" ? "spine" : [string trimright $scope /]}] \
    $count $low [expr {100.0 * $low / $count}]]
  incr total $count
  incr slvt $low
}
set share [expr {double($slvt) / $total}]
lappend lines [format "  cluster   %6d cells, %5d SLVT, %.1f%% (limit %.0f%%)" $total $slvt [expr {100 * $share}] [expr {100 * $slvt_limit}]]

set out [open $report.txt w]
foreach line $lines { puts $out $line; puts $line }
if {$share > $slvt_limit} {
  set fault [format "SLVT %.1f%% of the cluster's cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  puts $out "FAIL: $fault"
  close $out
  flat_fail $fault
}
close $out
puts "flat cells: SLVT share within the limit"
