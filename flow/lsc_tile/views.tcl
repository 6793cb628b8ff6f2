# The timing model would count the driving cell of the clock port into every
# arc, so the views are written from the stage's constraints without drivers.
set stage $::env(VIEW_STAGE)
set constraints [open $::env(RESULTS_DIR)/$stage.sdc]
set views_sdc [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $views_sdc $line
  }
}
close $constraints
close $views_sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb ${stage}_views.sdc

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views are written with one corner loaded, not $corner"
}
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set folder $::env(VIEW_FOLDER)
file mkdir $folder
write_timing_model -scene $corner $folder/lsc_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/lsc_tile.lef
