# tc_cluster_fast functional mode at 1.1 GHz (ps, fF)

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift off
# Case analysis: scan_en is held low in functional mode, so every clock gate follows its own
# enable and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample request and texel return
set request_inputs [get_ports {req_valid* req_data* ret_credit*}]
set request_outputs [get_ports {req_ready* ret_valid* ret_data*}]
set_input_delay {*}$outside -max 364 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 364 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# L2 request and fill
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_kind* l2_fill_id* l2_fill_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_data*}]
set_input_delay {*}$outside -max 500 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 500 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 364 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 364 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
