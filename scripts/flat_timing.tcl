set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set path_count $::env(FLAT_PATHS)
set tiles {0 1 2 3 4 5 6 7}
set started [clock seconds]
file mkdir $reports
file delete $reports/row.tsv
set summary [open $reports/summary.tsv w]
set failed {}

# one line for each item, in the log and in summary.tsv
proc judge {item value limit pass detail} {
  global mode corner summary failed figures
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {!$pass} {
    lappend failed $item
  }
  if {$value ne ""} {
    set figures($item) [format %.1f $value]
  }
  puts "flat timing, $mode $corner, $item: $detail (limit $limit): $verdict"
  puts $summary [join [list $mode $corner $item $value $limit $verdict $detail] \t]
  flush $summary
}

# a figure without a limit
proc note {item detail} {
  global mode corner summary
  puts "flat timing, $mode $corner, $item: $detail"
  puts $summary [join [list $mode $corner $item "" "" note $detail] \t]
  flush $summary
}

# The row of the summary table is written last, so a session that dies
# leaves none and the driver counts it as failed.
proc finish {} {
  global failed summary started mode corner figures reports
  close $summary
  set memory ?
  catch {
    set handle [open /proc/self/status]
    regexp {VmHWM:\s+(\d+) kB} [read $handle] -> kilobytes
    close $handle
    set memory [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
  }
  puts "run time [expr {[clock seconds] - $started}] s, peak memory $memory"
  set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "pass"}]
  set row [list $mode $corner]
  foreach item {setup hold insertion skew "scan hold"} {
    lappend row [expr {[info exists figures($item)] ? $figures($item) : "-"}]
  }
  set handle [open $reports/row.tsv w]
  puts $handle [join [concat $row [list $verdict]] \t]
  close $handle
  if {[llength $failed]} {
    puts "flat timing: FAIL ([llength $failed] items)"
    exit 1
  }
  puts "flat timing: PASS"
  exit 0
}

# the pins of the latest (max) or earliest (min) clock path to a register,
# from the clock source on
proc clock_path {name side edge clock_name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  set found {}
  set found_arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $clock_name * (clock prop)*" [$path tag]]} continue
    set arrival [$path arrival]
    if {$found_arrival eq "" || ($side eq "max" ? $arrival > $found_arrival : $arrival < $found_arrival)} {
      set found [lreverse [lmap pin [$path pins] { get_full_name $pin }]]
      set found_arrival $arrival
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no $side clock path of $clock_name reaches $name"
  }
  return $found
}

proc elapsed {step} {
  puts "$step done at [expr {[clock seconds] - $::started}] s"
}

# inputs
# A missing file stops the session here, before any figure is made.
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)]
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {![llength $::env(FLAT_LIBS)]} {
  lappend missing "(no Liberty file given)"
}
if {[llength $missing]} {
  judge inputs "" "every file present" 0 "missing [join $missing {, }]"
  finish
}

