# Bad input for flow/eco/check_frozen_share.py and flow/check_dropin.py: moves
# g_bank[2], the third SRAM of the west column from the north, one row (270
# units) north and leaves everything else. Applied to the changed slice's
# routed DEF, the share of instances in place stays above 99.99%, so both
# checks must fail on the macro itself:
#   sed -f tests/cases/tc_slice_eco_sram_moved.sed build/eco/tc_slice/final.def > sram_moved.def
/^ *- g_bank\\\[2\\\]\..* fakeram_256x64 /s/( 1080 46608 ) FN ;$/( 1080 46878 ) FN ;/
