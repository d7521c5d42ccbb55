# Bad input for the bench's gate checks (make bench-bad): the crossbar's bank register gate stays open, so the
# beat description beside the bank registers loads in cycles without a read.
/tc_clock_gate u_bank_gate (/,/\.enable/s/\.enable      ((|read_valid) | ~rst_n),/.enable      (1'b1),/
