# Revision B on the routed top of release 1.0: STATUS bit 7 table_full and
# the new ID and IDCODE values. Every cell and net that the change touches is
# found by name on the released database, the new logic is added beside it,
# and only the new cells are placed and only the touched nets routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set added {}
set touched [dict create]
set statuses [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Bus bits are escaped in the names of the released registers; a name is
# looked up as written and escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# a register's inverted output; every flop of the kit has only QN
proc qn {register} {
  return [pin_net $register QN]
}

# an input port's net after its port buffer
proc port_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# the driving pin behind any buffers
proc source_pin {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# A released net reaches the new logic through a buffer beside its driver,
# so that the new wires and pins add almost nothing to the released paths.
set taps [dict create]
proc tap {net} {
  global db block taps tap_cells
  if {[string match eco_* [$net getName]]} {
    return $net
  }
  if {[dict exists $taps [$net getName]]} {
    return [dict get $taps [$net getName]]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  set name eco_tap[dict size $taps]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  touch $net
  touch $output
  lappend tap_cells $buffer
  dict set taps [$net getName] $output
  return $output
}
set tap_cells {}

# A new gate with its inputs; returns its output net. The gate that is put
# in front of a released register's D pin takes the old D net as it is.
proc gate {master name args} {
  global db block added
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] eco_$name]
  foreach {pin net} $args {
    if {![string match {series *} $net]} {
      set net [tap $net]
    }
    set net [lindex $net end]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block eco_${name}_out]
  [$inst findITerm Y] connect $output
  touch $output
  lappend added $inst
  return $output
}

# A new register of the name that synthesis gives it, so that sign-off pairs
# it with the patched RTL. Clock, scan input and scan enable come with its
# place in a chain.
set new_registers {}
proc register {name d} {
  global db block added new_registers
  set name [escaped $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
  [$inst findITerm D] connect $d
  touch $d
  set output [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
  [$inst findITerm QN] connect $output
  touch $output
  lappend added $inst
  lappend new_registers $inst
  return $output
}

# Puts a gate between a register's D pin and the logic that drove it.
proc patch_d {register master name other_pin other} {
  set iterm [[find_inst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set output [gate $master $name A [list series $old] $other_pin $other]
  $iterm connect $output
  return $output
}

# table full in each SM port
# A tile waits with its request while its table has no next free entry.
set core_reset_n [qn {u_reset_sync.stage2$_DFF_P_}]
foreach port {0 1} {
  set pair {}
  foreach half {0 1} {
    set first [expr {4 * $port + 2 * $half}]
    set entry [expr {2 * $half}]
    lappend pair [gate AO22x1 port${port}_wait$half \
      A1 [pin_net u_tile$first req_valid] A2 [qn "u_port$port.next_valid\[$entry\]\$_SDFF_PP0_"] \
      B1 [pin_net u_tile[expr {$first + 1}] req_valid] B2 [qn "u_port$port.next_valid\[[expr {$entry + 1}]\]\$_SDFF_PP0_"]]
  }
  set none [gate NOR2x1 port${port}_none A [lindex $pair 0] B [lindex $pair 1]]
  set full [gate NOR2x1 port${port}_full A [qn "port_rst_n\[$port\]\$_DFF_P_"] B $none]
  set full_n [register "u_port$port.table_full\$_SDFF_PP0_" $full]

  # strip stage, then the core registers' event stage
  set stage_n [register "table_full_stage\[$port\]\$_DFF_P_" [gate INVx1 stage${port}_in A $full_n]]
  set event_n($port) [register "u_control.u_core_regs.table_full_q\[$port\]\$_SDFF_PP0_" \
    [gate NOR2x1 event${port}_in A $core_reset_n B $stage_n]]
}

# command decode in the core registers
# A rising STATUS command is armed, synchronized, not yet acknowledged and
# names register 0.
set regs u_control.u_core_regs
set ahb u_control.u_ahb_regs
set rising [gate NOR2x1 command_rising A [qn "$regs.u_cmd_rx.armed\$_SDFFE_PP0P_"] B [qn "$regs.u_cmd_rx.u_sync.stage2\$_DFF_P_"]]
set unacknowledged [gate AND3x1 command_status A [qn "$regs.u_cmd_rx.ack\$_DFF_P_"] \
  B [qn "$ahb.cmd_reg\[0\]\$_DFFE_PP_"] C [qn "$ahb.cmd_reg\[1\]\$_DFFE_PP_"]]
set status_command [gate AND2x2 status_command A $rising B $unacknowledged]

# clear mask bit 7 on the fabric side
# cmd_mask[6] loads through an OAI22 whose first pair holds the launch and
# the register's own output, and whose second pair holds the inverted data
# bit and the inverted launch. Bit 7 takes the same two launch nets.
set mask6 "$ahb.cmd_mask\[6\]\$_DFFE_PP_"
set load [source_pin [pin_net $mask6 D]]
set load_inst [$load getInst]
if {![string match OAI22* [[$load_inst getMaster] getName]]} {
  error "eco: $mask6 is loaded by [[$load_inst getMaster] getName], not an OAI22"
}
set own [qn $mask6]
set launch ""
foreach pin {A1 A2} {
  set net [[$load_inst findITerm $pin] getNet]
  if {[source_pin $net] ne [[find_inst $mask6] findITerm QN]} {
    set launch $net
  }
}
set launch_n ""
foreach pin {B1 B2} {
  set net [[$load_inst findITerm $pin] getNet]
  set inverter [[source_pin $net] getInst]
  if {[string match INV* [[$inverter getMaster] getName]]
      && [source_pin [[$inverter findITerm A] getNet]] eq [source_pin $launch]} {
    set launch_n $net
  }
}
if {$launch eq "" || $launch_n eq ""} {
  error "eco: the launch nets of $mask6 were not found"
}
set data_n [gate INVx1 mask7_data A [port_input "ahb_hwdata\[7\]"]]
set mask7_name "$ahb.cmd_mask\[7\]\$_DFFE_PP_"
set mask7_load [gate OAI22x1 mask7_load A1 $launch B1 $data_n B2 $launch_n A2 $launch]
set mask7_n [register $mask7_name $mask7_load]
# the hold term is the register's own output, connected once it exists
set mask7_gate [$block findInst eco_mask7_load]
[$mask7_gate findITerm A2] disconnect
[$mask7_gate findITerm A2] connect $mask7_n

# STATUS bit 7 and its clear
set clear_n [register "$regs.status_clear\[7\]\$_SDFF_PP0_" \
  [gate AND2x2 clear7_in A $status_command \
    B [gate NOR3x1 clear7_write A [qn "$ahb.cmd_write\$_DFFE_PP_"] B $mask7_n C $core_reset_n]]]
set status_name "$regs.status\[7\]\$_SDFF_PP0_"
set any_full [gate NAND2x1 status7_event A $event_n(0) B $event_n(1)]
set status_n [register $status_name $any_full]
set status [gate INVx1 status7 A $status_n]
set keep [gate AND2x2 status7_keep A $status B $clear_n]
set status_d [gate NOR2x1 status7_in A $core_reset_n B [gate NOR2x1 status7_set A $keep B $any_full]]
set status_inst [find_inst $status_name]
[$status_inst findITerm D] disconnect
[$status_inst findITerm D] connect $status_d
touch $status_d

# the snapshot's bit 7 takes STATUS bit 7 on a read of STATUS
set read_status [gate AND3x1 snapshot7_status A $status_command B [qn "$ahb.cmd_write\$_DFFE_PP_"] C $status]
patch_d "$regs.snapshot\[7\]\$_DFFE_PP_" OR2x2 snapshot7_in B $read_status

# ID 0x4C534302
# ahb_hrdata takes the ID word in the address phase of a mapped read of
# offset 0 outside the WAIT state and outside the fabric reset. Bit 0 goes
# from 1 to 0 and bit 1 from 0 to 1.
set address_high [gate OR5x1 id_address_high \
  A [port_input "ahb_haddr\[7\]"] B [port_input "ahb_haddr\[8\]"] C [port_input "ahb_haddr\[9\]"] \
  D [port_input "ahb_haddr\[10\]"] E [port_input "ahb_haddr\[11\]"]]
set address_low [gate OR5x1 id_address_low \
  A [port_input "ahb_haddr\[2\]"] B [port_input "ahb_haddr\[3\]"] C [port_input "ahb_haddr\[4\]"] \
  D [port_input "ahb_haddr\[5\]"] E [port_input "ahb_haddr\[6\]"]]
set offset_zero [gate NOR3x1 id_read A $address_high B $address_low C [port_input ahb_hwrite]]
set selected [gate AND4x1 id_selected A [port_input ahb_hsel] B [port_input "ahb_htrans\[1\]"] \
  C [port_input ahb_hready] D [port_input hresetn]]
set wait_state [gate INVx1 id_state0 A [qn "$ahb.state\[0\]\$_SDFF_PP0_"]]
set not_waiting [gate NAND2x1 id_not_wait A [qn "$ahb.state\[1\]\$_SDFF_PP0_"] B $wait_state]
set id_load [gate AND3x1 id_load A $offset_zero B $selected C $not_waiting]
patch_d "$ahb.ahb_hrdata\[0\]\$_SDFFE_PP0P_" AND2x2 id_bit0 B [gate INVx1 id_load_n A $id_load]
patch_d "$ahb.ahb_hrdata\[1\]\$_SDFFE_PP0P_" OR2x2 id_bit1 B $id_load

# IDCODE 0x2C5A0001
# The TAP captures IDCODE in Capture-DR (state 3) with instruction 0001. Bit
# 28 goes from 1 to 0 and bit 29 from 0 to 1.
set tap u_control.u_tap
set capture_low [gate NOR2x1 idcode_state_low A [qn "$tap.state\[0\]\$_DFF_P_"] B [qn "$tap.state\[1\]\$_DFF_P_"]]
set instruction_high [gate NAND3x1 idcode_instruction_high A [qn "$tap.instruction\[1\]\$_DFFE_NP_"] \
  B [qn "$tap.instruction\[2\]\$_DFFE_NP_"] C [qn "$tap.instruction\[3\]\$_DFFE_NP_"]]
set instruction [gate NOR2x1 idcode_instruction A [qn "$tap.instruction\[0\]\$_DFFE_NP_"] B $instruction_high]
set capture [gate AND4x1 idcode_capture A $capture_low B [qn "$tap.state\[2\]\$_DFF_P_"] \
  C [qn "$tap.state\[3\]\$_DFF_P_"] D $instruction]
patch_d "$tap.data_shift\[28\]\$_DFFE_PP_" AND2x2 idcode_bit28 B [gate INVx1 idcode_capture_n A $capture]
patch_d "$tap.data_shift\[29\]\$_DFFE_PP_" OR2x2 idcode_bit29 B $capture

puts "eco: [expr {[llength $added] + [llength $tap_cells]}] cells added: [llength $new_registers] registers, [llength $tap_cells] tap buffers"

# first places
# Each new cell starts at the middle of the released cells that it connects
# to, and then of the new ones, before legalization moves it to free sites.
proc middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    return ""
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set place [middle $inst]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no connected cell to be placed by"
  }
}

# scan
# Each new register joins the chain right after the nearest chain register of
# its own clock branch, takes that register's clock leaf and scan enable, and
# so needs no lockup latch. A synchronizer's first stage is never taken, since
# it must feed nothing but its second stage.
set chain_rows {}
set handle [open $::env(ECO_CHAINS_IN)]
gets $handle header
while {[gets $handle line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $handle

proc branch_of {inst} {
  set clock [[[$inst findITerm CLK] getNet] getName]
  return [expr {[string match *hclk* $clock] ? "hclk" : "clk"}]
}

foreach inst $new_registers {
  set name [$inst getName]
  set branch [expr {[string match "$ahb.*" $name] ? "hclk" : "clk"}]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  set index 0
  foreach row $chain_rows {
    lassign $row chain position cell clock kind
    if {$kind eq "cell" && $clock eq $branch && ![regexp {\.stage1(\$|\[)} $cell]} {
      set peer [find_inst $cell]
      lassign [$peer getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
        set best_peer $peer
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: no chain register of branch $branch for $name"
  }

  # the new register follows its peer: it takes the peer's output as scan
  # input, and the next element's scan input moves to the new output
  set peer_out [[$best_peer findITerm QN] getNet]
  set next_row [lindex $chain_rows [expr {$best + 1}]]
  if {[lindex $next_row 0] ne [lindex [lindex $chain_rows $best] 0]} {
    error "eco: [$best_peer getName] ends its chain"
  }
  set next_inst [find_inst [lindex $next_row 2]]
  set next_pin [expr {[lindex $next_row 4] eq "lockup" ? "D" : "SI"}]
  # Hold buffers that serve the released link alone stay between the new
  # register and the next element. A buffer that also drives functional
  # loads stays where it is, and the link leaves it.
  set link [$next_inst findITerm $next_pin]
  if {[source_pin [$link getNet]] ne [$best_peer findITerm QN]} {
    error "eco: [$next_inst getName]/$next_pin is not fed by [$best_peer getName]"
  }
  while {[$link getNet] ne $peer_out && [llength [[$link getNet] getITerms]] == 2} {
    set link [[[[$link getNet] getFirstOutput] getInst] findITerm A]
  }
  touch [$link getNet]
  $link disconnect
  $link connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $peer_out
  [$inst findITerm SE] connect [[$best_peer findITerm SE] getNet]
  [$inst findITerm CLK] connect [[$best_peer findITerm CLK] getNet]
  foreach pin {SI SE CLK} {
    touch [[$inst findITerm $pin] getNet]
  }

  lassign [lindex $chain_rows $best] chain position
  set chain_rows [linsert $chain_rows [expr {$best + 1}] [list $chain 0 $name $branch cell]]
  puts "eco: $name joins chain [expr {32 + $chain}] after [$best_peer getName]"
}

# chain file with the positions counted again: as in the released file, a
# position counts registers, and a lockup latch takes the position of the
# register after it
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle $header
set counts [dict create]
foreach row $chain_rows {
  lassign $row chain position cell clock kind
  dict incr counts $chain 0
  puts $handle [join [list $chain [dict get $counts $chain] $cell $clock $kind] \t]
  if {$kind eq "cell"} {
    dict incr counts $chain
  }
}
close $handle
dict for {chain count} $counts {
  puts "eco: chain [expr {32 + $chain}] holds $count registers"
}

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
