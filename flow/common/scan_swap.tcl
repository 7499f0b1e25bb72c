# ============================================================================
# scan_swap.tcl: replace every flop by its muxed scan twin
# ============================================================================
# scan_replace fails on ASAP7, so each DFFHQNxN is rebuilt here as SDFHxN of
# the same threshold flavour, keeping its name and its nets. SI stays open
# until scan_stitch.tcl orders the chains after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavour"]
  } elseif {![$master isBlock] && [$master isSequential] && ![regexp {^(SDFH|ICG)} $master_name]} {
    utl::error FLW 902 "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Rebuild each flop as a scan flop
foreach entry $flops {
  lassign $entry flop scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan_swap: $scan_master_name is not in the loaded libraries"
  }

  set name [$flop getName]
  set connections {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
}

utl::info FLW 904 "scan_swap: [llength $flops] flops replaced by SDFH scan flops"
