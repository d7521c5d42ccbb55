# Checks that the floorplan checks of both levels share

set faults 0
proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}
proc passed {message} {
  puts "ok: $message"
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The layout with the cells of every Vt flavour and the level's macros or
# hardened blocks, and its die
proc read_check_layout {def} {
  global platform_dir macro_masters blocks block_dir block dbu die die_width die_height
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach name $blocks {
    read_lef $block_dir/$name.lef
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
}

# routing layers of the flow
proc check_routing_layers {top_layer} {
  global signal_layers clock_layers top_routing_layer
  if {$top_routing_layer ne $top_layer || [lindex [split $signal_layers -] end] ne $top_layer
      || [lindex [split $clock_layers -] end] ne $top_layer} {
    fault "routing layers of the flow ($signal_layers, clock $clock_layers) must end at $top_layer"
  } else {
    passed "routing layers $signal_layers, clock $clock_layers"
  }
}

# no wire or via above the top layer
proc check_wire_layers {top_layer} {
  set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  set high 0
  set shapes [odb::dbWireShapeItr]
  set segment [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$shape isVia]} continue
        if {[$layer getRoutingLevel] > $top_level} { incr high }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $segment]} {
        if {[$segment isVia]} continue
        if {[[$segment getTechLayer] getRoutingLevel] > $top_level} { incr high }
      }
    }
  }
  if {$high} { fault "$high wire shapes above $top_layer" } else { passed "no wire above $top_layer" }
}

# no routing shape of a block's abstract above its top layer
proc check_block_layers {master top_layer} {
  set top [[[[ord::get_db] getTech] findLayer $top_layer] getNumber]
  set high {}
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
  }
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getNumber] > $top} { dict incr high [$layer getName] }
  }
  if {[dict size $high]} {
    fault "[$master getName] has shapes above $top_layer: $high"
  } else {
    passed "[$master getName] keeps to $top_layer and below"
  }
}

# Vt mix: SLVT cells at most the limit, taps, fill and decap left out
proc check_slvt_share {cells limit} {
  set counted 0
  set slvt 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  set share [expr {double($slvt) / max(1, $counted)}]
  if {$share > $limit} {
    fault [format "SLVT %.1f%% of the cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  } else {
    passed [format "SLVT %.1f%% of %d cells" [expr {100 * $share}] $counted]
  }
}

# pins
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { return "" }
  lindex [[lindex $pins 0] getBoxes] 0
}
proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc centre_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }

# Pin faults beyond the first ten are counted, not listed
set pin_faults 0
set wrong 0
proc pin_fault {message} {
  global pin_faults wrong
  if {$pin_faults < 10} { fault $message }
  incr pin_faults
  incr wrong
}

# the pin check's line: the count where faults went unlisted, or the message
proc pin_verdict {message} {
  global pin_faults wrong
  if {$pin_faults > 10} { fault "$pin_faults pin faults in all" }
  if {!$wrong} { passed $message }
}

proc check_supply_pin {bterm layer} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        pin_fault "supply pin of [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# The slice pin that a port reaches through buffers and inverters alone, with
# the number of inversions on the way. The buffers and inverters passed are
# added to the dict named by path, where one is given.
proc slice_pin_of {net {path ""}} {
  if {$path ne ""} { upvar 1 $path passed }
  set seen {}
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found [list $iterm $parity]
        continue
      }
      if {![regexp {^(BUF|HB|INV)} [$master getName] kind]} continue
      if {$path ne ""} { dict set passed [$inst getName] 1 }
      foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        lappend queue [list [$other getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      }
    }
  }
  return $found
}

