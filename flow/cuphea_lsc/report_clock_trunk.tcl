source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef

# nominal delays, as the budgets are
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(REPORTS_DIR)/${stage}_clock_trunk.rpt w]

# routed length of a net by layer, from its wire's segments
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {[llength $last]} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths $layer [expr {int($length)}]
        }
        set last [lrange $point 0 1]
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set last {}
        set point {}
      }
  }
  return [lmap {layer length} $lengths { format "%s %.0f" $layer [ord::dbu_to_microns $length] }]
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

puts $report [format "%-16s %-20s %8s %8s %8s %7s %7s %8s  %s" buffer cell "in ps" "cell ps" "out ps" "slew" "cap fF" "wire ps" "output net by layer (um)"]
foreach inst [$block getInsts] {
  if {![regexp {^clock_(trunk|root|half|pair|branch|strip)} [$inst getName]]} continue
  lappend buffers [$inst getName]
}
foreach name [lsort -dictionary $buffers] {
  set in [arrival $name/A]
  set out [arrival $name/Y]
  set net [[[$block findInst $name] findITerm Y] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set latest 0.0
  foreach load $loads {
    set latest [expr {max($latest, [get_property $load arrival_max_rise])}]
  }
  set cap [sta::Net_capacitance [get_nets [$net getName]] [sta::cmd_corner] max]
  puts $report [format "%-16s %-20s %8.1f %8.1f %8.1f %7.1f %7.1f %8.1f  %s" $name \
    [[[$block findInst $name] getMaster] getName] $in [expr {$out - $in}] $out \
    [get_property [get_pins $name/Y] slew_max] [expr {$cap * 1e15}] [expr {$latest - $out}] \
    [join [layer_lengths $net] ", "]]
}

# input net and the tile pins
set clock_net [[$block findBTerm clk] getNet]
puts $report "\nclk port net by layer (um): [join [layer_lengths $clock_net] {, }]"
foreach pin [get_pins u_tile*/clk] {
  puts $report [format "%-14s %7.1f ps, slew %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
foreach pin [get_pins {pass_enable[4]$_SDFF_PP0_/CLK}] {
  puts $report [format "%-14s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_checks -path_delay max -to [get_pins {pass_enable[4]$_SDFF_PP0_/D}] -path_group core_clk \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $::env(REPORTS_DIR)/${stage}_clock_latest.rpt
close $report
set handle [open $::env(REPORTS_DIR)/${stage}_clock_trunk.rpt]
puts [read $handle]
close $handle
