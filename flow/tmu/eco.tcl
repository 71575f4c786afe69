source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TMU_FLOW)/layer_rc.tcl
# The fillers go before the placement estimate below: removed after it, they leave the estimator with
# nets whose parasitics it holds as invalid, and the repair stops (EST-0104, first try of this script).
remove_fillers

# ROUTED PARASITICS
# The parasitics come before the constraints, so that the port budgets' reference register is chosen
# from the routed clock arrivals, as sign-off chooses it.
#
# The placement estimate comes first. Without it the repair's timer judges every net that the repair
# makes by wire-load models, of which the library has none (EST-0027), so a new net has no wire (a
# probe buffer's net read 0.00 fF), and on toproute10 eco2 the repair split four partition inputs with
# a BUFx2 whose routed wire then came out about 150 um long. With the estimate taken before the SPEF
# is read, the nets in the SPEF keep their routed wires (18.78 fF on the probe's net) and each net that
# the repair makes or changes gets a Steiner estimate on the layers' RC (2.16 fF on the probe's new
# net); a global-route estimate is refused in this session (EST-0005).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(TMU_FLOW_SDC)

set block [ord::get_db_block]
set start [clock seconds]

# NET SIGNATURES
# A net is routed again only when one of its pins changed: a new or removed pin, or a pin whose shape
# moved. A change of threshold voltage keeps the shapes, so it keeps the wires too.
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend pins [list [[$term getInst] getName] [[$term getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REGISTERS AND CLOCK CELLS KEPT
# A resized flop moves its clock pin, and its leaf net would then be routed again. Every flip-flop,
# latch and clock gate master is barred from the repair's choice, so that no register changes size.
# Marking the registers dont_touch instead stopped the repair at the first buffer that it put in
# front of one (RSZ-3006 on u_miss_unit.read_data[39], toproute10). Clock cells whose size the repair
# changes anyway go back to their own master after it, which keeps their pins and wires.
set_dont_use [get_lib_cells {*/SDF* */DFF* */ASYNC_DFF* */ICG* */DHL* */DLL*}]
set clock_cells {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend clock_cells $inst
  }
}
utl::info FLW 977 "ECO: register masters barred from the repair, [llength $clock_cells] clock cells kept"

# REPAIR
# Slew and capacitance first, then hold with scan_en free, as in the tree stage, then slew and
# capacitance again. Setup is repaired with scan_en held at 0, because sign-off holds it constant in
# both modes.
#
# The slew margin is 10%. On the routed ECO of toproute10 the repair aimed under 54 ps at
# u_pipe3/req_data[8] with its new buffer wire18837, judged without wire, and the routed wire gave
# 61.4 ps against the views' 60 ps; a 20% margin (toproute10 eco2) then split nets that met the limit
# and put four partition inputs over it. With new nets estimated (above), the 10% margin covers the
# difference between the estimate and the routed wire, and the second round repairs on the routed
# wires of the first.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

# OUTPUT PORTS
# repair_design leaves the slew at an output port alone: the routed ECO of toproute10 left pt_out[54] at
# 337.8 ps against 320 ps, where the driver output1074 read 254.9 ps at its own pin, and a further
# repair_design on that database, which did mend u_pipe3/req_data[8], left it again. Each output port
# whose slew lies within 10% of the limit gets its driver swapped to the SLVT flavour of the same cell,
# which keeps its pins and wires, and then, while still over, to the next size of the same buffer; on
# that database this took pt_out[54] to 263.4 ps (BUFx3, SLVT) and pt_out[39] under 288 ps (SLVT).
proc eco_port_slew_violators {limit} {
  set_max_transition $limit [all_outputs]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set ports {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]
        && [get_ports -quiet $name] ne "" && [lsearch -exact $ports $name] < 0} {
      lappend ports $name
    }
  }
  return $ports
}
proc eco_allowed {master} {
  if {[[ord::get_db] findMaster $master] eq "NULL" || [get_lib_cells -quiet */$master] eq ""} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}
