source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics as the stage has them
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
    # each corner reads the file itself, or the fast one times hold on
    # parasitics that were never loaded for it
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
  spef {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
  default {
    error "unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# slack
set summary [format "%s: setup %.1f ps, TNS %.1f ps (%s); hold %.1f ps (%s), %.1f ps (%s)" \
  $stage [worst_slack -max -corner $slow] [total_negative_slack -max -corner $slow] $slow \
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
report_check_types -clock_gating_setup -clock_gating_hold -min_pulse_width -digits 1 >> $report

# design rules and size
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report
report_design_area >> $report
puts $summary

# clock tree cells by level, from each clock port down to the registers
set tree $::env(REPORTS_DIR)/${stage}_clock_tree.rpt
set handle [open $tree w]
set block [ord::get_db_block]
set sinks {}
set cells {}
set depth 0
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set front [lsort -unique $front]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      dict incr cells "$depth $master"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
  incr depth
}
puts $handle "level  cell                       count"
foreach key [lsort -dictionary [dict keys $cells]] {
  lassign $key level master
  puts $handle [format "%5d  %-26s %5d" $level $master [dict get $cells $key]]
}
puts $handle "sinks  [llength $sinks]"

# Insertion and skew at the slow corner are budgets without derates, so the
# derates are taken off for this part, which comes last in the session.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set latest -1e9
set earliest 1e9
set total 0.0
set slew 0.0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set line [format "%s clock tree, %s, no derates: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, sink slew up to %.1f ps" \
  $stage $slow $earliest $latest [expr {$total / [llength $sinks]}] [expr {$latest - $earliest}] $slew]
puts $handle $line
puts $handle "earliest $earliest_pin"
puts $handle "latest   $latest_pin"
close $handle
report_clock_latency -scenes $slow -digits 1 >> $tree
puts $line
