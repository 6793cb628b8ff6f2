source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# tiles, one column along the west edge, tile 0 in the southwest corner
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile$index]
  if {$tile eq "NULL" || [[$tile getMaster] getName] ne "lsc_tile"} {
    error "no tile instance u_tile$index"
  }
  place_macro -macro_name u_tile$index -location [tile_origin $index] -orientation R0 -exact
}

# tables beside their tiles, their west pin edge facing the tile's east edge
set tables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_128x64"} continue
  if {![regexp {^u_ptab(\d)\.} [$inst getName] -> index]} {
    error "table [$inst getName] belongs to no u_ptab instance"
  }
  set height [ord::dbu_to_microns [$master getHeight]]
  place_macro -macro_name [$inst getName] -location [table_origin $index $height] -orientation R0 -exact
  incr tables
}
if {$tables != 8} {
  error "found $tables tables, expected 8"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source [file join [file dirname [info script]] pins.tcl]
