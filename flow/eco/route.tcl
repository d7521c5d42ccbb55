# The late change on the routed slice, from the netlist change of flow/eco/netlist_diff.py

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/tc_slice/scan.tcl

load_routed_stage frozen
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the frozen layout, to lock it and to check afterwards that it stayed
foreach inst [$block getInsts] {
  set frozen_place($inst) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Routes of the nets that the edits touch are updated at the end of the session
global_route -start_incremental

# Names from the netlist take the database's escapes
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name in the routed slice"
  }
  return $inst
}

# Nets whose pins changed, for repair and for routing again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched $net 1
  }
}

# Loads lost by nets that the change reconnected; their drivers may be left
# with nothing to drive
set bereaved {}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend ::bereaved $old
  }
  $iterm connect $net
  touch $net
}

# A net of the change. A frozen net is found by its driver's instance and pin,
# since repair may have split the synthesized net behind buffers. An input
# port's own buffer stands for the port.
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [db_name $name]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "eco: no net on port $name"
      }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match port_buffer* [$buffer getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    frozen {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "eco: $name has no pin $pin"
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[[$iterm getInst] getName]_eco_$pin"]
      }
      return [$iterm getNet]
    }
  }
  fail "eco: cannot read the reference $reference"
}

# the change
set change_file $::env(ECO_CHANGE)
set file [open $change_file]
set records [split [read $file] \n]
close $file

# New clock gates drive their flops without a tree of their own, so they take
# a strong gate of the tree's flavour. With the synthesized ICGx1, sixteen
# flops on one gate saw 0.39 ns of clock slew at the slow corner, over the
# 0.32 ns limit.
set new_clock_gate ICGx3_ASAP7_75t_SL
set eco_clock_buffer BUFx12f_ASAP7_75t_SL
set eco_load_buffer BUFx4_ASAP7_75t_R
set eco_load_group 4

set added {}
set removed 0
set reconnected 0
set late_pins {}
set enables {}
set outputs {}
set removals {}
set reconnected_insts [dict create]
foreach record $records {
  if {[string trim $record] eq "" || [string index $record 0] eq "#"} continue
  switch -- [lindex $record 0] {
    cell {
      lassign $record - name master
      set twin [scan_twin $master]
      if {[string match ICG* $master]} {
        set twin $new_clock_gate
      }
      set cell [$db findMaster [expr {$twin ne "" ? $twin : $master}]]
      if {$cell eq "NULL"} {
        fail "eco: no cell $master"
      }
      set inst [odb::dbInst_create $block $cell [db_name $name]]
      if {$inst eq "NULL"} {
        fail "eco: cannot create $name, the name is taken"
      }
      lappend added $inst
    }
    pin {
      lassign $record - name pin
      set inst [find_inst $name]
      set reference [lrange $record 3 end]
      set master [[$inst getMaster] getName]
      if {[info exists frozen_place($inst)]} {
        incr reconnected
        dict set reconnected_insts $inst 1
      }
      # clock and scan enable pins join their trees once the cell has a place
      if {$pin eq "CLK" && [regexp {^(SDF|DFF|ICG)} $master]} {
        lappend late_pins [list $inst $pin [resolve $reference]]
        continue
      }
      if {$pin eq "SE"} {
        if {$reference ne {port scan_en}} {
          fail "eco: $name/SE reads [join $reference], not scan_en"
        }
        lappend enables [$inst findITerm SE]
        continue
      }
      attach [$inst findITerm $pin] [resolve $reference]
    }
    output {
      lappend outputs [lrange $record 1 end]
    }
    remove {
      lappend removals [lindex $record 1]
    }
    default {
      fail "eco: cannot read the line $record"
    }
  }
}

# Outputs are reconnected behind the port's own buffer
foreach output $outputs {
  set port [lindex $output 0]
  set net [[$block findBTerm [db_name $port]] getNet]
  set driver [lsearch -inline -regexp [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] .]
  if {$driver eq "" || ![string match port_buffer* [[$driver getInst] getName]]} {
    fail "eco: output $port has no port buffer to reconnect"
  }
  attach [[$driver getInst] findITerm A] [resolve [lrange $output 1 end]]
  incr reconnected
}

