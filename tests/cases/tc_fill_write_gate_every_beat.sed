# Bad input for the low-power version's gate checker (make lp-sim-bad): each
# bank's write data gate opens with every fill beat, whatever its bank
s/\.enable      (fill_write_valid & write_bank\[b\]),/.enable      (fill_write_valid),/
