# Mutant of the release (make half-mutants): references are released with sample 1's
# beat, as in the full slice
s/release_valid <= (|bank_valid) & bank_beat\.last;/release_valid <= bank_valid[1];/
s/\.enable      (((|bank_valid) & bank_beat\.last) | ~rst_n),/.enable      (bank_valid[1] | ~rst_n),/
