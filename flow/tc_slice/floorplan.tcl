# Floorplan of the slice: outline from the routed cell area, SRAM columns,
# taps, pins by interface, power grid and the scan flop swap

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/tc_slice/scan.tcl

read_platform
read_verilog $build_dir/synth.v
link_design $design
read_constraints
require_constrained floorplan

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sram_names [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set srams [lmap name $sram_names { $block findInst $name }]
if {[llength $srams] != 8} {
  fail "expected eight SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {8 * $sram_width * $sram_height}]
set synth_area [cell_area]

set scan_growth [scan_swap_growth]
set final_area [expr {$routed_cell_area + $late_change_area}]
set free_area [expr {$final_area / $utilization_final}]

# The core is as tall as the SRAM stack with its margins, in whole rows, and the
# SRAM stack starts on a multiple of 4.32 um, where M4 tracks and rows meet.
# A version whose stack is shorter than its core sets core_aspect instead:
# the core's height over its width, in whole rows, with the stack's middle
# at sram_stack_middle of the core's height, again on the 4.32 um grid.
set core_lx $die_margin
set core_ly $die_margin
if {$core_aspect eq ""} {
  set stack_y [expr {ceil(($core_ly + $sram_stack_margin) / 4.32) * 4.32}]
  set stack_top [expr {$stack_y + 4 * $sram_height}]
  set rows [expr {int(ceil(($stack_top + $sram_stack_margin - $core_ly) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
} else {
  set rows [expr {int(round(sqrt(($free_area + $sram_area) * $core_aspect) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set stack_span [expr {4 * $sram_height + 3 * $sram_gap}]
  set stack_y [expr {round(($core_ly + $sram_stack_middle * $core_height - $stack_span / 2) / 4.32) * 4.32}]
  set stack_top [expr {$stack_y + 4 * $sram_height}]
}
set sites [expr {int(ceil(($free_area + $sram_area) / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]
puts [format "floorplan: synthesized cell area %.1f um2, scan growth %.1f, sized for %.1f with the late change" \
  $synth_area $scan_growth $final_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_ux $die_uy]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM columns, flush with the west and east core edges, pins towards the centre.
# The SRAMs of a column stand sram_gap apart. The lowest pin of each lies
# 48 nm above its edge, and the wire into it must keep 72 nm from the SRAM
# below, whose obstruction counts as wide metal; flush, those wires broke M4
# spacing at every joint. The gaps come out of the top margin of the stack,
# so the outline stays as it was.
set west_x $core_lx
set east_x [expr {$core_ux - $sram_width}]
foreach sram $srams index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 4}]
  set y [expr {$stack_top - ($index % 4 + 1) * $sram_height + (3 - $index % 4) * $sram_gap}]
  if {$column == 0} {
    place_macro -macro_name [$sram getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$sram getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $sram setPlacementStatus FIRM
}

# taps and end caps; rows stop short of the SRAMs by the halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# pins by interface: request and return on the north edge, fill, miss, reset
# and scan on the south edge, clock at the middle of the south edge
proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    if {![llength $group]} { fail "no port matches $pattern" }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

proc place_edge {edge names x_lo x_hi {centre ""}} {
  global die_uy pin_layer pin_length
  set track 0.048
  set offset 0.012
  set count [expr {[llength $names] + ($centre ne "" ? 1 : 0)}]
  set step [expr {max(2, int(($x_hi - $x_lo) / $count / $track)) * $track}]
  set span [expr {($count - 1) * $step}]
  set middle [expr {($x_lo + $x_hi) / 2.0}]
  set start [expr {$offset + round(($middle - $span / 2.0 - $offset) / $track) * $track}]
  set y [expr {$edge eq "north" ? $die_uy - $pin_length / 2.0 : $pin_length / 2.0}]
  if {$centre ne ""} {
    set half [expr {[llength $names] / 2}]
    set names [linsert $names $half $centre]
  }
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $step}]
  }
}

set centre_lo [expr {$core_lx + $sram_width}]
set centre_hi [expr {$core_ux - $sram_width}]
set north [ports_of {req_valid req_ready req_data* ret_credit ret_valid* ret_data*}]
set south [ports_of {scan_in* scan_en rst_n miss_valid miss_ready miss_key* fill_valid fill_sel fill_kind* fill_key* fill_beat* fill_data* scan_out*}]
place_edge north $north $centre_lo $centre_hi
place_edge south $south $centre_lo $centre_hi clk
set placed [expr {[llength $north] + [llength $south] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  fail "pins placed $placed, ports [llength [$block getBTerms]]"
}

swap_scan_flops

source flow/tc_slice/pdn.tcl
require_power_grid -floorplanning
save_stage floorplan
