#!/usr/bin/env tclsh

set slvt_limit_pct 28.0

if {[info exists env(CELL_AUDIT_ARGS)]} {
  set arguments $env(CELL_AUDIT_ARGS)
} else {
  set arguments $argv
}
if {[llength $arguments] < 2} {
  puts stderr "usage: tclsh scripts/cell_audit.tcl LISTDIR DESIGN \[DESIGN ...\]"
  puts stderr "LISTDIR holds the lists of cell_list.tcl, each DESIGN (Verilog or .odb) is a level"
  exit 2
}
set list_dir [lindex $arguments 0]
set designs [lrange $arguments 1 end]

# LISTS

proc read_names {path} {
  if {![file exists $path]} {
    puts stderr "cell_audit: missing $path (run scripts/cell_list.tcl first)"
    exit 1
  }
  set channel [open $path r]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $names]} {
    puts stderr "cell_audit: $path is empty"
    exit 1
  }
  set result {}
  foreach name $names {
    dict set result $name 1
  }
  return $result
}

set approved [read_names [file join $list_dir approved_cells.txt]]
set withdrawn [read_names [file join $list_dir withdrawn_cells.txt]]
set physical [read_names [file join $list_dir physical_cells.txt]]

# NETLIST READERS

# Leaf instances of a Verilog netlist, flattened from its top module, as a
# dict of master to {count example}
proc verilog_masters {path top_var} {
  upvar $top_var top
  set channel [open $path r]
  set text [read $channel]
  close $channel

  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  regsub -all {\(\*.*?\*\)} $text " " text

  set keywords {input output inout wire reg assign supply0 supply1 tri
                parameter localparam defparam wand wor integer genvar}
  set modules {}
  set current ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set current ""
      set statement [string trim $rest]
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)} $statement -> name]} {
      set current $name
      dict set modules $current {}
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {![regexp {^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> master instance]} {
      continue
    }
    if {$master in $keywords} {
      continue
    }
    dict lappend modules $current [list $master $instance]
  }
  if {![dict size $modules]} {
    error "no module in $path"
  }

  set children {}
  dict for {name instances} $modules {
    foreach entry $instances {
      dict set children [lindex $entry 0] 1
    }
  }
  set tops {}
  foreach name [dict keys $modules] {
    if {![dict exists $children $name]} {
      lappend tops $name
    }
  }
  if {[llength $tops] != 1} {
    error "expected one top module in $path, found: $tops"
  }
  set top [lindex $tops 0]

  set masters {}
  set stack [list [list $top 1 ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] module weight prefix
    set stack [lrange $stack 0 end-1]
    foreach entry [dict get $modules $module] {
      lassign $entry master instance
      set path_name $prefix$instance
      if {[dict exists $modules $master]} {
        lappend stack [list $master $weight $path_name/]
        continue
      }
      if {[dict exists $masters $master]} {
        dict set masters $master [list [expr {[lindex [dict get $masters $master] 0] + $weight}] \
                                       [lindex [dict get $masters $master] 1]]
      } else {
        dict set masters $master [list $weight $path_name]
      }
    }
  }
  return $masters
}

# Instances of an OpenROAD database, same form as above
proc odb_masters {path top_var} {
  upvar $top_var top
  read_db $path
  set block [ord::get_db_block]
  set top [$block getName]
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $master]} {
      dict set masters $master [list [expr {[lindex [dict get $masters $master] 0] + 1}] \
                                     [lindex [dict get $masters $master] 1]]
    } else {
      dict set masters $master [list 1 [$inst getName]]
    }
  }
  return $masters
}

# A database is read in an OpenROAD session of its own
if {[info commands ::ord::get_db] eq ""} {
  foreach design $designs {
    if {[string match *.odb $design]} {
      set env(CELL_AUDIT_ARGS) $arguments
      set status [catch {exec openroad -exit -no_splash -no_init -threads 1 [info script] >@ stdout 2>@ stderr}]
      exit $status
    }
  }
}

# CHECKS

set failed 0
foreach design $designs {
  if {![file exists $design]} {
    puts "cell_audit: $design does not exist"
    set failed 1
    continue
  }
  set top ""
  if {[string match *.odb $design]} {
    set status [catch {odb_masters $design top} masters]
  } else {
    set status [catch {verilog_masters $design top} masters]
  }
  if {$status} {
    puts "cell_audit: cannot read $design: $masters"
    set failed 1
    continue
  }

  set cells 0
  set slvt 0
  set fillers 0
  set macros {}
  set bad {}
  set unknown {}
  dict for {master entry} $masters {
    lassign $entry count example
    if {[dict exists $physical $master]} {
      incr fillers $count
      continue
    }
    if {![string match *_ASAP7_75t_* $master]} {
      dict set macros $master $count
      continue
    }
    incr cells $count
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt $count
    }
    if {[dict exists $withdrawn $master]} {
      dict set bad $master $entry
    } elseif {![dict exists $approved $master]} {
      dict set unknown $master $entry
    }
  }

  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  puts "level $top ($design)"
  puts [format "  cells %d, SLVT %d (%.1f%%, limit %.0f%%), fill and taps %d" \
          $cells $slvt $share $slvt_limit_pct $fillers]
  dict for {master count} $macros {
    puts "  macro $master: $count"
  }

  set level_failed 0
  if {!$cells} {
    puts "  FAIL no standard cells found"
    set level_failed 1
  }
  dict for {master entry} $bad {
    puts "  FAIL withdrawn cell $master: [lindex $entry 0] instances, e.g. [lindex $entry 1]"
    set level_failed 1
  }
  dict for {master entry} $unknown {
    puts "  FAIL cell $master is not on the approved list: [lindex $entry 0] instances, e.g. [lindex $entry 1]"
    set level_failed 1
  }
  if {$share > $slvt_limit_pct} {
    puts [format "  FAIL SLVT share %.1f%% is above %.0f%%" $share $slvt_limit_pct]
    set level_failed 1
  }
  puts "  [expr {$level_failed ? "FAIL" : "PASS"}]"
  set failed [expr {$failed || $level_failed}]
}

puts "cell audit: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
