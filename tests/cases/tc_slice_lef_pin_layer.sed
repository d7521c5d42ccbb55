# The slice's clock pin on M4 in place of M5
/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M4 ;/
