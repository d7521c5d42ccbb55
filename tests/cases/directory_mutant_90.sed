# Mutant 90 of the slice's mutant check: the state term of awaiting_fill stuck at 1 in entry 13.
# Applied to both rtl/tc_directory.sv and rtl/tc_directory_entry.sv.
/^module tc_directory_entry$/,/^($/s/^($/#(\n  parameter bit MUTATED = 1'b0\n) (/
s/^\(  assign awaiting_fill = \)((state == PENDING) | (state == STALE))/\1(MUTATED | (state == PENDING) | (state == STALE))/
s/^    tc_directory_entry u_entry ($/    tc_directory_entry #(.MUTATED(i == 13)) u_entry (/
