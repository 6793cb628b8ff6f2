# sizes in um
# Macros sit on a grid of 0.432 um across and 2.16 um up, where the sites
# (0.054), rows (0.27) and the M3, M4 and M5 tracks all line up, so that the
# pins of every tile copy and table land on tracks.
set ::site_width 0.054
set ::row_height 0.27
set ::macro_grid_x 0.432
set ::macro_grid_y 2.16

proc snap_up {value grid} {
  format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set handle [open $::env(TILE_LEF)]
set lef [read $handle]
close $handle
if {![regexp {MACRO\s+lsc_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> ::tile_width ::tile_height]} {
  error "no size of lsc_tile in $::env(TILE_LEF)"
}

# strips and channels
set ::west_strip 4.32
set ::south_strip 4.32
set ::least_channel 5.4
set ::north_margin 2.7
set ::east_strip 37.8
set ::table_gap 10.8

set ::tile_pitch [snap_up [expr {$::tile_height + $::least_channel}] $::macro_grid_y]
set ::channel [format %.3f [expr {$::tile_pitch - $::tile_height}]]
set ::column_east [expr {$::west_strip + $::tile_width}]
set ::die_width [snap_up [expr {$::column_east + $::east_strip}] $::site_width]
set ::die_height [snap_up [expr {$::south_strip + 7 * $::tile_pitch + $::tile_height + $::north_margin}] $::row_height]

proc tile_origin {index} {
  list $::west_strip [format %.3f [expr {$::south_strip + $index * $::tile_pitch}]]
}

# table beside the middle of its tile, pins facing west
proc table_origin {index table_height} {
  set x [expr {$::column_east + $::table_gap}]
  set y [expr {$::south_strip + $index * $::tile_pitch + ($::tile_height - $table_height) / 2}]
  list [snap_up $x $::macro_grid_x] [snap_up $y $::macro_grid_y]
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  puts "0 0 $::die_width $::die_height"
}
