# Mutant of the SRAM address (make half-mutants): the wrapper's address is a bit short
s/  localparam int ADDRESS_BITS = \$clog2(DEPTH)$/  localparam int ADDRESS_BITS = $clog2(DEPTH) - 1/
