# worst setup and hold paths through the ECO's cells, on extracted wires
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_DIR)/$::env(REPORT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# the new gates, and the registers that the ECO added or whose D input it
# changed
set new_pins [get_pins -quiet {eco_*/Y}]
set new_registers [get_cells -quiet $::env(ECO_REGISTERS)]
set report $::env(REPORTS_DIR)/6_final_eco_$::env(REPORT_MODE).rpt
set handle [open $report w]
foreach {kind delay corner} [list setup max $slow hold min $fast] {
  set paths [find_timing_paths -through $new_pins -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1]
  set into [find_timing_paths -to [get_pins -of_objects $new_registers -filter "direction == input"] \
    -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1]
  foreach path [concat $paths $into] {
    set line [format "%s %s %s: %7.1f ps  %s -> %s" $::env(REPORT_MODE) $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    dict set lines($kind) $line [get_property $path slack]
  }
}
foreach kind {setup hold} {
  set sorted [lsort -real -stride 2 -index 1 $lines($kind)]
  foreach {line slack} [lrange $sorted 0 19] {
    puts $handle $line
  }
  puts "eco paths, [lindex $sorted 0]"
}
close $handle
