set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LAYOUT_LEVEL tmu]
if {$level ni {tmu tmu_pipe}} {
  puts "FAIL LAYOUT_LEVEL is tmu or tmu_pipe, not $level"
  exit 1
}
set database [setting LAYOUT_DB build/$level/results/asap7/$level/base/6_final.odb]
set spef [setting LAYOUT_SPEF build/signoff/$level/parasitics]
set sdc [setting LAYOUT_SDC [dict get {tmu constraints/tmu_func.sdc tmu_pipe constraints/tmu_pipe_func.sdc} $level]]
set pipe_views [setting LAYOUT_PIPE_VIEWS build/tmu_pipe/results/asap7/tmu_pipe/eco]
set corners [setting LAYOUT_CORNERS "SS TT FF"]
set out [file normalize [setting LAYOUT_OUT build/layout_report/$level]]
file mkdir $out

# BARS
set slvt_limit_pct 28.0
set hold_limit_pct 10.0
set channel_limit_um 12.0
set expected_macros [dict get {
  tmu {tmu_pipe 4 fakeram7_64x256 2}
  tmu_pipe {fakeram7_128x64 4 fakeram7_64x28 4}
} $level]

# Hold buffers are any delay cell and the instances whose names match the glob patterns below, one
# for each step of the flow that inserts hold buffers: repair_timing -hold names them hold<N> at both
# levels, and the top's routed ECO (flow/tmu/eco.tcl, in every round and in the variants built on it)
# names those it puts in front of the hold endpoints that the repair left hold_mend_<N>. A step that
# inserts hold buffers under another name adds its pattern here. LAYOUT_HOLD_NAMES replaces the list,
# for a probe; the report names the list it used and counts each pattern alone.
set hold_names [setting LAYOUT_HOLD_NAMES {hold[0-9]* hold_mend_*}]
set delay_cells {HB[0-9]*}

set rows {}
set failed 0

proc figure {name value {bar ""} {verdict ""}} {
  lappend ::rows [list $name $value $bar $verdict]
  if {$verdict eq "FAIL"} {
    set ::failed 1
  }
}

proc missing {what} {
  figure $what missing "" FAIL
}

proc spef_of {corner} {
  if {[file isdirectory $::spef]} {
    return [file join $::spef $corner.spef]
  }
  return $::spef
}

proc report {} {
  set channel [open [file join $::out report.txt] w]
  foreach destination [list stdout $channel] {
    puts $destination "layout report of $::level from $::database"
    foreach row $::rows {
      puts $destination [format "%-62s %14s %-10s %s" {*}$row]
    }
    puts $destination "layout report $::level: [expr {$::failed ? "FAIL" : "PASS"}]"
  }
  close $channel
  exit $::failed
}

proc read_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_msg 1212
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
  }
  foreach sram {fakeram7_128x64 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $lib_dir/$sram.lib
  }
  if {$::level eq "tmu"} {
    set view [file join $::pipe_views tmu_pipe_[dict get {SS slow TT typ FF fast} $corner].lib]
    if {![file isfile $view]} {
      return "missing $view"
    }
    read_liberty $view
  }
  return ""
}

