create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name fabric_clk -period 2000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en and the bist select are left free here, unlike in the mode files,
# so that placement and repair see the shift and bist paths as well

# SCAN_CFG is held clear, which holds the qualified scan enable low. Else
# scan_en would reach every output port and table through it, on paths that
# no mode times (scan_en is constant in all three) and that repair can't
# meet across the block.
set_case_analysis 1 [get_pins {u_control.u_tap.scan_mode$_*/QN}]

set core_clock core_clk
set core_period 943
set fabric_clock fabric_clk

# The scan chains are gated off outside shift, so these delays find no path.
# They stay, with no outside budget, so that no scan port is unconstrained.
set scan_budget 0

set here [file dirname [info script]]
source $here/electrical.sdc
source /opt/signoff/sdc.tcl
source $here/core_ports.sdc
source $here/fabric_ports.sdc
source $here/tap_ports.sdc
source $here/scan_ports.sdc
source $here/resets.sdc
source $here/crossings_func.sdc
