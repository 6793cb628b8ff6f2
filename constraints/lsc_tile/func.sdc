create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# the functional mode never shifts, so the scan enable is held low
set_case_analysis 0 [get_ports scan_en]

set port_clock core_clk
source [file join [file dirname [info script]] ports.sdc]
