source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# SCAN CHAINS
# The top's own chains run from scan_in[19:16] to scan_out[19:16] and are ordered by location. The
# partitions' chains pass port to port in the RTL. The reset synchroniser's two flops stay out, so
# that no chain starts or ends on them.
if {$::env(TOP_SCAN)} {
  source $::env(TMU_FLOW)/../common/scan_stitch.tcl
} else {
  utl::warn FLW 946 "scan chains are not stitched (TOP_SCAN = 0)"
}

# SCAN OUTPUT BUFFERS
# The partitions' last chain flops drive scan_out[16] to scan_out[19] straight, and buffer_ports leaves
# ports that a macro drives alone, so each gets a buffer of its own next to its pin.
set block [ord::get_db_block]
set ports_buffered 0
foreach port_name {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} {
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] -location $location \
    -buffer_name scan_out_buffer_$ports_buffered -net_name scan_out_buffer_net_$ports_buffered
  incr ports_buffered
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_7_scan.odb