if {[catch {
  set_thread_count $::env(FLAT_THREADS)

  # libraries and netlists
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design cuphea_lsc

  # An unknown module links as an empty box with only a warning.
  foreach tile $tiles {
    set instance [get_cells -quiet u_tile$tile]
    if {![llength $instance] || ![get_property $instance is_hierarchical]
        || ![llength [get_cells -quiet u_tile$tile/*]]} {
      error "u_tile$tile is not linked to the tile's netlist"
    }
  }
  elapsed link

  # parasitics, the top's own and one copy of the tile's for each instance
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path u_tile$tile $::env(FLAT_TILE_SPEF)
  }
  elapsed parasitics

  # A driver without parasitics counts only where it has a load. Unused
  # inputs (spare AHB data bits, the top's unstitched scan inputs) have none.
  set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
    $text -> unannotated_count unannotated partial_count partial]} {
    error "the annotation report was not understood: [string range $text 0 200]"
  }
  set unannotated [string trim $unannotated]
  set partial [string trim $partial]
  if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    error "the annotation report lists other than it counts"
  }
  set loaded {}
  foreach name [concat $unannotated $partial] {
    set object [get_ports -quiet $name]
    if {![llength $object]} {
      set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $name
    }
  }
  set net_count [llength [get_nets -hierarchical *]]
  judge parasitics "" "none with a load" [expr {![llength $loaded]}] \
    [format "%d nets, %d drivers without parasitics (%d with a load%s)" \
      $net_count [expr {$unannotated_count + $partial_count}] [llength $loaded] \
      [expr {[llength $loaded] ? ": [join [lrange $loaded 0 4] {, }]" : ""}]]

  # constraints
  # With the tree built, the tile pins' latency lines are left out and the
  # port budgets count from the registers' mean arrival, as in sign-off.
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  sta::set_crpr_enabled 1
  if {![sta::crpr_enabled]} {
    error "common path pessimism removal could not be enabled"
  }

  # derates
  # The mode files set them. Where one is missing, the 5% is applied here and
  # the session says so.
  write_sdc -no_timestamp $reports/effective.sdc
  set handle [open $reports/effective.sdc]
  set effective [read $handle]
  close $handle
  foreach {side value table_value} {early 0.95 0.90 late 1.05 1.10} {
    foreach kind {cell_delay net_delay} {
      if {![regexp -line "^set_timing_derate(?: -$kind)? -$side (\\S+)\$" $effective -> set_value]
          || $set_value != $value} {
        puts "the constraints set no design-wide $side derate of $value on ${kind}s, so it is applied here"
        set_timing_derate -$side -$kind $value
      }
    }
    # the tables have only a typical view
    set table_line "^set_timing_derate -cell_delay -$side (\\S+) \\\[get_lib_cells \\{\\S*fakeregfile_128x64\\}\\\]\$"
    if {![regexp -line $table_line $effective -> set_value] || $set_value != $table_value} {
      puts "the constraints set no $side derate of $table_value on the tables, so it is applied here"
      set_timing_derate -$side -cell_delay $table_value [get_lib_cells */fakeregfile_128x64]
    }
  }
  elapsed constraints

  # setup and hold
  if {[sta::endpoint_count] == 0} {
    error "the design has no timing endpoint"
  }
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap input_pins} -digits 1 > $reports/$check.rpt
    if {abs($worst) > 1e6 || [file size $reports/$check.rpt] == 0} {
      error "no $check path was found"
    }
    judge $check $worst "0 ps" [expr {$worst >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $worst $total $count]
  }
  elapsed slack

  # clock arrival at every register of clk
  set clock ""
  foreach candidate [all_clocks] {
    if {[get_full_name [get_property $candidate sources]] eq "clk"} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    error "no clock is defined on clk"
  }
  set clock_name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]

  # Flops only, since the lockup latches open on the falling edge. A flop on
  # the falling edge would count from that edge. The tables' clock pins are
  # no registers of the tree and stay out.
  # Insertion counts from the block's clock pin, so the driving cell that
  # the constraints put in front of clk stays out of it.
  set port [get_ports clk]
  array set early {}
  array set late {}
  array set edge {}
  foreach {side offset} [list rise 0 fall $fall_time] {
    set port_early [get_property $port arrival_min_$side]
    set port_late [get_property $port arrival_max_$side]
    foreach pin [all_registers -${side}_clock $clock_name -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeregfile* $cell]} continue
      set name [get_full_name $pin]
      set edge($name) $side
      set early($name) [expr {[get_property $pin arrival_min_$side] - $offset - $port_early}]
      set late($name) [expr {[get_property $pin arrival_max_$side] - $offset - $port_late}]
    }
  }
  foreach name [array names late] {
    set unit top
    regexp {^u_tile(\d)/} $name -> unit
    lappend members($unit) $name
  }
  foreach unit [concat top $tiles] {
    if {![info exists members($unit)]} {
      error "no register of $clock_name was found in [expr {$unit eq "top" ? "the top" : "u_tile$unit"}]"
    }
  }

  # Every flop of a tile must see the clock. A clock gate that passes no
  # edge, as the stock libraries' gate does with its test enable held,
  # would leave some out.
  foreach cell [all_registers -cells -edge_triggered] {
    if {[regexp {^u_tile(\d)/} [get_full_name $cell] -> tile]} {
      incr flop_count($tile)
    }
  }
  foreach tile $tiles {
    set unclocked [expr {$flop_count($tile) - [llength $members($tile)]}]
    if {$unclocked} {
      error "$unclocked of the $flop_count($tile) flops of u_tile$tile see no $clock_name"
    }
  }

  # range of each level
  set clock_report [open $reports/clock.rpt w]
  puts $clock_report "$clock_name arrival at the registers' active edge, $mode, $corner, with derates"
  puts $clock_report [format "%-8s %9s %10s %10s %8s  %s" unit registers "early" "late" spread "latest register"]
  foreach unit [concat top $tiles] {
    set by_early [lsort -real -increasing -index 1 [lmap name $members($unit) { list $name $early($name) }]]
    set by_late [lsort -real -decreasing -index 1 [lmap name $members($unit) { list $name $late($name) }]]
    lassign [lindex $by_early 0] first_name first_time
    lassign [lindex $by_late 0] last_name last_time
    set range($unit) [list $first_name $first_time $last_name $last_time]
    set earliest($unit) [lmap item [lrange $by_early 0 7] { lindex $item 0 }]
    set latest($unit) [lmap item [lrange $by_late 0 7] { lindex $item 0 }]
    set label [expr {$unit eq "top" ? "top" : "u_tile$unit"}]
    puts $clock_report [format "%-8s %9d %10.1f %10.1f %8.1f  %s" $label [llength $members($unit)] \
      $first_time $last_time [expr {$last_time - $first_time}] $last_name]
  }

  # insertion
  set ranked [lsort -real -index 1 [lmap unit [concat top $tiles] { lrange $range($unit) 0 1 }]]
  lassign [lindex $ranked 0] first_name first_time
  set ranked [lsort -real -decreasing -index 1 [lmap unit [concat top $tiles] { lrange $range($unit) 2 3 }]]
  lassign [lindex $ranked 0] last_name last_time
  judge insertion $last_time "600 ps" [expr {$last_time <= 600}] \
    [format "%.1f ps at %s, earliest %.1f ps at %s" $last_time $last_name $first_time $first_name]
  puts $clock_report ""
  puts $clock_report [format "insertion: latest %.1f ps at %s, earliest %.1f ps at %s" \
    $last_time $last_name $first_time $first_name]

  # skew across the tiles
  # The skew of a pair is the late arrival less the early one, less the
  # derate's difference on the clock path that both share. Pairs are taken
  # among the eight latest and eight earliest registers of every tile.
  set late_candidates [concat {*}[lmap tile $tiles { set latest($tile) }]]
  set early_candidates [concat {*}[lmap tile $tiles { set earliest($tile) }]]
  foreach name $late_candidates {
    set late_path($name) [clock_path $name max $edge($name) $clock_name]
  }
  foreach name $early_candidates {
    set early_path($name) [clock_path $name min $edge($name) $clock_name]
  }
  set skew ""
  foreach late_name $late_candidates {
    foreach early_name $early_candidates {
      set common ""
      foreach a $late_path($late_name) b $early_path($early_name) {
        if {$a ne $b} break
        set common $a
      }
      # the smaller of the two edges' credits, since a path can change edge
      set credit 0.0
      if {$common ne ""} {
        set pin [get_pins $common]
        set credit [expr {min([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise],
                              [get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall])}]
      }
      set pair [expr {$late($late_name) - $early($early_name) - $credit}]
      if {$skew eq "" || $pair > $skew} {
        set skew $pair
        set skew_pair [list $late_name $early_name $common $credit]
      }
    }
  }
  lassign $skew_pair late_name early_name common credit
  set spread [expr {[tcl::mathfunc::max {*}[lmap tile $tiles { lindex $range($tile) 3 }]]
                    - [tcl::mathfunc::min {*}[lmap tile $tiles { lindex $range($tile) 1 }]]}]
  judge skew $skew "100 ps" [expr {$skew <= 100}] \
    [format "%.1f ps, %s late against %s early, %.1f ps of credit from %s (spread without credit %.1f ps)" \
      $skew $late_name $early_name $credit $common $spread]
  puts $clock_report [format "skew across the tiles: %.1f ps between %s (late) and %s (early)" $skew $late_name $early_name]
  puts $clock_report [format "  shared clock path to %s, credit %.1f ps; spread without credit %.1f ps" $common $credit $spread]

  # reference of the port budgets
  # Sign-off takes the register nearest the mean arrival of the top's own
  # registers. Read flat, the helper averages over the tiles' registers too.
  set top_mean [expr {[tcl::mathop::+ {*}[lmap name $members(top) { expr {($early($name) + $late($name)) / 2} }]]
                      / [llength $members(top)]}]
  set reference ""
  foreach line [split $effective \n] {
    if {[string match "set_input_delay * -clock \\\[get_clocks {$clock_name}\\\] -max *" $line]} {
      regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference
      break
    }
  }
  if {$reference eq ""} {
    error "the port budgets of $clock_name have no reference register"
  }
  set reference_pin [get_pins $reference]
  set reference_time [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2}]
  note "port reference" [format "%s at %.1f ps, %+.1f ps from the mean of the top's registers (%.1f ps)" \
    $reference $reference_time [expr {$reference_time - $top_mean}] $top_mean]
  puts $clock_report [format "port budgets count from %s at %.1f ps; the top's registers average %.1f ps" \
    $reference $reference_time $top_mean]
  close $clock_report
  set handle [open $reports/clock.rpt]
  puts [read $handle]
  close $handle
  elapsed clock

  # paths inside each tile
  # The worst path from a register of a tile to a register of the same tile,
  # to set beside the tile's own sign-off.
  foreach cell [all_registers -cells] {
    if {[regexp {^u_tile(\d)/} [get_full_name $cell] -> tile]} {
      lappend tile_cells($tile) $cell
    }
  }
  set tile_report [open $reports/tiles.rpt w]
  puts $tile_report [format "%-8s %10s %10s  %s" tile "setup" "hold" "worst setup path"]
  foreach {side check} {max setup min hold} {
    set worst_$check ""
  }
  foreach tile $tiles {
    set row [list u_tile$tile]
    foreach {side check} {max setup min hold} {
      set end [lindex [find_timing_paths -path_delay $side -from $tile_cells($tile) -to $tile_cells($tile) \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        error "no $check path was found inside u_tile$tile"
      }
      set slack [get_property $end slack]
      set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      lappend row $slack
      if {$check eq "setup"} {
        lappend row $path
      }
      if {[set worst_$check] eq "" || $slack < [lindex [set worst_$check] 0]} {
        set worst_$check [list $slack $path]
      }
    }
    puts $tile_report [format "%-8s %10.1f %10.1f  %s" {*}[lrange $row 0 1] [lindex $row 3] [lindex $row 2]]
  }
  close $tile_report
  note "inside the tiles" [format "setup %.1f ps (%s), hold %.1f ps (%s)" {*}$worst_setup {*}$worst_hold]
  elapsed "tile paths"

  # hold into the chains in shift
  # Every scan input and lockup latch is an end. A path whose start lies in
  # another tile, the top or a port crosses a level.
  if {$mode eq "shift"} {
    set scan_ends {}
    foreach pin [all_registers -data_pins] {
      set lib_pin [get_property $pin lib_pin_name]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {$lib_pin eq "SI" || ($lib_pin eq "D" && [string match DLL* $cell])} {
        lappend scan_ends $pin
      }
    }
    if {![llength $scan_ends]} {
      error "no scan input or lockup latch was found"
    }
    set ends [find_timing_paths -path_delay min -to $scan_ends -group_path_count [llength $scan_ends] \
      -endpoint_path_count 1]
    set worst ""
    set crossing {}
    set crossing_worst ""
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      set start_name [get_full_name [get_property $end startpoint]]
      set end_name [get_full_name [get_property $end endpoint]]
      set start_unit top
      set end_unit top
      regexp {^(u_tile\d)/} $start_name -> start_unit
      regexp {^(u_tile\d)/} $end_name -> end_unit
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pair "$start_name -> $end_name"
      }
      if {$slack < 0} {
        incr failing
      }
      if {$start_unit ne $end_unit} {
        lappend crossing [get_property $end endpoint]
        if {$crossing_worst eq "" || $slack < $crossing_worst} {
          set crossing_worst $slack
          set crossing_pair "$start_name -> $end_name"
        }
      }
    }
    if {[llength $ends] != [llength $scan_ends]} {
      error "[llength $scan_ends] chain ends, but [llength $ends] hold paths"
    }
    if {![llength $crossing]} {
      error "no hold path into a chain crosses between the tiles and the top"
    }
    report_checks -path_delay min -to $scan_ends -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap input_pins} -digits 1 > $reports/scan_hold.rpt
    report_checks -path_delay min -to $crossing -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap input_pins} -digits 1 > $reports/scan_hold_crossing.rpt
    judge "scan hold" $worst "0 ps" [expr {$worst >= 0}] \
      [format "%.1f ps (%s), %d of %d ends failing, between levels %.1f ps (%s) over %d ends" \
        $worst $worst_pair $failing [llength $ends] $crossing_worst $crossing_pair [llength $crossing]]
    elapsed "scan hold"
  }
} message]} {
  judge session "" "runs to the end" 0 "stopped: $message"
  finish
}

finish
