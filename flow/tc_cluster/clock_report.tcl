# Clock arrivals of the cluster across both levels: each slice's registers by
# its clock pin and the insertion delay of its timing view, and the spine's
# registers by the leaf buffer that clocks them

# Insertion delay inside the slice from its view, min or max_clock_tree_path of
# pin clk at the given input slew, rising edge
proc slice_tree_path {corner kind slew} {
  global block_dir
  set file [open $block_dir/tc_slice_$corner.lib]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set arc [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
  if {$pin < 0 || $arc < 0} {
    fail "no ${kind}_clock_tree_path on clk in tc_slice_$corner.lib"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  lassign [lrange $slews $i-1 $i] low high
  lassign [lrange $values $i-1 $i] at_low at_high
  expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}
}

# Early and late arrival of the rising clock edge at a pin in one scene
proc clock_arrival {pin scene} {
  set scope [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text { report_arrival {*}$scope -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $pin"
  }
  list $early $late
}

# Registers under each leaf buffer, through the local tree and clock gates
proc leaf_registers {leaf} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $leaf]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[$master isSequential]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# The leaf buffer's net above a clock pin
proc leaf_of {iterm} {
  set net [$iterm getNet]
  while {![string match clock_net_leaf_* [$net getName]]} {
    set driver [lsearch -inline -regexp [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : ""} }] .]
    if {$driver eq ""} { fail "no leaf buffer above [[$iterm getInst] getName]" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $net getName
}

# Per corner: each leaf's slice pin and registers, and its spine registers,
# by the mean of early and late arrival as sign-off counts it; insertion delay
# is the latest late arrival at a register, skew the spread of the means
proc report_clock_arrivals {stage corners} {
  global build_dir
  set block [ord::get_db_block]
  set report [open $build_dir/$stage.clock.txt w]
  foreach corner $corners {
    set scene_name [expr {[llength $corners] > 1 ? $corner : ""}]
    puts $report "$corner: leaf, slice pin (mean), slice registers (mean, early to late), spine registers (count, mean min to max, late max), ps"
    set means {}
    set bounds {}
    set latest 0.0
    foreach slice [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
      set pin [get_pins $slice/clk]
      lassign [clock_arrival $pin $scene_name] early late
      set slew [get_property $pin slew_max_rise]
      set inside_min [slice_tree_path $corner min $slew]
      set inside_max [slice_tree_path $corner max $slew]
      set pin_mean [expr {($early + $late) / 2}]
      set slice_mean [expr {$pin_mean + ($inside_min + $inside_max) / 2}]
      set slice_early [expr {$early + $inside_min}]
      set slice_late [expr {$late + $inside_max}]
      lappend means $slice_mean
      lappend bounds [expr {$pin_mean + $inside_min}] [expr {$pin_mean + $inside_max}]
      set latest [expr {max($latest, $slice_late)}]
      set leaf [leaf_of [[$block findInst $slice] findITerm clk]]
      set spine {}
      set spine_late 0.0
      foreach name [leaf_registers $leaf] {
        lassign [clock_arrival [get_pins $name] $scene_name] flop_early flop_late
        lappend spine [expr {($flop_early + $flop_late) / 2}]
        set spine_late [expr {max($spine_late, $flop_late)}]
      }
      set line [format "  %-13s %-9s pin %6.1f  registers %6.1f (%6.1f to %6.1f)" $leaf $slice $pin_mean $slice_mean $slice_early $slice_late]
      if {[llength $spine]} {
        set spine [lsort -real $spine]
        lappend means {*}$spine
        set latest [expr {max($latest, $spine_late)}]
        append line [format "  spine %4d  %6.1f (%6.1f to %6.1f) late %6.1f" [llength $spine] \
          [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}] [lindex $spine 0] [lindex $spine end] $spine_late]
      }
      puts $report $line
    }
    set means [lsort -real $means]
    set bounds [lsort -real [concat $means $bounds]]
    puts $report [format "  insertion %.1f ps (latest late arrival), skew %.1f ps (spread of mean arrivals, %.1f to %.1f)" \
      $latest [expr {[lindex $means end] - [lindex $means 0]}] [lindex $means 0] [lindex $means end]]
    puts $report [format "  skew %.1f ps with the spread inside the slice as its view gives it (%.1f to %.1f)" \
      [expr {[lindex $bounds end] - [lindex $bounds 0]}] [lindex $bounds 0] [lindex $bounds end]]
  }
  close $report
  set file [open $build_dir/$stage.clock.txt]
  puts [read $file]
  close $file
}
