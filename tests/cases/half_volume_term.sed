# Mutant of the split (make half-mutants): a box counts as inside one of another volume
s/assign contained\[k\] = lookup_same_volume & (&covered);/assign contained[k] = \&covered;/
