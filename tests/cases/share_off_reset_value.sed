# Mutant of the read-sharing control (make metal-mutants): reset value 1
s/share_off <= 1'b0;/share_off <= 1'b1;/
