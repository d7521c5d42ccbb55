# Taps and power grid of the square cluster: rails in the channel, the bands
# and the east column, M6 and M7 straps over the whole die, supply pins on M7

source flow/tc_cluster/grid.tcl

# M6 straps over the slices land on their M5 supply pins, and stop free_end
# short of each slice's spine side, which carries the fill bus and the miss
# links along the channel. Each row's grid counts from its slices' lower
# edge, so that in both rows VDD and VSS straps stand at 0.192 um either side
# of the slice's middle, where sign-off feeds the slice's current.
set strap_width 0.288
set strap_spacing 0.096
# The offset places the centre of a pair's first strap, which pdngen gives to
# VSS, with VDD one strap width and spacing (0.384 um) above it.
set middle [expr {[microns [$slice_master getHeight]] / 2.0}]
set first_strap [expr {$middle - ($strap_width + $strap_spacing) / 2.0}]
foreach row {north south} {
  set members [lmap slice $slices {
    expr {([$slice getOrient] eq "R0") == ($row eq "north") ? [$slice getName] : [continue]}
  }]
  set low [expr {$row eq "north" ? $free_end : 0.5}]
  set high [expr {[microns [$slice_master getHeight]] - ($row eq "north" ? 0.5 : $free_end)}]
  set offset [expr {$first_strap - floor(($first_strap - $low) / $slice_strap_pitch) * $slice_strap_pitch}]
  set straps [expr {int(floor(($high - $offset - 2 * $strap_width - $strap_spacing) / $slice_strap_pitch)) + 1}]
  define_pdn_grid -name slices_$row -voltage_domains CORE -macro -instances $members \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
  add_pdn_stripe -grid slices_$row -layer M6 -width $strap_width -spacing $strap_spacing \
    -pitch $slice_strap_pitch -offset $offset -number_of_straps $straps
  add_pdn_connect -grid slices_$row -layers {M5 M6}
  add_pdn_connect -grid slices_$row -layers {M6 M7} -cut_pitch {0.34 0.08}
  puts [format "pdn: %s row, %d M6 strap pairs from %.3f um over each slice" $row $straps $offset]
}

pdngen
