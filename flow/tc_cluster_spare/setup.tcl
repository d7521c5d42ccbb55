# Settings of the cluster's spare version over flow/tc_cluster_lp/setup.tcl

source flow/tc_cluster_lp/setup.tcl

# spare islands
# One line of islands along the middle of the spine strip. The north port band
# holds only the port buffers and gets none.
set spare_islands 15
set place_scripts {flow/tc_cluster_spare/spares.tcl}

# scan
# The spare flops join the scan enable tree, whose upper buffers then drove
# 32 loads over about 200 um of the strip. In the first logic and timing run,
# the BUFx4 of the tree's second level left 0.339 ns of slew at the 12 pins
# of its first level, against the limit of 0.32 ns. The tree is dont_touch,
# so repair cannot mend it, and it takes BUFx6f buffers throughout.
set scan_enable_buffer BUFx6f_ASAP7_75t_R
