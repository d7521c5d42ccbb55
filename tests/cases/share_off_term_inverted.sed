# Mutant of the read-sharing control (make metal-mutants): the scheduler's
# ~share_off term inverted
s/assign merge = ~|conflict & ~share_off;/assign merge = ~|conflict \& share_off;/
