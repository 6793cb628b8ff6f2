source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# constrained, legal and on the grid
if {![check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
  error "the constraints leave part of the design untimed"
}
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not one connected grid"
  }
}

set report $::env(REPORTS_DIR)/place_timing.rpt
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# setup at the slow corner, hold at the fast one
set setup [worst_slack -max -corner $slow]
set hold [worst_slack -min -corner $fast]
set summary [format "placement: worst setup slack %.1f ps (%s), worst hold slack %.1f ps (%s)" \
  $setup $slow $hold $fast]
set handle [open $report w]
puts $handle $summary
close $handle
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner $slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -corner $fast -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report

# design rules and size
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report

puts $summary
