# Mutant of the split (make half-mutants): the second pass is split again
s/assign split = lookup_valid & ~second_pass & /assign split = lookup_valid \& /
