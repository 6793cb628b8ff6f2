set block [ord::get_db_block]
set ::clock_pad_cell BUFx2_ASAP7_75t_L
set tile_insertion 184.0

# arrivals for the balance are nominal, slow corner
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers go in ahead of the loads while each brings their registers' mean
# arrival nearer to the target, and stay untouched by repair.
proc pad_to {label loads registers target} {
  # the trunk's own buffers are held, and must let the new ones in
  set held [get_cells -quiet -of_objects $loads -filter "name =~ clock_*"]
  if {[llength $held]} {
    unset_dont_touch $held
  }
  set added 0
  set arrival [mean_arrival $registers]
  while {$arrival < $target} {
    if {$added == 60} {
      error "$label: 60 buffers still leave [format %.1f $arrival] ps, target $target ps"
    }
    set buffer [insert_buffer -buffer_cell $::clock_pad_cell -load_pins $loads -buffer_name ${label}_pad]
    estimate_parasitics -placement
    set later [mean_arrival $registers]
    if {abs($later - $target) > abs($arrival - $target)} {
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    set arrival $later
    incr added
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  puts [format "clock tree: %s %d buffers ahead, registers at %.1f ps, target %.1f ps" $label $added \
    [mean_arrival $registers] $target]
}

# tables onto the register tree
# Each table gets a buffer of its own, so that its two clock pins do not load
# the leaf of the flops beside it. The buffer is fed from the net above that
# leaf whose arrival at the table comes nearest to those flops' own.
set tables [dict create]
foreach iterm $::clock_table_pins {
  dict lappend tables [[$iterm getInst] getName] $iterm
}
dict for {table iterms} $tables {
  regexp {^(u_ptab\d)\.} $table -> owner
  lassign [pin_center [lindex $iterms 0]] x y
  set flops [get_pins -quiet "${owner}.*/CLK"]
  set best ""
  set best_distance 1e18
  foreach pin $flops {
    set other [$block findITerm [get_full_name $pin]]
    lassign [pin_center $other] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$other getNet]
    }
  }
  if {$best eq ""} {
    error "no clocked flop of $owner for $table"
  }
  set flop_arrival [mean_arrival [lmap iterm [$best getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
  }]]

  # nets above the leaf, up to the tap
  set ancestors {}
  set net $best
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_strip* [[$driver getInst] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend ancestors $net
  }
  foreach iterm $iterms {
    $iterm connect [lindex $ancestors 0]
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name clock_table \
    -load_pins [lmap iterm $iterms { get_pins $table/[[$iterm getMTerm] getName] }] -location [list $x $y]]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set table_pins [get_pins $table/*clk]
  set chosen ""
  set chosen_gap 1e18
  foreach net $ancestors {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([mean_arrival $table_pins] - $flop_arrival)}]
    if {$gap < $chosen_gap} {
      set chosen_gap $gap
      set chosen $net
    }
  }
  $input disconnect
  $input connect $chosen
  set_dont_touch $buffer
  estimate_parasitics -placement
  puts [format "clock tree: %s on its own buffer from %s, %.1f ps from its flops" $table [$chosen getName] $chosen_gap]
}

# strip taps to one arrival
# The four taps' trees come out of different depth. Each is delayed to the
# latest of them, and to no less than the tile insertion after the tile
# pins, which the placement assumed.
set tile_mean [mean_arrival [get_pins u_tile*/clk]]
set taps [dict create]
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  if {[regexp {clock_strip(\d)} [get_full_name [get_nets -of_objects $pin]] -> tap]} {
    dict lappend taps $tap $pin
  }
}
set target [expr {$tile_mean + $tile_insertion}]
dict for {tap pins} $taps {
  set target [expr {max($target, [mean_arrival $pins])}]
}
puts [format "clock tree: tile pins at %.1f ps, strip target %.1f ps" $tile_mean $target]
dict for {tap pins} $taps {
  pad_to clock_strip$tap [get_pins clock_strip$tap/A] $pins $target
}

# Where the strip comes out later than that, the tile pins are delayed
# instead. The global routes add about 20 ps more to the trunk's long wires
# than to the strip's trees, which this estimate leaves out, so the pins aim
# that much early.
set trunk_routing 20.0
for {set tile 0} {$tile < 8} {incr tile} {
  pad_to clock_tile$tile [get_pins u_tile$tile/clk] [get_pins u_tile$tile/clk] \
    [expr {$target - $tile_insertion - $trunk_routing}]
}

# fabric clock in phase with the strip
# In shift the tester drives hclk with clk, and the two scan clocks are timed
# together, so the fabric registers are clocked with the strip's.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_loads {}
foreach iterm [$hclk_net getITerms] {
  lappend hclk_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
pad_to clock_fabric $hclk_loads [all_registers -clock_pins -rise_clock fabric_clk -edge_triggered] $target

# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