# Cells that the change leaves without loads. Repair may have replaced a
# synthesized cell, and the sweep below then takes its replacements.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  return 1
}

proc remove_inst {inst} {
  unset -nocomplain ::frozen_place($inst)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    if {[$iterm isOutputSignal]} {
      lappend ::dead_nets $net
    } else {
      lappend ::bereaved $net
    }
  }
  odb::dbInst_destroy $inst
}

# Buffers, inverters and gates that drove only what the change took away
proc sweep {} {
  set swept 0
  while {[llength $::bereaved]} {
    set nets [lsort -unique $::bereaved]
    set ::bereaved {}
    foreach net $nets {
      if {[lsearch -exact $::dead_nets $net] >= 0} continue
      if {[llength [$net getBTerms]]} continue
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads || [llength $drivers] != 1} continue
      set driver [lindex $drivers 0]
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} continue
      if {![drives_nothing $driver]} continue
      remove_inst $driver
      incr swept
    }
  }
  return $swept
}

# Cells to remove go once their loads have gone, which may take repair's
# buffers between them out first
set dead_nets {}
set missing 0
set swept 0
while {[llength $removals]} {
  set left {}
  foreach name $removals {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      incr missing
    } elseif {[drives_nothing $inst]} {
      remove_inst $inst
      incr removed
    } else {
      lappend left $name
    }
  }
  incr swept [sweep]
  if {[llength $left] == [llength $removals]} {
    fail "eco: [llength $left] cells to remove still drive loads, such as [lindex $left 0]"
  }
  set removals $left
}
incr swept [sweep]
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, $removed removed ($missing replaced by repair before), $swept left\
  without loads removed, $reconnected pins reconnected"

# First places: the mean of the placed cells on each cell's nets, three times
# over so that new cells that meet only new cells follow them. Nets of many
# pins, such as the reset, pull toward nothing.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 24} continue
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [centre_of $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} continue
    lassign $centre x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "eco: [$inst getName] connects to nothing placed"
  }
}

# New registers stand beside the frozen registers they work with: the border
# values, their clock gates and the crossbar's border stage beside the
# footprint registers, and each carried bit beside its own pipeline stage.
# Each kind gets a region about the centre of its partners, or joins the
# region that already holds that centre. A region grows until the room left
# in it, at a third of the placement density, holds its cells. At the full
# density the legalizer found no place for a third of the carried bits,
# because much of that room lies in gaps narrower than a flop. A region stops
# growing toward another, since the legalizer keeps each cell to its own.
#
# The last column lets the new logic in a kind's fan-in join its region. Kept
# out, the border lookup and substitution logic heaped up along the region's
# edge, and the router ended there with 3,800 violations. The carried bits'
# read muxes stay free: they load the FIFO's frozen select nets, which they
# stretched by 25 um inside the region, at a cost of 19 ps of slack.
set register_kinds {
  crossbar  {^u_(border|crossbar)\.}       {^u_crossbar\.g_lane.*\.footprint_lane}  1
  fifo      {^u_fifo\.(g_entry|head_entry)} {^u_fifo\.(g_entry.*\.entry|head_entry)} 0
  beat      {^u_scheduler\.beat_border}     {^u_scheduler\.beat\\\[}                0
  directory {^u_directory\.result_outside} {^u_directory\.result_sample}          0
  address   {^u_addr_unit\.out_outside}    {^u_addr_unit\.out_sample}             0
}

proc cell_area_of {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# new logic in the fan-in of registers
proc claim_fan_in {registers} {
  set claimed {}
  set pending $registers
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [driver_of $net]
      if {$driver eq "" || ![dict exists $::free_logic $driver]} continue
      dict unset ::free_logic $driver
      lappend claimed $driver
      lappend pending $driver
    }
  }
  return $claimed
}

