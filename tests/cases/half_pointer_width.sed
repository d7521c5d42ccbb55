# Mutant of the slot widths (make half-mutants): the victim pointer loses its top bit
s/  logic \[SLOT_BITS-1:0\]      victim_pointer;/  logic [SLOT_BITS-2:0]      victim_pointer;/
