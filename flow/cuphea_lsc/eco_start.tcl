source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set added {}
set touched [dict create]
set statuses [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Bus bits are escaped in the names of the released registers; a name is
# looked up as written and escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# a register's inverted output; every flop of the kit has only QN
proc qn {register} {
  return [pin_net $register QN]
}

# an input port's net after its port buffer
proc port_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# the driving pin behind any buffers
proc source_pin {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# A released net reaches the new logic through a buffer beside its driver,
# so that the new wires and pins add almost nothing to the released paths.
set taps [dict create]
proc tap {net} {
  global db block taps tap_cells
  if {[string match eco_* [$net getName]]} {
    return $net
  }
  if {[dict exists $taps [$net getName]]} {
    return [dict get $taps [$net getName]]
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  # an earlier revision's taps keep their names
  set index [dict size $taps]
  while {[$block findInst eco_tap$index] ne "NULL"} {
    incr index
  }
  set name eco_tap$index
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  touch $net
  touch $output
  lappend tap_cells $buffer
  dict set taps [$net getName] $output
  return $output
}
set tap_cells {}

# A new gate with its inputs; returns its output net. The gate that is put
# in front of a released register's D pin takes the old D net as it is.
proc gate {master name args} {
  global db block added
  if {[$block findInst eco_$name] ne "NULL"} {
    error "eco: a cell eco_$name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] eco_$name]
  foreach {pin net} $args {
    if {![string match {series *} $net]} {
      set net [tap $net]
    }
    set net [lindex $net end]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block eco_${name}_out]
  [$inst findITerm Y] connect $output
  touch $output
  lappend added $inst
  return $output
}

# A new register of the name that synthesis gives it, so that sign-off pairs
# it with the patched RTL. Clock, scan input and scan enable come with its
# place in a chain.
set new_registers {}
proc register {name d} {
  global db block added new_registers
  set name [escaped $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
  [$inst findITerm D] connect $d
  touch $d
  set output [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
  [$inst findITerm QN] connect $output
  touch $output
  lappend added $inst
  lappend new_registers $inst
  return $output
}

# Puts a gate between a register's D pin and the logic that drove it.
proc patch_d {register master name other_pin other} {
  set iterm [[find_inst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set output [gate $master $name A [list series $old] $other_pin $other]
  $iterm connect $output
  return $output
}
