# Scan chains stitched again once the clock tree stands

# Each chain keeps its band of the die, but runs through the flops of one clock
# leaf before it moves on to the next leaf, west to east. A shift path between
# two flops of one leaf sees no skew and meets hold with 15 ps or more; only
# the steps between leaves can need a delay cell. Stitched by location alone,
# two thirds of the shift paths crossed leaves, and about 1,400 of them fell
# under the hold margin.
proc restitch_scan_chains {chains stripe} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe_dbu [expr {int($stripe * $dbu)}]

  # the old chains
  set flops {}
  foreach inst [scan_flops] {
    [$inst findITerm SI] disconnect
    lassign [centre_of $inst] x y
    lappend flops [list $inst $x $y]
  }
  # Repair after the first stitch may take a scan-out driver's output for
  # logic of its own, because the driver inverts or repeats the last flop of
  # its chain (run half-route-outline), and the new chain ends on another
  # flop. Such loads move to a copy of the old driver.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set driver [$block findInst scan_out_driver_$chain]
    if {$driver ne "NULL"} {
      set loads [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $loads]} {
        set copy [odb::dbInst_create $block [$driver getMaster] scan_out_copy_$chain]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set net [odb::dbNet_create $block scan_out_copy_net_$chain]
        [$copy findITerm Y] connect $net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        puts "scan: [llength $loads] loads of scan_out_driver_$chain moved to its copy"
      }
      odb::dbInst_destroy $driver
    }
  }

  # buffers and inverters that repair put on the old chains drive nothing now
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        if {[llength [$output getBTerms]]} continue
        if {[llength [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts "scan: $removed buffers of the old chains removed"

  set count [llength $flops]
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set report {}
  set leaves 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$count * $chain / $chains}]
    set last [expr {$count * ($chain + 1) / $chains - 1}]

    # flops of the band by clock leaf, each leaf at the mean x of its flops
    set groups [dict create]
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {leaf members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members]}]
      lappend order [list $mean $members]
    }
    incr leaves [llength $order]

    # leaves west to east, each in a serpentine through its stripes
    set ordered {}
    foreach group [lsort -integer -index 0 $order] {
      set members {}
      foreach flop [lindex $group 1] {
        lassign $flop inst x y
        set row [expr {$y / $stripe_dbu}]
        lappend members [list $inst $row [expr {$row % 2 ? -$x : $x}]]
      }
      foreach member [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
        lappend ordered [lindex $member 0]
      }
    }

    set previous [$block findNet "scan_in\[$chain\]"]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set length [llength $ordered]
    set tail [lindex $ordered end]
    set master [$db findMaster [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    set driver [odb::dbInst_create $block $master "scan_out_driver_$chain"]
    lassign [centre_of $tail] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect [port_net "scan_out\[$chain\]"]
    lappend report $length
  }
  puts "scan: $count flops stitched again into chains of [join $report {, }] through $leaves clock leaves"
}
