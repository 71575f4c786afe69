# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# The last stage of the top's flow. It reads the routed database of the ECO round before it with that
# round's extraction at both corners, and mends what is left over sign-off's slew limit or under zero
# setup slack at the slow corner by swapping cells to the SLVT flavour of the same cell only. ASAP7
# draws the three flavours of a cell with the same outline and pins, so a swap keeps every pin and wire:
# the extraction that the repair judges by stays the routed one, and the stage routes nothing. Each
# swap is checked to have kept its pins, and is taken back if it brings any hold slack at either corner
# under the margin.
#
# Why a stage of its own: a repair that changes a cell's size moves its pins, so its nets are routed
# again, and an ECO round judges those nets by an estimate before the route. At the crowded east end
# of the spine the route then takes a net round the staging SRAMs, and the estimate cannot see that
# (toproute11 eco: input189/A at 358.2 ps behind the resized hold18285, runs/tmu_route.rst). The
# far-end slew of such a wire is set by the wire, so a stronger driver of the same size helps little;
# this stage reports, by pin, what it could not mend, and sign-off judges it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TMU_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# Sign-off's limits, from the constraints: slew 320 ps at the slow corner, setup slack 0. Setup aims at
# a small margin; hold keeps the routed ECO's own margin.
# Slacks are read in seconds.
set setup_target 5e-12
set hold_floor 5e-12
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc vt_twin {master} {
  if {![regsub {_75t_(L|R)$} $master _75t_SL twin]} {
    return ""
  }
  if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

# Registers, latches, clock gates and the cells of the clock network keep their masters.
proc vt_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)} $master] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[vt_twin $master] ne ""}]
}

proc vt_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set box [$term getBBox]
    lappend pins [list [[$term getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $pins]
}

proc worst_hold {} {
  return [expr {min([sta::worst_slack_scene $::slow min], [sta::worst_slack_scene $::fast min])}]
}

set swapped {}
# Swaps one cell; takes it back if hold at either corner falls under the floor (or under its own value
# before the swap, where that was already lower) or the pins moved. Returns 1 if the swap stands.
proc vt_swap {inst} {
  set name [$inst getName]
  if {[dict exists $::swapped $name] || ![vt_candidate $inst]} {
    return 0
  }
  set old [$inst getMaster]
  set twin [vt_twin [$old getName]]
  set hold_before [worst_hold]
  set pins_before [vt_pins $inst]
  $inst swapMaster [$::db findMaster $twin]
  if {[vt_pins $inst] ne $pins_before} {
    utl::error FLW 992 "Vt ECO: $name moved its pins from [$old getName] to $twin"
  }
  set hold_after [worst_hold]
  if {$hold_after < min($::hold_floor, $hold_before)} {
    $inst swapMaster $old
    utl::info FLW 993 [format "Vt ECO: %s to %s taken back, hold %.1f ps" $name $twin [expr {1e12 * $hold_after}]]
    return 0
  }
  dict set ::swapped $name [list [$old getName] $twin]
  return 1
}

proc slew_violators {} {
  set pins {}
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes slow
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc report_state {label} {
  set slews [slew_violators]
  utl::info FLW 994 [format "Vt ECO, %s: setup slow %.1f ps, hold slow %.1f ps, hold fast %.1f ps, %d pins over the slew limit%s" \
    $label [expr {1e12 * [sta::worst_slack_scene $::slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $::slow min]}] \
    [expr {1e12 * [sta::worst_slack_scene $::fast min]}] [llength $slews] \
    [expr {[llength $slews] ? ": [lrange $slews 0 9]" : ""}]]
  return $slews
}

set slews [report_state before]

# SLEW
# The driver of each pin over the limit; then, for a pin still over, the drivers of that driver's inputs.
proc net_drivers {pin} {
  set drivers {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  return $drivers
}
foreach pass {driver upstream} {
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [net_drivers $pin] {
      if {$pass eq "driver"} {
        vt_swap [sta::sta_to_db_inst [$driver instance]]
        continue
      }
      foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
        foreach upstream [net_drivers $input] {
          vt_swap [sta::sta_to_db_inst [$upstream instance]]
        }
      }
    }
  }
}

# SETUP
# The cells of the worst path at the slow corner, from its endpoint back, until the endpoint meets the
# target; then the next worst endpoint, up to 50 endpoints.
proc endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] : 1.0}]
}
set endpoints_done {}
for {set round 0} {$round < 50} {incr round} {
  if {[sta::worst_slack_scene $slow max] >= $setup_target} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set endpoint [$path_end pin]
  set endpoint_name [get_full_name $endpoint]
  if {[lsearch -exact $endpoints_done $endpoint_name] >= 0} {
    utl::warn FLW 995 [format "Vt ECO: %s still at %.1f ps with no cell left to swap" $endpoint_name \
      [expr {1e12 * [$path_end slack]}]]
    break
  }
  lappend endpoints_done $endpoint_name
  set instances {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" && [$pin instance] ne [sta::top_instance]} {
      set instances [linsert $instances 0 [$pin instance]]
    }
  }
  foreach instance $instances {
    if {[endpoint_slack $endpoint] >= $setup_target} {
      break
    }
    vt_swap [sta::sta_to_db_inst $instance]
  }
}

set slews [report_state after]
foreach {name masters} $swapped {
  utl::info FLW 996 "Vt ECO: $name from [lindex $masters 0] to [lindex $masters 1]"
}
utl::info FLW 997 "Vt ECO: [dict size $swapped] cells swapped in [expr {[clock seconds] - $start}] s, no wire changed"
if {[llength $slews]} {
  utl::warn FLW 998 "Vt ECO: [llength $slews] pins still over the slew limit: $slews"
}
if {[sta::worst_slack_scene $slow max] < 0} {
  utl::warn FLW 999 "Vt ECO: setup at the slow corner still [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