# A port on the edge over or under the one slice pin that it reaches,
# uninverted, at most distance um from it along the edge. Gives the slice's
# instance term, or nothing after a fault.
proc port_over_slice {bterm box distance} {
  set name [$bterm getName]
  set reached [slice_pin_of [$bterm getNet]]
  if {[llength $reached] != 1} { pin_fault "$name reaches [llength $reached] slice pins"; return "" }
  lassign [lindex $reached 0] iterm parity
  set x [centre_x $box]
  set slice_x [centre_x [$iterm getBBox]]
  set slice_name [[$iterm getInst] getName]
  if {[um [expr {abs($x - $slice_x)}]] > $distance} {
    pin_fault "$name at x [um $x], not over $slice_name/[[$iterm getMTerm] getName] at [um $slice_x]"
  }
  if {$parity} { pin_fault "$name reaches $slice_name inverted" }
  return $iterm
}

# A port of a group of width bits a slice meets slice index / width at its bit
# index % width, or at the bare pin name where the slice has one bit
proc check_port_owner {bterm iterm width} {
  set name [$bterm getName]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base index]} { pin_fault "port $name has no bit index"; return }
  if {$index eq ""} { set index 0 }
  set owner "u_slice[expr {$index / $width}]"
  set bit "$base\[[expr {$index % $width}]\]"
  set slice_name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  if {$slice_name ne $owner || ($pin ne $bit && !($width == 1 && $pin eq $base))} {
    pin_fault "$name reaches $slice_name/$pin, not $owner/$bit"
  }
}

# The next flop SI or scan_out port from a net of a chain, through buffers and
# inverters, with the number of inversions on the way
proc next_in_chain {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
          }
        }
      }
    }
  }
  return $found
}

# Each chain runs from scan_in through buffers, inverters and flops to the
# scan_out of the same port, and every flop of the level stands in one. The
# label names the flops and chains in the line that passes.
proc check_scan_chains {ports limit label} {
  set block [ord::get_db_block]
  set cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
  set flops [lmap inst $cells { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
  set in_chain {}
  set lengths {}
  foreach chain $ports {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fault "scan_in\[$chain\] is not connected"; continue }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set end ""
    while {1} {
      set targets [next_in_chain $net]
      if {[llength $targets] != 1} {
        fault "chain $chain forks or ends after $length flops ([llength $targets] next stages)"
        break
      }
      lassign [lindex $targets 0] kind object parity
      set inversions [expr {$inversions + $parity}]
      if {$kind eq "port"} { set end [$object getName]; break }
      if {[dict exists $in_chain [$object getName]]} { fault "[$object getName] stands in two chains"; break }
      dict set in_chain [$object getName] $chain
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} { fault "chain $chain stops at [$object getName]"; break }
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} { fault "chain $chain from scan_in\[$chain\] ends at '$end'" }
    if {$length > $limit} { fault "chain $chain holds $length flops, over $limit" }
    if {$inversions % 2} { fault "chain $chain inverts the shifted data" }
  }
  set missing [expr {[llength $flops] - [dict size $in_chain]}]
  if {$missing} { fault "$missing scan flops stand in no chain" }
  set plain [lmap inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
    $inst getName
  }]
  if {[llength $plain]} { fault "[llength $plain] flops are not scan flops, such as [lindex $plain 0]" }
  if {!$missing && ![llength $plain]} {
    passed "[llength $flops] $label of [join $lengths {, }]"
  }
}

# scan_en reaches every SE pin, and the scan_en pin of every block that has
# one, through a buffer tree with at most fanout loads on a net. The label
# names the pins in the messages.
proc check_scan_enable {fanout label} {
  set block [ord::get_db_block]
  set reached {}
  set widest 0
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SE" || ([[$inst getMaster] isBlock] && $pin eq "scan_en")} {
        dict set reached [$inst getName] 1
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      } else {
        fault "scan_en reaches [$inst getName]/$pin"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set expected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] ? [$master findMTerm scan_en] ne "NULL" : [regexp {^(SDFH|ICG)} [$master getName]]} {
      incr expected
    }
  }
  if {[dict size $reached] != $expected} {
    fault "scan_en reaches [dict size $reached] of $expected $label"
  } elseif {$widest > $fanout} {
    fault "scan_en drives $widest pins from one net, over $fanout; it needs a buffer tree"
  } else {
    passed "scan_en reaches [dict size $reached] $label, at most $widest loads on a net"
  }
}

