# Mutant of the release (make half-mutants): the last beat is sample 1's, as in the full slice
s/assign beat_next\.last = pop;/assign beat_next.last = issue_sample[1];/
