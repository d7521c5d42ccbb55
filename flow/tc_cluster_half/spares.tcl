# Spare islands of the spine strip, after the first global placement: the
# spare version's line of islands, as many as keep them at most spare_pitch
# um apart along the strip

source flow/lib/spares.tcl

lassign [spare_core_box] core_lx core_ly core_ux
set spare_islands [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch - 1e-6))}]
puts [format "spares: %d islands %.1f um apart along the strip" $spare_islands \
  [expr {($core_ux - $core_lx) / $spare_islands}]]
source flow/tc_cluster_spare/spares.tcl
