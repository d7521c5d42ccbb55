# Mutant of the split (make half-mutants): the inside test forgets the other sample's
# brick coordinate of bank bit 1
s/ | lookup_same\[a\]\[2 \* k + c\]\[2 \* J + 1\];/;/
