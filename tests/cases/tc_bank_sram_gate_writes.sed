# Bad input for the low-power version's gate checker (make lp-sim-bad): the
# SRAM's clock gate opens for writes alone, so every read edge is dropped
/u_sram_gate (/,/);/s/\.enable      (sram_enable),/.enable      (sram_enable \& sram_write),/
