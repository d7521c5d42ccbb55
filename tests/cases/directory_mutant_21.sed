# Mutant 21 of the slice's mutant check: the miss_candidate port of entry 9 stuck at 1.
# Applied to rtl/tc_directory.sv.
s/^\(      \.miss_candidate    (\)candidate_valid & candidate_onehot\[i\])/\1(i == 9) | (candidate_valid \& candidate_onehot[i]))/
