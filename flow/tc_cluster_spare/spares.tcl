# Spare islands of the spine strip, after the first global placement

source flow/lib/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [spare_core_box] core_lx core_ly core_ux
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set strip_y [expr {$core_ly + $strip_rows * $row_height / 2}]

set spare_plan {}
for {set island 0} {$island < $spare_islands} {incr island} {
  set x [expr {$core_lx + ($core_ux - $core_lx) * ($island + 0.5) / $spare_islands}]
  place_spare_island [format s%02d $island] $x $strip_y
}
write_spare_plan $build_dir/spares.tsv
