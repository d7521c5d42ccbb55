# Floorplan of the square cluster: two rows of four slices facing the middle
# channel, the spine in that channel and in the east column, pins by
# interface, power grid and the scan flop swap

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
proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set slices [cluster_slices $slice_count]

# outline
# Width: the west margin, four slices with channels on the 0.432 um grid, and
# the east column. Height: a band at each edge, two slices and the middle
# channel, all on the fin grid.
set row_height 0.27
set site_width 0.054
set slice_pitch [expr {floor(($slice_width + $channel_limit) / $slice_grid) * $slice_grid}]
set channel [expr {$slice_pitch - $slice_width}]
foreach value [list $band_height $slice_height $middle_channel] {
  if {abs($value / $fin_grid - round($value / $fin_grid)) > 1e-6} {
    fail "$value um is off the $fin_grid um fin grid"
  }
}
set south_y $band_height
set channel_bottom [expr {$south_y + $slice_height}]
set channel_top [expr {$channel_bottom + $middle_channel}]
set north_y $channel_top
set die_height [expr {$north_y + $slice_height + $band_height}]
set slices_east [expr {$side_margin + $column_count * $slice_width + ($column_count - 1) * $channel}]
set die_width [expr {ceil(($slices_east + $east_clearance + $east_width + $core_margin) / $slice_grid) * $slice_grid}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1, %.0f um2), channels %.3f um, middle channel %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $channel $middle_channel]

# Column c holds slice 2c in the north row and slice 2c+1 mirrored in the
# south row, so that both turn their spine side to the middle channel
foreach slice $slices {
  set index [regsub -all {\D} [$slice getName] {}]
  set x [expr {$side_margin + ($index / 2) * $slice_pitch}]
  if {$index % 2} {
    place_macro -macro_name [$slice getName] -location [list $x $south_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $north_y] -orientation R0 -exact
  }
  $slice setPlacementStatus FIRM
}

# Rows stand in the two port bands, in the middle channel clear of the
# slices, and in the east column. The channels between columns are too
# narrow for taps and stay empty.
set channel_rows [list [expr {$channel_bottom + $channel_clearance}] [expr {$channel_top - $channel_clearance}]]
set band_rows [list [expr {$south_y - $band_height + $core_margin}] [expr {$south_y - 2.0}] \
  [expr {$north_y + $slice_height + 2.0}] [expr {$die_height - $core_margin}]]
set east_x [expr {$core_margin + ceil(($slices_east + $east_clearance - $core_margin) / $site_width - 1e-6) * $site_width}]
proc row_in {box low high} {
  expr {[microns [$box yMin]] >= $low - 0.001 && [microns [$box yMax]] <= $high + 0.001}
}
set east_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set keep [row_in $box {*}$channel_rows]
  foreach {low high} $band_rows {
    if {[row_in $box $low $high]} { set keep 1 }
  }
  if {$keep} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {([$box xMax] - [dbu $east_x]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_east $site [dbu $east_x] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  incr east_rows
}
puts [format "floorplan: middle channel rows from %.3f to %.3f um, east column from x %.3f um, %d east rows" \
  {*}$channel_rows $east_x $east_rows]

swap_scan_flops

# East column
# The east registers are held beside the L2 pins, level with the middle
# channel
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set east_count [hold_east_registers [dbu $east_x] [dbu [expr {$channel_middle - $east_span}]] \
  [[$block getCoreArea] xMax] [dbu [expr {$channel_middle + $east_span}]]]
puts "floorplan: $east_count cells held in the east column"

# North and south pins
# Every slice pin on the slice's outer edge meets a port straight above a
# north slice or below a south one: the request and return bits, and the
# slice's scan chains, whose pins face the channel and whose wires cross the
# slice on M7. No scan wire then runs along the channel.
set north_taken 0
set south_taken 0
foreach slice $slices {
  set box [$slice getBBox]
  set north [expr {[$slice getOrient] eq "R0"}]
  set outer_y [expr {$north ? [$box yMax] : [$box yMin]}]
  set edge_y [expr {$north ? [microns [[$block getDieArea] yMax]] : 0}]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    set pin [$iterm getBBox]
    set outer [expr {$north ? [$pin yMax] == $outer_y : [$pin yMin] == $outer_y}]
    set scan [expr {[string match scan_* $name] && $name ne "scan_en"}]
    if {!$outer && !$scan} continue
    set net [$iterm getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $ports] != 1} {
      fail "[$slice getName]/$name is not wired to exactly one cluster port"
    }
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $pin_layer -location [list $x $edge_y] \
      -force_to_die_boundary
    if {$outer} { $net setDoNotTouch 1 }
    incr [expr {$north ? "north_taken" : "south_taken"}]
  }
}
puts "floorplan: $north_taken pins on the north edge, $south_taken on the south edge"

# Side pins at a pitch, centred on a height
proc place_side_pins {ports x middle pitch} {
  global side_pin_layer
  set y [expr {$middle - ([llength $ports] - 1) * $pitch / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $side_pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# Clock at the middle of the channel's west end, with reset, scan enable and
# the spine's own chains beside it; the L2 ports on the east edge at the
# east column
set spine_scan [spine_scan_ports]
set west_south [ports_matching [concat {rst_n} [lrange $spine_scan 0 1]]]
set west_north [ports_matching [concat {scan_en} [lrange $spine_scan 2 3]]]
place_side_pins [concat [lreverse $west_south] clk $west_north] 0 $channel_middle $west_pin_pitch
place_side_pins [ports_matching {l2_fill_data* l2_fill_id* l2_fill_kind* l2_fill_valid l2_req_data* l2_req_ready l2_req_valid}] \
  $die_width $channel_middle $l2_pin_pitch

require_placed_ports

source flow/tc_cluster_square/pdn.tcl
require_power_grid -floorplanning

# The bands are kept free of the spine's cells until the port buffers go in.
# The blockages are soft, since the bands' taps stand under them.
set core [$block getCoreArea]
foreach {low high} $band_rows {
  set band [odb::dbBlockage_create $block [$core xMin] [dbu [expr {$low - 0.2}]] [$core xMax] [dbu [expr {$high + 0.2}]]]
  $band setSoft
}
puts "floorplan: port bands blocked for placement"
save_stage floorplan
