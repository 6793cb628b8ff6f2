# Every port is placed and fixed here, so the flow's own pin placement is skipped.
set block [ord::get_db_block]
set ::placed [dict create]

proc track {value offset pitch} {
  format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc bus_width {base} {
  llength [get_ports -quiet "${base}\[*\]"]
}

proc place_port {name layer x y} {
  if {$layer eq "M5"} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.096}
  } else {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.096 0.024}
  }
  dict set ::placed $name 1
}

# lanes, west edge, each bit level with the tile pin that it feeds
set lanes [expr {[bus_width lane_active] / 8}]
set lane_fields [dict create lane_valid 1 lane_ready 1 lane_active $lanes \
  lane_addr [expr {$lanes * 48}] lane_size [expr {$lanes * 3}] lane_wtag [expr {$lanes * 8}]]
set taken [dict create]
foreach port [lsort -dictionary [get_ports lane_*]] {
  set name [get_full_name $port]
  regexp {^(\w+)} $name -> field
  set per_tile [dict get $lane_fields $field]
  set bit [bit_index $name]
  set tile [$block findInst u_tile[expr {$bit / $per_tile}]]
  set tile_pin [expr {$per_tile == 1 ? $field : "$field\[[expr {$bit % $per_tile}]\]"}]
  set iterm [$tile findITerm $tile_pin]
  if {$iterm eq "NULL"} {
    error "tile pin $tile_pin of [$tile getName] not found for $name"
  }
  set box [$iterm getBBox]
  set y [track [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] 0.012 0.048]
  while {[dict exists $taken $y]} {
    set y [format %.3f [expr {$y + 0.048}]]
  }
  dict set taken $y 1
  place_port $name M4 0.048 $y
}

# l1 requests and pending-table reads, east edge
# SM 0's ports lie beside tiles 1 and 2, SM 1's beside tiles 5 and 6
set east_fields {l1_req_valid l1_req_ready l1_req_id l1_req_tag l1_req_sector l1_req_bytes l1_req_wtag
  pt_rd_valid pt_rd_ready pt_rd_id pt_rd_data_valid pt_rd_data}
set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach sm {0 1} first_tile {1 5} {
  set names {}
  foreach field $east_fields {
    set width [expr {[bus_width $field] / 2}]
    for {set bit [expr {$sm * $width}]} {$bit < ($sm + 1) * $width} {incr bit} {
      lappend names "$field\[$bit\]"
    }
  }
  set bottom [expr {[lindex [tile_origin $first_tile] 1] + 2.0}]
  set top [expr {[lindex [tile_origin [expr {$first_tile + 1}]] 1] + $::tile_height - 2.0}]
  set step [expr {($top - $bottom) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    place_port $name M4 [expr {$die_east - 0.048}] [track [expr {$bottom + $index * $step}] 0.012 0.048]
    incr index
  }
}

# south edge, from the clock at the southwest corner eastwards
place_port clk M5 [track [expr {$::west_strip / 2}] 0.012 0.048] 0.048

proc spread_south {names from to} {
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    place_port $name M5 [track [expr {$from + $index * $step}] 0.012 0.048] 0.048
    incr index
  }
}

set chains [bus_width scan_in]
set names {rst_n scan_en}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_south $names 6.0 80.0
spread_south {tck tap_tms tap_tdi tap_tdo tap_tdo_en hclk hresetn} 88.0 112.0

set names {}
foreach port [lsort -dictionary [get_ports ahb_*]] {
  lappend names [get_full_name $port]
}
spread_south $names [expr {$::column_east + 2.0}] [expr {$die_east - 2.0}]

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $::placed [$bterm getName]]} {
    error "port [$bterm getName] has no place"
  }
}
