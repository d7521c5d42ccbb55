# Mutant of the read-sharing control (make metal-mutants): the load enable stuck
# at 0, so no packet writes the control
s/end else if (share_packet) begin/end else if (1'b0) begin/
