# Mutant of the split (make half-mutants): the absent sample's positions stay enabled
s/assign position_enable\[p\] = result_present\[S\] & (&in_range);/assign position_enable[p] = \&in_range;/
