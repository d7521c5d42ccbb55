# Scan chains of the spine, stitched by columns of the strip

source flow/lib/scan.tcl

# The spine's chains take the cluster's scan ports from first_port on, and
# those ports stand at the west end. Each column of the strip is cut by height
# into two bands a chain, of equal count, so that every band runs the whole
# length of the strip, also past the east end, whose flops are packed low. Each
# chain runs east through its lower band and back west through
# its upper one, up and down columns, so that it starts and ends near its ports
# and no single scan wire runs along the strip.
proc stitch_spine_chains {chains first_port limit column} {
  set block [ord::get_db_block]
  set column_dbu [expr {int($column * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [scan_flops] {
    lassign [centre_of $inst] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  set bands [expr {2 * $chains}]
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column_dbu}] $flop
  }
  set banded [dict create]
  dict for {step members} $columns {
    set members [lsort -integer -index 2 $members]
    set size [llength $members]
    for {set band 0} {$band < $bands} {incr band} {
      foreach flop [lrange $members [expr {$size * $band / $bands}] [expr {$size * ($band + 1) / $bands - 1}]] {
        dict lappend banded $band $flop
      }
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set ordered {}
    foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] direction {1 -1} {
      set keyed {}
      foreach flop [expr {[dict exists $banded $band] ? [dict get $banded $band] : {}}] {
        lassign $flop inst x y
        set step [expr {$direction * ($x / $column_dbu)}]
        lappend keyed [list $inst $step [expr {$step % 2 ? -$y : $y}]]
      }
      lappend ordered {*}[lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    }
    if {[llength $ordered] > $limit} {
      fail "scan: chain $port holds [llength $ordered] flops, over $limit"
    }
    lappend lengths [stitch_chain $port [lmap item $ordered { lindex $item 0 }]]
  }
  puts "scan: $count spine flops stitched into chains of [join $lengths {, }]"
}