proc check_verdict {def} {
  global faults
  if {$faults} {
    puts "check_floorplan: $faults faults in $def"
    exit 1
  }
  puts "check_floorplan: all targets met in $def"
}

# Spare cells

# Faults beyond the first ten of a list are counted, not listed
proc fault_each {messages what} {
  foreach message [lrange $messages 0 9] { fault $message }
  if {[llength $messages] > 10} { fault "[llength $messages] $what in all" }
}

# What every spare island holds, by master: name, pattern, kind in the plan
# and count. Gates are of x1 drive or more, so no xp master matches.
set spare_island_content {
  {SDFH {^SDFHx[0-9]+_} flop 2}
  {NAND2 {^NAND2x[0-9]+(p[0-9]+)?_} gate 2}
  {NOR2 {^NOR2x[0-9]+(p[0-9]+)?_} gate 2}
  {INV {^INVx[0-9]+(p[0-9]+)?_} gate 2}
  {AOI22 {^AOI22x[0-9]+(p[0-9]+)?_} gate 1}
  {OAI22 {^OAI22x[0-9]+(p[0-9]+)?_} gate 1}
  {XOR2 {^XOR2x[0-9]+(p[0-9]+)?_} gate 1}
  {AO22 {^AO22x[0-9]+(p[0-9]+)?_} gate 1}
  {BUFx4 {^BUFx4f?_} gate 1}
  {TIELO {^TIELOx1_} tie 1}
  {TIEHI {^TIEHIx1_} tie 1}
}
set spare_number {-?([0-9]+\.?[0-9]*|\.[0-9]+)}

# A setting of the spare check from the environment, or "" after a fault
proc spare_setting {name pattern meaning} {
  if {![info exists ::env($name)]} {
    fault "$name is not set, and the spare check needs $meaning"
    return ""
  }
  set value [string trim $::env($name)]
  if {![regexp "^($pattern)\$" $value]} {
    fault "$name is '$value', not $meaning"
    return ""
  }
  return $value
}

# The insertion stage's plan: for each spare instance its island, master,
# origin in DEF units, orientation as DEF writes it and kind
proc read_spare_plan {path} {
  if {[catch {open $path} file]} {
    fault "spare plan '$path' cannot be read"
    return {}
  }
  set lines [split [read $file] \n]
  close $file
  set header [join {island instance master x y orient kind} \t]
  set unparsed {}
  if {[lindex $lines 0] ne $header} {
    lappend unparsed "spare plan line 1 is '[lindex $lines 0]', not the header"
  }
  set planned {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {$line eq ""} continue
    set fields [split $line \t]
    lassign $fields island instance master x y orient kind
    if {[llength $fields] != 7} {
      set reason "[llength $fields] fields, not 7"
    } elseif {![regexp {^\w+$} $island] || ![regexp "^spare_${island}_\\w+\$" $instance]} {
      set reason "instance '$instance' of island '$island' is not spare_ISLAND_CELL"
    } elseif {![regexp {^\w+$} $master]} {
      set reason "master '$master'"
    } elseif {![regexp {^-?[0-9]+$} $x] || ![regexp {^-?[0-9]+$} $y]} {
      set reason "origin '$x $y' is not in DEF units"
    } elseif {$orient ni {N S E W FN FS FE FW}} {
      set reason "orientation '$orient' is not as DEF writes it"
    } elseif {$kind ni {flop gate tie}} {
      set reason "kind '$kind' is not flop, gate or tie"
    } else {
      set reason ""
    }
    if {$reason ne ""} {
      lappend unparsed "spare plan line $number is not parsed, $reason: '$line'"
    } elseif {[dict exists $planned $instance]} {
      lappend unparsed "spare plan line $number lists $instance again"
    } else {
      dict set planned $instance [dict create island $island master $master x $x y $y orient $orient kind $kind]
    }
  }
  fault_each $unparsed "faulty lines of the spare plan"
  if {![dict size $planned]} { fault "spare plan '$path' lists no spare" }
  return $planned
}

