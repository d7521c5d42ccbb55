# Bad input for flow/tc_cluster_square/check_floorplan.tcl: moves column 3,
# u_slice6 and u_slice7, one slice grid step (432 units) east, which widens the
# channel between columns 2 and 3 to 10.368 um and leaves every port within
# 0.5 um of its slice pin. Applied to the square's placed DEF, the check must
# fail on that channel alone:
#   sed -f tests/cases/tc_cluster_square_moved.sed build/square/tc_cluster/place.def > moved.def
/^ *- u_slice[67] tc_slice /s/( 310608 \([0-9]*\) )/( 311040 \1 )/
