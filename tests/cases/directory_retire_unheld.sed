# Bad input for the slice's directory proof (make proofs-bad): the old retire rule, under
# which a stale entry is freed while the waiting request still holds it.
# Applied to rtl/tc_directory_entry.sv.
s/^\(  assign retire = (state == STALE) & (references == 6'd0)\) & ~hold & /\1 \& /
