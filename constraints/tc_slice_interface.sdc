# Slice port budgets shared by both modes, in ps and fF
#
# Each budget is the external delay counted from the mean clock arrival at the
# slice's port registers. The derivation is in doc/specification.rst under the
# slice budgets. In short:
#   north edge (req_*, ret_*): the cluster's 400 ps plus 10 ps for the top-level
#     wire between the slice pin and the cluster pin, which lie one above the
#     other less than 10 um apart: 410 ps in and out.
#   south edge inputs (fill_*, miss_ready, rst_n): a spine register (about
#     130 ps clock to output at SS) and up to 120 um of repeated wire (about
#     150 ps), with 5% derate, leave 700 ps of the period: 300 ps.
#   south edge outputs (miss_valid, miss_key): 30 um of wire to the spine's
#     skid buffer with one repeater (about 70 ps), its input select (35 ps)
#     and setup (25 ps), with 5% derate: 150 ps.
# Minimum delays are 0 ps on every port.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge: request and return
set north_in  [get_ports {req_valid req_data[*] ret_credit}]
set north_out [get_ports {req_ready ret_valid[*] ret_data[*]}]
set_input_delay  {*}$outside -max 410 $north_in
set_input_delay  {*}$outside -min 0   $north_in
set_output_delay {*}$outside -max 410 $north_out
set_output_delay {*}$outside -min 0   $north_out

# south edge: fill bus, miss port and reset from the spine
set south_in  [get_ports {fill_valid fill_sel fill_kind[*] fill_key[*] fill_beat[*] fill_data[*] miss_ready rst_n}]
set south_out [get_ports {miss_valid miss_key[*]}]
set_input_delay  {*}$outside -max 300 $south_in
set_input_delay  {*}$outside -min 0   $south_in
set_output_delay {*}$outside -max 150 $south_out
set_output_delay {*}$outside -min 0   $south_out
