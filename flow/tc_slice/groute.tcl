# Global routing of the slice on M2 to M5, repair on the global routes, and
# the routes again for the cells that repair moved or added

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/lib/groute.tcl

report_stage groute
save_stage groute