# CLOCK SESSION
# Each corner is timed in an openroad session of its own. It prints its figures for the main session.
if {[info exists ::env(LAYOUT_CORNER)]} {
  set corner $::env(LAYOUT_CORNER)
  foreach path [list $database [spef_of $corner] $sdc] {
    if {![file isfile $path]} {
      puts "MISSING $path"
      exit 1
    }
  }
  set problem [read_libraries $corner]
  if {$problem ne ""} {
    puts "MISSING [lindex $problem 1]"
    exit 1
  }
  read_db $database

  set channel [open [spef_of $corner] r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef [spef_of $corner]
  sta::set_path_divider /

  # Drivers without parasitics, where the net has a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set listing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found*" $name]} {
      set listing 1
      continue
    }
    if {$name eq "" || !$listing} continue
    set others 0
    set driver [get_ports -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set driver [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $driver]
      set others -1
    }
    if {$net ne ""} {
      incr others [llength [get_pins -quiet -of_objects $net]]
    }
    if {$driver eq "" || $others > 0} {
      incr unannotated
    }
  }
  if {!$listing || $unannotated} {
    puts "UNANNOTATED $unannotated"
  }

  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  worst_slack -max

  # Sinks by kind
  set sinks {registers {}}
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $blocks} {
      dict lappend sinks registers $pin
    }
  }
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master ni $blocks} continue
    set kind [expr {$master eq "tmu_pipe" ? "partitions" : "srams_$master"}]
    set pin ""
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate lib_pin_name] eq "clk"} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      puts "MISSING clock pin of [get_full_name $cell]"
      exit 1
    }
    dict lappend sinks $kind $pin
  }

  # The late arrival of the rising clock edge, with the derates of the SDC.
  proc arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
    return $latest
  }

  dict for {kind pins} $sinks {
    if {![llength $pins]} continue
    set times {}
    set unclocked 0
    foreach pin $pins {
      set time [arrival $pin]
      if {$time eq "" || $time > 1e-6} {
        incr unclocked
        continue
      }
      lappend times [expr {$time * 1e12}]
    }
    if {![llength $times]} {
      puts "UNCLOCKED $kind [llength $pins]"
      continue
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "CLOCK %s %d %d %.1f %.1f %.1f" $kind [llength $times] $unclocked \
            [lindex $times 0] $mean [lindex $times end]]
  }
  exit 0
}

