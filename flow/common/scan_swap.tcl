set db [ord::get_db]
set block [ord::get_db_block]

# A level whose scan enable is qualified inside it names the pin that carries
# the qualified enable, as INSTANCE/PIN.
if {[info exists ::env(SCAN_ENABLE_PIN)]} {
  lassign [split $::env(SCAN_ENABLE_PIN) /] enable_inst enable_term
  set scan_enable [[[$block findInst $enable_inst] findITerm $enable_term] getNet]
} else {
  set scan_enable [[$block findBTerm scan_en] getNet]
}
if {$scan_enable eq "NULL"} {
  error "the scan enable has no net"
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# scan_replace crashes on this platform, so each DFFHQN is rebuilt here as the
# SDFH of the same drive and threshold, under the same name. SI stays open
# until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[llength $excluded] && [string match $excluded [$inst getName]]} {
    incr kept
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $kept instances left out"
