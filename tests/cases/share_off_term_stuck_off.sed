# Mutant of the read-sharing control (make metal-mutants): the scheduler's
# ~share_off term stuck at 0, so every request splits
s/assign merge = ~|conflict & ~share_off;/assign merge = ~|conflict \& 1'b0;/
