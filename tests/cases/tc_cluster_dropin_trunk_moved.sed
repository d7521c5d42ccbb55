# Bad input for flow/check_dropin.py: moves the second repeater of the clock
# trunk 216 units (four sites) east in a routed cluster's DEF, and nothing
# else, so that the check must fail on that buffer alone:
#   sed -f tests/cases/tc_cluster_dropin_trunk_moved.sed build/eco/tc_cluster/final.def > trunk_moved.def
/^ *- clock_trunk_2 /s/( 272052 10800 ) N ;$/( 272268 10800 ) N ;/
