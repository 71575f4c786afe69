# ROUTE OF THE REPAIRED DATABASE
# Every signal net is routed again from a fresh global route. Routing only the changed nets around
# the kept wires left them with 503 overflows on toproute7: one pass-through input then took a detour
# of about 98 fF and reached its flop with 2.86 ns of slew, and the detailed router stopped once with
# DRT-1231 on a pin whose net had not changed. A full route of this die costs about as much as the
# incremental one, since the detailed router's first two passes cover the whole die either way.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_mesh.odb 6_0_routed.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::info FLW 974 "ECO route: wires of $unrouted nets removed"

# GLOBAL ROUTE
source $::env(TMU_FLOW)/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# DETAILED ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
