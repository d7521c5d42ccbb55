# Holds a placed cluster and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_DEF=layout.def, with the environment of flow/cluster.mk

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/lib/check_floorplan.tcl

# targets of the specification
set slice_target 8
set channel_target 10.0
set aspect_range {3.5 4.5}
set top_layer M7
set slvt_limit 0.32
set spine_chain_ports {48 49}
set chain_length_limit 2000
set slice_chain_count 6
set end_fraction 0.1
set corner_distance 2.0

read_check_layout $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# flow settings
check_routing_layers $top_layer

# outline
set aspect [expr {$die_width / $die_height}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fault [format "die %.3f x %.3f um is %.2f to 1, outside %s" $die_width $die_height $aspect $aspect_range]
} else {
  passed [format "die %.3f x %.3f um, %.2f to 1" $die_width $die_height $aspect]
}

# slices: one row under the north edge, unturned, fixed, in index order, with
# channels of at most channel_target
set slices {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices $inst } else { lappend cells $inst }
}
set slices [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $slices]
if {[llength $slices] != $slice_target} {
  fault "[llength $slices] slices, not $slice_target"
}
set before $faults
set row_y [[[lindex $slices 0] getBBox] yMin]
set widest 0.0
set previous ""
foreach slice $slices index [lsearch -all $slices *] {
  set name [$slice getName]
  set box [$slice getBBox]
  if {$name ne "u_slice$index"} { fault "$name stands in place $index from the west" }
  if {[$slice getOrient] ne "R0"} { fault "$name is [$slice getOrient], not R0" }
  if {[$slice getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed ([$slice getPlacementStatus])" }
  if {[$box yMin] != $row_y} { fault "$name stands out of the row at y [um [$box yMin]]" }
  if {[um [expr {[$die yMax] - [$box yMax]}]] > $top_margin + 0.001} {
    fault "$name ends [um [expr {[$die yMax] - [$box yMax]}]] um below the north edge"
  }
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0} { fault "[$previous getName] and $name overlap" }
    if {$channel > $channel_target} { fault [format "channel of %.3f um between %s and %s" $channel [$previous getName] $name] }
  }
  set previous $slice
}
if {$faults == $before} {
  passed [format "%d slices in one row under the north edge, R0, channels at most %.3f um" [llength $slices] $widest]
}

# spine in its strip: every cell below the slices, on a row of the strip, but
# taps and the north port buffers in the port band above the slices
set strip_top $row_y
set band_bottom [expr {[[[lindex $slices 0] getBBox] yMax] + round($port_clearance * $dbu)}]
set outside 0
set unplaced 0
set in_band 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced; continue }
  set box [$inst getBBox]
  if {[$box yMin] >= $band_bottom && ([string match TAPCELL* [[$inst getMaster] getName]]
      || [[$inst getMaster] isFiller] || [string match port_buffer* [$inst getName]])} {
    incr in_band
    continue
  }
  if {[$box yMax] > $strip_top} {
    if {$outside < 10} { fault "[$inst getName] lies above the spine strip" }
    incr outside
  }
}
set band_rows 0
set rows_outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom} {
    incr band_rows
  } elseif {[$box yMax] > $strip_top} {
    incr rows_outside
  }
}
if {$unplaced} { fault "$unplaced cells are not placed" }
if {$rows_outside} { fault "$rows_outside rows stand outside the spine strip and the port band" }
if {$band_rows < $port_rows} { fault "the port band holds $band_rows rows, not $port_rows" }
if {$outside} {
  fault "$outside cells lie above the spine strip"
} elseif {!$unplaced && !$rows_outside && $band_rows >= $port_rows} {
  passed [format "%d cells in the spine strip, %.3f um tall, and %d taps and port buffers in %d rows of the port band" \
    [expr {[llength $cells] - $in_band}] [um [expr {$strip_top - [$die yMin]}]] $in_band $band_rows]
}

