# Mutant of the read-sharing control (make metal-mutants): the control is taken
# from data[9] in place of data[8]
s/share_off <= beat_data\[8\];/share_off <= beat_data[9];/
