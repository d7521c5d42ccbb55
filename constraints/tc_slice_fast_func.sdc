# Slice of the 1.1 GHz grade, functional mode (ps, fF)

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has one Liberty view for every corner, so its arcs get 10% either
# way and its setup and hold checks 10% more, in place of the 5% of the
# characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Scan shift is off in this mode: scan_en is held low, so the scan flops load
# their functional data and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tc_slice_fast_interface.sdc]

# scan ports, 364 ps as at the cluster
set_input_delay  {*}$outside -max 364 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
