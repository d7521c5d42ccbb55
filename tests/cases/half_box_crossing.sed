# Mutant of the split (make half-mutants): an axis counts as crossed without the brick
# compare, so every sample in range counts as a full box
s/ & ~lookup_same\[a\]\[2 \* k\]\[2 \* k + 1\];/;/
