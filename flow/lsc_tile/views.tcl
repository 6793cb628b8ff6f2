# The timing model would count the driving cell of the clock port into every
# arc, so the views are written from the placed constraints without drivers.
set constraints [open $::env(RESULTS_DIR)/3_place.sdc]
set views_sdc [open $::env(RESULTS_DIR)/3_place_views.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $views_sdc $line
  }
}
close $constraints
close $views_sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNERS)
set folder $::env(VIEW_FOLDER)
file mkdir $folder
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $folder/lsc_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/lsc_tile.lef
