# Mutant of the release (make half-mutants): references are released with every beat
s/release_valid <= (|bank_valid) & bank_beat\.last;/release_valid <= (|bank_valid);/
s/\.enable      (((|bank_valid) & bank_beat\.last) | ~rst_n),/.enable      ((|bank_valid) | ~rst_n),/
