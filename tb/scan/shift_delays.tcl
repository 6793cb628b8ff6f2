foreach library $::env(SCAN_LIBS) {
  read_liberty $library
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_DESIGN)

# The flow's constraints leave scan_en free, so no arc is cut by a constant
# and every delay reaches the file.
read_sdc $::env(SCAN_SDC)
read_spef $::env(SCAN_SPEF)
set_propagated_clock [all_clocks]

write_sdf -divider . $::env(SCAN_SDF)
