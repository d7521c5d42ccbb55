# Floorplan of the cluster: the slices in one row under the north edge, the
# spine in a strip along the south edge, pins by interface, power grid and the
# scan flop swap

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/scan.tcl
source flow/tc_cluster/floorplan_common.tcl

read_platform
read_verilog $build_dir/synth.v
link_design $design
read_constraints
require_constrained floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices, west to east by their index
set slices [cluster_slices $slice_count]

# outline
set row_height 0.27
set site_width 0.054
set slice_pitch [expr {floor(($slice_width + $channel_limit) / $slice_grid) * $slice_grid}]
set channel [expr {$slice_pitch - $slice_width}]
set strip_top [expr {$core_margin + $strip_rows * $row_height}]
set slice_y [expr {ceil(($strip_top + $strip_clearance) / $slice_grid) * $slice_grid}]
set die_width [expr {2 * $side_margin + $slice_count * $slice_width + ($slice_count - 1) * $channel}]
set die_height [expr {$slice_y + $slice_height + $top_margin}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1), channels %.3f um, spine strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $channel [expr {$strip_top - $core_margin}]]

# slices in a row under the north edge
set x $side_margin
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set x [expr {$x + $slice_pitch}]
}

# Rows stand in the spine strip and in the port band above the slices. The
# channels between the slices are too narrow for taps, so the strip holds every
# cell of the top but the north port buffers.
set band_bottom [expr {$slice_y + $slice_height + $port_clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] > $strip_top + 0.001 && [microns [$box yMin]] < $band_bottom - 0.001} {
    odb::dbRow_destroy $row
  }
}

swap_scan_flops

# East end of the spine
# The east registers are held in the south half of the strip under the L2
# pins, so the north half above them is left to their logic.
set east_top [expr {$core_margin + round($strip_rows / 2.0) * $row_height}]
set east_count [hold_east_registers [[[lindex $slices end] getBBox] xMin] [expr {round($core_margin * $dbu)}] \
  [[$block getCoreArea] xMax] [expr {round($east_top * $dbu)}]]
puts "floorplan: $east_count cells held at the east end"

# Pins straight above or below the slice pin that each one feeds: request and
# return on the north edge, and each slice's own scan chains on the south edge,
# so that no scan path runs along the strip.
proc pin_over_slice_pin {iterm edge} {
  global pin_layer
  set net [$iterm getNet]
  set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[llength $ports] != 1} {
    fail "$name is not wired to exactly one cluster port"
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {$edge eq "north" ? [microns [[[ord::get_db_block] getDieArea] yMax]] : 0}]
  place_pin -pin_name [[lindex $ports 0] getName] -layer $pin_layer -location [list $x $y] -force_to_die_boundary
  return $x
}

# The north stubs run from the slice edge to the die edge over no row, so repair
# must leave them alone.
set south_taken {}
foreach slice $slices {
  set slice_top [[$slice getBBox] yMax]
  set slice_bottom [[$slice getBBox] yMin]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMax] == $slice_top} {
      pin_over_slice_pin $iterm north
      [$iterm getNet] setDoNotTouch 1
    } elseif {[$box yMin] == $slice_bottom && [string match scan_* [[$iterm getMTerm] getName]]
              && [[$iterm getMTerm] getName] ne "scan_en"} {
      lappend south_taken [pin_over_slice_pin $iterm south]
    }
  }
}

# South pins from a start point in one direction, on every free position of
# the pin pitch, clear of the slices' scan pins
proc near_scan_pin {x} {
  global pin_clearance south_taken
  foreach taken $south_taken {
    if {abs($taken - $x) < $pin_clearance} { return 1 }
  }
  return 0
}

proc place_south_pins {ports x direction} {
  global pin_layer pin_pitch
  foreach port $ports {
    while {[near_scan_pin $x]} {
      set x [expr {$x + $direction * $pin_pitch}]
    }
    place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $direction * $pin_pitch}]
  }
}

# Clock at the southwest corner, then reset, scan enable and the spine's own
# chains at the west end; the L2 ports at the east end, under the merge table
# and the fill input register
place_pin -pin_name clk -layer $pin_layer -location [list $clock_offset 0] -force_to_die_boundary
place_south_pins [concat [ports_matching {rst_n scan_en}] [ports_matching [spine_scan_ports]]] $edge_offset 1
place_south_pins [ports_matching {l2_req_valid l2_req_ready l2_req_data* l2_fill_valid l2_fill_kind* l2_fill_id* l2_fill_data*}] \
  [expr {$die_width - $edge_offset}] -1

require_placed_ports

source flow/tc_cluster/pdn.tcl
require_power_grid -floorplanning

# The band is kept free of the spine's cells until the port buffers go in. The
# blockage is soft, since the band's taps stand under it.
set band_rows [lmap row [$block getRows] { expr {[microns [[$row getBBox] yMin]] >= $band_bottom - 0.001 ? $row : [continue]} }]
if {[llength $band_rows] < $port_rows} {
  fail "the port band holds [llength $band_rows] rows, not $port_rows"
}
set band [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [expr {round($band_bottom * $dbu)}] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]
$band setSoft
puts "floorplan: port band of [llength $band_rows] rows from y $band_bottom um, blocked for placement"
save_stage floorplan
