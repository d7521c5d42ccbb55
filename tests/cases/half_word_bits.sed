# Mutant of the SRAM address (make half-mutants): word addresses of six bits
s/  localparam int WORD_BITS = SLOT_BITS + 4;/  localparam int WORD_BITS = SLOT_BITS + 3;/
