# Mutant of the slot widths (make half-mutants): slot numbers of two bits
s/  localparam int SLOT_BITS = \$clog2(SLOTS);/  localparam int SLOT_BITS = $clog2(SLOTS) - 1;/
