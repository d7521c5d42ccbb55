# Settings of the metal version's cluster over flow/tc_cluster_spare/setup.tcl

source flow/tc_cluster_spare/setup.tcl

# clock tree and timing after the tree
# The half-capacity cluster's two mends of the L2 fill inputs' hold cells
# (flow/tc_cluster_half/setup.tcl): each leaf's spine registers balanced
# within 10 ps, and the port budgets' reference register chosen on the
# stage's own wire delays. On the spare version's settings the metal cluster
# gave its L2 fill inputs four hold cells each and missed setup at sign-off
# by 3.5 ps on l2_fill_data[108].
set clock_max_skew 10
set reference_on_delays 1
set clock_wire_layer M5