proc eco_stronger_master {master} {
  if {[regsub {_75t_(L|R)$} $master _75t_SL faster] && [eco_allowed $faster]} {
    return $faster
  }
  if {[regexp {^BUFx([0-9]+)(f?)_ASAP7_75t_(\w+)$} $master -> size f flavour]} {
    foreach next {3 4 5 6 8 10 12} {
      if {$next <= $size} continue
      foreach suffix {"" f} {
        set candidate BUFx${next}${suffix}_ASAP7_75t_$flavour
        if {[eco_allowed $candidate]} {
          return $candidate
        }
      }
    }
  }
  return ""
}
set port_limit [expr {[sta::time_sta_ui 320e-12] * 0.9}]
set port_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set ports [eco_port_slew_violators $port_limit]
  if {![llength $ports]} break
  foreach name $ports {
    set inst ""
    foreach term [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set inst [$term getInst]
      }
    }
    if {$inst eq ""} {
      utl::warn FLW 986 "ECO: output $name over the slew margin has no driving cell"
      continue
    }
    set master [[$inst getMaster] getName]
    set stronger [eco_stronger_master $master]
    if {$stronger eq ""} {
      utl::warn FLW 987 "ECO: output $name over the slew margin, and $master at [$inst getName] has no stronger twin"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr port_swaps
    utl::info FLW 988 "ECO: output $name: [$inst getName] from $master to $stronger"
  }
}
set_max_transition [sta::time_sta_ui 320e-12] [all_outputs]
utl::info FLW 989 "ECO: $port_swaps drivers of output ports made stronger"

repair_timing -hold -hold_margin 5 -verbose

# HOLD ENDPOINTS THAT THE REPAIR LEFT
# repair_timing can leave a few hold endpoints (RSZ-0064). Each flop data pin still under the margin
# at either corner gets a buffer in front of it, up to three, while its setup slack stays above 50 ps.
set hold_floor [sta::time_sta_ui 5e-12]
set setup_floor [sta::time_sta_ui 50e-12]
set mended 0
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match */D $name]} {
    continue
  }
  for {set round 0} {$round < 3} {incr round} {
    if {[get_property $pin slack_min] >= $hold_floor || [get_property $pin slack_max] < $setup_floor} {
      break
    }
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
}
utl::info FLW 972 "ECO: $mended buffers in front of hold endpoints that repair_timing left"

# Hold buffers go in at the driver's end of a net, so a small one can be left driving the whole wire
# (hold18285 drove 41.5 fF at 347 ps on the toproute8 global route). Slew and capacitance are repaired
# once more behind them.
repair_design -slew_margin 10 -cap_margin 10 -verbose

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -verbose
unset_case_analysis [get_ports scan_en]

set restored 0
foreach inst $clock_cells {
  set master [dict get $masters [$inst getName]]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
set resized_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
      && [regexp {^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)} [dict get $masters $name]]} {
    incr resized_registers
  }
}
utl::info FLW 978 "ECO: $restored clock cells put back to their own master, $resized_registers registers resized"
if {$resized_registers} {
  utl::error FLW 979 "ECO: $resized_registers registers changed size although their masters were barred"
}

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set rerouted {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}

utl::info FLW 973 "ECO: $added cells added, $resized resized, [llength $rerouted] nets to route again"
if {[llength $clock_nets]} {
  utl::warn FLW 975 "ECO: clock nets touched: $clock_nets"
}

# INCREMENTAL ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
# The database and the nets to route, for the detailed route in a session of its own
# (eco_route_run.tcl), which the round's make recipe starts again after a DRT-1231 stop.
set channel [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $channel [join $rerouted \n]
close $channel
file delete -force $::env(RESULTS_DIR)/6_0_eco_named_pins.txt
utl::info FLW 976 "ECO: [expr {[clock seconds] - $start}] s for the repair and the incremental global route"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
