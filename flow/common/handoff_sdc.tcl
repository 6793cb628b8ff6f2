set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)

# The port budgets count from the register nearest the mean clock arrival,
# which needs the routed tree with its parasitics. The register is chosen
# over both corners that carry limits.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output

# The driving cells name the slow library, which a session at another corner
# lacks, so the cell is left to be found in whichever library is loaded.
set handle [open $output]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "handoff constraints of $design, $mode: $output ($count driving cells)"
