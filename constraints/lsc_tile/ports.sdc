# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# lanes, west edge
set lane_inputs [get_ports {lane_valid lane_active* lane_addr* lane_size* lane_wtag*}]
set_input_delay {*}$outside -max 440 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 440 [get_ports lane_ready]
set_output_delay {*}$outside -min 0 [get_ports lane_ready]

# control from top registers
set control_inputs [get_ports {rst_n pass_enable req_ready}]
set_input_delay {*}$outside -max 250 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# requests, east edge
set request_outputs [get_ports {req_valid req_tag* req_sector* req_bytes* req_wtag* req_lanes*}]
set_output_delay {*}$outside -max 400 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# status
set status_outputs [get_ports {busy pass_error*}]
set_output_delay {*}$outside -max 400 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 250 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