# The row site farthest, Manhattan, from every island box (lx ly ux uy in DEF
# units), among the sites whose centres lie in the region (empty: every site),
# and the number of sites farther than limit. Along a row the distance to
# the nearest box is min(x + a, b - x, c) between two box edges, which is
# concave, so each stretch is settled by the two sites beside its peak and
# by the bounds of its part above the limit, without a walk over the sites.
# Gives worst distance, its x and y, sites counted, rows counted, sites over.
proc spare_farthest_site {boxes region limit} {
  set worst -1
  set worst_x 0
  set worst_y 0
  set sites 0
  set rows 0
  set over 0
  foreach row [[ord::get_db_block] getRows] {
    if {[$row getDirection] ne "HORIZONTAL"} {
      fault "row [$row getName] is not horizontal, which the spare distance does not handle"
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set step [$row getSpacing]
    set first_x [expr {$origin_x + [$site getWidth] / 2.0}]
    set y [expr {$origin_y + [$site getHeight] / 2.0}]
    set low 0
    set high [expr {[$row getSiteCount] - 1}]
    if {[llength $region]} {
      lassign $region llx lly urx ury
      if {$y < $lly || $y > $ury} continue
      set low [expr {max($low, int(ceil(($llx - $first_x) / $step)))}]
      set high [expr {min($high, int(floor(($urx - $first_x) / $step)))}]
    }
    if {$low > $high} continue
    incr rows
    incr sites [expr {$high - $low + 1}]

    # stretches of sites between box edges
    set edges {}
    set spans {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      set dy [expr {max(0, $ly - $y, $y - $uy)}]
      lappend spans [list $lx $ux $dy]
      foreach edge [list $lx $ux] {
        set index [expr {int(ceil(($edge - $first_x) / $step))}]
        if {$index > $low && $index <= $high} { lappend edges $index }
      }
    }
    set starts [lsort -integer -unique [concat $low $edges]]
    foreach start $starts end [concat [lrange $starts 1 end] [expr {$high + 1}]] {
      set end [expr {$end - 1}]
      set start_x [expr {$first_x + $start * $step}]
      set end_x [expr {$first_x + $end * $step}]
      set a Inf
      set b Inf
      set c Inf
      foreach span $spans {
        lassign $span lx ux dy
        if {$ux <= $start_x} {
          set a [expr {min($a, $dy - $ux)}]
        } elseif {$lx >= $end_x} {
          set b [expr {min($b, $dy + $lx)}]
        } else {
          set c [expr {min($c, $dy)}]
        }
      }
      if {$a == Inf} {
        set peaks [list $start]
      } elseif {$b == Inf} {
        set peaks [list $end]
      } else {
        set peak [expr {(($b - $a) / 2.0 - $first_x) / $step}]
        set peaks [list [expr {int(floor($peak))}] [expr {int(ceil($peak))}]]
      }
      foreach index $peaks {
        set index [expr {min($end, max($start, $index))}]
        set x [expr {$first_x + $index * $step}]
        set distance [expr {min($x + $a, $b - $x, $c)}]
        if {$distance > $worst} {
          set worst $distance
          set worst_x $x
          set worst_y $y
        }
      }
      if {$c > $limit} {
        set from [expr {$a == Inf ? $start : max($start, int(floor(($limit - $a - $first_x) / $step)) + 1)}]
        set to [expr {$b == Inf ? $end : min($end, int(ceil(($b - $limit - $first_x) / $step)) - 1)}]
        incr over [expr {max(0, $to - $from + 1)}]
      }
    }
  }
  list $worst $worst_x $worst_y $sites $rows $over
}

# Spare pins off their ties: every gate input and flop D on a net that one
# tie of its own island drives, no other pin on a gate output's net, and tie
# outputs to pins of their own island alone. Clock and scan pins of the
# flops, and the pins that a metal change rewired (used), are left out.
proc spare_tie_faults {planned placed used} {
  set messages {}
  dict for {name inst} $placed {
    set island [dict get $planned $name island]
    set kind [dict get $planned $name kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $used $name/$pin]} continue
      if {$kind eq "flop" && $pin ne "D"} continue
      set net [$iterm getNet]
      set input [$iterm isInputSignal]
      if {$input && $kind ne "tie"} {
        if {$net eq "NULL"} {
          lappend messages "$name/$pin is on no net, not on one tie of island $island"
          continue
        }
        set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]} }]
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers "port [$bterm getName]" }
        }
        set foreign [lmap driver $drivers {
          if {[dict exists $planned $driver] && [dict get $planned $driver kind] eq "tie"
              && [dict get $planned $driver island] eq $island} continue
          set driver
        }]
        if {[llength $drivers] != 1 || [llength $foreign]} {
          set by [expr {[llength $drivers] ? "driven by [join $drivers {, }]" : "without a driver"}]
          lappend messages "$name/$pin is on [$net getName], $by, not on one tie of island $island"
        }
      } elseif {!$input && $net ne "NULL"} {
        set loads [lmap other [$net getITerms] {
          if {$other eq $iterm} continue
          set other_name [[$other getInst] getName]
          if {$kind eq "tie" && [dict exists $planned $other_name] && [dict get $planned $other_name island] eq $island} continue
          string cat $other_name / [[$other getMTerm] getName]
        }]
        foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
        if {[llength $loads] && $kind eq "tie"} {
          lappend messages "$name/$pin drives [llength $loads] pins outside island $island, such as [lindex $loads 0]"
        } elseif {[llength $loads]} {
          lappend messages "$name/$pin shares [$net getName] with [llength $loads] pins, such as [lindex $loads 0]"
        }
      }
    }
  }
  return $messages
}

