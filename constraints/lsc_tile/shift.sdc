create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode holds the scan enable high for the whole of the test
set_case_analysis 1 [get_ports scan_en]

set port_clock scan_clk
source [file join [file dirname [info script]] ports.sdc]
