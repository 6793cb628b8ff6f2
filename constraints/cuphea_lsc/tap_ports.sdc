set outside [at_mean_arrival tck]

# test access port, south edge
# The device at the other end changes tap_tms and tap_tdi on the falling edge
# of TCK, as IEEE 1149.1 prescribes, and the block samples them on the rising
# edge. tap_tdo and tap_tdo_en leave falling-edge registers and are sampled on
# the next rising edge. Both ways the budget counts from the falling edge.
set_input_delay {*}$outside -clock_fall -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 8000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tap_tdo tap_tdo_en}]
