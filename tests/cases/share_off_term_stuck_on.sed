# Mutant of the read-sharing control (make metal-mutants): the scheduler's
# ~share_off term stuck at 1, so pairs on one word always share
s/assign merge = ~|conflict & ~share_off;/assign merge = ~|conflict \& 1'b1;/
