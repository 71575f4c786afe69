source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLOW CORNER SETUP, FAST CORNER HOLD
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]
puts $channel [format "setup wns slow %.1f ps" [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
puts $channel [format "setup tns slow %.1f ps" [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $channel [format "hold wns fast %.1f ps (ideal clocks)" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
puts $channel [format "hold wns slow %.1f ps (ideal clocks)" [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
close $channel
report_design_area >> $report
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
