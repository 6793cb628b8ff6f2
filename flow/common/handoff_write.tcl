set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
file mkdir $folder
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the database holds [$block getName], not $design"
}

# ports, outline and macros, for the read-back and the BIST fail map
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $::env(HANDOFF_PORTS) w]
puts $handle [format "outline\t%.3f\t%.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach bterm [$block getBTerms] {
  puts $handle [join [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType]] \t]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $handle [format "macro\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
close $handle

# netlists
# Cells without a signal pin (taps, fill, decaps) stay out of the plain
# netlist, as in the flow's own, and stay in the one with supplies for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_pg.v

# parasitics
# The extraction rules hold one model, so every corner gets the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner $::env(HANDOFF_SPEF_CORNERS) {
  write_spef $folder/${design}_$corner.spef
}

puts "handoff views of $design written: netlists, parasitics at $::env(HANDOFF_SPEF_CORNERS)"
