set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "site $::env(PLACE_SITE) not found"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell area, with every flop counted at the size of the scan twin that the
# swap after this step puts in its place
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core at the target utilization, wider than tall, in whole rows and sites
set core_area [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(TILE_ASPECT))}]
set columns [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$columns * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

set margin $::env(TILE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# the flow takes the outline from these two settings once this script is done
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: %.1f um2 of cells (%d flops as scan flops), core %.3f x %.3f um, %d rows, utilization %.1f%%, aspect %.2f" \
  $cell_area $flops $core_width $core_height $rows \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
