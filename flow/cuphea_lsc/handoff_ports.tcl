set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK)
set work $::env(HANDOFF_WORK)
set_thread_count $::env(HANDOFF_THREADS)
set path_delay [expr {$check eq "setup" ? "max" : "min"}]

# port groups: clock, inputs and outputs as in the core, fabric and TAP
# constraints
set groups {
  lanes core_clk {lane_valid* lane_active* lane_addr* lane_size* lane_wtag*} {lane_ready*}
  l1 core_clk {l1_req_ready*} {l1_req_valid* l1_req_tag* l1_req_sector* l1_req_bytes* l1_req_id* l1_req_wtag*}
  pt core_clk {pt_rd_valid* pt_rd_id*} {pt_rd_ready* pt_rd_data*}
  ahb fabric_clk {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}
    {ahb_hreadyout ahb_hrdata* ahb_hresp}
  tap tck {tap_tms tap_tdi} {tap_tdo tap_tdo_en}
}

if {$side eq "routed"} {
  read_db $::env(HANDOFF_ODB)
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)

  # constraints for the model's session
  # The model's checks carry the derates already, and its delay arcs do not,
  # so it takes the design-wide derates as the routed top does. Those on the
  # tables' cells have nothing to act on.
  set handle [open $::env(HANDOFF_SDC)]
  set text [read $handle]
  close $handle
  set model_sdc [open $work/ports_${check}_model.sdc w]
  foreach line [split $text \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]
        || [regexp {^set_case_analysis .*\[get_ports } $line]
        || [regexp {^set_timing_derate -(early|late) \S+$} $line]} {
      puts $model_sdc $line
    }
  }

  # The budgets count from a reference register, which the model lacks. Its
  # session gets the same delays counted from the clock port, with that
  # register's arrival added.
  foreach line [split $text \n] {
    # The TAP's inputs count from the falling edge. The clock tree's delay
    # is taken from its rising edge, a few picoseconds from its falling one.
    set edge rise
    if {[regsub { -clock_fall} $line {} line]} {
      set edge fall
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.*)\}\] \[get_ports \{(.*)\}\]$} \
        $line -> direction delay clock side_name reference port]} continue
    # A launch takes the register's late arrival for setup and its early one
    # for hold, and a capture the other way round.
    if {$direction eq "input"} {
      set latency [get_property [get_pins $reference] arrival_${side_name}_rise]
      set delay [expr {$delay + $latency}]
    } else {
      set other [expr {$side_name eq "max" ? "min" : "max"}]
      set latency [get_property [get_pins $reference] arrival_${other}_rise]
      set delay [expr {$delay - $latency}]
    }
    set fall [expr {$edge eq "fall" ? " -clock_fall" : ""}]
    puts $model_sdc [format "set_%s_delay %.3f -clock %s%s -%s \[get_ports {%s}\]" $direction $delay $clock $fall $side_name $port]
  }
  close $model_sdc
} else {
  # the standard cells give the ports' driving cell
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_liberty $::env(HANDOFF_MODEL)

  # one instance of the model, every port wired out
  set widths [dict create]
  set handle [open $::env(HANDOFF_PORTS)]
  foreach line [split [read $handle] \n] {
    lassign [split $line \t] kind name direction type
    if {$kind ne "port" || $type in {POWER GROUND}} continue
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower $direction]
    dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
  }
  close $handle
  set declarations {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $work/ports_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module handoff_wrapper ([join [dict keys $widths] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $::env(HANDOFF_DESIGN) u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design handoff_wrapper
  read_sdc $work/ports_${check}_model.sdc
}

# Figures against the clock edge at the block's clock port: an input must be
# valid this long before the capturing edge (setup) or held this long after
# the launching edge (hold), and an output changes this long after its edge.
# The worst input is the one of least slack, since every input of a group
# has the same delay. The worst output is the latest (setup) or earliest
# (hold), since the routed top's credit for the clock path that the launching
# register shares with the reference one differs from port to port.
set rows [open $work/ports_${side}_$check.tsv w]
foreach {group clock inputs outputs} $groups {
  set period [get_property [get_clocks $clock] period]
  foreach direction {in out} patterns [list $inputs $outputs] {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $path_delay -group_path_count [llength $ports] \
        -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
      if {$direction eq "in"} {
        set figure [expr {$check eq "setup" ? $period - $start_arrival - $slack : $start_arrival - $slack}]
        set rank [expr {-$slack}]
        set port [get_full_name [get_property $end startpoint]]
      } else {
        set figure [get_property $end arrival]
        set rank [expr {$check eq "setup" ? $figure : -$figure}]
        set port [get_full_name [get_property $end endpoint]]
      }
      if {$worst ne "" && $rank <= [lindex $worst 0]} continue
      set through_table no
      foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [get_property $cell ref_name] eq $::env(HANDOFF_TABLE)} {
          set through_table yes
        }
      }
      set worst [list $rank $figure $slack $port $through_table]
    }
    if {$worst eq ""} {
      error "no $check path [expr {$direction eq "in" ? "from" : "to"}] the $group ports"
    }
    lassign $worst rank figure slack port through_table
    puts $rows [join [list $group $direction $check $corner [format %.1f $figure] [format %.1f $slack] $port $through_table] \t]
  }
}
close $rows
puts "handoff ports, $side, $check at $corner: $work/ports_${side}_$check.tsv"
