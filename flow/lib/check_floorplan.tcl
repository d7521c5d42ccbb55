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
