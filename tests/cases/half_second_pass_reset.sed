# Mutant of the split (make half-mutants): reset leaves the flag of a split under way
s/      second_pass <= 1'b0;/      second_pass <= second_pass;/
