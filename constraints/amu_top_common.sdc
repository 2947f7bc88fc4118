# Top ports and margins

source [file join [file dirname [info script]] margins.sdc]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# Request ports
# The layout flow may ask more of the inputs than the budget (see the flow's constraints).
if {![info exists flat_input_lead]} {
  set flat_input_lead 0
}
set request_input_budget [expr {$request_budget + $flat_input_lead}]
set request_inputs [get_ports {req*_valid req*_header* req*_operand*}]
set_input_delay {*}$outside -max $request_input_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $request_budget [get_ports req*_ready]
set_output_delay {*}$outside -min 0 [get_ports req*_ready]

# Response ports
set_input_delay {*}$outside -max $request_input_budget [get_ports rsp*_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp*_ready]
set response_outputs [get_ports {rsp*_valid rsp*_payload*}]
set_output_delay {*}$outside -max $request_budget $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# AHB slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous reset
# fab_rst_n has no clock outside and feeds only the two-stage reset synchronizer, which takes both of its edges.
# Bound its wire to the first stage instead of timing it to fab_clk, and drop its hold check, because either
# value may be caught one cycle late.
set_max_delay 555 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
