# Bumps stand on a 50 um grid over the block, VDD and VSS alternating like a
# checkerboard. Each bump feeds the M9 straps of its net under its 16 um pad,
# at three points along each strap; these points go to the drop analysis.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch 50.0
set pad 16.0

# m9 straps of each net as {x0 x1 y0 y1}
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  set points($net_name) {}
}

set column 0
for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($net_name) {
      lassign $strap x0 x1 y0 y1
      if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2} continue
      foreach offset [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
        set at [expr {$y + $offset}]
        if {$at < $y0 || $at > $y1} continue
        lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $at]
        incr fed
      }
    }
    if {$fed == 0} {
      error "bump $net_name at ($x, $y) reaches no M9 strap of its net"
    }
    incr row
  }
  incr column
}

set handle [open $::env(BUMP_SOURCES) w]
puts $handle "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $handle "$net_name = \["
  puts $handle "  [join $points($net_name) ",\n  "],"
  puts $handle "\]"
}
close $handle
puts "bump feed points: VDD [llength $points(VDD)], VSS [llength $points(VSS)]"
