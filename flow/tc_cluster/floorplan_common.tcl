# Steps that the floorplans of the strip and of the square share

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Slices by their index, and their size
proc cluster_slices {count} {
  global slice_width slice_height slice_master
  set slices [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tc_slice"} continue
    set inst
  }]
  set slices [lsort -command {apply {{a b} {
    expr {[regsub -all {\D} [$a getName] {}] - [regsub -all {\D} [$b getName] {}]}
  }}} $slices]
  if {[llength $slices] != $count} {
    fail "expected $count tc_slice instances, found [llength $slices]"
  }
  set slice_master [[lindex $slices 0] getMaster]
  set slice_width [microns [$slice_master getWidth]]
  set slice_height [microns [$slice_master getHeight]]
  return $slices
}

# The registers of the merge table, the L2 request port, the fill input and
# the root of the miss tree, held in one region under the L2 pins. Their logic
# stays free.
proc hold_east_registers {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  set east_region [odb::dbRegion_create $block east]
  $east_region setRegionType INCLUSIVE
  odb::dbBox_create $east_region $x_min $y_min $x_max $y_max
  set east_patterns {u_spine.u_miss_arbiter.u_root.* u_spine.u_merge_table.* u_spine.u_l2_req_port.*
    u_spine.u_fill_broadcast.input_* u_spine.u_fill_broadcast.beat_* u_spine.u_fill_broadcast.u_input_gate.*}
  set east_count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $east_patterns {
      if {[string match $pattern $name]} {
        $east_region addInst $inst
        incr east_count
        break
      }
    }
  }
  if {$east_count == 0} {
    fail "no register of the east end found"
  }
  return $east_count
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lsort -dictionary [lmap port [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$port getName]]} continue
      $port getName
    }]]
    if {![llength $group]} {
      fail "no port matches $pattern"
    }
    lappend names {*}$group
  }
  return $names
}

proc spine_scan_ports {} {
  global spine_first_chain spine_chains
  set ports {}
  for {set chain $spine_first_chain} {$chain < $spine_first_chain + $spine_chains} {incr chain} {
    lappend ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
  return $ports
}

proc require_placed_ports {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      fail "port [$port getName] is not placed"
    }
  }
}
