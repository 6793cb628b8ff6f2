# The lane inputs' hold at the fast corner shows only on extracted wires, so
# the last hold repair and the port buffers go onto the routed layout.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
# A second round repairs hold under the shift constraints, which the flow's
# own constraints hold constant: the scan inputs, the chains and the
# crossings between the in-phase scan clocks.
set shift [expr {$::env(ECO_MODE) eq "shift"}]
if {$shift} {
  read_sdc $::env(PROJECT_SDC_DIR)/shift.sdc
  source [file join [file dirname [info script]] shift_exceptions.tcl]
} else {
  read_sdc $::env(FLOW_CONSTRAINTS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extracted {} {
  set spef $::env(RESULTS_DIR)/$::env(ECO_TO)_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# each net's pins and the places of their cells, to find the nets to route again
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

extracted
puts [format "route eco before, %s: setup %.1f ps, hold %.1f ps (fast)" $::env(ECO_MODE) \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set before [net_shapes]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# a buffer at every output port that a gate drives
set added 0
foreach bterm [expr {$shift ? {} : [$block getBTerms]}] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] + 1.0}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
    -buffer_name output_eco
  incr added
}
puts "route eco: $added output ports buffered"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves

# Repair can leave a hold miss on a lane input whose setup still has room
# (RSZ-0064). Each such tile pin gets a buffer in front of it, beside the
# cell that drives it, where its setup can pay for one.
set mended 0
if {!$shift} {
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![string match u_tile*/lane_* [get_full_name $pin]]} continue
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    if {$setup < 20} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name lane_hold_eco -net_name lane_hold_eco
    incr mended
  }
}
puts "route eco: $mended lane inputs given a hold buffer by hand"

# Only the new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
global_route -end_incremental

# wires of every net whose pins changed or moved are routed again
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "route eco: $rerouted nets to route again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "route eco: the design has unrouted nets"
}

extracted
puts [format "route eco after, %s: setup %.1f ps, hold %.1f ps (fast)" $::env(ECO_MODE) \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
