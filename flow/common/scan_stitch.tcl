set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
if {[llength [get_ports scan_in*]] != $chains || [llength [get_ports scan_out*]] != $chains} {
  error "the design has no $chains scan_in and scan_out ports"
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

source [file join [file dirname [info script]] scan_links.tcl]

# scan cells with their places and clock branches
set cells {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set clock [[$inst findITerm CLK] getNet]
  lappend cells [list {*}[center $inst] [$clock getName] $inst]
}
set total [llength $cells]
if {$total < $chains} {
  error "only $total scan cells for $chains chains"
}

# Chains take equal slabs of the cells from west to east. Inside its slab a
# chain visits each clock branch in turn, west to east, and snakes through the
# branch in bands of eight rows, so that it changes branch as seldom as it can.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cells [lsort -integer -index 0 $cells]
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "chain\tposition\tinstance\tclock\tkind"
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set slab [lrange $cells $first $last]

  set branches {}
  foreach cell $slab {
    dict lappend branches [lindex $cell 2] $cell
  }
  set order {}
  dict for {clock members} $branches {
    set sum 0
    foreach cell $members {
      incr sum [lindex $cell 0]
    }
    lappend order [list [expr {$sum / [llength $members]}] $clock]
  }

  # the last branch runs southward, so the chain ends near its scan output
  set path {}
  set upward [expr {[llength $order] % 2 == 0}]
  foreach entry [lsort -integer -index 0 $order] {
    set keyed {}
    foreach cell [dict get $branches [lindex $entry 1]] {
      lassign $cell x y
      set row [expr {int($y / $band)}]
      if {!$upward} {
        set row [expr {-$row}]
      }
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $cell]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend path [lindex $item 2]
    }
    set upward [expr {!$upward}]
  }

  # stitch, with a lockup latch at each change of branch and at the end
  set scan_in [port_net $block "scan_in\[$chain\]"]
  set previous_net $scan_in
  set previous_clock ""
  set position 0
  foreach cell $path {
    lassign $cell x y clock inst
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set previous_net [add_lockup $block $lockup_master $chain $lockups $previous_inst $previous_net]
      puts $file "$chain\t$position\tscan_lockup_${chain}_$lockups\t$previous_clock\tlockup"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $qn
    }
    puts $file "$chain\t$position\t[$inst getName]\t$clock\tcell"
    incr position
    set previous_net $qn
    set previous_clock $clock
    set previous_inst $inst
  }

  set end_net [add_lockup $block $lockup_master $chain $lockups $previous_inst $previous_net]
  puts $file "$chain\t$position\tscan_lockup_${chain}_$lockups\t$previous_clock\tlockup"
  incr lockups

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if {$old_net ne "NULL"} {
    prune $old_net
  }

  # The port buffers were put in before the chains existed, so scan_out gets
  # its own here, at the foot of the port.
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $end_net
  set port_net [odb::dbNet_create $block scan_out_buffered_$chain]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  puts "scan chain $chain: [llength $path] cells"
}
close $file
puts "scan stitch: $total cells in $chains chains, $lockups lockup latches"
