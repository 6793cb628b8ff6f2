proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A lockup latch, open while the clock of the cell before it is low, so the
# next branch can be clocked late by up to half a period.
proc add_lockup {block master chain number upstream data} {
  set name scan_lockup_${chain}_$number
  set latch [odb::dbInst_create $block $master $name]
  lassign [$upstream getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$upstream findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  # A net may not share its name with an instance in the written netlist.
  set output [odb::dbNet_create $block ${name}_output]
  [$latch findITerm Q] connect $output
  return $output
}

# Removes the cells that drove a net that nothing reads any more, such as the
# tie cell and buffers that held a scan output low.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
}
