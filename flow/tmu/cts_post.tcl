# PORT BUDGETS ON THE BUILT TREE
# The SDC measures the port budgets from the mean arrival at the flops once the tree is built, so it
# is read again here, before any repair.
set ::clock_tree_built 1
read_sdc $::env(TMU_FLOW_SDC)
estimate_parasitics -placement

# STAGING SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own, since its 25 fF would slow a whole branch of the tree.
# The buffer's input starts one level above the leaf of the nearest flop, which gives the SRAM about
# the flops' arrival, and moves up the tree one level at a time while the hold slack at the SRAM's
# inputs is below 10 ps and their setup slack keeps 50 ps. The earlier clock gives the writes hold
# margin and the read path setup margin, which spares hold buffers on its 270 inputs.
proc pin_location {pin} {
  set box [$pin getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc tree_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return [$pin getInst]
    }
  }
  return ""
}

proc tree_parent {net} {
  set driver [tree_driver $net]
  if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

proc staging_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_full_name $pin] eq "[$inst getName]/clk"} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set leaf_pins {}
foreach inst [$block getInsts] {
  if {![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver [tree_driver [$clock_pin getNet]]
  if {$driver ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
    lappend leaf_pins $clock_pin
  }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hold_target 10.0
set setup_margin 50.0
set index 0
foreach sram_pin $::staging_clock_pins {
  lassign [pin_location $sram_pin] sram_x sram_y
  set nearest ""
  set distance 1e30
  foreach pin $leaf_pins {
    lassign [pin_location $pin] x y
    set d [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $pin
    }
  }
  set sram [$sram_pin getInst]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_staging_$index]
  $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_staging_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  incr index

  set tap [tree_parent [$nearest getNet]]
  [$buffer findITerm A] connect $tap
  estimate_parasitics -placement
  set hold [staging_slack $sram min]
  set setup [staging_slack $sram max]
  utl::info FLW 941 [format "%s clock from %s: hold %.1f ps, setup %.1f ps at its inputs" \
    [$sram getName] [$tap getName] $hold $setup]

  while {$hold < $hold_target} {
    set parent [tree_parent $tap]
    if {$parent eq ""} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    set parent_hold [staging_slack $sram min]
    set parent_setup [staging_slack $sram max]
    if {$parent_setup < $setup_margin || $parent_hold <= $hold} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap
      estimate_parasitics -placement
      break
    }
    set tap $parent
    set hold $parent_hold
    set setup $parent_setup
    utl::info FLW 942 [format "%s clock moved up to %s: hold %.1f ps, setup %.1f ps at its inputs" \
      [$sram getName] [$tap getName] $hold $setup]
  }
}

# PORT REGISTERS AND PARTITION CLOCKS
# Sign-off holds every register on a port path to within 47.17 ps of the mean clock arrival of the
# top's registers, at each corner. Leaves whose port registers sit more than 20 ps from that mean at
# the slow corner are moved: a late leaf is fed one level higher up the tree, an early one gets a
# buffer in front. The partitions' flops see the clock at their clk pin plus their own insertion,
# which the tree builder leaves about 60 ps ahead of the top's flops, so each partition clock pin gets
# buffers in front until it is within 15 ps of the mean.
proc scene_arrival {pin} {
  set arrivals [rise_arrivals $pin]
  if {![dict exists $arrivals slow]} {
    utl::error FLW 946 "no slow clock arrival at $pin"
  }
  return [dict get $arrivals slow]
}

proc register_mean {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $::top_clock_pins {
    lappend times [scene_arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set ::clock_report_name 4_clock_balance_tree.rpt
source $::env(TMU_FLOW)/clock_report.tcl
unset ::clock_report_name
set ::top_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {$cell ne "tmu_pipe" && ![string match fakeram* $cell]} {
    lappend ::top_clock_pins [get_full_name $pin]
  }
}
set port_pins [lsort -unique [concat {*}[dict values [port_register_groups]]]]
utl::info FLW 947 "port registers: [llength $port_pins] of [llength $::top_clock_pins] registers"

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set skew_target 20.0
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  set mean [register_mean]
  set leaves {}
  foreach pin $port_pins {
    set leaf [tree_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
    if {$leaf ne "" && [string match {BUF*} [[$leaf getMaster] getName]]} {
      dict lappend leaves [$leaf getName] [expr {[scene_arrival $pin] - $mean}]
    }
  }
  set moved 0
  dict for {name offsets} $leaves {
    set worst [tcl::mathfunc::max {*}$offsets]
    set least [tcl::mathfunc::min {*}$offsets]
    set leaf [[ord::get_db_block] findInst $name]
    if {$worst > $skew_target && $least > -$skew_target} {
      set parent [tree_parent [[$leaf findITerm A] getNet]]
      if {$parent ne ""} {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $parent
        incr moved
      }
    } elseif {$least < -$skew_target && $worst < $skew_target} {
      set input [[$leaf findITerm A] getNet]
      set buffer [odb::dbInst_create [ord::get_db_block] $delay_master clkbuf_skew_$inserted]
      $buffer setLocation {*}[$leaf getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create [ord::get_db_block] clknet_skew_$inserted]
      $net setSigType CLOCK
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      incr inserted
      incr moved
    }
  }
  estimate_parasitics -placement
  utl::info FLW 948 [format "port registers, round %d: mean %.1f ps, %d leaves changed" $round $mean $moved]
  if {$moved == 0} {
    break
  }
}

set insertion [view_insertion slow]
foreach inst [get_cells -filter "ref_name == tmu_pipe"] {
  set name [get_full_name $inst]
  for {set count 0} {$count < 6} {incr count} {
    sta::worst_slack_cmd max
    set offset [expr {[scene_arrival $name/clk] + $insertion - [register_mean]}]
    if {$offset > -15.0} {
      break
    }
    set pin [[ord::get_db_block] findInst $name]
    set clock_pin [$pin findITerm clk]
    set input [$clock_pin getNet]
    set buffer [odb::dbInst_create [ord::get_db_block] $delay_master clkbuf_skew_$inserted]
    set box [$clock_pin getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] clknet_skew_$inserted]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    incr inserted
    estimate_parasitics -placement
  }
  utl::info FLW 949 [format "%s/clk: %+.1f ps from the mean after %d buffers" $name $offset $count]
}
utl::info FLW 950 "clock delay buffers added: $inserted"

# REPAIR
# To sign-off's slew and capacitance limits (the SDC) with the flow's margins, then setup and hold.
repair_design_helper
repair_timing_helper

# The fill register and its hold buffers crowd the 14 um channel between the staging SRAMs, so the
# legaliser may move cells up to 60 um to reach free rows.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

source $::env(TMU_FLOW)/clock_report.tcl
