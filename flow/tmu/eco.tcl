source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TMU_FLOW)/layer_rc.tcl
# The parasitics come before the constraints, so that the port budgets' reference register is chosen
# from the routed clock arrivals, as sign-off chooses it, and not from the tree without wires.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(TMU_FLOW_SDC)

set block [ord::get_db_block]

# PORT BUFFERS
# The partitions' last chain flops drive scan_out[16] to scan_out[19] straight, so each port gets a
# buffer of its own next to its pin, which the repair below can size.
set ports_buffered 0
foreach port_name {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} {
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location $location \
    -buffer_name scan_out_buffer_$ports_buffered -net_name scan_out_buffer_net_$ports_buffered
  incr ports_buffered
}

# REPAIR
# Slew and capacitance first, then hold with scan_en free, as in the tree stage. Setup is repaired
# with scan_en held at 0, because sign-off holds it constant in both modes and the flow's own timing
# of the scan_en tree at the functional period would spend the repair on paths that never switch.
# Every net is routed again afterwards, so slew, capacitance and setup are repaired with margins.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin 8 -verbose

# HOLD ENDPOINTS THAT THE REPAIR LEFT
# repair_timing can leave a few hold endpoints (RSZ-0064): on the routed toproute7 database it stopped
# at a pass-through input. Each flop data pin still under the margin at either corner gets a buffer in
# front of it, up to three, while its setup slack stays above 50 ps.
set hold_floor [sta::time_sta_ui 8e-12]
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
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {60 60}

# The incremental global route is left unfinished: eco_route.tcl routes every net again.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
