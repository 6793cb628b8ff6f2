# The tester drives clk and hclk in phase during shift, so the two scan
# clocks are timed together.
create_clock -name scan_clk -period 5000 [get_ports clk]
create_clock -name scan_hclk -period 5000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable high for the whole test
set_case_analysis 1 [get_ports scan_en]

# SCAN_CFG of the test access port stays set while the chains shift. The
# flop has only an inverted output.
set_case_analysis 0 [get_pins {u_control.u_tap.scan_mode$_*/QN}]

set core_clock scan_clk
set core_period 5000
set fabric_clock scan_hclk

set here [file dirname [info script]]
source $here/electrical.sdc
source $here/tile_clock.sdc
source /opt/signoff/sdc.tcl
source $here/core_ports.sdc
source $here/fabric_ports.sdc
source $here/tap_ports.sdc
source $here/scan_ports.sdc
source $here/resets.sdc
source $here/crossings_shift.sdc
