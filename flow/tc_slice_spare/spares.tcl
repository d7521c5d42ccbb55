# Spare islands of the slice, after the first global placement

source flow/lib/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [spare_core_box] core_lx core_ly core_ux core_uy

# SRAM columns
set west_edge $core_lx
set east_edge $core_ux
set stack_low $core_uy
set stack_high $core_ly
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$centre < ($core_lx + $core_ux) / 2} {
    set west_edge [expr {max($west_edge, double([$box xMax]) / $dbu + $sram_halo_x)}]
  } else {
    set east_edge [expr {min($east_edge, double([$box xMin]) / $dbu - $sram_halo_x)}]
  }
  set stack_low [expr {min($stack_low, double([$box yMin]) / $dbu - $sram_halo_y)}]
  set stack_high [expr {max($stack_high, double([$box yMax]) / $dbu + $sram_halo_y)}]
}

set spare_plan {}

# grid between the columns
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$west_edge + ($east_edge - $west_edge) * ($column + 0.5) / $columns}]
    set y [expr {$core_ly + ($core_uy - $core_ly) * ($row + 0.5) / $rows}]
    place_spare_island [format g%02d [expr {$row * $columns + $column}]] $x $y
  }
}

# corner strips
set corners [dict create \
  sw [list [expr {($core_lx + $west_edge) / 2}] [expr {($core_ly + $stack_low) / 2}]] \
  se [list [expr {($east_edge + $core_ux) / 2}] [expr {($core_ly + $stack_low) / 2}]] \
  nw [list [expr {($core_lx + $west_edge) / 2}] [expr {($stack_high + $core_uy) / 2}]] \
  ne [list [expr {($east_edge + $core_ux) / 2}] [expr {($stack_high + $core_uy) / 2}]]]
dict for {name spot} $corners {
  place_spare_island $name {*}$spot
}

# beside the logic
foreach {name patterns} $spare_logic_islands {
  place_spare_island $name {*}[spare_centre_of $patterns]
}

write_spare_plan $build_dir/spares.tsv
