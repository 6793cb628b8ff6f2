source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb

# the mode's own constraints, as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_DIR)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    # each corner reads the file itself, or the fast one times hold on
    # parasitics that were never loaded for it
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
  default {
    error "unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

set report $::env(REPORTS_DIR)/${stage}_${mode}_timing.rpt
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# slack
set summary [format "%s, %s: setup %.1f ps, TNS %.1f ps (%s); hold %.1f ps (%s), %.1f ps (%s)" \
  $stage $mode [worst_slack -max -corner $slow] [total_negative_slack -max -corner $slow] $slow \
  [worst_slack -min -corner $fast] $fast [worst_slack -min -corner $slow] $slow]
set handle [open $report w]
puts $handle $summary
close $handle
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner $slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -corner $fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $report

# design rules and size
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report
puts $summary

if {$mode eq "func"} {
  # clock at the tile pins and the top's registers, slow corner
  # The budgets are nominal, so the derates are taken off for this part, which
  # comes last in the session.
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side $kind 1.0
    }
  }
  set clock_report $::env(REPORTS_DIR)/${stage}_clock.rpt
  set handle [open $clock_report w]
  set tile_arrivals {}
  foreach pin [get_pins u_tile*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    lappend tile_arrivals $arrival
    puts $handle [format "%-14s %7.1f ps, slew %.1f ps" [get_full_name $pin] $arrival [get_property $pin slew_max]]
  }
  set flop_arrivals {}
  set tap_arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {[string match u_tile* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend flop_arrivals $arrival
    set tap other
    regexp {clock_strip(\d)} [get_full_name [get_nets -of_objects $pin]] -> tap
    dict lappend tap_arrivals $tap $arrival
  }
  set table_arrivals [lmap pin [get_pins u_ptab*.u_ram/*clk] { get_property $pin arrival_max_rise }]
  set tile_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set lines [list \
    [format "tile clock pins: %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
      [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $tile_mean \
      [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]] \
    [format "top registers (%d): %.1f to %.1f ps, mean %.1f, %.1f ps after the mean tile pin" \
      [llength $flop_arrivals] [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
      $flop_mean [expr {$flop_mean - $tile_mean}]] \
    [format "tables' clock pins: %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$table_arrivals] [tcl::mathfunc::max {*}$table_arrivals]]]
  foreach tap [lsort [dict keys $tap_arrivals]] {
    set values [dict get $tap_arrivals $tap]
    lappend lines [format "  tap %s: %d registers, %.1f to %.1f ps, mean %.1f" $tap [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  foreach line $lines {
    puts $handle $line
    puts "$stage clock, $slow, no derates: $line"
  }
  close $handle
}
