set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_LEVEL_OUT)

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $database/6_final.odb

# CONSTRAINTS
# The views take no driving cell, because write_timing_model folds it into every arc. The top's SDC
# sets one on every input, so the command is set aside while the SDC is read.
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  lappend ::drivers $args
}
read_sdc $::env(HANDOFF_VIEWS_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "handoff: [llength $drivers] set_driving_cell left out of the views"

read_spef $out/${level}_$corner.spef
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL
# The mean arrival at the registers is where the port budgets count from. It is taken here from an
# ideal edge at clk, as the model sees it, and again with the SDC's drivers put back, as sign-off sees it.
proc clock_arrival {label} {
  lassign [::clock_arrival::measure clk] name sinks means
  set times {}
  dict for {pin corners} $sinks {
    lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  if {![llength $times]} {
    error "no propagated clock at the registers"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%s %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $::corner $label [llength $times] \
            $mean [lindex $times 0] [lindex $times end]]
}

# TIMING MODEL
# write_timing_model counts the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

set arrivals [list [clock_arrival ideal]]
foreach arguments $drivers {
  set_driving_cell {*}$arguments
}
lappend arrivals [clock_arrival driven]
set channel [open $out/clock_arrival_$corner.txt w]
puts $channel [join $arrivals "\n"]
close $channel
puts [join $arrivals "\n"]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
