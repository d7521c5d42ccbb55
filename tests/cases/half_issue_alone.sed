# Mutant of the scheduler (make half-mutants): sample 1 of an entry without sample 0
# issues only when it could share
s/assign issue_sample\[1\] = issue & present\[1\] & (split_pending | merge | ~present\[0\]);/assign issue_sample[1] = issue \& present[1] \& (split_pending | merge);/
