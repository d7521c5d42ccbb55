# Holds a placed or routed square cluster and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_DEF=layout.def, with the environment of flow/cluster.mk and the square's settings

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/lib/check_floorplan.tcl

# targets of the specification
set column_target 4
set channel_target 10.0
set die_area_limit 165000
set aspect_range {0.8 1.25}
set channel_density_limit 0.70
set top_layer M7
set slice_top_layer M5
set edge_layer M5
set side_layer M4
set slvt_limit 0.32
set chain_target 50
set spine_chain_ports {48 49}
set chain_length_limit 2000
set slice_chain_count 6
set pin_distance 0.5

read_check_layout $::env(CHECK_DEF)

# flow settings
check_routing_layers $top_layer
if {$pin_layer ne $edge_layer || $side_pin_layer ne $side_layer} {
  fault "pin layers of the flow $pin_layer (north and south) and $side_pin_layer (west and east), not $edge_layer and $side_layer"
} else {
  passed "pin layers $pin_layer on the north and south edges, $side_pin_layer on the west and east"
}

# outline
set area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
set outline [format "die %.3f x %.3f um, %.0f um2, %.2f to 1" $die_width $die_height $area $aspect]
if {$area > $die_area_limit} {
  fault "$outline: over $die_area_limit um2"
} elseif {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fault "$outline: outside $aspect_range"
} else {
  passed $outline
}

set slices {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices $inst } else { lappend cells $inst }
}
if {[llength $slices] != 2 * $column_target} {
  fault "[llength $slices] slices, not [expr {2 * $column_target}]"
}

# slice abstract: it may stand mirrored, and keeps to the slice's layers
if {[llength $slices]} {
  set master [[lindex $slices 0] getMaster]
  check_block_layers $master $slice_top_layer
  if {![$master getSymmetryX]} { fault "[$master getName] has no X symmetry, so it may not stand in MX" }
}

# Column c: u_slice<2c> in the north row in R0 and u_slice<2c+1> under it in
# the south row in MX, both at one x, fixed, with the origin on the slice grid
# in x and on the fin grid in y
proc on_grid {value grid} {
  expr {abs([um $value] / $grid - round([um $value] / $grid)) < 1e-6}
}
set before $faults
set columns {}
for {set column 0} {$column < $column_target} {incr column} {
  set pair {}
  foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] orient {R0 MX} {
    set slice [$block findInst u_slice$index]
    if {$slice eq "NULL" || ![[$slice getMaster] isBlock]} { fault "no slice u_slice$index"; continue }
    set box [$slice getBBox]
    if {[$slice getOrient] ne $orient} { fault "u_slice$index is [$slice getOrient], not $orient" }
    if {[$slice getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "u_slice$index is not fixed ([$slice getPlacementStatus])" }
    if {![on_grid [$box xMin] $slice_grid] || ![on_grid [$box yMin] $fin_grid]} {
      fault "u_slice$index at ([um [$box xMin]], [um [$box yMin]]) is off the $slice_grid um grid in x or the $fin_grid um grid in y"
    }
    lappend pair $box
  }
  if {[llength $pair] != 2} continue
  lassign $pair north south
  if {[$north xMin] != [$south xMin]} {
    fault "column $column: u_slice[expr {2 * $column}] at x [um [$north xMin]], u_slice[expr {2 * $column + 1}] at x [um [$south xMin]]"
  }
  if {[$north yMin] < [$south yMax]} { fault "column $column: u_slice[expr {2 * $column}] is not north of its south slice" }
  lappend columns $pair
}

