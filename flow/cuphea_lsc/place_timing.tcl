source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# worst paths with the distance between their ends, the length along their
# pins and their logic levels
proc microns {pin} {
  lmap value [sta::pin_location $pin] { expr {$value * 1e6} }
}

puts [format "%8s %8s %8s %6s  %s" slack ends_um path_um levels "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [$path_end startpoint]
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins $pin
    if {$pin eq $start} break
  }
  set pins [lreverse $pins]
  set levels 0
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_driver]} {
      incr levels
    }
  }
  lassign [microns [lindex $pins 0]] x0 y0
  lassign [microns [lindex $pins end]] x1 y1
  set ends [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set length 0.0
  foreach a [lrange $pins 0 end-1] b [lrange $pins 1 end] {
    lassign [microns $a] xa ya
    lassign [microns $b] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  puts [format "%8.1f %8.0f %8.0f %6d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $ends $length $levels \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}

# paths that leave or enter a tile, with the ideal clock arrival at its pin
foreach {label side} {"from the tiles" -from "into the tiles" -to} {
  set pins [expr {$side eq "-from" ? [get_pins u_tile*/clk] : [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"]}]
  set path_end [lindex [find_timing_paths -path_delay max $side $pins -sort_by_slack] 0]
  puts [format "worst path %s: %.1f ps, %s -> %s" $label [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}
report_checks -path_delay max -from [get_pins u_tile0/clk] -format full_clock -digits 1
report_checks -path_delay max -to [get_pins u_tile0/lane_valid] -format full_clock -digits 1

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1
