# tile clock pins before the tree
# The tile's views carry the tile's own clock tree in their arcs, and with an
# ideal clock the timer takes the latency at a macro's clock pin as that of
# the registers inside it, less the view's clock tree path: the min table
# where the pin captures a setup check or launches a hold check, the max
# table otherwise. These latencies leave each tile pin 184 ps, the tile's
# mean insertion at the slow corner, ahead of the top's registers in every
# check, as the tree will. After the tree the clocks are propagated and these
# lines are left out.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_transition 20 [get_clocks $core_clock]
  set_clock_latency -min -27.1 [get_pins u_tile*/clk]
  set_clock_latency -max 2.4 [get_pins u_tile*/clk]
}
