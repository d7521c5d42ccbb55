# Bad input for flow/eco/netlist_diff.py: renames every FIFO register of a synthesized slice, as a synthesis
# that kept no register names would, so that the change must stop at the share of frozen cells it may remove:
#   sed -f tests/cases/tc_slice_eco_renamed.sed build/tc_slice/synth.v > renamed.v
s/^\( *DFFHQN[A-Za-z0-9_]* \\\)u_fifo\./\1u_fifo_renamed./
