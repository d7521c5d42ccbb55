# Scan procs of both levels: the flop swap, chain ends and the scan enable tree

# Each plain flop and its scan twin; both have only QN
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

proc scan_swap_growth {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set twin_master [$db findMaster $twin]
    set growth [expr {$growth + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight]}]
  }
  expr {$growth / $dbu / $dbu}
}

# Swap every flop for its scan twin under the same name, with SE on scan_en
# and SI left open until the chains are stitched
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
        fail "flop [$inst getName] of [$master getName] has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The net of an output port, freed of the tie cell that drove it before stitching
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[constant_driver $inst]} {
      remove_constant $inst
    } else {
      fail "$port_name is driven by [$inst getName], not by a constant"
    }
  }
  return $net
}

# A tie cell, or a buffer of one (synthesis buffers a constant between ports)
proc constant_driver {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} { return 1 }
  if {![string match BUF* $master]} { return 0 }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [constant_driver [$iterm getInst]] }
  }
  return 0
}

# Removes a constant driver, and the tie behind a buffer once nothing else reads it
proc remove_constant {inst} {
  set input [expr {[string match BUF* [[$inst getMaster] getName]] ? [[$inst findITerm A] getNet] : "NULL"}]
  odb::dbInst_destroy $inst
  if {$input eq "NULL"} return
  set loads [llength [lmap iterm [$input getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  if {$loads == 0 && [llength [$input getBTerms]] == 0} {
    foreach iterm [$input getITerms] { remove_constant [$iterm getInst] }
    odb::dbNet_destroy $input
  }
}

# One chain from scan_in[port] through the flops in their order to
# scan_out[port]. SDFH has only QN, so the shifted value inverts at every flop;
# a chain of odd length ends in an inverter, one of even length in a buffer, so
# that scan_out repeats scan_in and the port keeps its own net.
proc stitch_chain {port flops} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set previous [$block findNet "scan_in\[$port\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    [$block findBTerm "scan_in\[$port\]"] connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set length [llength $flops]
  set driver [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set last [odb::dbInst_create $block [$db findMaster $driver] "scan_out_driver_$port"]
  lassign [centre_of [lindex $flops end]] x y
  $last setLocation $x $y
  $last setPlacementStatus PLACED
  [$last findITerm A] connect $previous
  [$last findITerm Y] connect [port_net "scan_out\[$port\]"]
  return $length
}

# Groups of at most limit pins, of about equal size, by cutting along the wider
# spread of their places
proc split_by_place {pins limit} {
  set groups [expr {([llength $pins] + $limit - 1) / $limit}]
  if {$groups <= 1} { return [list $pins] }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $pins]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first / $groups}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $limit] [split_by_place [lrange $sorted $cut end] $limit]
}

# Buffer tree for scan_en by location: every group of SE pins gets a buffer at
# its centre, and the buffers are grouped again up to the port. Repair keeps
# its hands off the tree, which it would otherwise take apart for the timing of
# a net that the functional mode holds constant.
# With block_pins set, a load on a hardened block counts at its pin rather
# than at the block's centre, which can lie far from any row.
proc build_scan_enable_tree {limit buffer {block_pins 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer]
  set root [[$block findBTerm scan_en] getNet]
  set pins {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {$block_pins && [[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [centre_of $inst] x y
    }
    lappend pins [list $iterm $x $y]
  }
  set count 0
  set level 0
  set buffers {}
  while {[llength $pins] > $limit} {
    incr level
    set parents {}
    foreach group [split_by_place $pins $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
      set inst [odb::dbInst_create $block $master "scan_en_buffer_$count"]
      set net [odb::dbNet_create $block "scan_en_tree_$count"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      set input [$inst findITerm A]
      $input connect $root
      lappend parents [list $input $x $y]
      lappend buffers $inst
      incr count
    }
    set pins $parents
  }
  foreach inst $buffers { $inst setDoNotTouch 1 }
  puts "scan: scan_en tree of $count buffers in $level levels, [llength $pins] loads on the port"
}
