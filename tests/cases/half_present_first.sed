# Mutant of the split (make half-mutants): the first pass carries both samples
s/assign take_present = second_pass ? 2'b10 : {~split, 1'b1};/assign take_present = second_pass ? 2'b10 : 2'b11;/
