# Bad input for flow/tc_cluster_square/check_floorplan.tcl: turns u_slice3, the
# south slice of column 1, from MX (FS in DEF) to R0 (N) where it stands, so
# that its spine side faces the south edge. Applied to the square's placed
# DEF, the check must fail on the orientation:
#   sed -f tests/cases/tc_cluster_square_turned.sed build/square/tc_cluster/place.def > turned.def
/^ *- u_slice3 tc_slice /s/ FS ;$/ N ;/
