# Settings of the cluster's 1.1 GHz grade over flow/tc_cluster/setup.tcl

# repair after the tree
# The cluster's ports count from the mean clock arrival at the spine's
# registers, which run about 60 ps behind the slices' registers. Flat, the
# slices' registers set the mean, so a port path meets 60 ps less there.
# Setup repair keeps that margin at this level.
set setup_repair_options {-setup_margin 60}

# routing
set groute_scripts {flow/tc_cluster_fast/scan_enable_drive.tcl}