# frozen cells by place and area
set occupied {}
foreach inst [$block getInsts] {
  if {[info exists frozen_place($inst)] && [$inst getPlacementStatus] ne "NONE"} {
    lappend occupied [list {*}[centre_of $inst] [cell_area_of $inst]]
  }
}

proc area_within {x1 y1 x2 y2} {
  set used 0.0
  foreach cell $::occupied {
    lassign $cell x y area
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set used [expr {$used + $area}]
    }
  }
  return $used
}

# whether a box overlaps a region's box as it stands now
proc overlaps_box {box regions} {
  lassign $box x1 y1 x2 y2
  foreach other $regions {
    lassign $::region_box($other) ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 1
    }
  }
  return 0
}

proc overlaps_region {box regions} {
  lassign $box x1 y1 x2 y2
  foreach other_region $regions {
    set other [lindex [$other_region getBoundaries] 0]
    if {$x1 < [$other xMax] && $x2 > [$other xMin] && $y1 < [$other yMax] && $y2 > [$other yMin]} {
      return 1
    }
  }
  return 0
}

# new logic, until a region claims it
set free_logic [dict create]
foreach inst $added {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    dict set free_logic $inst 1
  }
}

set core [$block getCoreArea]
set step [expr {$dbu / 2}]
set regions {}
foreach {kind pattern partner_pattern with_logic} $register_kinds {
  set members [lmap inst $added { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]
  set partners [lmap inst [array names frozen_place] {
    expr {[regexp $partner_pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {![llength $members]} continue
  if {![llength $partners]} {
    fail "eco: no frozen register matches $partner_pattern for the new $kind registers"
  }
  if {$with_logic} {
    lappend members {*}[claim_fan_in [concat $members $partners]]
  }

  # a region of its own, or the one that holds the partners' centre
  set x1 [mean [lmap inst $partners { lindex [centre_of $inst] 0 }]]
  set y1 [mean [lmap inst $partners { lindex [centre_of $inst] 1 }]]
  lassign [list $x1 $y1] x2 y2
  set holders [lmap other_region $regions {
    expr {[overlaps_region [list $x1 $y1 $x2 $y2] [list $other_region]] ? $other_region : [continue]}
  }]
  set region [lindex $holders 0]
  if {$region eq ""} {
    set need [tcl::mathop::+ {*}[lmap inst $members { cell_area_of $inst }]]
    while {(double($x2 - $x1) * ($y2 - $y1) - [area_within $x1 $y1 $x2 $y2]) * $place_density < 3 * $need} {
      set grown 0
      foreach side {0 1 2 3} {
        set box [list $x1 $y1 $x2 $y2]
        set edge [lindex $box $side]
        set limit [lindex [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $side]
        set edge [expr {$side < 2 ? max($edge - $step, $limit) : min($edge + $step, $limit)}]
        set box [lreplace $box $side $side $edge]
        if {$edge != [lindex [list $x1 $y1 $x2 $y2] $side] && ![overlaps_region $box $regions]} {
          lassign $box x1 y1 x2 y2
          set grown 1
        }
      }
      if {!$grown} {
        fail "eco: no room for the new $kind registers beside their partners"
      }
    }
    set region [odb::dbRegion_create $block eco_$kind]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set region_box($region) [list $x1 $y1 $x2 $y2]
    set region_kind($region) eco_$kind
    odb::dbGroup_create $region eco_$kind
    lappend regions $region
  }

  set box [lindex [$region getBoundaries] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set group [lindex [$region getGroups] 0]
  foreach inst $members {
    $group addInst $inst
    lassign [centre_of $inst] x y
    set x [expr {min(max($x, $x1), $x2) - [[$inst getMaster] getWidth] / 2}]
    set y [expr {min(max($y, $y1), $y2) - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
  }
  set microns [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }]
  puts [format "eco: %d new %s cells in %s (%.1f %.1f %.1f %.1f um), beside %d frozen registers" [llength $members] \
    $kind [$region getName] {*}$microns [llength $partners]]
}

# Places for new cells only. The frozen cells are locked meanwhile, but for a
# scan_out driver that changed its cell.
proc lock_frozen {} {
  set locked {}
  foreach inst [array names ::frozen_place] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] eq [lindex $::frozen_place($inst) 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legal places for the new cells, each inside its region. A region can have
# the room by area and still no piece of a row wide enough for its last flops
# (DPL-0036), so then every region grows by one step on each side that stays
# clear of the others, and the placement is tried again, up to four times.
proc grow_regions {round} {
  set core [$::block getCoreArea]
  set limits [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  for {set index 0} {$index < [llength $::regions]} {incr index} {
    set region [lindex $::regions $index]
    set others [lreplace $::regions $index $index]
    set box $::region_box($region)
    foreach side {0 1 2 3} {
      set edge [lindex $box $side]
      set edge [expr {$side < 2 ? max($edge - $::step, [lindex $limits $side]) : min($edge + $::step, [lindex $limits $side])}]
      set wider [lreplace $box $side $side $edge]
      if {![overlaps_box $wider $others]} {
        set box $wider
      }
    }

    # a region's box can't be changed, so the region is made again, under a
    # name of its own because the old name stays taken
    set kind $::region_kind($region)
    set group [lindex [$region getGroups] 0]
    set members [$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    unset ::region_box($region) ::region_kind($region)
    set region [odb::dbRegion_create $::block ${kind}_$round]
    if {$region eq "NULL"} {
      fail "eco: region ${kind}_$round can't be made"
    }
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${kind}_$round]
    foreach inst $members {
      $group addInst $inst
    }
    set ::region_box($region) $box
    set ::region_kind($region) $kind
    lset ::regions $index $region
  }
}

proc place_new_cells {} {
  for {set round 1} {1} {incr round} {
    set locked [lock_frozen]
    set failed [catch {detailed_placement} message]
    unlock $locked
    if {!$failed} return
    if {$round > 4} {
      fail "eco: no legal place for every new cell after four larger regions: $message"
    }
    grow_regions $round
    puts "eco: detailed placement found no room, every region grown by [expr {double($::step) / $::dbu}] um ($round)"
  }
}

# The placer spreads the new cells from their first places into the room
# around them, weighing wire length against the crowding of cells and routes.
# Legalized from the first places alone, a change of a thousand cells beside
# the crossbar heaped up where its routes were already the most crowded. The
# clock and scan pins join their trees by these places.
set locked [lock_frozen]
global_placement -incremental -routability_driven -density $place_density -keep_resize_below_overflow 0
unlock $locked

# Nets of a tree of buffers (the clock's below a clock gate or the root, and
# scan_en's), and its leaves: the nets that drive anything but buffers
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc tree_leaves {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  if {![llength $leaves]} {
    return [list $root]
  }
  return $leaves
}

proc nearest_leaf {root inst} {
  lassign [centre_of $inst] x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [lsearch -inline -regexp [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] .]
    if {$driver eq ""} {
      set distance 0
    } else {
      lassign [centre_of [$driver getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# Clock and scan enable pins join the nearest leaf of their tree, so that a
# new flop sees the skew of its neighbours, not the gate's root net
# A frozen cell takes another master, and its nets are routed again. The
# slice keeps its port cells and its clock tree dont_touch, which bars the
# swap itself.
proc swap_cell {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The frozen tree's largest leaf for each buffer that drives leaves: a net
# driven by a buffer with a register's, a clock gate's or a memory's clock
# pin among its loads
set leaf_limit [dict create]
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string toupper [[$iterm getMTerm] getName]] eq "CLK"} {
      set clocked 1
      break
    }
  }
  if {!$clocked} continue
  set master [[$driver getMaster] getName]
  set loads [sink_count $net]
  if {![dict exists $leaf_limit $master] || [dict get $leaf_limit $master] < $loads} {
    dict set leaf_limit $master $loads
  }
}

set leaf_loads [dict create]
foreach late $late_pins {
  lassign $late inst pin root
  set leaf [nearest_leaf $root $inst]
  if {![dict exists $leaf_loads $leaf]} {
    dict set leaf_loads $leaf [sink_count $leaf]
  }
  attach [$inst findITerm $pin] $leaf
}

# A leaf that takes more loads than the frozen tree gives any leaf of its
# buffer gets the smallest of the tree's buffers whose largest frozen leaf
# has as many, so that its slew stays within the frozen tree's. Eighteen
# border registers on one leaf of 31 flops drove its BUFx6f (largest frozen
# leaf 38) to 60.6 ps of clock slew at the typical corner, over the 60 ps
# limit. The frozen flops on the leaf are then clocked a little earlier,
# nearer their frozen arrival; hold repair follows.
set upsized 0
dict for {leaf frozen_loads} $leaf_loads {
  set loads [sink_count $leaf]
  set driver [driver_of $leaf]
  if {$driver eq ""} continue
  set frozen_master [[$driver getMaster] getName]
  if {![dict exists $leaf_limit $frozen_master] || $loads <= [dict get $leaf_limit $frozen_master]} continue
  set master ""
  dict for {candidate limit} $leaf_limit {
    if {$limit >= $loads && ($master eq "" || $limit < [dict get $leaf_limit $master])} {
      set master $candidate
    }
  }
  if {$master eq ""} {
    fail "eco: clock leaf [$leaf getName] has $loads loads, more than any leaf of the frozen tree"
  }
  swap_cell $driver $master
  incr upsized
  puts "eco: clock leaf [$leaf getName] has $loads loads for $frozen_loads, [$driver getName] becomes $master"
}
puts "eco: new clock pins on [dict size $leaf_loads] leaves, $upsized leaf drivers made stronger"

# The scan enables of new flops and clock gates get buffers of their own, as
# the scan_en tree was built: groups of at most scan_enable_fanout pins by
# place, each buffer on the nearest net of the tree with a load to spare.
# Nearly every leaf of the tree has its full fanout already.
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend enables [$inst findITerm SE]
  }
}
set spare [dict create]
foreach net [tree_nets [[$block findBTerm scan_en] getNet]] {
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  set driver [driver_of $net]
  if {$loads < $scan_enable_fanout && $driver ne ""} {
    dict set spare $net [list [expr {$scan_enable_fanout - $loads}] {*}[centre_of $driver]]
  }
}
set pins [lmap iterm $enables { list $iterm {*}[centre_of [$iterm getInst]] }]
set count 0
foreach group [expr {[llength $pins] ? [split_by_place $pins $scan_enable_fanout] : {}}] {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
  set parent ""
  dict for {net entry} $spare {
    lassign $entry room net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$room > 0 && ($parent eq "" || $distance < $best_distance)} {
      set parent $net
      set best_distance $distance
    }
  }
  if {$parent eq ""} {
    fail "eco: no net of the scan_en tree has a load to spare"
  }
  dict set spare $parent [lreplace [dict get $spare $parent] 0 0 [expr {[lindex [dict get $spare $parent] 0] - 1}]]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_en_buffer_eco_$count"]
  set net [odb::dbNet_create $block "scan_en_tree_eco_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  attach [$buffer findITerm A] $parent
  attach [$buffer findITerm Y] $net
  foreach pin $group {
    attach [lindex $pin 0] $net
  }
  $buffer setDoNotTouch 1
  incr count
}
puts "eco: [llength $enables] new scan enables on $count buffers of their own, [dict size $spare] nets of\
  the scan_en tree had room"

# The chains as they run, from each scan_out back to its scan_in through
# flops, buffers, inverters and delay cells
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      fail "eco: scan chain $chain breaks at net [$net getName]"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set chain_of $inst $chain
      set net [[$inst findITerm SI] getNet]
      incr length
    } else {
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL" || $length > $scan_chain_limit} {
      fail "eco: scan chain $chain does not reach its scan_in"
    }
  }
}

# The new flops of each clock leaf go into a chain together, in a serpentine
# as the chains run, just ahead of the nearest chained flop on that leaf, or
# the nearest one anywhere for a leaf of a new clock gate. A shift path then
# crosses from one leaf to another at most twice a group. A flop more turns
# the chain's polarity, so a chain that gains an odd number swaps its last
# inverter for a buffer or back, and scan_out still repeats scan_in.
set chained {}
dict for {inst chain} $chain_of {
  lappend chained [list $inst {*}[centre_of $inst] [[$inst findITerm CLK] getNet]]
}
set stripe_dbu [expr {int($scan_stripe * $dbu)}]
set groups [dict create]
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre_of $inst] x y
  set row [expr {$y / $stripe_dbu}]
  dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $row [expr {$row % 2 ? -$x : $x}] $x $y]
}
set gained [dict create]
dict for {leaf members} $groups {
  set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
  lassign [lindex $members 0] - - - x y
  set best ""
  foreach item $chained {
    lassign $item candidate candidate_x candidate_y candidate_leaf
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$candidate_leaf ne $leaf} {
      set distance [expr {$distance + 1000 * $dbu}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set next_input [$best findITerm SI]
  set previous [$next_input getNet]
  foreach member $members {
    set inst [lindex $member 0]
    attach [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
  }
  attach $next_input $previous
  dict incr gained [dict get $chain_of $best] [llength $members]
}
dict for {chain count} $gained {
  if {$count % 2 == 0} continue
  # The twin keeps the driver's strength, which repair of the frozen slice may
  # have raised: the cluster's scan_out nets need it.
  set driver [$block findInst scan_out_driver_$chain]
  set frozen_master [[$driver getMaster] getName]
  regexp {x([0-9]+)} $frozen_master - strength
  set master [expr {[string match INV* $frozen_master] ? "BUFx${strength}_ASAP7_75t_R" : "INVx${strength}_ASAP7_75t_R"}]
  if {[$db findMaster $master] eq "NULL"} {
    fail "eco: no $master to replace $frozen_master"
  }
  swap_cell $driver $master
  puts "eco: chain $chain gains $count flops, its scan_out driver becomes $master"
}
puts "eco: new flops by chain: $gained"
global_connect

place_new_cells
check_placement -verbose

# Each new clock gate drives its flops through a clock buffer at their centre.
# The region spreads a volume's sixteen border registers over the crossbar,
# and driven from the gate alone they saw 95 ps of clock slew at the typical
# corner, over the 60 ps limit. Repair must not take the buffer out again.
set gate_buffers 0
unset_dont_use $eco_clock_buffer
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set xs [lmap iterm $sinks { lindex [centre_of [$iterm getInst]] 0 }]
  set ys [lmap iterm $sinks { lindex [centre_of [$iterm getInst]] 1 }]
  set x [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $dbu}]
  set y [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $dbu}]
  set buffer [insert_buffer -buffer_cell $eco_clock_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name eco_clock_buffer -net_name eco_clock_net]
  set buffer [$block findInst [get_name $buffer]]
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] { touch [$iterm getNet] }
  incr gate_buffers
}
set_dont_use $eco_clock_buffer
puts "eco: $gate_buffers clock buffers behind the new clock gates"
# New loads on a frozen net hang behind a buffer of their own at their
# centre, so that the net's frozen loads keep the timing they were signed off
# with. Left to repair, the inverted reset's sixteen new loads took a buffer
# that the frozen path to req_ready then ran through, 125 ps later, and flat
# timing missed by 1.8 ps.
set load_buffers 0
foreach net [dict keys $::touched] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![info exists frozen_place($driver)]} continue
  set new_loads {}
  set frozen_loads 0
  set tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} { set tree 1 }
    if {[info exists frozen_place([$iterm getInst])]} {
      incr frozen_loads
    } else {
      lappend new_loads $iterm
    }
  }
  # clock and scan nets have their own trees
  if {$tree || $frozen_loads == 0 || [llength $new_loads] < $eco_load_group} continue
  set x [expr {round([mean [lmap iterm $new_loads { lindex [centre_of [$iterm getInst]] 0 }]])}]
  set y [expr {round([mean [lmap iterm $new_loads { lindex [centre_of [$iterm getInst]] 1 }]])}]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_load_buffer] eco_load_buffer_$load_buffers]
  set load_net [odb::dbNet_create $block eco_load_net_$load_buffers]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  touch $load_net
  incr load_buffers
}
puts "eco: $load_buffers buffers hold new loads off frozen nets"
global_connect

