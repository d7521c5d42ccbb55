# Scan chains of the slice, stitched by location after the first global placement

source flow/lib/scan.tcl

# Cut the scan flops into horizontal bands of equal count, one chain each from
# the south, and run each chain in a serpentine through stripes of its band
proc stitch_scan_chains {chains limit stripe} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe_dbu [expr {int($stripe * $dbu)}]
  set flops {}
  foreach inst [scan_flops] {
    lassign [centre_of $inst] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  if {$count > $chains * $limit} {
    fail "scan: $count flops do not fit $chains chains of $limit"
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$count * $chain / $chains}]
    set last [expr {$count * ($chain + 1) / $chains - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $stripe_dbu}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    lappend report [stitch_chain $chain [lmap item $ordered { lindex $item 0 }]]
  }
  puts "scan: $count flops stitched into chains of [join $report {, }]"
}