# Vt mix: SLVT cells at most 32% of the cells, taps left out
set counted 0
set slvt 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {double($slvt) / max(1, $counted)}]
if {$share > $slvt_limit} {
  fault [format "SLVT %.1f%% of the cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
} else {
  passed [format "SLVT %.1f%% of %d cells" [expr {100 * $share}] $counted]
}

# pins: edge and place by interface, all on the pin layer
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { return "" }
  lindex [[lindex $pins 0] getBoxes] 0
}
proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }

# The slice pin that a port reaches through buffers and inverters alone, with
# the number of inversions on the way
proc slice_pin_of {net} {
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
      foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
        lappend queue [list [$other getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
      }
    }
  }
  return $found
}

# Pin faults beyond the first ten are counted, not listed
set pin_faults 0
proc pin_fault {message} {
  global pin_faults wrong
  if {$pin_faults < 10} { fault $message }
  incr pin_faults
  incr wrong
}

set west_limit [expr {$end_fraction * [$die dx] + [$die xMin]}]
set east_limit [expr {[$die xMax] - $end_fraction * [$die dx]}]
set wrong 0
set over_slice 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $top_layer} { pin_fault "supply pin of $name on [[$shape getTechLayer] getName]" }
      }
    }
    continue
  }
  if {$box eq ""} { pin_fault "port $name has [llength [$bterm getBPins]] pins"; continue }
  if {[[$box getTechLayer] getName] ne $pin_layer} { pin_fault "$name on [[$box getTechLayer] getName], not $pin_layer" }
  set x [centre_x $box]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set chain -1
  regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain

  if {$name eq "clk"} {
    if {!$south || [um [expr {$x - [$die xMin]}]] > $corner_distance} {
      pin_fault "clk at x [um $x], not at the southwest corner"
    }
  } elseif {$name in {rst_n scan_en} || $chain in $spine_chain_ports} {
    if {!$south || $x > $west_limit} { pin_fault "$name is not at the west end of the south edge" }
  } elseif {[string match l2_* $name]} {
    if {!$south || $x < $east_limit} { pin_fault "$name is not at the east end of the south edge" }
  } elseif {[regexp {^(req|ret)_} $name] || $chain >= 0} {
    # request, return and the slices' own scan ports: straight over the slice pin
    set edge [expr {$chain >= 0 ? "south" : "north"}]
    if {($edge eq "north" && !$north) || ($edge eq "south" && !$south)} {
      pin_fault "$name is not on the $edge edge"; continue
    }
    set reached [slice_pin_of [$bterm getNet]]
    if {[llength $reached] != 1} { pin_fault "$name reaches [llength $reached] slice pins"; continue }
    lassign [lindex $reached 0] iterm parity
    set slice_x [centre_x [$iterm getBBox]]
    set slice_name [[$iterm getInst] getName]
    if {$x != $slice_x} {
      pin_fault "$name at x [um $x], not over $slice_name/[[$iterm getMTerm] getName] at [um $slice_x]"
    }
    if {$parity} { pin_fault "$name reaches $slice_name inverted" }
    if {$chain >= 0} {
      set owner "u_slice[expr {$chain / $slice_chain_count}]"
      set bit "[expr {[string match scan_in* $name] ? "scan_in" : "scan_out"}]\[[expr {$chain % $slice_chain_count}]\]"
      if {$slice_name ne $owner || [[$iterm getMTerm] getName] ne $bit} {
        pin_fault "$name reaches $slice_name/[[$iterm getMTerm] getName], not $owner/$bit"
      }
    }
    incr over_slice
  } else {
    pin_fault "port $name belongs to no interface"
  }
}
if {$pin_faults > 10} {
  fault "$pin_faults pin faults in all"
}
if {!$wrong} {
  passed "[llength [$block getBTerms]] ports on their edges on $pin_layer, $over_slice straight over their slice pins"
}

# wires, the spine's scan chains and scan enable to the spine and every slice
check_wire_layers $top_layer
check_scan_chains $spine_chain_ports $chain_length_limit "spine scan flops in chains"
check_scan_enable $scan_enable_fanout "SE and slice pins"

check_verdict $::env(CHECK_DEF)
