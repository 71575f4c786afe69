set results $::env(PIPE_RESULTS)
set database [expr {[info exists ::env(PIPE_GATE_DB)] ? $::env(PIPE_GATE_DB) : "$results/3_3_place_gp.odb"}]
set sdc [expr {[info exists ::env(PIPE_GATE_SDC)] ? $::env(PIPE_GATE_SDC) : "constraints/tmu_pipe.sdc"}]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL $message"
}

# DESIGN AND LIBRARIES
suppress_message STA 1212
foreach lib $::env(PIPE_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS
# The committed SDC is read again here: the copy that the flow carries was
# written back by the timer, which drops whatever matched nothing.
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "SDC: $line"
  }
}

# UNCONSTRAINED AND UNCLOCKED
tee -variable setup_log -quiet {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY NETS
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# LEGALITY AND GRID CONNECTIVITY
# The standard cells are not legal yet at this stage. They are removed from
# this session's copy, so that the legaliser's check and the grid check see
# the macros, taps and supply straps alone.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {tee -variable placement_log -quiet {check_placement -verbose}} message]} {
  puts $placement_log
  fail "check_placement: $message"
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "supply net $net_name is missing"
  } elseif {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "pipe gate: FAIL ([llength $failures] findings)"
  exit 1
}
puts "pipe gate: PASS"
exit 0
