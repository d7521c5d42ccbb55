# Mutant of the split (make half-mutants): the address stage is released at the first
# pass, so sample 1 of a split pair is lost
s/assign lookup_ready = accept & ~split;/assign lookup_ready = accept;/
