set results $::env(PIPE_RESULTS)
set corner $::env(PIPE_CORNER)

suppress_message STA 1212
foreach lib $::env(PIPE_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb

# The views leave out the SDC's driving cell (see the SDC)
set ::tmu_pipe_views 1
read_sdc constraints/tmu_pipe.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# write_timing_model folds the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tmu_pipe_$corner $results/tmu_pipe_$corner.lib

# Before the clock tree the partition's clock is one unbuffered net, and the
# model would carry its delay (about 5 ns at the slow corner) as the clock
# tree path. The top is placed with ideal clocks, so these views carry none.
set view [open $results/tmu_pipe_$corner.lib]
set text [read $view]
close $view
set pattern {(timing_type : (max|min)_clock_tree_path;[^\}]*?cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
set zeroed [regsub -all $pattern $text {\10.0\30.0} text]
puts "views: clock tree path set to zero in $zeroed arcs"
set view [open $results/tmu_pipe_$corner.lib w]
puts -nonewline $view $text
close $view

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/tmu_pipe.lef
}
