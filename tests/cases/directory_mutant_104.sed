# Mutant 104 of the slice's mutant check: ~miss_candidate stuck at 0 in the retire rule of entry 11.
# Applied to both rtl/tc_directory.sv and rtl/tc_directory_entry.sv.
/^module tc_directory_entry$/,/^($/s/^($/#(\n  parameter bit MUTATED = 1'b0\n) (/
s/(filled | (~miss_sent & ~miss_candidate))/(filled | (~miss_sent \& (MUTATED ? 1'b0 : ~miss_candidate)))/
s/^    tc_directory_entry u_entry ($/    tc_directory_entry #(.MUTATED(i == 11)) u_entry (/
