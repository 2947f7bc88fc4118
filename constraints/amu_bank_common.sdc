# Bank ports and margins

source [file join [file dirname [info script]] margins.sdc]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# Port budgets from flat timing
# The top's share of each port group, measured flat on release 1.2's routed top at 1.000 ns and SS,
# plus 80 ps for a new top layout. Measured: request link 136 ps, credit 123, configuration 123,
# reset 104, response link 472, scan out 388 into the next bank. Bank 0's scan input now comes
# straight from the top's scan_in pins, so it takes their 555 ps budget and about 65 ps of wire.
# The earliest input arrives 15 ps before the mean clock at FF.
set request_budget 220
set control_budget 200
set response_budget 560
set scan_in_budget 700
set scan_out_budget 480
set early_input -25

# Request link
set link_inputs [get_ports {req_valid req_header* req_operand*}]
set_input_delay {*}$outside -max $request_budget $link_inputs
set_input_delay {*}$outside -min $early_input $link_inputs

# Credit, configuration and the reset from a top register
set control_inputs [get_ports {rsp_credit cfg_park_timeout* cfg_handoff_limit* rst_n}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min $early_input $control_inputs

# Response link
set link_outputs [get_ports {rsp_valid rsp_payload*}]
set_output_delay {*}$outside -max $response_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$outside -min $early_input $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
