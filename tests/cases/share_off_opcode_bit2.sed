# Mutant of the read-sharing control (make metal-mutants): bit 2 of the opcode's
# compare constant inverted, so opcode 4'h0 writes the control
s/OP_SHARE_CONTROL = 4'h4;/OP_SHARE_CONTROL = 4'h0;/
