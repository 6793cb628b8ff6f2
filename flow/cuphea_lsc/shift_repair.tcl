# Repair under the shift constraints, which the flow's own constraints leave
# out: the scan ports' long wires and the fabric to core crossings, which
# the tester clocks in phase.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SHIFT_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_DIR)/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set routed [expr {$::env(SHIFT_PARASITICS) eq "global_routing"}]
if {$routed} {
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] shift_exceptions.tcl]

puts [format "shift before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
# Paths that the shift constraints hold constant look slack here, so the
# setup repair may change the cells of failing paths alone.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -few_cells -skip_cell_moves -skip_last_gasp \
  -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_remap -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
detailed_placement
check_placement -verbose
if {$routed} {
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts [format "shift after: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

orfs_write_db $::env(RESULTS_DIR)/$::env(SHIFT_TO).odb
