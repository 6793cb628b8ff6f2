set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
file mkdir $results
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, macros' last since the first library sets the units
read_liberty {*}$::env(SYNTH_LIBS)
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which the
# scan swap after the floorplan replaces by SDFH. The clock gates stay usable
# for the ones that the RTL instantiates.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
  SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}

# sources from the file list, one path or +incdir+ a line
set file_list $::env(SYNTH_FILE_LIST)
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[string match "+incdir+*" $line]} {
    foreach dir [lrange [split $line +] 2 end] {
      if {$dir ne ""} {
        lappend includes $dir
      }
    }
    continue
  }
  if {[file pathtype $line] eq "relative" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
close $handle

set read_options [list -top $top]
foreach dir $includes {
  lappend read_options -include $dir
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options {*}$sources

set_reset_inputs $::env(SYNTH_RESET)
set_tie_cells -per_port

# registers stay as written, holding the source's value, so that the
# equivalence and sign-off checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

write_netlist $results/$top.v
write_register_record $results/registers.tsv
report_results > $results/results.rpt
report_cell_usage > $results/cells.rpt
report_estimate -path_count 4 > $results/estimate.rpt
report_checks -path_count 20 > $results/paths.rpt
report_self_check > $results/self_check.rpt
