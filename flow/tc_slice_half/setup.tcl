# Settings of the half-capacity slice over flow/tc_slice_spare/setup.tcl

source flow/tc_slice_spare/setup.tcl

# floorplan
# The outline is sized from the routed cell area of the provisional outline
# (run half-route-first, 53.8% of that core) at 53%. The function has no
# late change to come, so nothing is held back for one.
set routed_cell_area 4323.2
set late_change_area 0
# The SRAM stack is 87.3 um of a core of about 145 um, so the core's height
# comes from the cluster strip: eight slices in a row at 4:1 want a slice
# about 1.9 times as tall as it is wide.
set core_aspect 1.9

# spare islands
# Grids over the full-width bands under and over the SRAM stack and over the
# column between the SRAMs, and the two islands beside the logic of the spare
# version
set spare_band_grid {3 2}
set spare_centre_grid {2 4}
set place_scripts {flow/tc_slice_half/spares.tcl}
