# Bad input for flow/eco/check_frozen_share.py: mirrors every cell whose number starts with 3 (about a third of
# the slice's gates) in a routed slice's DEF, so that the check must fail on the share kept in place:
#   sed -f tests/cases/tc_slice_eco_moved.sed build/tc_slice/final.def > moved.def
/^ *- _3[0-9]*_ .* + PLACED /s/ N ;$/ FN ;/
/^ *- _3[0-9]*_ .* + PLACED /s/ FS ;$/ S ;/
