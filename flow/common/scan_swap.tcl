set block [ord::get_db_block]
set db [ord::get_db]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan swap: no net scan_en"
}

# TIE FOR SI
# SI is tied low until the chains are stitched after placement. The
# floorplan's tie repair then gives each SI a tie cell of its own, which the
# stitching removes again.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm $tie_pin] connect $tie_net

# SWAP
# OpenROAD's scan_replace fails on this kit, so each DFFHQN is replaced here
# by the SDFH of the same drive and flavour. SDFH has only QN, as DFFHQN has,
# so the logic keeps its polarity. SCAN_EXCLUDE holds glob patterns of
# instances that stay plain flops (the reset synchroniser at the top).
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no SDFH twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

# Any other flop or latch has no scan twin and would break a chain
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] &&
      [lsearch -exact $kept [$inst getName]] < 0} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 903 "scan swap: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# CHAIN PLAN
set chains $::env(SCAN_CHAINS)
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$swapped / $chains + ($chain < $swapped % $chains)}]
}
set plan [open $::env(RESULTS_DIR)/scan_plan.txt w]
puts $plan "scan_flops $swapped"
puts $plan "excluded [llength $kept] $kept"
puts $plan "chains $chains"
puts $plan "chain_lengths $lengths"
close $plan
utl::info FLW 904 "scan swap: $swapped flops to SDFH, [llength $kept] excluded, chains of $lengths"
