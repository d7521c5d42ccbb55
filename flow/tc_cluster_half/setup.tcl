# Settings of the half-capacity cluster over flow/tc_cluster_spare/setup.tcl

source flow/tc_cluster_spare/setup.tcl

# spare islands
# One line of islands along the middle of the spine strip, as in the spare
# version, at most spare_pitch um apart, so that no row site of the strip
# lies farther than about 40 um from one
set spare_pitch 54.2
set place_scripts {flow/tc_cluster_half/spares.tcl}

# clock tree
# The tree builder balances each leaf's spine registers against the slice's
# insertion delay at its clock pin, within clock_max_skew. At 30 ps the
# leaves with a few spine registers came out up to 32 ps after their
# slice's registers and those with hundreds up to 15 ps before them, and
# the ports, whose budgets count from one spine register, paid for that
# spread in hold cells. At 10 ps every leaf's spine registers stand within
# 10 ps of the others'.
set clock_max_skew 10

# timing after the tree
# The constraints choose the port budgets' reference register on the
# stage's own wire delays, as sign-off chooses it on its own. On a tree
# without wires the spare cluster's flow chose a register 7 ps before the
# mean at FF, and its L2 fill inputs took a third hold cell each (about
# 85 ps of setup at SS), which sign-off did not need.
set reference_on_delays 1
set clock_wire_layer M5

# routing
# scripts that change the repaired layout before its global routes
set groute_scripts {flow/tc_cluster_half/scan_input_hold.tcl}
