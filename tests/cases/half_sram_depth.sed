# Mutant of the SRAM depth (make half-mutants): a bank asks for 64 words a macro
s/    \.DEPTH (SLOTS \* 16)/    .DEPTH (SLOTS * 8)/
