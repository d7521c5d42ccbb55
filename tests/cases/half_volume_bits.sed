# Mutant of the split (make half-mutants): the volume compare reads bits 1:0 alone
s/assign lookup_same_volume = (lookup_sample\[0\]\.volume == lookup_sample\[1\]\.volume);/assign lookup_same_volume = (lookup_sample[0].volume[1:0] == lookup_sample[1].volume[1:0]);/
