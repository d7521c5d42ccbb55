# Mutant of the split (make half-mutants): the flag that sample 0 has gone never sets
s/      second_pass <= split;/      second_pass <= 1'b0;/
