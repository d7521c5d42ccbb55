# The cluster's share of each slice port group, read off the flat timing of
# both levels: for every path through a group's slice pins, the external
# delay that the path leaves the slice, counted from the slice's mean clock
# arrival at its registers as the slice's own budgets are. An input's share
# is its arrival at the slice pin; an output's is the period, less the setup
# uncertainty and what the path spends up to the pin and its slack.
# Usage: as flow/flat_timing.tcl; the worst 100 paths of each group and
# slice are read

source [file join [file dirname [info script]] flat_load.tcl]

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set paths_per_group 100

set slices [flat_link]
flat_read_parasitics $slices
flat_read_mode

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set uncertainty 30.0

# slice port groups as the slice's budgets name them
set groups {
  north_in   {req_valid req_data[*] ret_credit}
  north_out  {req_ready ret_valid[*] ret_data[*]}
  control_in {fill_valid fill_sel fill_kind[*]}
  fill_in    {fill_key[*] fill_beat[*] fill_data[*]}
  spine_in   {miss_ready rst_n}
  miss_out   {miss_valid miss_key[*]}
}

# Mean clock arrival at each slice's registers, midway between early and
# late, as the slice's budgets count it: macros and clock gates left out
proc mean_register_arrivals {slices} {
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
    set slice [lindex [split $name /] 0]
    if {![string match u_slice* $slice]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { flat_fail "no clock arrival read at $name" }
    dict lappend sums $slice [expr {($early + $late) / 2.0}]
  }
  set means {}
  foreach slice $slices {
    set name [get_full_name $slice]
    if {![dict exists $sums $name]} { flat_fail "no register clock arrival read in $name" }
    set times [dict get $sums $name]
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# For each path of a report: where it crosses the named slice's edge, the
# pin and time of its first cell input inside the slice (an input group) or
# of its last cell output there (an output group), and its slack. Path
# reports list leaf pins only, so the slice's own wire up to its edge stays
# on the slice's side.
proc edge_times {file slice side} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  set inside {}
  foreach line [split $text \n] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[\\^v\]\\s+$slice/(\\S+)\\s" $line -> delay time pin]} {
      lappend inside [list $time $pin]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {![llength $inside]} { flat_fail "a path in $file does not pass a pin of $slice" }
      set at [expr {$side eq "in" ? [lindex $inside 0] : [lindex $inside end]}]
      lappend found [list {*}$at $slack]
      set inside {}
    }
  }
  return $found
}

set out [open $report.txt w]
puts $out [format "%-10s %-9s %-24s %9s %9s %9s" group slice pin share_ps slice_ps slack_ps]
set worst {}
set means [mean_register_arrivals $slices]
foreach slice $slices {
  set name [get_full_name $slice]
  set mean [dict get $means $name]
  puts $out "# $name: mean register clock arrival [format %.1f $mean] ps"
  foreach {group ports} $groups {
    set pins [get_pins [lmap port $ports { string cat $name/ $port }]]
    set file $report.$name.$group.txt
    set side [lindex [split $group _] end]
    report_checks -path_delay max -through $pins -group_path_count $paths_per_group -endpoint_path_count 1 \
      -fields {input_pin} -digits 1 > $file
    set times [edge_times $file $name $side]
    if {![llength $times]} { flat_fail "no path through $group of $name" }
    foreach entry $times {
      lassign $entry time pin slack
      if {$side eq "in"} {
        set share [expr {$time - $mean}]
      } else {
        set share [expr {$period - $uncertainty + $mean - $time - $slack}]
      }
      set slice_part [expr {$period - $uncertainty - $share}]
      if {![dict exists $worst $group] || $share > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $share $name $pin $slice_part $slack]
      }
    }
  }
}
puts $out "# worst share of each group over the slices"
dict for {group entry} $worst {
  lassign $entry share name pin slice_part slack
  puts $out [format "%-10s %-9s %-24s %9.1f %9.1f %9.1f" $group $name $pin $share $slice_part $slack]
}
close $out
puts "flat budgets: see $report.txt"
