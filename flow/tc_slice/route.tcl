# Detailed routing of the slice on M2 to M5

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/lib/route.tcl
