# SRAM clock leaves off the row ends
#
# Rows beside an SRAM column end in its halo, where the M5 straps above meet
# no rail, so a cell at a row end draws its current along the rails from the
# first strap inside the row. The leaf buffer of an SRAM clock pin switches
# every cycle, and at a row end the grade's first layouts read 0.53% of
# static drop there against the slice's 0.5%. Each such buffer moves over the
# nearest strap inside its row, and legalization follows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_first [expr {[[$block getCoreArea] xMin] + round($strap_offset * $dbu)}]
set strap_step [expr {round($strap_pitch * $dbu)}]
set strap_half [expr {round($strap_width * $dbu / 2)}]

set moved {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    lassign [$buffer getLocation] x y
    set half [expr {[[$buffer getMaster] getWidth] / 2}]
    set centre [expr {$x + $half}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y != [$box yMin] || $centre < [$box xMin] || $centre > [$box xMax]} continue
      set west [expr {$strap_first + int(ceil(double([$box xMin] - $strap_first) / $strap_step)) * $strap_step + $strap_half}]
      set east [expr {$strap_first + int(floor(double([$box xMax] - $strap_first) / $strap_step)) * $strap_step + $strap_half}]
      set target $centre
      if {$centre < $west} { set target $west }
      if {$centre > $east} { set target $east }
      if {$target == $centre} continue
      $buffer setLocation [expr {$target - $half}] $y
      lappend moved [format "%s %.3f um" [$buffer getName] [expr {($target - $centre) / double($dbu)}]]
    }
  }
}
puts "clock: SRAM clock leaves moved off the row ends: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"
