# Revision C on the routed top of revision B: the BIST start decision, the
# strip's enables held while BIST runs, and the new ID and IDCODE values. The
# change adds gates only. No register is added, so the clock tree and the
# scan chains keep revision B's sinks and order.
set eco_scripts [file join [file dirname [file normalize [info script]]] .. cuphea_lsc]
source $eco_scripts/eco_start.tcl

set removed {}

# The loads of a register's QN other than a scan input, which keeps the
# register's own output so that the chain is unchanged.
proc functional_loads {register} {
  set inst [find_inst $register]
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[[$iterm getMTerm] getName] eq "SI" || [string match DLL* [[$load getMaster] getName]]} continue
    if {[string match BUF* [[$load getMaster] getName]]} {
      foreach far [[[$load findITerm Y] getNet] getITerms] {
        if {[[$far getMTerm] getName] eq "SI"} {
          error "eco: a scan input of $register lies behind [$load getName]"
        }
      }
    }
    lappend loads $iterm
  }
  if {$loads eq ""} {
    error "eco: $register has no functional load"
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# Takes out a gate of revision B that stood in front of a register's D pin.
# The register takes the gate's first input again, and a revision B cell
# left without loads goes too.
proc bypass {name} {
  global removed
  set inst [find_inst eco_$name]
  set through [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set side [[$inst findITerm B] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $through
  }
  touch $through
  odb::dbInst_destroy $inst
  lappend removed eco_$name
  odb::dbNet_destroy $output
  if {[llength [$side getITerms]] == 1} {
    set driver [[lindex [$side getITerms] 0] getInst]
    if {![string match eco_* [$driver getName]]} {
      error "eco: [$driver getName] drives only eco_$name but is a released cell"
    }
    set input [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $side
    touch $input
  } else {
    touch $side
  }
}

# start decision
# The controller's registered idle flag reaches the accept and refusal logic
# only together with every tile enable low in the same cycle, as the patched
# RTL's disabled term has it.
set regs u_control.u_core_regs
set bist u_control.u_bist_ctrl
set enables_n {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend enables_n [qn "$regs.tile_enable\[$tile\]\$_SDFFE_PP0P_"]
}
set disabled_low [gate AND4x1 disabled_low A [lindex $enables_n 0] B [lindex $enables_n 1] \
  C [lindex $enables_n 2] D [lindex $enables_n 3]]
set disabled_high [gate AND4x1 disabled_high A [lindex $enables_n 4] B [lindex $enables_n 5] \
  C [lindex $enables_n 6] D [lindex $enables_n 7]]
set idle_name "$bist.block_idle_q\$_SDFF_PP0_"
set idle_loads [functional_loads $idle_name]
set idle [gate INVx1 idle A [list series [qn $idle_name]]]
move_loads $idle_loads [gate NAND3x1 start_idle A $idle B $disabled_low C $disabled_high]

# strip enables
# Each strip enable register loads its tile's enable only while the
# controller's bist_active is low. bist_active runs north along the strip on
# a trunk of buffers 100 um apart, from one beside its register, and each register's gate takes the last
# trunk buffer south of it, so that no new wire is longer than about 100 um.
set running [find_inst "$bist.bist_active\$_SDFFE_PP0P_"]
lassign [$running getLocation] trunk_x trunk_y
set registers {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend registers [find_inst "enable_stage\[$tile\]\$_DFF_P_"]
}
set north 0
foreach register $registers {
  set north [expr {max($north, [lindex [$register getLocation] 1])}]
}
set trunk_pitch [expr {100 * [$block getDbUnitsPerMicron]}]
set trunk [list [list $trunk_y [gate BUFx8 strip_trunk0 A [list series [qn "$bist.bist_active\$_SDFFE_PP0P_"]]]]]
set trunk_places [list eco_strip_trunk0 $trunk_y]
while {[lindex $trunk end 0] + $trunk_pitch <= $north} {
  set y [expr {[lindex $trunk end 0] + $trunk_pitch}]
  set node [gate BUFx8 strip_trunk[llength $trunk] A [lindex $trunk end 1]]
  lappend trunk [list $y $node]
  lappend trunk_places eco_strip_trunk[expr {[llength $trunk] - 1}] $y
}
for {set tile 0} {$tile < 8} {incr tile} {
  set y [lindex [[lindex $registers $tile] getLocation] 1]
  set tap_net [lindex $trunk 0 1]
  foreach node $trunk {
    if {[lindex $node 0] <= $y} {
      set tap_net [lindex $node 1]
    }
  }
  patch_d "enable_stage\[$tile\]\$_DFF_P_" AND2x2 enable_hold$tile B $tap_net
}

# ID 0x4C534303 and IDCODE 0x3C5A0001
# ID bit 0 and IDCODE bit 28 are 1 again, as in release 1.0, so revision B's
# gates that cleared them go. The gates that set ID bit 1 and IDCODE bit 29
# stay.
bypass id_bit0
bypass idcode_bit28

puts "eco: [expr {[llength $added] + [llength $tap_cells]}] cells added: [llength $added] gates, [llength $tap_cells] tap buffers"
puts "eco: [llength $removed] cells removed: [join $removed {, }]"

source $eco_scripts/eco_place.tcl

# The enable gates start at their registers rather than between their
# inputs, so that the released wire from the control block keeps its
# buffers, and the trunk buffers start on the trunk.
for {set tile 0} {$tile < 8} {incr tile} {
  [$block findInst eco_enable_hold$tile] setLocation {*}[[lindex $registers $tile] getLocation]
}
foreach {name y} $trunk_places {
  [$block findInst $name] setLocation $trunk_x $y
}

# the electrical repair of the new wires takes the flow's cells only
set_dont_use $::env(DONT_USE_CELLS)
source $eco_scripts/eco_finish.tcl
