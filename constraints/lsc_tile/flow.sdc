create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is left free here, unlike in func.sdc and shift.sdc, so that
# placement and repair also see the shift paths and mend their hold

set port_clock core_clk
source [file join [file dirname [info script]] ports.sdc]
