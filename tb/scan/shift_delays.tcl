set started [clock seconds]

# inputs
# SCAN_NETLIST lists the netlists with the lower levels first. Each item of
# SCAN_SPEF is a parasitics file, or INSTANCE=FILE for a hardened block
# placed at INSTANCE.
set spefs {}
foreach item $::env(SCAN_SPEF) {
  if {[regexp {^([^=]+)=(.+)$} $item -> instance file]} {
    lappend spefs $instance $file
  } else {
    lappend spefs "" $item
  }
}
set constraints [expr {[info exists ::env(SCAN_SDC)] ? $::env(SCAN_SDC) : ""}]
set missing {}
foreach file [concat $::env(SCAN_LIBS) $::env(SCAN_NETLIST) $constraints [lmap {instance file} $spefs {set file}]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "delay file: FAIL (missing [join $missing {, }])"
  exit 1
}
if {[info exists ::env(SCAN_THREADS)]} {
  set_thread_count $::env(SCAN_THREADS)
}

foreach library $::env(SCAN_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SCAN_NETLIST) {
  read_verilog $netlist
}
link_design $::env(SCAN_DESIGN)

# The constraints must set no case value, so that no arc is cut by a
# constant and every delay reaches the file. The tile's flow constraints
# leave scan_en free, and the block reads its electrical ones alone.
foreach file $constraints {
  read_sdc $file
}
if {[llength [all_clocks]]} {
  set_propagated_clock [all_clocks]
}

foreach {instance file} $spefs {
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# A driver with a load but no parasitics would get a wire of no delay.
set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
  $text -> unannotated_count unannotated partial_count partial]} {
  puts "delay file: FAIL (the annotation report was not understood)"
  exit 1
}
set loaded {}
foreach name [concat [string trim $unannotated] [string trim $partial]] {
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins -quiet $name]
  }
  set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : ""}]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
puts [format "parasitics: %d drivers without them, %d of these with a load%s" \
  [expr {$unannotated_count + $partial_count}] [llength $loaded] \
  [expr {[llength $loaded] ? " ([join [lrange $loaded 0 4] {, }])" : ""}]]
if {[llength $loaded]} {
  puts "delay file: FAIL (drivers with a load but no parasitics)"
  exit 1
}

write_sdf -divider . $::env(SCAN_SDF)
puts "delay file: [file size $::env(SCAN_SDF)] bytes after [expr {[clock seconds] - $started}] s"

# clock arrival at the rising-edge flops of each clock input, in ps
if {[info exists ::env(SCAN_ARRIVALS)]} {
  set handle [open $::env(SCAN_ARRIVALS) w]
  foreach port $::env(SCAN_CLOCKS) {
    create_clock -name $port -period 10000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  foreach port $::env(SCAN_CLOCKS) {
    set arrivals [lmap pin [all_registers -rise_clock $port -edge_triggered -clock_pins] {
      expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }]
    if {![llength $arrivals]} {
      puts "delay file: FAIL (no flop is clocked from $port)"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $handle [format "%s\t%.1f\t%.1f\t%.1f\t%d" $port $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    puts [format "clock %s: mean arrival %.1f ps at %d flops, %.1f to %.1f ps" $port $mean \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  close $handle
}
