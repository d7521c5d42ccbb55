# Spare islands of the half-capacity slice, after the first global placement

source flow/lib/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [spare_core_box] core_lx core_ly core_ux core_uy

# The SRAM stack is shorter than the core, so full-width bands of rows lie
# under and over it. Each band and the column between the SRAMs takes a grid
# of its own.
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
set middle [expr {($core_lx + $core_ux) / 2}]
set west_edge [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {
  expr {[$box xMax] / double($dbu) < $middle ? [$box xMax] / double($dbu) : [continue]}
}]] + $sram_halo_x}]
set east_edge [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {
  expr {[$box xMin] / double($dbu) > $middle ? [$box xMin] / double($dbu) : [continue]}
}]] - $sram_halo_x}]
set stack_low [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes { $box yMin }]] / double($dbu) - $sram_halo_y}]
set stack_high [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes { $box yMax }]] / double($dbu) + $sram_halo_y}]

set spare_plan {}

# grids: name, box in um, columns and rows
set spare_regions [list \
  s [list $core_lx $core_ly $core_ux $stack_low] $spare_band_grid \
  c [list $west_edge $stack_low $east_edge $stack_high] $spare_centre_grid \
  n [list $core_lx $stack_high $core_ux $core_uy] $spare_band_grid]
foreach {region box grid} $spare_regions {
  lassign $box low_x low_y high_x high_y
  lassign $grid columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$low_x + ($high_x - $low_x) * ($column + 0.5) / $columns}]
      set y [expr {$low_y + ($high_y - $low_y) * ($row + 0.5) / $rows}]
      place_spare_island [format %s%02d $region [expr {$row * $columns + $column}]] $x $y
    }
  }
}

# beside the logic
foreach {name patterns} $spare_logic_islands {
  place_spare_island $name {*}[spare_centre_of $patterns]
}

write_spare_plan $build_dir/spares.tsv
