# Clock insertion delay and skew across both levels at one corner, from the flat arrivals.
# Usage: FLAT_CORNER, FLAT_SDC (the functional mode), FLAT_*_NETLIST, FLAT_*_SPEF and FLAT_REPORT

source [file join [file dirname [info script]] flat_load.tcl]

# targets of the specification, in ps; insertion is bounded at SS
set insertion_limits {SS 600}
set skew_limit 100
set srams_per_slice 8

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

set slices [flat_link]
flat_read_parasitics $slices
flat_require_parasitics $report.parasitics.txt
flat_read_mode

# Arrivals of the rising edge at every register clock pin and SRAM clock pin,
# from the clk port, early and late with the derates. A register's own figure
# is the mean of the two. Clock gates are not sinks.
proc group_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} { return $slice }
  return spine
}

set groups {}
set unclocked {}
proc add_arrival {group pin} {
  global groups unclocked
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    lappend unclocked $name
    return
  }
  dict lappend groups $group [list $early $late $name]
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $flat_macro} continue
  add_arrival [group_of [get_full_name $pin]] $pin
}
set srams [get_pins -of_objects [get_cells -hier -filter "ref_name == $flat_macro"] -filter "name == clk"]
if {[llength $srams] != $srams_per_slice * $flat_slice_count} {
  flat_fail "[llength $srams] SRAM clock pins, not [expr {$srams_per_slice * $flat_slice_count}]"
}
foreach pin $srams {
  add_arrival SRAMs $pin
}
if {[llength $unclocked]} {
  flat_fail "[llength $unclocked] clock pins have no arrival from clk, such as [lindex $unclocked 0]"
}

# Figures of a set of arrivals: count, earliest early, latest late with its
# pin, and the range of the means
proc figures {arrivals} {
  set earliest Inf
  set latest -Inf
  set low Inf
  set high -Inf
  set last ""
  foreach arrival $arrivals {
    lassign $arrival early late name
    set mean [expr {($early + $late) / 2}]
    set earliest [expr {min($earliest, $early)}]
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
    if {$late > $latest} {
      set latest $late
      set last $name
    }
  }
  list [llength $arrivals] $earliest $latest $low $high $last
}

set lines [list "$flat_corner: clock arrivals from the clk port, ps (early and late with 5% derate; mean of the two per pin)"]
lappend lines [format "  %-8s %6s %9s %9s %9s %9s %7s" group pins earliest latest "mean min" "mean max" spread]
set registers {}
set order [concat spine [lmap slice $slices { get_full_name $slice }] SRAMs]
foreach group $order {
  if {![dict exists $groups $group]} { flat_fail "no clock pin in $group" }
  lassign [figures [dict get $groups $group]] count earliest latest low high
  lappend lines [format "  %-8s %6d %9.1f %9.1f %9.1f %9.1f %7.1f" $group $count $earliest $latest $low $high [expr {$high - $low}]]
  if {$group ne "SRAMs"} { lappend registers {*}[dict get $groups $group] }
}

lassign [figures $registers] count earliest latest low high
set skew [expr {$high - $low}]
set all [concat $registers [dict get $groups SRAMs]]
lassign [figures $all] all_count all_earliest insertion all_low all_high last
lappend lines [format "  insertion %.1f ps (latest late arrival, at %s)" $insertion $last]
lappend lines [format "  skew %.1f ps over %d registers (spread of the means, %.1f to %.1f); with the SRAMs %.1f ps" \
  $skew $count $low $high [expr {$all_high - $all_low}]]
lappend lines [format "  latest late less earliest early, derates included: %.1f ps over the registers" [expr {$latest - $earliest}]]

set faults {}
if {[dict exists $insertion_limits $flat_corner] && $insertion > [dict get $insertion_limits $flat_corner]} {
  lappend faults [format "%s: insertion %.1f ps, over %d ps" $flat_corner $insertion [dict get $insertion_limits $flat_corner]]
}
if {$skew > $skew_limit} {
  lappend faults [format "%s: skew %.1f ps over the registers, over %d ps" $flat_corner $skew $skew_limit]
}

set out [open $report.txt w]
foreach line $lines { puts $out $line; puts $line }
foreach fault $faults { puts $out "FAIL: $fault"; puts "FAIL: $fault" }
close $out
if {[llength $faults]} { exit 1 }
puts "flat clock: $flat_corner within the limits"
