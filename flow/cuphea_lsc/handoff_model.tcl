set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(HANDOFF_THREADS)

# Drivers stay out of the model's constraints: with one on the clock port,
# every arc of the model would carry its delay.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set model_sdc $::env(HANDOFF_WORK)/${design}_model.sdc
set handle [open $model_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $handle

# one corner a session, so that no arc takes another corner's delays
read_db $::env(HANDOFF_ODB)
foreach library $::env(HANDOFF_LIBS_$corner) {
  read_liberty $library
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_OUTPUT)
puts "handoff timing model of $design, $corner: $::env(HANDOFF_OUTPUT)"