place_new_cells
check_placement -verbose

# The regions go once the registers stand in them, so that repair may put its
# buffers anywhere and the saved layout holds none
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
global_route -end_incremental
estimate_parasitics -global_routing

# Repair at both corners as after the tree, on the new cells and the nets that
# the change touched; every other cell stays as it is and where it is. Hold
# repair may also delay the input of a frozen flop that misses hold, since new
# flops on a clock leaf make it later for the frozen flops there too. Frozen
# flops that only come under the margin are left, as the frozen layout left
# them.
proc hold_frozen {free_nets} {
  set held {}
  foreach inst [array names ::frozen_place] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::touched $net] || [dict exists $free_nets $net]} continue
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc hold_misses {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_property $path endpoint]]]]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  return $nets
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc repair_change {electrical hold_limit} {
  global hold_cells hold_margin
  set locked [lock_frozen]
  global_route -start_incremental
  set held [hold_frozen {}]
  if {$electrical} {
    repair_design
  }
  repair_timing -setup
  release $held
  set misses [hold_misses $hold_limit]
  puts "eco: [dict size $misses] flop inputs under $hold_limit ps of hold slack"
  set held [hold_frozen $misses]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  release $held
  global_connect
  detailed_placement
  unlock $locked
  check_placement -verbose
  global_route -end_incremental
}

