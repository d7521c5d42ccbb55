# Taps and power grid of the cluster: rails in the spine strip, M6 and M7 straps
# over the whole die, supply pins on M7

source flow/tc_cluster/grid.tcl

# M6 straps run on over each slice, twice as dense as elsewhere, and land on
# its M5 supply pins along their whole length. Joined only at the slice's
# edges, the slice's current ran 88 um along its own M5 straps and the drop at
# its middle was 2.9%; at the strip's 5.4 um pitch it was still 1.4%.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tc_slice \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch $slice_strap_pitch -offset 1.5
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
