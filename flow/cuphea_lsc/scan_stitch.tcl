source [file join [file dirname [info script]] .. common scan_links.tcl]
source [file join [file dirname [info script]] geometry.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

lassign [split $::env(SCAN_ENABLE_PIN) /] enable_inst enable_term
set enable [[[$block findInst $enable_inst] findITerm $enable_term] getNet]
if {$enable eq "NULL"} {
  error "$::env(SCAN_ENABLE_PIN) has no net"
}

# The trunk gives the strip's flops on the core clock four taps, one beside
# each pair of tiles, whose branches share only the trunk. The tap of each
# sink is chosen here by height and kept in a file that the trunk script
# reads, so that the chains know every change of branch before the tree is
# built and a later move across a tap's edge changes nothing.
set ::core_clock [[$block findBTerm clk] getNet]
if {$::core_clock eq "NULL"} {
  error "port clk drives no net"
}

proc strip_tap {inst} {
  set y [ord::dbu_to_microns [lindex [center $inst] 1]]
  expr {min(3, max(0, int(($y - $::south_strip) / (2 * $::tile_pitch))))}
}

proc branch_of {inst clock} {
  if {$clock ne $::core_clock} {
    return [$clock getName]
  }
  return clock_strip[strip_tap $inst]
}

# scan cells and their clock branches
# The first stage of a synchronizer is kept out of the ordering and goes
# straight ahead of its second stage, on its branch, so that it feeds nothing
# but that stage and no chain ends on it.
set cells {}
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set name [$inst getName]
  if {[regsub {\.stage1(\$|\[)} $name {.stage2\1} partner]} {
    if {[$block findInst $partner] eq "NULL"} {
      error "$name has no second stage $partner"
    }
    dict set first_stages $partner $inst
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  lappend cells [list {*}[center $inst] [branch_of $inst $clock] $inst [$clock getName]]
}
set total [expr {[llength $cells] + [dict size $first_stages]}]

# The column is tall and narrow, so the chains take equal slabs of the cells
# from south to north. Inside its slab a chain visits each clock branch in
# turn, and runs north through the western half of the branch and back south
# through the eastern half, in bands of eight rows, so that it ends near where
# it began.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc snake {cells band upward} {
  set keyed {}
  foreach cell $cells {
    lassign $cell x y
    set row [expr {int($y / $band)}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $cell]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc gate {block master name input enable} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm B] connect $enable
  set output [odb::dbNet_create $block ${name}_output]
  [$inst findITerm Y] connect $output
  return $inst
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set cells [lsort -integer -index 1 $cells]
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "chain\tposition\tinstance\tclock\tkind\tbranch"
set taps [dict create]
set lockups 0
set floor [[$block getCoreArea] yMin]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set first [expr {$chain * [llength $cells] / $chains}]
  set last [expr {($chain + 1) * [llength $cells] / $chains - 1}]
  set slab [lrange $cells $first $last]

  set branches {}
  foreach cell $slab {
    dict lappend branches [lindex $cell 2] $cell
  }
  set order {}
  dict for {branch members} $branches {
    set sum 0
    foreach cell $members {
      incr sum [lindex $cell 1]
    }
    lappend order [list [expr {$sum / [llength $members]}] $branch]
  }

  set path {}
  foreach entry [lsort -integer -index 0 $order] {
    set members [lsort -integer -index 0 [dict get $branches [lindex $entry 1]]]
    set middle [expr {[llength $members] / 2}]
    lappend path {*}[snake [lrange $members 0 [expr {$middle - 1}]] $band 1]
    lappend path {*}[snake [lrange $members $middle end] $band 0]
  }

  # scan input, buffered at its pin and gated by the qualified enable
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set in_box [$in_port getBBox]
  # Held, or hold repair on the scan inputs takes the buffer out and leaves
  # the port on the gate, which sign-off's port buffer rule fails.
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$port]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$port\]"]
  set buffered [odb::dbNet_create $block scan_in_buffered_$port]
  [$buffer findITerm Y] connect $buffered
  place_at $buffer [$in_box xMin] $floor
  $buffer setDoNotTouch 1
  set in_gate [gate $block $gate_master scan_in_gate_$port $buffered $enable]
  place_at $in_gate [$in_box xMin] $floor

  # stitch, with a lockup latch at each change of branch and at the end
  set previous_net [[$in_gate findITerm Y] getNet]
  set previous_branch ""
  set position 0
  set length 0
  foreach cell $path {
    lassign $cell x y branch inst clock
    set links [list $inst]
    if {[dict exists $first_stages [$inst getName]]} {
      set links [list [dict get $first_stages [$inst getName]] $inst]
    }
    foreach link $links {
      if {$previous_branch ne "" && $branch ne $previous_branch} {
        set previous_net [add_lockup $block $lockup_master $port $lockups $previous_inst $previous_net]
        puts $file "$chain\t$position\tscan_lockup_${port}_$lockups\t$previous_clock\tlockup\t$previous_branch"
        dict set taps scan_lockup_${port}_$lockups $previous_branch
        incr lockups
      }
      [$link findITerm SI] connect $previous_net
      set qn [[$link findITerm QN] getNet]
      if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block "scan_link_[$link getName]"]
        [$link findITerm QN] connect $qn
      }
      puts $file "$chain\t$position\t[$link getName]\t$clock\tcell\t$branch"
      dict set taps [$link getName] $branch
      incr position
      set previous_net $qn
      set previous_branch $branch
      set previous_clock $clock
      set previous_inst $link
    }
  }

  set end_net [add_lockup $block $lockup_master $port $lockups $previous_inst $previous_net]
  puts $file "$chain\t$position\tscan_lockup_${port}_$lockups\t$previous_clock\tlockup\t$previous_branch"
  dict set taps scan_lockup_${port}_$lockups $previous_branch
  incr lockups

  # scan output, gated by the qualified enable and buffered at its pin
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    prune $old_net
  }
  set out_box [$out_port getBBox]
  set out_gate [gate $block $gate_master scan_out_gate_$port $end_net $enable]
  place_at $out_gate [$out_box xMin] $floor
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
  [$buffer findITerm A] connect [[$out_gate findITerm Y] getNet]
  set out_net [odb::dbNet_create $block scan_out_buffered_$port]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  place_at $buffer [$out_box xMin] $floor
  puts "scan chain $port: $position cells"
}
close $file

puts "scan stitch: $total cells in $chains chains, $lockups lockup latches"

# strip taps of every sink of the core clock but the tiles', for the trunk
set file [open $::env(CLOCK_TAP_FILE) w]
puts $file "instance\ttap"
set counts {0 0 0 0}
set written [dict create]
foreach iterm [$::core_clock getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match u_tile* [$inst getName]] || [dict exists $written [$inst getName]]} {
    continue
  }
  dict set written [$inst getName] 1
  if {[dict exists $taps [$inst getName]]} {
    set tap [string range [dict get $taps [$inst getName]] end end]
  } else {
    set tap [strip_tap $inst]
  }
  puts $file "[$inst getName]\t$tap"
  lset counts $tap [expr {[lindex $counts $tap] + 1}]
}
close $file
puts "scan stitch: core clock sinks on strip taps 0 to 3: $counts"
