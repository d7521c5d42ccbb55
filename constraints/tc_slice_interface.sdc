# Slice port budgets at 1.0 GHz, shared by both modes, in ps and fF
#
# Each budget is the external delay counted from the mean clock arrival at the
# slice's port registers, and covers the cluster's share of every path through
# the group's pins in the clusters that this slice goes into (the frozen, the
# changed and the square cluster), read off their flat paths. The derivation is
# in doc/specification.rst under the slice budgets. Minimum delays are 0 ps on
# every port.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge: request and return under the cluster's port cells
set north_in  [get_ports {req_valid req_data[*] ret_credit}]
set north_out [get_ports {req_ready ret_valid[*] ret_data[*]}]
set_input_delay  {*}$outside -max 555 $north_in
set_input_delay  {*}$outside -min 0   $north_in
set_output_delay {*}$outside -max 515 $north_out
set_output_delay {*}$outside -min 0   $north_out

# south edge: the fill bus from the spine's broadcast stages, its beat
# control and its payload
set fill_control [get_ports {fill_valid fill_sel fill_kind[*]}]
set_input_delay  {*}$outside -max 445 $fill_control
set_input_delay  {*}$outside -min 0   $fill_control
set fill_payload [get_ports {fill_key[*] fill_beat[*] fill_data[*]}]
set_input_delay  {*}$outside -max 665 $fill_payload
set_input_delay  {*}$outside -min 0   $fill_payload

# south edge: miss handshake and reset from the spine's registers beside the slice
set spine_in [get_ports {miss_ready rst_n}]
set_input_delay  {*}$outside -max 475 $spine_in
set_input_delay  {*}$outside -min 0   $spine_in

# south edge: the miss request ends at a spine skid's register or clock gate
set miss_out [get_ports {miss_valid miss_key[*]}]
set_output_delay {*}$outside -max 300 $miss_out
set_output_delay {*}$outside -min 0   $miss_out
