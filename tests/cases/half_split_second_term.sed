# Mutant of the split (make half-mutants): the term for a full box in sample 1 is lost
s/assign split = lookup_valid & ~second_pass & ((box_full\[0\] & ~contained\[1\]) | (box_full\[1\] & ~contained\[0\]));/assign split = lookup_valid \& ~second_pass \& (box_full[0] \& ~contained[1]);/
