# Mutant of the read-sharing control (make metal-mutants): the register loses its
# hold and loads bit 8 of every fill beat
s/end else if (share_packet) begin/end else begin/
