# Bank ports and margins

source [file join [file dirname [info script]] margins.sdc]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# Every bank port faces registers of the top at the south end of the spine, up to about 300 um of wire away.
# These 600 ps are a first share of the cycle for that wire, and will be rebudgeted from flat timing.
set link_budget 600

# Request link and credit
set link_inputs [get_ports {req_valid req_header* req_operand* rsp_credit}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# Response link
set link_outputs [get_ports {rsp_valid rsp_payload*}]
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Configuration
set config_inputs [get_ports {cfg_park_timeout* cfg_handoff_limit*}]
set_input_delay {*}$outside -max $link_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Reset from a top register
set_input_delay {*}$outside -max $link_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $link_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $link_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
