# Hold of the functional paths was repaired under the flow's constraints, so
# these exceptions, for a repair session alone, leave for hold only the scan
# inputs, the chains' own links and the crossings between the scan clocks.
set other_inputs {}
foreach port [all_inputs] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -to [all_outputs]
# The tiles' scan inputs stay: the scan input ports reach them through the
# top's gates, and their hold at the fast corner is a shift path alone.
set tile_inputs {}
foreach pin [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"] {
  if {![string match scan_in* [get_property $pin lib_pin_name]]} {
    lappend tile_inputs $pin
  }
}
set_false_path -hold -to $tile_inputs
foreach clock {scan_clk scan_hclk tck} {
  set functional {}
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI" || [string match scan_in* [get_property $pin lib_pin_name]]} continue
    if {[string match scan_lockup_* [get_full_name [get_property $pin instance]]]} continue
    lappend functional $pin
  }
  if {[llength $functional]} {
    set_false_path -hold -from [get_clocks $clock] -to $functional
  }
}

# In func the crossings keep a bound of one core period, which the hold
# buffers must leave met. The chains' links between the scan clocks are no
# crossing in func, and keep the shift period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks scan_hclk] -to [get_clocks scan_clk]
set_false_path -setup -to [get_pins */SI]

# Paths inside each scan clock keep their functional period, so that hold
# buffers for shift never cost a func path its setup.
set_max_delay 943 -from [all_registers -clock [get_clocks scan_clk] -clock_pins] \
  -to [all_registers -clock [get_clocks scan_clk] -data_pins]
set_max_delay 2000 -from [all_registers -clock [get_clocks scan_hclk] -clock_pins] \
  -to [all_registers -clock [get_clocks scan_hclk] -data_pins]
