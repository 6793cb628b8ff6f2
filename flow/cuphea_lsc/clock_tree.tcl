# The placement's model of the tile pins ends here: the tree is real now.
unset_clock_latency [get_pins u_tile*/clk]
unset_clock_transition [all_clocks]

source [file join [file dirname [info script]] clock_trunk.tcl]
set block [ord::get_db_block]

# tables off the taps
# The tree builder would give the tables a macro tree of their own, clocked
# well ahead of the flops beside them. Their clock pins leave the taps here
# and join a leaf of the register tree once it stands.
set ::clock_table_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    $iterm disconnect
    lappend ::clock_table_pins $iterm
  }
}
puts "clock tree: [llength $::clock_table_pins] table clock pins held back"

# The platform prices clock wires at about 51 ohm/um, and M5, which the tree
# mostly uses, has 19.
set_wire_rc -clock -layer M5

# Below the trunk only the tap nets get a tree. The fabric and test clocks
# get theirs from their ports.
set clock_nets [concat $::clock_tap_nets [lmap port {hclk tck} { [[$block findBTerm $port] getNet] getName }]]
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