# Wires of every net whose pins changed or moved go, and the router lays them
# again on their global routes
array set routed_place [array get frozen_place]
proc route_change {} {
  global routed_place touched build_dir signal_layers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists routed_place($inst)] && [$inst getLocation] eq [lindex $routed_place($inst) 0]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set rewired 0
  dict for {net -} $touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: wires of $rewired nets removed for routing again"
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route.drc.rpt -verbose 1

  # a later round routes only what it changes
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set routed_place($inst) [list [$inst getLocation]]
  }
}

repair_change 1 0
route_change

# A second round on extracted wires where the estimates left a path short or
# under the hold margin. The frozen slice met the margin, so a frozen flop
# under it now has come there with the change.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: after routing, setup wns %.1f ps, hold worst slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  repair_change 0 $hold_margin
  route_change
}

# What moved, and what changed its cell
set moved 0
set resized 0
foreach inst [array names frozen_place] {
  lassign $frozen_place($inst) location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists frozen_place($inst)]} {
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] new cells after repair, $moved frozen cells moved, $resized resized"

# where the new and the reconnected cells are, for the picture of the change
set listing [open $build_dir/eco.cells.txt w]
foreach {kind insts} [list new $new_cells reconnected [dict keys $reconnected_insts]] {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    puts $listing [list $kind [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
  }
}
close $listing

require_power_grid
require_constrained eco
save_stage route

# Timing on extracted wires comes after the save, because extraction drops the
# router's patches from the database
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route

# The frozen slice met every slew, capacitance and fanout limit, so the change
# must too
set file [open $build_dir/route.limits.txt]
set limits [regexp -all {VIOLATED} [read $file]]
close $file
if {$limits} {
  fail "eco: $limits pins over their slew, capacitance or fanout limit, see $build_dir/route.limits.txt"
}
