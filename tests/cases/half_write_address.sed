# Mutant of the SRAM address (make half-mutants): a fill beat's z and y fields swap places
s/assign write_address = {fill_write_slot, fill_write_beat\[4:3\], fill_write_beat\[1:0\]};/assign write_address = {fill_write_slot, fill_write_beat[1:0], fill_write_beat[4:3]};/
