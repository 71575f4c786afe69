# CLOCK BALANCE
# A partition's flops see the clock at its clk pin plus its own insertion delay, which its timing
# views give as the clock tree path of tmu_pipe/clk. The report compares that sum with the top's
# flops at each corner (rising edge, late arrival).
proc rise_arrivals {pin} {
  set found {}
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} {
      dict set found $scene [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

proc view_insertion {corner} {
  set text [read [set channel [open $::env(PIPE_VIEWS)/tmu_pipe_$corner.lib]]]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> rise]} {
    utl::error FLW 945 "no clock tree path for tmu_pipe/clk in the $corner view"
  }
  return $rise
}

# Registers on port paths, by the ports' edge: shader ports west, L1 ports east, pass-through north
# and south, and the scan ports.
proc port_group {port} {
  switch -glob -- $port {
    req_* - res_* {return shader}
    l1_* - fill_* {return l1}
    pt_* {return pass_through}
    scan_* {return scan}
  }
  return other
}

# A register is on a port path when the port reaches it, or it reaches the port, through logic
# alone. Clock gates, SRAMs and partitions end a walk without counting.
proc register_cell {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

proc walk_ports {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {$forward != [$term isInputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[register_cell $master]} {
        lappend found "[$inst getName]/CLK"
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getSigType] in {POWER GROUND} || $forward == [$next isInputSignal]} {
          continue
        }
        lappend nets [$next getNet]
      }
    }
  }
  return $found
}

proc port_register_groups {} {
  set groups {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk rst_n scan_en} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [walk_ports $bterm] {
      dict lappend groups [port_group $name] $pin
    }
  }
  if {![dict size $groups]} {
    utl::error FLW 951 "no registers on port paths"
  }
  return [dict map {group pins} $groups {lsort -unique $pins}]
}

sta::worst_slack_cmd max
set flops {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match {*tmu_pipe*} [[[$pin instance] cell] name]] && ![string match {fakeram*} [[[$pin instance] cell] name]]} {
    lappend flops [get_full_name $pin]
  }
}

set port_groups [port_register_groups]
set report [open $::env(REPORTS_DIR)/[expr {[info exists ::clock_report_name] ? $::clock_report_name : "4_clock_balance.rpt"}] w]
foreach name [sta::scenes] {
  set corner $name
  set times {}
  foreach pin $flops {
    set arrivals [rise_arrivals $pin]
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%s: top flops %d, arrival min %.1f mean %.1f max %.1f ps" $name [llength $times] \
    [lindex $times 0] $mean [lindex $times end]]
  dict for {group pins} $port_groups {
    set offsets {}
    foreach pin $pins {
      set arrivals [rise_arrivals $pin]
      if {[dict exists $arrivals $name]} {
        lappend offsets [expr {[dict get $arrivals $name] - $mean}]
      }
    }
    set offsets [lsort -real $offsets]
    puts $report [format "  %s port registers %d, from the flops' mean: min %+.1f mean %+.1f max %+.1f ps" $group \
      [llength $offsets] [lindex $offsets 0] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [lindex $offsets end]]
  }
  set insertion [view_insertion $corner]
  foreach inst [get_cells -filter "ref_name == tmu_pipe"] {
    set arrival [dict get [rise_arrivals [get_full_name $inst]/clk] $name]
    puts $report [format "  %s/clk %.1f ps + insertion %.1f ps = %.1f ps, %+.1f ps from the flops' mean" \
      [get_full_name $inst] $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
  }
  foreach inst [get_cells -filter "ref_name == fakeram7_64x256"] {
    set arrivals [rise_arrivals [get_full_name $inst]/clk]
    if {![dict exists $arrivals $name]} {
      puts $report "  [get_full_name $inst]/clk is not clocked"
      continue
    }
    set arrival [dict get $arrivals $name]
    puts $report [format "  %s/clk %.1f ps, %+.1f ps from the flops' mean" [get_full_name $inst] $arrival \
      [expr {$arrival - $mean}]]
  }
}
close $report
