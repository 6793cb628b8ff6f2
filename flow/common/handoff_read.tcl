set design $::env(HANDOFF_DESIGN)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(HANDOFF_THREADS)

# ports and outline of the final database
set handle [open $::env(HANDOFF_PORTS)]
set signals [dict create]
set supplies [dict create]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    outline {
      lassign $fields -> width height
    }
    port {
      lassign $fields -> name direction type
      if {$type in {POWER GROUND}} {
        dict set supplies $name $direction
      } else {
        dict set signals $name $direction
      }
    }
  }
}
close $handle

proc compare_names {what found expected} {
  set missing [lmap name $expected { if {$name in $found} continue; set name }]
  set extra [lmap name $found { if {$name in $expected} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    error "$what: [llength $missing] missing ([join [lrange $missing 0 4] {, }]), [llength $extra] not in the design ([join [lrange $extra 0 4] {, }])"
  }
}

# Warnings and errors between these two lines fail the view.
proc views_begin {} {
  puts "handoff read-back: views begin"
}
proc views_end {} {
  puts "handoff read-back: views end"
}

switch $view {
  lef {
    read_lef -tech $::env(HANDOFF_TECH_LEF)
    views_begin
    read_lef -library $::env(HANDOFF_LEF)
    views_end
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      set found [$lib findMaster $design]
      if {$found ne "NULL"} {
        set master $found
      }
    }
    if {$master eq ""} {
      error "the abstract has no macro $design"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lef_width [expr {double([$master getWidth]) / $dbu}]
    set lef_height [expr {double([$master getHeight]) / $dbu}]
    if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
      error "the abstract is $lef_width by $lef_height um, the design $width by $height um"
    }

    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    compare_names pins $pins [concat [dict keys $signals] [dict keys $supplies]]

    # obstructions over every routing layer that the level uses
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend blocked [$layer getName]
      }
    }
    set open_layers [lmap layer $::env(HANDOFF_OBS_LAYERS) { if {$layer in $blocked} continue; set layer }]
    if {[llength $open_layers]} {
      error "the abstract has no obstruction on [join $open_layers {, }]"
    }

    # signal pins on the sides that the rules give, by the first matching pattern
    set sides [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
        }
      }
      if {![llength $boxes]} {
        error "pin $name has no shape"
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x0 < 0 || $y0 < 0 || $x1 > $lef_width + 0.0005 || $y1 > $lef_height + 0.0005} {
          error "a shape of $name on $layer lies outside the outline"
        }
      }
      if {[dict exists $supplies $name]} {
        foreach box $boxes {
          if {[lindex $box 0] ni $::env(HANDOFF_SUPPLY_LAYERS)} {
            error "supply pin $name has a shape on [lindex $box 0], not on $::env(HANDOFF_SUPPLY_LAYERS)"
          }
        }
        dict set supply_ports $name [llength [$mterm getMPins]]
        continue
      }
      set expected ""
      foreach rule $::env(HANDOFF_SIDES) {
        lassign [split $rule :] pattern side
        if {[string match $pattern $name]} {
          set expected $side
          break
        }
      }
      lassign [lindex $boxes 0] layer x0 y0 x1 y1
      set side [expr {$x0 <= 0.0005 ? "west" : $x1 >= $lef_width - 0.0005 ? "east" :
                      $y0 <= 0.0005 ? "south" : $y1 >= $lef_height - 0.0005 ? "north" : "inside"}]
      if {$side ne $expected} {
        error "pin $name lies on the $side side, not on the $expected"
      }
      dict incr sides $side
      set mterm_direction [$mterm getIoType]
      if {$mterm_direction ne [dict get $signals $name]} {
        error "pin $name is $mterm_direction in the abstract, [dict get $signals $name] in the design"
      }
    }
    set supply_text [join [lmap {name count} $supply_ports { format "%s %d ports" $name $count }] {, }]
    set side_text [join [lmap {side count} $sides { format "%d %s" $count $side }] {, }]
    puts [format "handoff read-back, %s: %.3f by %.3f um, %d signal pins (%s), %s on %s, obstructions on %s: pass" \
      $view $lef_width $lef_height [dict size $signals] $side_text $supply_text $::env(HANDOFF_SUPPLY_LAYERS) \
      $::env(HANDOFF_OBS_LAYERS)]
  }

  liberty {
    views_begin
    read_liberty $::env(HANDOFF_LIB)
    views_end
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      error "the library holds [llength $cells] cells named $design"
    }
    set pins [lmap pin [get_lib_pins -of_objects $cells] { get_property $pin name }]
    compare_names "Liberty pins" $pins [dict keys $signals]
    set clock_pins [lmap pin [get_lib_pins -of_objects $cells] {
      if {![get_property $pin is_clock]} continue
      get_property $pin name
    }]
    puts "handoff read-back, $view [file tail $::env(HANDOFF_LIB)]: cell $design, [llength $pins] pins, clock pins [join $clock_pins {, }]: pass"
  }

  timing {
    foreach library $::env(HANDOFF_LIBS) {
      read_liberty $library
    }
    views_begin
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(HANDOFF_SDC)
    views_end

    # A driver without parasitics counts only where it has a load.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
          $text -> unannotated_count unannotated partial_count partial]} {
      error "the annotation report was not understood: [string range $text 0 200]"
    }
    set loaded {}
    foreach name [concat [string trim $unannotated] [string trim $partial]] {
      set object [get_ports -quiet $name]
      if {![llength $object]} {
        set object [get_pins -quiet $name]
      }
      set net [get_nets -quiet -of_objects $object]
      if {![llength $object] || ([llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]))} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      error "[llength $loaded] drivers with a load have no parasitics: [join [lrange $loaded 0 4] {, }]"
    }

    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {![llength $clocks]} {
      error "the constraints define no clock"
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "handoff read-back, %s %s with %s: clocks %s, setup %.1f ps, hold %.1f ps: pass" $view \
      [file tail $::env(HANDOFF_SDC)] [file tail $::env(HANDOFF_SPEF)] [join $clocks {, }] $setup $hold]
  }

  netlist {
    read_lef -tech $::env(HANDOFF_TECH_LEF)
    foreach lef $::env(HANDOFF_CELL_LEFS) {
      read_lef -library $lef
    }
    foreach library $::env(HANDOFF_LIBS) {
      read_liberty $library
    }
    views_begin
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
    views_end
    set block [ord::get_db_block]
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    compare_names ports $ports [concat [dict keys $signals] [dict keys $supplies]]
    foreach net_name [dict keys $supplies] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "the supply $net_name reaches no cell"
      }
      dict set supply_pins $net_name [llength [$net getITerms]]
    }
    set supply_text [join [lmap {name count} $supply_pins { format "%s %d pins" $name $count }] {, }]
    puts "handoff read-back, $view [file tail $::env(HANDOFF_NETLIST)]: [llength [$block getInsts]] instances, $supply_text: pass"
  }

  default {
    error "unknown view $view"
  }
}
