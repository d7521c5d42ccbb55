# Mutant of the SRAM address (make half-mutants): sample 0's read address takes the
# slot's top bit below its other two
s/assign word0 = {head_entry\.sample\[0\]\.bank\[b\]\.slot, head_entry\.sample\[0\]\.bank\[b\]\.word};/assign word0 = {head_entry.sample[0].bank[b].slot[1:0], head_entry.sample[0].bank[b].slot[2], head_entry.sample[0].bank[b].word};/
