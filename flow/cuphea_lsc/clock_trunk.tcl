# The core clock enters at the southwest corner and runs up the west strip to
# the middle of the column. From there a binary tree with equal branches at
# each level reaches each pair of tiles, whose node drives both tiles' clock
# pins, and from each pair a branch runs east through the channel to a tap in
# the strip that clocks the strip's flops and tables beside that pair. The
# tree builder is then given only the tap nets.
# A leaf buffer under each tile pin put the latest tile flop 7 ps over the
# block's 600 ps insertion at flat timing, and the pair node drives the two
# pins 16 ps sooner without it.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
# SLVT cells: with LVT ones the trunk reached the tile pins at 312 to 321 ps
# at SS, over the plan's 300 ps, and most of that is cell delay
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_x [expr {$::west_strip / 2}]
set repeater_span 110.0
set ::clock_buffers {}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_buffers $inst
  return $output
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "port clk drives no net"
}

# tile clock pins from south to north
set tile_pins {}
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_tile$index] findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "u_tile$index/clk is not on the core clock net"
  }
  lappend tile_pins $iterm
}

# every other sink stays for the strip taps
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $tile_pins $iterm] < 0} {
    lappend strip_sinks $iterm
  }
}

# node heights: leaves at the tile pins, each node midway between its two
# children, so both branches of a node are equally long
set leaves [lmap iterm $tile_pins { lindex [pin_center $iterm] 1 }]
set pairs {}
foreach {lower upper} $leaves {
  lappend pairs [expr {($lower + $upper) / 2}]
}
set halves {}
foreach {lower upper} $pairs {
  lappend halves [expr {($lower + $upper) / 2}]
}
set root_y [expr {([lindex $halves 0] + [lindex $halves 1]) / 2}]

# trunk, with repeaters no further apart than the span
set segments [expr {int(ceil($root_y / $repeater_span))}]
set net $clock_net
for {set step 1} {$step < $segments} {incr step} {
  set net [add_buffer clock_trunk$step $trunk_master $trunk_x [expr {$root_y * $step / $segments}] $net]
}
set root [add_buffer clock_root $trunk_master $trunk_x $root_y $net]

# halves, pairs, tile leaves and strip taps
set tap_nets {}
foreach half_y $halves half {0 1} {
  set half_net [add_buffer clock_half$half $tree_master $trunk_x $half_y $root]
  foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set pair_y [lindex $pairs $pair]
    set pair_net [add_buffer clock_pair$pair $tree_master $trunk_x $pair_y $half_net]
    foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set iterm [lindex $tile_pins $tile]
      $iterm disconnect
      $iterm connect $pair_net
    }
    # The tap sits in the strip by the channel between the pair's tiles. A
    # buffer beside the pair node drives its wire, which would otherwise share
    # the upper tile's branch and clock that tile 14 ps after the lower one.
    set channel_y [expr {[lindex [tile_origin [expr {2 * $pair + 1}]] 1] - $::channel / 2}]
    set branch_net [add_buffer clock_branch$pair $tree_master $trunk_x $pair_y $pair_net]
    lappend tap_nets [add_buffer clock_strip$pair $tree_master [expr {$::column_east + 2.0}] $channel_y $branch_net]
  }
}

# strip sinks to the taps that the scan stitch chose by height, which the
# chains' lockup latches follow
set taps [dict create]
set handle [open $::env(CLOCK_TAP_FILE)]
foreach line [lrange [split [string trimright [read $handle] \n] \n] 1 end] {
  lassign [split $line \t] name tap
  dict set taps $name $tap
}
close $handle
foreach iterm $strip_sinks {
  set name [[$iterm getInst] getName]
  if {![dict exists $taps $name]} {
    error "$name has no strip tap in $::env(CLOCK_TAP_FILE)"
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets [dict get $taps $name]]
}

foreach inst $::clock_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
puts "clock trunk: [llength $::clock_buffers] buffers, [llength $strip_sinks] strip sinks on [llength $tap_nets] taps"
foreach inst $::clock_buffers {
  lassign [$inst getLocation] x y
  puts [format "  %-16s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set ::clock_tap_nets [lmap net $tap_nets { $net getName }]
