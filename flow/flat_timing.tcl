# Setup and hold across both levels in one mode at one corner, flat, on extracted parasitics.
# Usage: FLAT_MODE, FLAT_CORNER, FLAT_SDC, FLAT_*_NETLIST, FLAT_*_SPEF and FLAT_REPORT (a path prefix)

source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

set slices [flat_link]
flat_read_parasitics $slices
flat_require_parasitics $report.parasitics.txt
flat_read_mode

# every endpoint timed
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report.check_setup.txt
set file [open $report.check_setup.txt]
set unchecked [string trim [read $file]]
close $file
if {$unchecked ne ""} {
  puts $unchecked
  flat_fail "$mode $flat_corner: the constraints leave paths untimed, see $report.check_setup.txt"
}

# The slack of the first path in a report, or an error where it has none
proc first_slack {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    flat_fail "no path in $path"
  }
  return $slack
}

# worst paths overall and across the slice boundary, whose pins are those of
# the slice instances
set boundary [get_pins -of_objects $slices]
set faults {}
set summary "$mode $flat_corner:"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report.$check.txt
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report.${check}_boundary.txt
  set crossing [first_slack $report.${check}_boundary.txt]
  if {abs([first_slack $report.$check.txt] - $wns) > 0.1} {
    flat_fail "$check: the worst path's slack disagrees with the worst slack $wns"
  }
  append summary [format " %s wns %.1f ps tns %.1f ps (boundary %.1f ps);" $check $wns $tns $crossing]
  if {$wns < 0} { lappend faults [format "%s %s %s slack %.1f ps, see %s" $mode $flat_corner $check $wns $report.$check.txt] }
}
puts [string trimright $summary ";"]

set out [open $report.summary.txt w]
puts $out [string trimright $summary ";"]
foreach fault $faults { puts $out "FAIL: $fault" }
close $out

foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts "flat timing: $mode $flat_corner met"