# Each spare flop's clock pin traced up its net's drivers to the clock port:
# buffers and inverters of the tree may stand between, a clock gate or any
# other cell may not, so that a spare flop stays clocked whatever enables the
# design's gates hold. Returns the faults and the most buffers passed.
proc spare_clock_faults {planned placed port} {
  set messages {}
  set deepest 0
  dict for {name inst} $placed {
    if {[dict get $planned $name kind] ne "flop"} continue
    set clock [lsearch -inline -all -not -exact [lmap iterm [$inst getITerms] {
      expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" ? $iterm : ""}
    }] ""]
    if {[llength $clock] != 1} {
      lappend messages "$name has [llength $clock] clock pins, not one"
      continue
    }
    set net [[lindex $clock 0] getNet]
    set passed 0
    set fault ""
    while {$fault eq ""} {
      if {$net eq "NULL"} {
        set fault "$name/CLK is on no clock net after $passed buffers"
        break
      }
      set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
      set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {[llength $ports] + [llength $drivers] != 1} {
        set fault "$name/CLK reaches [$net getName] with [expr {[llength $ports] + [llength $drivers]}] drivers"
      } elseif {[llength $ports]} {
        if {[lindex $ports 0] ne $port} {
          set fault "$name/CLK is driven from port [lindex $ports 0], not $port"
        }
        break
      } else {
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
          set fault "$name/CLK is behind clock gate [$driver getName] ($master) on [$net getName]"
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set fault "$name/CLK is behind [$driver getName] ($master), no buffer of the clock tree"
        } elseif {[incr passed] > 64} {
          set fault "$name/CLK passes more than 64 buffers"
        } else {
          set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
          set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        }
      }
    }
    if {$fault ne ""} {
      lappend messages $fault
    }
    set deepest [expr {max($deepest, $passed)}]
  }
  return [list $messages $deepest]
}

