# Holds a placed slice and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_DEF=layout.def, with the environment of flow/flow.mk

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/lib/check_floorplan.tcl

# targets of the specification
set utilization_limit 0.53
set slvt_limit 0.32
set chain_ports {0 1 2 3 4 5}
set chain_length_limit 2000
set top_layer M5
set pin_edges {
  north {req_valid req_ready req_data* ret_valid* ret_data* ret_credit}
  south {clk rst_n miss_valid miss_ready miss_key* fill_valid fill_sel fill_kind* fill_key* fill_beat* fill_data* scan_en scan_in* scan_out*}
}

read_check_layout $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# flow settings
check_routing_layers $top_layer
if {$pin_layer ne $top_layer} {
  fault "pin layer $pin_layer, not $top_layer"
}

# macros: two columns of four, flush with the core, pins facing the centre
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set west 0
set east 0
set before $faults
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set orient [$macro getOrient]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] == [$core xMin]} {
    incr west
    if {$orient ne "MY"} { fault "$name in the west column is $orient, not MY" }
  } elseif {[$box xMax] == [$core xMax]} {
    incr east
    if {$orient ne "R0"} { fault "$name in the east column is $orient, not R0" }
  } else {
    fault "$name at x [um [$box xMin]] is flush with neither core edge"
  }
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
}
if {$west != 4 || $east != 4} {
  fault "SRAM columns hold $west (west) and $east (east), not four each"
} elseif {$faults == $before} {
  passed "SRAM columns of four, west MY and east R0, flush with the core"
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fault "[$a getName] overlaps [$b getName]"
    }
  }
}

# keep-outs: no standard cell within the halo of an SRAM
set halo_x [expr {int(round($sram_halo_x * $dbu))}]
set halo_y [expr {int(round($sram_halo_y * $dbu))}]
set intruders 0
foreach inst $cells {
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo_x && [$m xMin] - $halo_x < [$c xMax]
        && [$c yMin] < [$m yMax] + $halo_y && [$m yMin] - $halo_y < [$c yMax]} {
      if {$intruders < 10} { fault "[$inst getName] lies within the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders} {
  fault "$intruders cells within the SRAM halos"
} else {
  passed "no cell within $sram_halo_x x $sram_halo_y um of an SRAM"
}

# utilization as the specification defines it: placed standard cells, taps
# included, fill and decap left out, over the core less the SRAMs
set unplaced 0
set cell_area 0.0
set counted 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![string match TAPCELL* [$master getName]]} { incr counted }
}
set macro_area 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$unplaced} { fault "$unplaced cells are not placed" }

# The limit holds for the slice with the late change. On a layout without it
# the figure with the change's 300 um2 is a forecast and is printed beside.
# A layout that has the change sets CHECK_RESERVE_UM2=0.
set reserve $late_change_area
if {[info exists ::env(CHECK_RESERVE_UM2)]} {
  set reserve $::env(CHECK_RESERVE_UM2)
}
set free_area [expr {$core_area - $macro_area}]
set utilization_reserved [expr {($cell_area + $reserve) / $free_area}]
set room [expr {$utilization_limit * $free_area - $cell_area}]
# A version with a window of its own names its lower bound in
# CHECK_UTILIZATION_MIN, a fraction
set utilization_floor 0.0
if {[info exists ::env(CHECK_UTILIZATION_MIN)]} {
  set utilization_floor $::env(CHECK_UTILIZATION_MIN)
}
if {$utilization > $utilization_limit} {
  fault [format "utilization %.1f%%, above %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
} elseif {$utilization < $utilization_floor} {
  fault [format "utilization %.1f%%, below %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_floor}]]
} else {
  passed [format "utilization %.1f%% (%.1f um2 of cells over %.1f um2), %d cells without taps" \
    [expr {100 * $utilization}] $cell_area $free_area $counted]
}
if {$reserve > 0} {
  puts [format "note: %.1f%% with %.0f um2 more; %.1f um2 fit under %.0f%%" [expr {100 * $utilization_reserved}] \
    $reserve $room [expr {100 * $utilization_limit}]]
}

# Vt mix: SLVT cells (suffix _SL) at most 32% of the cells, taps left out
set slvt 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {double($slvt) / $counted}]
if {$share > $slvt_limit} {
  fault [format "SLVT %.1f%% of the cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
} else {
  passed [format "SLVT %.1f%% of the cells" [expr {100 * $share}]]
}

# pins: edge by interface, layer, clock at the middle of the south edge
set sides {}
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns { lappend sides $pattern $edge }
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} { fault "supply pin of $name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set edge ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set edge $side; break }
  }
  if {$edge eq ""} { fault "port $name belongs to no interface"; incr wrong; continue }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fault "port $name has [llength $pins] pins"; incr wrong; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  if {$layer ne $pin_layer} { fault "$name on $layer"; incr wrong }
  if {[$box yMin] != $y && [$box yMax] != $y} { fault "$name is not on the $edge edge"; incr wrong }
  if {$name eq "clk"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($x - $middle) > 0.5 * $dbu} { fault "clk at x [um $x], not at the middle [um $middle]"; incr wrong }
  }
}
if {!$wrong} { passed "[llength [$block getBTerms]] ports on their edges on $pin_layer, clk at the middle" }

# wires, scan chains and scan enable
check_wire_layers $top_layer
check_scan_chains $chain_ports $chain_length_limit "scan flops in [llength $chain_ports] chains"
check_scan_enable $scan_enable_fanout "SE pins"

# spare islands against their plan, on a layout that has them
if {[info exists ::env(CHECK_SPARES)]} {
  check_spares $::env(CHECK_SPARES)
}

check_verdict $::env(CHECK_DEF)
