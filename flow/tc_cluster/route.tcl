# Detailed routing of the cluster on M2 to M7

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/lib/route.tcl
