# Only the new cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
# supplies of the new cells
global_connect

# Long new wires, such as the strip stage's, get buffers. The released cells
# and nets are held, so that the repair touches only the new ones.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 120
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by the electrical repair"
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getLocation] ne [dict get $places [$inst getName]]} {
    puts "eco: [$inst getName] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved released cells moved"
}
check_placement -verbose
global_route -end_incremental

# the touched nets are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
