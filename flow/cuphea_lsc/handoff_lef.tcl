set design $::env(HANDOFF_DESIGN)
set raw_lef $::env(HANDOFF_RAW_LEF)
set output $::env(HANDOFF_LEF)
set bump_pitch $::env(HANDOFF_BUMP_PITCH)
set pad $::env(HANDOFF_BUMP_PAD)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

write_abstract_lef -bloat_occupied_layers $raw_lef

# grid straps of each supply on M8 and M9, as {x0 y0 x1 y1}
foreach net_name {VDD VSS} {
  foreach layer {M8 M9} {
    set straps($net_name,$layer) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      lappend straps($net_name,$layer) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]
    }
  }
}

# supply pins at the bump sites
# The bumps stand on a checkerboard of VDD and VSS, as for the drop analysis.
# Each site's pin is the part of its net's M9 and M8 straps under the pad.
set ports(VDD) {}
set ports(VSS) {}
set sites 0
set column 0
for {set x [expr {$bump_pitch / 2.0}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y [expr {$bump_pitch / 2.0}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set window [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]]
    lassign $window wx0 wy0 wx1 wy1
    if {$wx0 < 0 || $wy0 < 0 || $wx1 > $width || $wy1 > $height} {
      error "the pad of the $net_name bump at ($x, $y) reaches past the die"
    }
    set port {}
    foreach layer {M9 M8} {
      set shapes {}
      foreach strap $straps($net_name,$layer) {
        lassign $strap sx0 sy0 sx1 sy1
        set cx0 [expr {max($sx0, $wx0)}]
        set cy0 [expr {max($sy0, $wy0)}]
        set cx1 [expr {min($sx1, $wx1)}]
        set cy1 [expr {min($sy1, $wy1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
          lappend shapes [list $cx0 $cy0 $cx1 $cy1]
        }
      }
      if {![llength $shapes]} {
        error "no $layer strap of $net_name lies under the bump at ($x, $y)"
      }
      lappend port $layer $shapes
    }
    lappend ports($net_name) $port
    incr sites
    incr row
  }
  incr column
}

# Every feed point of the drop analysis must fall on a pin of its net.
set handle [open $::env(HANDOFF_BUMP_SOURCES)]
set sources [read $handle]
close $handle
set points 0
foreach net_name {VDD VSS} {
  if {![regexp "$net_name = \\\[(.*?)\\n\\\]" $sources -> body]} {
    error "no $net_name feed points in $::env(HANDOFF_BUMP_SOURCES)"
  }
  foreach {-> layer px py} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
    set found 0
    foreach port $ports($net_name) {
      foreach {pin_layer shapes} $port {
        if {$pin_layer ne $layer} continue
        foreach shape $shapes {
          lassign $shape sx0 sy0 sx1 sy1
          if {$px >= $sx0 && $px <= $sx1 && $py >= $sy0 && $py <= $sy1} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      error "the $net_name feed point $layer ($px, $py) lies on no pin of the abstract"
    }
    incr points
  }
}

# the abstract with these pins in place of the grid's edge stubs
set handle [open $raw_lef]
set text [read $handle]
close $handle
foreach net_name {VDD VSS} {
  set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;"]
  foreach port $ports($net_name) {
    lappend lines "    PORT"
    foreach {layer shapes} $port {
      lappend lines "      LAYER $layer ;"
      foreach shape $shapes {
        lappend lines [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$shape]
      }
    }
    lappend lines "    END"
  }
  lappend lines "  END $net_name"
  if {![regsub "  PIN $net_name\\n.*?\\n  END $net_name" $text [join $lines \n] text]} {
    error "the abstract has no pin $net_name"
  }
}

# The abstract's obstructions reach past the outline by the strap ends
# (23 nm), which would overlap a neighbour's. They are cut to the outline.
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0} {
  error "the abstract has no obstructions"
}
set head [string range $text 0 $obstructions]
set tail [string range $text [expr {$obstructions + 1}] end]
set clipped {}
foreach line [split $tail \n] {
  if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
    set line [format "%s%.3f %.3f %.3f %.3f ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
      [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
  }
  lappend clipped $line
}
set handle [open $output w]
puts -nonewline $handle "$head[join $clipped \n]"
close $handle
puts [format "handoff abstract of %s: %d bump sites, %d feed points on their pins" $design $sites $points]
