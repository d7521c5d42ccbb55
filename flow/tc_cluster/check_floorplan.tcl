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

check_slvt_share $cells $slvt_limit

# pins: edge and place by interface, all on the pin layer
set west_limit [expr {$end_fraction * [$die dx] + [$die xMin]}]
set east_limit [expr {[$die xMax] - $end_fraction * [$die dx]}]
set wrong 0
set over_slice 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check_supply_pin $bterm $top_layer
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
    set iterm [port_over_slice $bterm $box 0]
    if {$iterm eq ""} continue
    if {$chain >= 0} { check_port_owner $bterm $iterm $slice_chain_count }
    incr over_slice
  } else {
    pin_fault "port $name belongs to no interface"
  }
}
pin_verdict "[llength [$block getBTerms]] ports on their edges on $pin_layer, $over_slice straight over their slice pins"

# wires, the spine's scan chains and scan enable to the spine and every slice
check_wire_layers $top_layer
check_scan_chains $spine_chain_ports $chain_length_limit "spine scan flops in chains"
check_scan_enable $scan_enable_fanout "SE and slice pins"

# spare islands against their plan, on a layout that has them
if {[info exists ::env(CHECK_SPARES)]} {
  check_spares $::env(CHECK_SPARES)
}

check_verdict $::env(CHECK_DEF)
