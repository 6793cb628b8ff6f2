# Revision B on the routed top of release 1.0: STATUS bit 7 table_full and
# the new ID and IDCODE values. Every cell and net that the change touches is
# found by name on the released database, the new logic is added beside it,
# and only the new cells are placed and only the touched nets routed again.
set eco_scripts [file join [file dirname [file normalize [info script]]] .. cuphea_lsc]
source $eco_scripts/eco_start.tcl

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

source $eco_scripts/eco_place.tcl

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

source $eco_scripts/eco_finish.tcl
