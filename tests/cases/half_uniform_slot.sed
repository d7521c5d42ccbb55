# Mutant of the slot widths (make half-mutants): the uniform value lookup compares two
# bits of the slot
s/{16{sample\.slot\[b\] == SLOT_BITS'(s)}}/{16{sample.slot[b][1:0] == 2'(s)}}/
