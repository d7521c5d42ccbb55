# Mutant of the read-sharing control (make metal-mutants): the register holds
# its value through reset
s/share_off <= 1'b0;/share_off <= share_off;/
