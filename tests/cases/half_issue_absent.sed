# Mutant of the scheduler (make half-mutants): sample 0 issues although it is absent
s/assign issue_sample\[0\] = issue & ~split_pending & present\[0\];/assign issue_sample[0] = issue \& ~split_pending;/
