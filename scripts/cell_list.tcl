#!/usr/bin/env tclsh

proc usage {} {
  puts stderr "usage: tclsh scripts/cell_list.tcl OUTDIR \[LVT|RVT|SLVT ...\] (all three by default)"
  exit 2
}

if {[llength $argv] < 1} {
  usage
}
set out_dir [lindex $argv 0]
set flavours [lrange $argv 1 end]
if {![llength $flavours]} {
  set flavours {LVT RVT SLVT}
}

if {[info exists env(PLATFORM_DIR)]} {
  set platform_dir $env(PLATFORM_DIR)
} elseif {[info exists env(FLOW_HOME)]} {
  set platform_dir [file join $env(FLOW_HOME) platforms asap7]
} else {
  puts stderr "cell_list: neither PLATFORM_DIR nor FLOW_HOME is set"
  exit 2
}

# KIT FILES

proc open_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto -encoding utf-8
  return $channel
}

# Liberty cells of one file, each with a flag for sequential function
proc liberty_cells {path} {
  set cells {}
  set channel [open_text $path]
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set current $name
      dict set cells $current 0
    } elseif {$current ne "" &&
              [regexp {^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell} $line]} {
      dict set cells $current 1
    }
  }
  close $channel
  return $cells
}

# LEF macros of one file with their class
proc lef_macros {path} {
  set macros {}
  set channel [open_text $path]
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set current $name
    } elseif {$current ne "" && [regexp {^\s*CLASS\s+([^;]+);} $line -> class]} {
      dict set macros $current [string trim $class]
    }
  }
  close $channel
  return $macros
}

set tags {LVT L RVT R SLVT SL}
set liberty_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

set library {}
set physical {}
foreach flavour $flavours {
  if {![dict exists $tags $flavour]} {
    usage
  }
  set tag [dict get $tags $flavour]

  # The multi-bit flop views are characterised at one corner only and are
  # not part of the library the flow loads, so they are left out.
  set files [lsort [glob -nocomplain -directory $liberty_dir asap7sc7p5t_*_${flavour}_*_nldm_*.lib*]]
  set files [lsearch -all -inline -not $files *FAKE*]
  if {![llength $files]} {
    puts stderr "cell_list: no Liberty files for $flavour in $liberty_dir"
    exit 1
  }
  foreach path $files {
    dict for {name sequential} [liberty_cells $path] {
      if {![dict exists $library $name] || $sequential} {
        dict set library $name $sequential
      }
    }
  }

  set lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  if {![file exists $lef]} {
    puts stderr "cell_list: missing $lef"
    exit 1
  }
  dict for {name class} [lef_macros $lef] {
    if {![dict exists $library $name] && [string match "CORE*" $class]} {
      dict set physical $name $class
    }
  }
}

# WITHDRAWAL RULES

# Every rule that withdraws a cell, empty when it is approved
proc withdrawal {name sequential} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]*p?[0-9]+)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> base drive suffix tag]} {
    return {}
  }
  set reasons {}
  if {[string first p $drive] >= 0} {
    lappend reasons "fractional drive"
  }
  if {[regexp {^(AOI|OAI)([0-9]+)$} $base -> kind groups] && [regexp {[3-9]} $groups]} {
    lappend reasons "three-input group"
  }
  if {[string match HB* $base]} {
    lappend reasons "delay cell"
  }
  if {$tag eq "SL" && ($sequential || [string match CK* $base])} {
    lappend reasons "SLVT sequential or clock"
  }
  return $reasons
}

set approved {}
set withdrawn {}
set reasons {}
foreach name [lsort [dict keys $library]] {
  set rules [withdrawal $name [dict get $library $name]]
  if {![llength $rules]} {
    lappend approved $name
  } else {
    lappend withdrawn $name
    foreach rule $rules {
      dict lappend reasons $rule $name
    }
  }
}

# Fillers, decaps and taps carry no logic and stay, whatever their drive name
foreach name [lsort [dict keys $physical]] {
  lappend approved $name
}

# Synthesis maps plain flops to DFFHQx4, which has no scan twin
set synthesis_only [lsearch -all -inline -glob [dict keys $library] DFFHQx4_*]
set dont_use [lsort -unique [concat $withdrawn $synthesis_only]]

# OUTPUT

file mkdir $out_dir

proc write_list {path names} {
  set channel [open $path w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

write_list [file join $out_dir approved_cells.txt] $approved
write_list [file join $out_dir withdrawn_cells.txt] $withdrawn
write_list [file join $out_dir dont_use_cells.txt] $dont_use
write_list [file join $out_dir physical_cells.txt] [lsort [dict keys $physical]]

set report [open [file join $out_dir cell_list.rpt] w]
puts $report "flavours: $flavours"
puts $report "liberty cells: [dict size $library]"
puts $report "physical-only cells: [dict size $physical]"
puts $report "approved: [llength $approved]"
puts $report "withdrawn: [llength $withdrawn]"
foreach reason [lsort [dict keys $reasons]] {
  puts $report "  by $reason: [llength [dict get $reasons $reason]]"
}
puts $report "dont-use for synthesis and repair: [llength $dont_use]"
close $report

puts "cell_list: [llength $approved] approved, [llength $withdrawn] withdrawn, [llength $dont_use] dont-use in $out_dir"
