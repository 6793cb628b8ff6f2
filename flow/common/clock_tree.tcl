# every clock gate becomes the gate that the tree is built for
set db [ord::get_db]
set gate [$db findMaster $::env(CTS_GATE_CELL)]
if {$gate eq "NULL"} {
  error "no cell $::env(CTS_GATE_CELL)"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate
    incr swapped
  }
}
puts "clock tree: $swapped clock gates are now $::env(CTS_GATE_CELL)"

# The platform prices clock wires at about 51 ohm/um, and M5, which the tree
# mostly uses, has 19. Left as it is, the tree would be built for wires that
# are far slower than those it gets.
set_wire_rc -clock -layer M5

set_cts_config -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST)
