set outside [at_mean_arrival $core_clock]

# lanes, west edge
set lane_inputs [get_ports {lane_valid* lane_active* lane_addr* lane_size* lane_wtag*}]
set_input_delay {*}$outside -max 380 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 380 [get_ports lane_ready*]
set_output_delay {*}$outside -min 0 [get_ports lane_ready*]

# l1 requests, east edge
set l1_outputs [get_ports {l1_req_valid* l1_req_tag* l1_req_sector* l1_req_bytes* l1_req_id* l1_req_wtag*}]
set_input_delay {*}$outside -max 425 [get_ports l1_req_ready*]
set_input_delay {*}$outside -min 0 [get_ports l1_req_ready*]
set_output_delay {*}$outside -max 425 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# pending-table reads, east edge
set pt_inputs [get_ports {pt_rd_valid* pt_rd_id*}]
set pt_outputs [get_ports {pt_rd_ready* pt_rd_data*}]
set_input_delay {*}$outside -max 470 $pt_inputs
set_input_delay {*}$outside -min 0 $pt_inputs
set_output_delay {*}$outside -max 470 $pt_outputs
set_output_delay {*}$outside -min 0 $pt_outputs
