create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name fabric_clk -period 2000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The march test runs with the scan enable low. The bist select has no case
# value here, so that its rise is timed at the core clock.
set_case_analysis 0 [get_ports scan_en]

set core_clock core_clk
set core_period 943
set fabric_clock fabric_clk

set here [file dirname [info script]]
source $here/electrical.sdc
source $here/tile_clock.sdc
source /opt/signoff/sdc.tcl
source $here/core_ports.sdc
source $here/fabric_ports.sdc
source $here/tap_ports.sdc
source $here/scan_ports.sdc
source $here/resets.sdc
source $here/crossings_func.sdc