# rows, channels between the columns and the middle channel
set widest 0.0
set middle_channel_width 0.0
if {[llength $columns] == $column_target} {
  set north_y [lsort -unique [lmap pair $columns { [lindex $pair 0] yMin }]]
  set south_y [lsort -unique [lmap pair $columns { [lindex $pair 1] yMin }]]
  if {[llength $north_y] != 1} { fault "north slices at y [lmap y $north_y { um $y }], not in one row" }
  if {[llength $south_y] != 1} { fault "south slices at y [lmap y $south_y { um $y }], not in one row" }
  set north_bottom [tcl::mathfunc::min {*}[lmap pair $columns { [lindex $pair 0] yMin }]]
  set north_top [tcl::mathfunc::max {*}[lmap pair $columns { [lindex $pair 0] yMax }]]
  set south_bottom [tcl::mathfunc::min {*}[lmap pair $columns { [lindex $pair 1] yMin }]]
  set south_top [tcl::mathfunc::max {*}[lmap pair $columns { [lindex $pair 1] yMax }]]
  set slices_east [[lindex $columns end 0] xMax]
  for {set column 1} {$column < $column_target} {incr column} {
    set channel [um [expr {[[lindex $columns $column 0] xMin] - [[lindex $columns [expr {$column - 1}] 0] xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel <= 0} { fault "columns [expr {$column - 1}] and $column overlap" }
    if {$channel > $channel_target} { fault [format "channel of %.3f um between columns %d and %d" $channel [expr {$column - 1}] $column] }
  }
  set middle_channel_width [um [expr {$north_bottom - $south_top}]]
  if {$middle_channel_width <= 0} { fault "the north and south rows overlap" }
  if {$middle_channel_width > $channel_target} { fault [format "middle channel of %.3f um, over %.1f um" $middle_channel_width $channel_target] }
} else {
  fault "[llength $columns] of $column_target columns in place; the rest of the floorplan is not checked"
  check_verdict $::env(CHECK_DEF)
}
if {$faults == $before} {
  passed [format "%d columns of u_slice<2c> R0 over u_slice<2c+1> MX, fixed, on the grid; channels at most %.3f um, middle channel %.3f um" \
    $column_target $widest $middle_channel_width]
}

# Spine: every cell in the middle channel, the east column or a port band.
# The bands hold taps, the port buffers and the buffers that repair put on
# the wires from a port to its slice pin, beside fill.
proc region_of {box} {
  global south_bottom south_top north_bottom north_top slices_east
  if {[$box xMin] >= $slices_east} { return east }
  if {[$box yMax] <= $south_bottom} { return south_band }
  if {[$box yMin] >= $north_top} { return north_band }
  if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} { return channel }
  return ""
}
set port_path {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(req|ret|scan_in|scan_out)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    slice_pin_of [$bterm getNet] port_path
  }
}
set counts {channel 0 east 0 south_band 0 north_band 0}
set areas {channel 0.0 east 0.0 south_band 0.0 north_band 0.0}
set outside 0
set unplaced 0
set stray 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced; continue }
  set master [$inst getMaster]
  set region [region_of [$inst getBBox]]
  if {$region eq ""} {
    if {$outside < 10} { fault "[$inst getName] lies beside or over the slices" }
    incr outside
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  if {[string match *band $region] && ![string match TAPCELL* [$master getName]] && ![dict exists $port_path [$inst getName]]} {
    if {$stray < 10} { fault "[$inst getName] ([$master getName]) stands in the [string map {_ " "} $region]" }
    incr stray
  }
  dict incr counts $region
  dict set areas $region [expr {[dict get $areas $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Rows: the part of a row west of the east column lies in the middle channel
# or a band, the rest in the east column
set row_areas {channel 0.0 east 0.0 south_band 0.0 north_band 0.0}
set band_rows {south_band 0 north_band 0}
set rows_outside 0
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [um [$box dy]]
  set west_part [um [expr {min([$box xMax], $slices_east) - [$box xMin]}]]
  set east_part [um [expr {[$box xMax] - max([$box xMin], $slices_east)}]]
  if {$east_part > 0} { dict set row_areas east [expr {[dict get $row_areas east] + $east_part * $height}] }
  if {$west_part <= 0} continue
  if {[$box yMax] <= $south_bottom} {
    set region south_band
  } elseif {[$box yMin] >= $north_top} {
    set region north_band
  } elseif {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
    set region channel
    lappend channel_rows [$box yMin] [$box yMax]
  } else {
    incr rows_outside
    continue
  }
  dict set row_areas $region [expr {[dict get $row_areas $region] + $west_part * $height}]
  if {[dict exists $band_rows $region]} { dict incr band_rows $region }
}
if {$unplaced} { fault "$unplaced cells are not placed" }
if {$outside} { fault "$outside cells lie beside or over the slices" }
if {$stray} { fault "$stray cells other than taps and the buffers of port wires stand in the port bands" }
if {$rows_outside} { fault "$rows_outside rows stand beside or over the slices" }
foreach band {south_band north_band} {
  if {[dict get $band_rows $band] < $port_rows} { fault "the [string map {_ " "} $band] holds [dict get $band_rows $band] rows, not $port_rows" }
}
if {!$unplaced && !$outside && !$stray && !$rows_outside} {
  passed [format "%d cells in the middle channel, %d in the east column, %d taps and port wire buffers in %d and %d rows of the south and north bands" \
    [dict get $counts channel] [dict get $counts east] [expr {[dict get $counts south_band] + [dict get $counts north_band]}] \
    [dict get $band_rows south_band] [dict get $band_rows north_band]]
}

# Density of the middle channel: its standard cells, taps included and fill
# and decap left out, over the area of its rows. The east column's is shown
# beside it.
set channel_area [dict get $row_areas channel]
if {$channel_area <= 0} {
  fault "the middle channel has no rows"
} else {
  set density [expr {[dict get $areas channel] / $channel_area}]
  set south_clearance [um [expr {[tcl::mathfunc::min {*}$channel_rows] - $south_top}]]
  set north_clearance [um [expr {$north_bottom - [tcl::mathfunc::max {*}$channel_rows]}]]
  set figure [format "middle channel %.1f%% full (%.1f um2 of cells over %.1f um2 of rows, %.3f and %.3f um clear of the south and north slices)" \
    [expr {100 * $density}] [dict get $areas channel] $channel_area $south_clearance $north_clearance]
  if {$density > $channel_density_limit} {
    fault [format "%s, above %.0f%%" $figure [expr {100 * $channel_density_limit}]]
  } else {
    passed $figure
  }
}
if {[dict get $row_areas east] > 0} {
  puts [format "note: east column %.1f%% full (%.1f um2 of cells over %.1f um2 of rows, from x %.3f um)" \
    [expr {100 * [dict get $areas east] / [dict get $row_areas east]}] [dict get $areas east] [dict get $row_areas east] \
    [um $slices_east]]
}

check_slvt_share $cells $slvt_limit

# Clock: once the tree is built, the two clock pins of a column share one leaf
# net, whose buffer stands in the middle channel and which reaches no other
# slice
set clock_port_net [[$block findBTerm clk] getNet]
set clock_nets [lsort -unique [lmap slice $slices { [[$slice findITerm clk] getNet] getName }]]
if {$clock_nets eq [list [$clock_port_net getName]]} {
  puts "note: the slices' clock pins are on the clk port's net, before the clock tree"
} else {
  set before $faults
  set leaves {}
  for {set column 0} {$column < $column_target} {incr column} {
    set north [[[$block findInst u_slice[expr {2 * $column}]] findITerm clk] getNet]
    set south [[[$block findInst u_slice[expr {2 * $column + 1}]] findITerm clk] getNet]
    if {$north ne $south} {
      fault "column $column: slice clock pins on [$north getName] and [$south getName]"
      continue
    }
    set drivers [lmap iterm [$north getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    set loads [lmap iterm [$north getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]
    if {[llength $drivers] != 1 || ![regexp {^BUF} [[[lindex $drivers 0] getMaster] getName]]} {
      fault "column $column: [$north getName] is not driven by one buffer"
    } elseif {[region_of [[lindex $drivers 0] getBBox]] ne "channel"} {
      fault "column $column: leaf [[lindex $drivers 0] getName] stands outside the middle channel"
    }
    if {[llength $loads] != 2} { fault "column $column: [$north getName] reaches [llength $loads] slices" }
    lappend leaves [$north getName]
  }
  if {$faults == $before} { passed "a clock leaf a column in the middle channel, each to its two slices: [join $leaves {, }]" }
}

# Pins by interface. Request, return and each slice's scan ports stand on the
# edge beyond their slice, over or under the slice pin that they meet; clock,
# reset, scan enable and the spine's chains on the west edge at the middle
# channel; L2 on the east edge.
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base]} { dict incr widths $base }
}
set ports_in [expr {[dict exists $widths scan_in] ? [dict get $widths scan_in] : 0}]
set ports_out [expr {[dict exists $widths scan_out] ? [dict get $widths scan_out] : 0}]
if {$ports_in != $chain_target || $ports_out != $chain_target} {
  fault "$ports_in scan_in and $ports_out scan_out ports, not $chain_target chains"
}

set wrong 0
set over_slice 0
set west_ports 0
set east_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check_supply_pin $bterm $top_layer
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} { pin_fault "port $name has [llength [$bterm getBPins]] pins"; continue }
  set layer [[$box getTechLayer] getName]
  set chain -1
  regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain

  if {$name in {clk rst_n scan_en} || $chain in $spine_chain_ports} {
    set y [centre_y $box]
    if {[$box xMin] != [$die xMin]} { pin_fault "$name is not on the west edge" }
    if {$y < $south_top || $y > $north_bottom} { pin_fault "$name at y [um $y], outside the middle channel" }
    if {$layer ne $side_layer} { pin_fault "$name on $layer, not $side_layer" }
    incr west_ports
  } elseif {[string match l2_* $name]} {
    if {[$box xMax] != [$die xMax]} { pin_fault "$name is not on the east edge" }
    if {$layer ne $side_layer} { pin_fault "$name on $layer, not $side_layer" }
    incr east_ports
  } elseif {[regexp {^(req|ret)_} $name] || $chain >= 0} {
    if {$layer ne $edge_layer} { pin_fault "$name on $layer, not $edge_layer" }
    set iterm [port_over_slice $bterm $box $pin_distance]
    if {$iterm eq ""} continue
    regexp {^(\w+)} $name -> base
    set width [expr {$chain >= 0 ? $slice_chain_count : [dict get $widths $base] / ($column_target * 2)}]
    check_port_owner $bterm $iterm $width
    set slice [$iterm getInst]
    if {[$slice getOrient] eq "R0" && [$box yMax] != [$die yMax]} {
      pin_fault "$name is not on the north edge over [$slice getName]"
    } elseif {[$slice getOrient] ne "R0" && [$box yMin] != [$die yMin]} {
      pin_fault "$name is not on the south edge under [$slice getName]"
    }
    incr over_slice
  } else {
    pin_fault "port $name belongs to no interface"
  }
}
pin_verdict [format "%d ports on their edges: %d within %.1f um of their slice pins on %s, %d west at the middle channel and %d east on %s" \
  [llength [$block getBTerms]] $over_slice $pin_distance $edge_layer $west_ports $east_ports $side_layer]

# wires, the spine's scan chains and scan enable to the spine and every slice;
# the slices' own 48 chains are the slice's, reached through the ports above
check_wire_layers $top_layer
check_scan_chains $spine_chain_ports $chain_length_limit "spine scan flops in chains"
check_scan_enable $scan_enable_fanout "SE and slice pins"

check_verdict $::env(CHECK_DEF)
