# Global routing of the cluster on M2 to M7 over the slices' M1 to M5
# obstructions, repair on the global routes, and the routes again for the
# cells that repair moved or added

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/clock_report.tcl
source flow/lib/groute.tcl

report_clock_arrivals groute $repair_corners
report_stage groute
save_stage groute
