# Hold at FF with the 5% derates on the strip's classes of path, slice by
# slice from the clock's corner: the ports, whose budgets count from a spine
# register, against the port registers inside each slice; the spine's
# registers on each slice's leaf against the slice; and the spine's
# registers on the two leaves nearest the corner against those of each
# leaf, whose clocks part as far up as the trunk's end in the middle of the
# strip.

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/clock_report.tcl
load_routed_stage $::env(HOLD_STAGE)
if {$::env(HOLD_STAGE) ne "final"} {
  estimate_parasitics -placement
} else {
  read_spef $build_dir/final.spef
  constraints_on_parasitics $build_dir/final.spef
}

set block [ord::get_db_block]
set slices [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set leaves {}
foreach slice $slices {
  set leaf [leaf_of [[$block findInst $slice] findITerm clk]]
  dict set leaves $slice [get_pins [leaf_registers $leaf]]
}

# Worst hold slack of the paths from one group to another, or "-" with none
proc worst_hold {from to} {
  if {![llength $from] || ![llength $to]} { return "-" }
  set paths [find_timing_paths -path_delay min -scene FF -from $from -to $to]
  if {![llength $paths]} { return "-" }
  format %.1f [get_property [lindex $paths 0] slack]
}

# data pins of a group of registers, from their clock pins
proc data_pins {clock_pins} {
  get_pins -quiet [lmap pin $clock_pins { string map {/CLK /D} [get_full_name $pin] }]
}

# The port budgets count from one spine register, which the constraints chose
set reference [lindex [at_mean_arrival clk] end]
set reference_leaf "none"
dict for {slice pins} $leaves {
  if {[get_full_name $reference] in [lmap pin $pins { get_full_name $pin }]} { set reference_leaf $slice }
}

# Per slice, west to east: the cluster's inputs into it and its outputs to
# the cluster's, each counted from the reference register; its leaf's spine
# registers into it and it into them; and the spine registers of the two
# leaves nearest the clock's corner into those of its leaf
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set west [concat [dict get $leaves [lindex $slices 0]] [dict get $leaves [lindex $slices 1]]]
set report [open $build_dir/$::env(HOLD_STAGE).hold_classes.txt w]
puts $report "hold at FF with derates, worst slack in ps, stage $::env(HOLD_STAGE)"
puts $report "port budgets count from [get_full_name $reference], on the leaf of $reference_leaf"
puts $report [format "%-10s %12s %12s %12s %12s %14s" slice "ports in" "ports out" "spine in" "spine out" "west spine in"]
foreach slice $slices {
  set leaf [dict get $leaves $slice]
  set inside [get_pins $slice/* -filter "direction == input"]
  set clock [get_pins $slice/clk]
  puts $report [format "%-10s %12s %12s %12s %12s %14s" $slice [worst_hold $inputs $inside] [worst_hold $clock $outputs] \
    [worst_hold $leaf $inside] [worst_hold $clock [data_pins $leaf]] [worst_hold $west [data_pins $leaf]]]
}
puts $report [format "%-10s %12s" "L2 ports" [worst_hold [get_ports l2_*] [all_registers -data_pins]]]

# Hold cells between each L2 input and its register. A cell is there
# without cause when the path would keep the flow's hold margin without
# the smallest of them.
set counts {}
set spare_cells {}
set slacks {}
foreach port [get_ports -filter "direction == input" l2_*] {
  set path [lindex [find_timing_paths -path_delay min -scene FF -from $port] 0]
  set slack [get_property $path slack]
  lappend slacks $slack
  set cells 0
  set smallest Inf
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""
        && [string match HB* [get_property [get_property $pin instance] ref_name]]} {
      incr cells
      set smallest [expr {min($smallest, $arrival - $previous)}]
    }
    set previous $arrival
  }
  dict incr counts $cells
  if {$cells && $slack - $smallest >= $hold_margin} { lappend spare_cells "[get_full_name $port] ([format %.1f $slack] ps)" }
}
set slacks [lsort -real $slacks]
puts $report [format "L2 inputs: %d, by hold cells on the path %s, hold %.1f to %.1f ps" [llength $slacks] \
  [lsort -integer -stride 2 -index 0 $counts] [lindex $slacks 0] [lindex $slacks end]]
puts $report "L2 inputs that keep $hold_margin ps without their smallest hold cell: [llength $spare_cells] [lrange $spare_cells 0 4]"
close $report
set file [open $build_dir/$::env(HOLD_STAGE).hold_classes.txt]
puts [read $file]
close $file
