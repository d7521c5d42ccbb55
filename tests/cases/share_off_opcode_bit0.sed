# Mutant of the read-sharing control (make metal-mutants): bit 0 of the opcode's
# compare constant inverted, so opcode 4'h5 writes the control
s/OP_SHARE_CONTROL = 4'h4;/OP_SHARE_CONTROL = 4'h5;/