# CELLS
if {![file isfile $database]} {
  missing "database $database"
  report
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set cell_area 0.0
set slvt 0
set slvt_area 0.0
set hold 0
set hold_area 0.0
set tap_area 0.0
set physical_area 0.0
set hold_masters {}
set hold_rules [dict create "delay cells $delay_cells" 0]
foreach pattern $hold_names {
  dict set hold_rules "named $pattern" 0
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
  set rule ""
  if {[string match $delay_cells [$master getName]]} {
    set rule "delay cells $delay_cells"
  } else {
    foreach pattern $hold_names {
      if {[string match $pattern [$inst getName]]} {
        set rule "named $pattern"
        break
      }
    }
  }
  if {$rule ne ""} {
    dict incr hold_rules $rule
    incr hold
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

if {!$cells} {
  missing "standard cells"
  report
}
figure "cells (logic, no taps or fill)" $cells
figure "cell area (um2)" [format %.1f $cell_area]
figure "tap area (um2)" [format %.1f $tap_area]
figure "fill and decap area (um2)" [format %.1f $physical_area]
set share [expr {100.0 * $slvt / $cells}]
figure "SLVT share of cells (%)" [format %.2f $share] "<= $slvt_limit_pct" [expr {$share <= $slvt_limit_pct ? "PASS" : "FAIL"}]
figure "SLVT share of cell area (%)" [format %.2f [expr {100.0 * $slvt_area / $cell_area}]]
set share [expr {100.0 * $hold_area / $cell_area}]
figure "hold buffers" $hold
figure "hold buffer share of cell area (%)" [format %.2f $share] "< $hold_limit_pct" [expr {$share < $hold_limit_pct ? "PASS" : "FAIL"}]
dict for {rule count} $hold_rules {
  figure "  hold buffers, $rule" $count
}
dict for {name count} $hold_masters {
  figure "  hold buffers $name" $count
}

# UTILISATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
figure "core area (um2)" [format %.1f $core_area]
figure "macro area (um2)" [format %.1f $macro_area]
figure "utilisation outside macros, cells and taps (%)" \
  [format %.2f [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]

# MACROS
set found {}
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
dict for {name count} $expected_macros {
  set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
  figure "macros $name" $have "= $count" [expr {$have == $count ? "PASS" : "FAIL"}]
}

# CHANNELS
# A channel is the gap between two macros that face each other with no third macro between them. At
# the top, the gap between side-by-side partitions is a plain channel and has a bar. The gap between
# the north and south pairs is the spine.
proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

set channels 0
foreach first $macros {
  lassign [box_of $first] ax0 ay0 ax1 ay1
  foreach second $macros {
    lassign [box_of $second] bx0 by0 bx1 by1
    foreach axis {x y} {
      if {$axis eq "x"} {
        set gap [expr {$bx0 - $ax1}]
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        set from $ax1
        set to $bx0
      } else {
        set gap [expr {$by0 - $ay1}]
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        set from $ay1
        set to $by0
      }
      if {$gap < 0 || $high - $low <= 0} continue
      set blocked 0
      foreach other $macros {
        if {$other eq $first || $other eq $second} continue
        lassign [box_of $other] cx0 cy0 cx1 cy1
        if {$axis eq "x"} {
          set along [expr {min($cy1, $high) - max($cy0, $low)}]
          set across [expr {min($cx1, $to) - max($cx0, $from)}]
        } else {
          set along [expr {min($cx1, $high) - max($cx0, $low)}]
          set across [expr {min($cy1, $to) - max($cy0, $from)}]
        }
        if {$along > 0 && $across > 0} {
          set blocked 1
        }
      }
      if {$blocked} continue
      incr channels
      set name [string map {\\ ""} [format "channel %s %s %s" [$first getName] [expr {$axis eq "x" ? "|" : "/"}] [$second getName]]]
      set value [format "%.2f" $gap]
      set pair [expr {[[$first getMaster] getName] eq "tmu_pipe" && [[$second getMaster] getName] eq "tmu_pipe"}]
      if {$pair && $axis eq "x"} {
        figure "$name (um)" $value "<= $channel_limit_um" [expr {$gap <= $channel_limit_um ? "PASS" : "FAIL"}]
      } elseif {$pair} {
        figure "spine [$first getName] / [$second getName] (um)" $value
      } else {
        figure "$name (um)" $value
      }
    }
  }
}
if {[llength $macros] > 1 && !$channels} {
  missing "channels between macros"
}

# CLOCK
# Arrivals are the late ones of the rising edge from the clock port, with propagated clocks.
foreach corner $corners {
  set log [file join $out clock_$corner.log]
  set ::env(LAYOUT_CORNER) $corner
  set status [catch {exec timeout 3600 openroad -no_init -no_splash -threads 1 -exit [info script] >& $log}]
  unset ::env(LAYOUT_CORNER)
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set seen {}
  foreach line [split $text "\n"] {
    switch -- [lindex $line 0] {
      CLOCK {
        lassign $line - kind count unclocked earliest mean latest
        dict set seen $kind $mean
        figure "clock $corner $kind: sinks" $count
        if {$unclocked} {
          figure "clock $corner $kind: sinks without a clock" $unclocked "= 0" FAIL
        }
        figure "clock $corner $kind: insertion min/mean/max (ps)" "$earliest/$mean/$latest"
        figure "clock $corner $kind: skew, max less min (ps)" [format %.1f [expr {$latest - $earliest}]]
      }
      MISSING {
        missing "clock $corner: [lrange $line 1 end]"
      }
      UNANNOTATED {
        figure "clock $corner: loaded drivers without parasitics" [lindex $line 1] "= 0" FAIL
      }
      UNCLOCKED {
        figure "clock $corner [lindex $line 1]: no sink has a clock" [lindex $line 2] "" FAIL
      }
    }
  }
  set kinds {registers}
  foreach master [dict keys $expected_macros] {
    lappend kinds [expr {$master eq "tmu_pipe" ? "partitions" : "srams_$master"}]
  }
  foreach kind $kinds {
    if {![dict exists $seen $kind]} {
      missing "clock $corner $kind (see $log)"
    } elseif {$kind ne "registers" && [dict exists $seen registers]} {
      figure "clock $corner $kind: mean less the registers' (ps)" \
        [format %.1f [expr {[dict get $seen $kind] - [dict get $seen registers]}]]
    }
  }
  if {$status && ![string match *MISSING* $text]} {
    missing "clock $corner: the session failed (see $log)"
  }
}

report
