# SLEW AND CAPACITANCE BEHIND THE HOLD BUFFERS
# The stage's own repair fixes slew and capacitance first and hold after it, and a hold buffer goes in at
# the driver's end of its net, so a small one can be left driving the whole wire. On the toproute8 global
# route that left 50 slew misses; the worst, a BUFx2 hold buffer at fill_data[32] driving 41.5 fF at
# 347 ps, cost 74.2 ps of setup at that port. Slew and capacitance are repaired once more behind the hold
# buffers, and the nets that this touches are routed again, before the guides go to the detailed route.
proc tmu_electrical_counts {} {
  return "slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}
utl::info FLW 981 "global route, after the stage's repair: [tmu_electrical_counts]"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 982 "global route, after the slew repair behind the hold buffers: [tmu_electrical_counts]"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
report_worst_slack -max
report_worst_slack -min
