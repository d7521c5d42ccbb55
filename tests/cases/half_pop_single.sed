# Mutant of the scheduler (make half-mutants): an entry with one sample pops only when
# its samples could share, which sharing off forbids
s/assign pop = issue & (split_pending | merge | ~pair);/assign pop = issue \& (split_pending | merge);/