# The spare islands against the insertion stage's plan in path. The
# environment gives the island count (CHECK_SPARE_ISLANDS), the farthest a
# row site may lie from an island in um (CHECK_SPARE_DISTANCE) and, where
# set, the region whose sites count ("llx lly urx ury" in um,
# CHECK_SPARE_REGION) and the file of instance/pin lines of spare pins that a
# metal change rewired (CHECK_SPARE_USED).
proc check_spares {path} {
  global spare_island_content spare_number
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set island_target [spare_setting CHECK_SPARE_ISLANDS {[1-9][0-9]*} "a count of islands"]
  set limit [spare_setting CHECK_SPARE_DISTANCE {[0-9]*\.?[0-9]+} "a distance in um"]
  if {$limit ne "" && $limit <= 0} {
    fault "CHECK_SPARE_DISTANCE is $limit um"
    set limit ""
  }

  # A region that is set but cannot be read leaves the distance unchecked
  # after its fault, rather than checked over every row.
  set region {}
  if {[info exists ::env(CHECK_SPARE_REGION)]} {
    set region [spare_setting CHECK_SPARE_REGION "\\s*($spare_number\\s+){3}$spare_number\\s*" "a region 'llx lly urx ury' in um"]
    lassign $region llx lly urx ury
    if {[llength $region] && ($llx >= $urx || $lly >= $ury)} {
      fault "CHECK_SPARE_REGION '$region' is empty"
      set region {}
    }
    if {![llength $region]} { set limit "" }
    set region [lmap value $region { expr {$value * $dbu} }]
  }
  if {[string trim $path] eq ""} {
    fault "CHECK_SPARES names no spare plan"
    return
  }
  set planned [read_spare_plan $path]
  if {![dict size $planned]} return

  # place, master and status of every planned spare
  set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
  set placed {}
  set messages {}
  dict for {name plan} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend messages "$name of the spare plan is not in the layout"
      continue
    }
    dict set placed $name $inst
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [dict get $orients [$inst getOrient]]
    if {$master ne [dict get $plan master]} { lappend messages "$name is $master, planned as [dict get $plan master]" }
    if {$x != [dict get $plan x] || $y != [dict get $plan y]} {
      lappend messages "$name at ($x, $y), planned at ([dict get $plan x], [dict get $plan y])"
    }
    if {$orient ne [dict get $plan orient]} { lappend messages "$name is $orient, planned [dict get $plan orient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend messages "$name is [$inst getPlacementStatus], not FIXED"
    }
  }
  fault_each $messages "spares off their plan"
  if {![llength $messages]} {
    passed "[dict size $planned] spares of $path FIXED in their planned places, orientations and masters"
  }

  # no spare beside the plan, and the islands and what each holds
  set messages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $planned $name]} {
      lappend messages "$name is named as a spare but is not in the spare plan"
    }
  }
  set islands {}
  dict for {name plan} $planned { dict lappend islands [dict get $plan island] $name }
  if {$island_target ne "" && [dict size $islands] != $island_target} {
    fault "[dict size $islands] spare islands in the plan, not $island_target"
    set island_target ""
  }
  dict for {island names} $islands {
    set counts {}
    foreach name $names {
      set master [dict get $planned $name master]
      if {[dict exists $placed $name]} { set master [[[dict get $placed $name] getMaster] getName] }
      set held ""
      foreach content $spare_island_content {
        lassign $content what pattern kind
        if {[regexp $pattern $master]} { set held $what; break }
      }
      if {$held eq ""} {
        lappend messages "$name is $master, which no spare island holds"
        continue
      }
      dict incr counts $held
      if {[dict get $planned $name kind] ne $kind} {
        lappend messages "$name is planned as a [dict get $planned $name kind], but $master is a $kind"
      }
    }
    foreach content $spare_island_content {
      lassign $content what pattern kind count
      set held [expr {[dict exists $counts $what] ? [dict get $counts $what] : 0}]
      if {$held != $count} { lappend messages "island $island holds $held $what, not $count" }
    }
  }
  fault_each $messages "faults of the spare islands"
  if {![llength $messages] && $island_target ne ""} {
    set content [join [lmap content $spare_island_content {
      lassign $content what pattern kind count
      string cat "$count $what"
    }] {, }]
    passed "[dict size $islands] spare islands of $content each, no other spare"
  }

  # every row site within the distance of an island's box
  if {$limit ne ""} {
    set boxes {}
    set owners {}
    dict for {island names} $islands {
      set box {Inf Inf -Inf -Inf}
      foreach name $names {
        if {![dict exists $placed $name]} continue
        set bbox [[dict get $placed $name] getBBox]
        lassign $box lx ly ux uy
        set box [list [expr {min($lx, [$bbox xMin])}] [expr {min($ly, [$bbox yMin])}] \
          [expr {max($ux, [$bbox xMax])}] [expr {max($uy, [$bbox yMax])}]]
      }
      if {[lindex $box 0] != Inf} {
        lappend boxes $box
        lappend owners $island
      }
    }
    lassign [spare_farthest_site $boxes $region [expr {$limit * $dbu}]] worst x y sites rows over
    set nearest ""
    set nearest_distance Inf
    foreach box $boxes island $owners {
      lassign $box lx ly ux uy
      set distance [expr {max(0, $lx - $x, $x - $ux) + max(0, $ly - $y, $y - $uy)}]
      if {$distance < $nearest_distance} {
        set nearest $island
        set nearest_distance $distance
      }
    }
    set figure [format "the farthest, at (%.3f, %.3f) um, %.3f um from island %s" [um $x] [um $y] [um $worst] $nearest]
    set where [expr {[llength $region] ? "in the region" : "in the rows"}]
    if {!$sites} {
      fault "no row site lies in the region CHECK_SPARE_REGION '$::env(CHECK_SPARE_REGION)'"
    } elseif {$over} {
      fault "$over of $sites row sites $where lie farther than $limit um from every spare island, $figure"
    } else {
      passed "$sites row sites of $rows rows $where within $limit um of a spare island, $figure"
    }
  }

  # ties and open outputs, less the pins that a metal change used
  set used {}
  set messages {}
  if {[info exists ::env(CHECK_SPARE_USED)]} {
    set used_path $::env(CHECK_SPARE_USED)
    if {[catch {open $used_path} file]} {
      fault "list of used spare pins '$used_path' cannot be read"
    } else {
      set number 0
      foreach line [split [read $file] \n] {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\S+)\t(\w+)$} $line -> name pin]} {
          lappend messages "used spare pins line $number is not an instance and a pin: '$line'"
        } elseif {![dict exists $placed $name] || [[dict get $placed $name] findITerm $pin] eq "NULL"} {
          lappend messages "used spare pin $name/$pin is no pin of a placed spare"
        } else {
          dict set used $name/$pin 1
        }
      }
      close $file
    }
  }
  lappend messages {*}[spare_tie_faults $planned $placed $used]
  fault_each $messages "spare pins off their ties or loaded"
  if {![llength $messages]} {
    passed "spare inputs on their island's ties and outputs open, less [dict size $used] pins listed as used"
  }

  # spare flops on ungated branches of the tree
  set flops [llength [lmap {name plan} $planned { expr {[dict get $plan kind] eq "flop" ? $name : [continue]} }]]
  lassign [spare_clock_faults $planned $placed clk] messages deepest
  fault_each $messages "spare flops off an ungated branch of clk"
  if {!$flops} {
    fault "the spare plan holds no flop"
  } elseif {![llength $messages]} {
    passed "$flops spare flops clocked from port clk through at most $deepest buffers and no clock gate"
  }
}
