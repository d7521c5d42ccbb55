# Mutant of the present bits (make half-mutants): the FIFO entry keeps sample 0's alone
s/^    logic \[1:0\]           present;$/    logic                 present;/
