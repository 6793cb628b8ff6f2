# one line a pin on snapping to a track
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

proc place_in_row {names layer edge fixed from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    if {$edge eq "west"} {
      set location [list $fixed $position]
    } else {
      set location [list $position $fixed]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# lanes on the west edge, lane 0 at the south
# The bits of a lane stay together, and the pass handshake sits between the
# lower and the upper half of the lanes.
set lanes [llength [get_ports lane_active*]]
set west {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend west lane_valid lane_ready
  }
  lappend west "lane_active\[$lane\]"
  foreach {field width} {addr 48 size 3 wtag 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend west "lane_$field\[[expr {$lane * $width + $bit}]\]"
    }
  }
}
place_in_row $west M4 west $die_left [expr {$die_bottom + 2.0}] [expr {$die_top - 2.0}]

# clock at the southwest corner, where the top's tree arrives
place_pin -pin_name clk -layer M5 -location [list [expr {$die_left + 1.0}] $die_bottom] \
  -force_to_die_boundary

# reset, control and status next to it on the south edge
set south [concat rst_n scan_en pass_enable busy [port_names pass_error*]]
place_in_row $south M5 south $die_bottom [expr {$die_left + 2.0}] [expr {$die_left + 8.0}]

# Chain i runs through the i-th quarter of the tile from west to east (see
# the stitch script), so its scan ports sit on the south edge at both ends
# of that quarter.
set chains [llength [get_ports scan_in*]]
set quarter [expr {($die_right - $die_left - 10.0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$die_left + 10.0 + $chain * $quarter}]
  place_in_row [list "scan_in\[$chain\]"] M5 south $die_bottom $start [expr {$start + 2.0}]
  place_in_row [list "scan_out\[$chain\]"] M5 south $die_bottom \
    [expr {$start + $quarter - 2.0}] [expr {$start + $quarter}]
}

# requests on the east edge, in the order that the placer finds shortest
set_io_pin_constraint -pin_names [get_ports {req_*}] -region right:*
