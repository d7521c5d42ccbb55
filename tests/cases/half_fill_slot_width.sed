# Mutant of the slot widths (make half-mutants): the fill write takes two bits of the slot
s/  input  logic \[SLOT_BITS-1:0\]   fill_write_slot,/  input  logic [SLOT_BITS-2:0]   fill_write_slot,/
