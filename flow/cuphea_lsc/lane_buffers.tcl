# The global placer leaves a few lane port buffers, and timing-driven
# placement some inverters behind them, outside the 4 um west strip, where
# their lanes would cross a tile on M7. Every cell between a lane port and its
# tile pin is therefore put on a free site of the strip, in the row nearest
# to its port, and held there as firm: detailed placement would otherwise
# move some of those near the column's ends into the north margin.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set site [ord::microns_to_dbu $::site_width]

# cells on the chain of two-pin nets from a port to its tile
proc lane_cells {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [lsearch -exact $found $inst] >= 0} continue
        lappend found $inst
        foreach other [$inst getITerms] {
          if {[$other isSpecial] || [$other getNet] eq "NULL" || [$other getNet] eq $net} continue
          if {[llength [[$other getNet] getITerms]] == 2} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set lanes {}
set moving [dict create]
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} continue
  set cells [lane_cells $bterm]
  if {![llength $cells]} {
    error "lane port [$bterm getName] has no buffer"
  }
  set box [$bterm getBBox]
  lappend lanes [list [expr {([$box yMin] + [$box yMax]) / 2}] $cells]
  foreach inst $cells {
    dict set moving $inst 1
  }
}

# rows of the strip and what already stands in them
set strip_east [ord::microns_to_dbu $::west_strip]
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $strip_east} continue
  set y [$box yMin]
  lappend row_ys $y
  set row_orient($y) [$row getOrient]
  set row_span($y) [list [$box xMin] [$box xMax]]
  set taken($y) {}
}
set row_ys [lsort -integer $row_ys]
foreach inst [$block getInsts] {
  if {[dict exists $moving $inst] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $strip_east || ![info exists taken([$box yMin])]} continue
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# first free site of a row for a width, or -1
proc free_site {y width} {
  upvar taken taken row_span row_span site site
  lassign $row_span($y) x0 x1
  foreach span [lsort -integer -index 0 $taken($y)] {
    lassign $span left right
    if {$x0 + $width <= $left} {
      return $x0
    }
    set x0 [expr {max($x0, int(ceil(double($right) / $site)) * $site)}]
  }
  expr {$x0 + $width <= $x1 ? $x0 : -1}
}

set moved 0
foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane port_y cells
  set nearest [lsearch -bisect -integer $row_ys $port_y]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set step 0} {$step < 40 && !$placed} {incr step} {
      foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step + 1}]] {
        if {$index < 0 || $index >= [llength $row_ys]} continue
        set y [lindex $row_ys $index]
        set x [free_site $y $width]
        if {$x < 0} continue
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken($y) [list $x [expr {$x + $width}]]
        set placed 1
        incr moved
        break
      }
    }
    if {!$placed} {
      error "no room in the west strip for [$inst getName]"
    }
  }
}
puts "lane buffers: $moved cells placed in the west strip"
