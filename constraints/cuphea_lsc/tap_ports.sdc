set outside [at_mean_arrival tck]

# test access port, south edge
# tap_tdo and tap_tdo_en leave falling-edge registers and are sampled on the
# next rising edge, so their delay stays against the rising edge
set_input_delay {*}$outside -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 8000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tap_tdo tap_tdo_en}]
