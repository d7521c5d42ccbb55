# Mutant of the read-sharing control (make metal-mutants): the opcode compare
# lost, so every configuration packet writes the control from its data[8]
s/assign share_packet = packet & (beat_data\[3:0\] == OP_SHARE_CONTROL);/assign share_packet = packet;/
