# Bad input for flow/check_floorplan.tcl: turns the first SRAM of the west
# column from MY (FN in DEF) to R0 (N), so that its pins face the core edge.
# Applied to a slice's placed or final DEF, such as build/tc_slice/place.def or
# build/eco/tc_slice/final.def, the check must fail on the orientation:
#   sed -f tests/cases/tc_slice_flipped_sram.sed build/tc_slice/place.def > flipped.def
/^ *- g_bank\\\[0\\\]\..* fakeram_256x64 /s/ FN ;$/ N ;/
