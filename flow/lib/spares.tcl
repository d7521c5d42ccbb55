# Spare cell islands of both levels

# Island content at both levels. The flops are of the design's own kind, and
# the gates are of x1 drive in LVT, because a change drawn in spares pays for
# the wire to its island.
set spare_island_cells {
  flop0 SDFHx1_ASAP7_75t_R flop
  flop1 SDFHx1_ASAP7_75t_R flop
  nand0 NAND2x1_ASAP7_75t_L gate
  nand1 NAND2x1_ASAP7_75t_L gate
  nor0 NOR2x1_ASAP7_75t_L gate
  nor1 NOR2x1_ASAP7_75t_L gate
  inv0 INVx1_ASAP7_75t_L gate
  inv1 INVx1_ASAP7_75t_L gate
  aoi AOI22x1_ASAP7_75t_L gate
  oai OAI22x1_ASAP7_75t_L gate
  xor XOR2x1_ASAP7_75t_L gate
  mux AO22x1_ASAP7_75t_L gate
  buf BUFx4_ASAP7_75t_L gate
  tielo TIELOx1_ASAP7_75t_R tie
  tiehi TIEHIx1_ASAP7_75t_R tie
}

# The row whose box holds the point, or the nearest row below or above it
proc spare_row_at {x y} {
  set best ""
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "spares: no row at [spare_um $x] [spare_um $y]" }
  return $best
}

proc spare_um {dbu_value} {
  format %.3f [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Sites held by fixed cells in the row from y: taps, end caps and islands
proc spare_held_spans {row_y} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] > $row_y || [$box yMax] <= $row_y} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  lsort -integer -index 0 $spans
}

# The first x from x on where width fits between held spans
proc spare_free_x {x width spans row_end} {
  foreach span $spans {
    lassign $span low high
    if {$high <= $x} continue
    if {$low >= $x + $width} break
    set x $high
  }
  if {$x + $width > $row_end} { fail "spares: island runs past the row end at [spare_um $x]" }
  return $x
}

# An island is one run of cells along a row, centred on its spot where the
# row allows, stepping over sites that taps and other islands hold. Gates and
# ties are dont_touch, so that repair leaves them as they are. The two flops
# stay free of it, because the tree builder stops on a dont_touch sink. Inputs
# sit on the island's own TIELO and outputs stay open; TIEHI is there for a
# change that needs a one. The flops take the clock and the scan enable here,
# and a scan chain when the chains are stitched.
proc place_spare_island {island x y} {
  global spare_island_cells spare_plan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [spare_row_at [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set step [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  set orient [$row getOrient]
  set def_orient [dict get {R0 N MX FS MY FN R180 S} $orient]
  set origin [$row_box xMin]
  set width 0
  foreach {cell master_name kind} $spare_island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "spares: no master $master_name" }
    incr width [$master getWidth]
  }
  set start [expr {max($origin, round($x * $dbu) - $width / 2)}]
  set site_x [expr {$origin + ($start - $origin) / $step * $step}]
  set spans [spare_held_spans $row_y]

  set clock [[$block findBTerm clk] getNet]
  set scan_en [[$block findBTerm scan_en] getNet]
  set low [odb::dbNet_create $block "spare_${island}_low"]
  set high [odb::dbNet_create $block "spare_${island}_high"]

  foreach {cell master_name kind} $spare_island_cells {
    set master [$db findMaster $master_name]
    set site_x [spare_free_x $site_x [$master getWidth] $spans [$row_box xMax]]
    set inst [odb::dbInst_create $block $master "spare_${island}_$cell"]
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    lappend spare_plan [list $island [$inst getName] $master_name $site_x $row_y $def_orient $kind]
    set site_x [expr {$site_x + [$master getWidth]}]

    switch $kind {
      tie {
        set net [expr {[string match TIELO* $master_name] ? $low : $high}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $inst setDoNotTouch 1
      }
      gate {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
      }
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_en
      }
      default { fail "spares: unknown kind $kind" }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# The core's corners in um: lower left x, y, upper right x, y
proc spare_core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}

# The centre of the named instances, in um
proc spare_centre_of {patterns} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      break
    }
  }
  if {![llength $xs]} { fail "spares: no instance matches $patterns" }
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}

# The plan that the floorplan check holds the final layout to
proc write_spare_plan {path} {
  global spare_plan
  set file [open $path w]
  puts $file [join {island instance master x y orient kind} \t]
  foreach line $spare_plan {
    puts $file [join $line \t]
  }
  close $file
  set islands [lsort -unique [lmap line $spare_plan { lindex $line 0 }]]
  puts "spares: [llength $spare_plan] cells in [llength $islands] islands, plan in $path"
}
