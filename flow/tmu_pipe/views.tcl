set results $::env(PIPE_RESULTS)
set corner $::env(PIPE_CORNER)

suppress_message STA 1212
foreach lib $::env(PIPE_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The views leave out the SDC's driving cell (see the SDC). With the tree
# built, the SDC propagates the clock and counts the port budgets from the
# registers' mean clock arrival.
set ::tmu_pipe_views 1
set ::clock_tree_built 1
read_sdc constraints/tmu_pipe.sdc
read_spef $::env(PIPE_SPEF)

# INPUT TRANSITION
# Each input constraint of a view is a single value, taken at one input transition. The slow view
# takes it at the 60 ps to which every view then limits each data input, so that the top's repair and
# sign-off keep the partition's inputs at or under the transition its setup figures assume. The fast
# and typical views keep an ideal input, which gives the longest hold requirement.
set input_transition 60
if {$corner eq "slow"} {
  set_input_transition $input_transition [all_inputs -no_clocks]
}

# write_timing_model folds the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set view $results/tmu_pipe_$corner.lib
write_timing_model -library_name tmu_pipe_$corner $view

set channel [open $view]
set text [read $channel]
close $channel
set limited 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pattern "pin(\"$name\") \{\n      direction : input;\n"
  set at [string first $pattern $text]
  if {$at < 0} {
    error "views: no input pin $name in $view"
  }
  set end [expr {$at + [string length $pattern]}]
  set text "[string range $text 0 [expr {$end - 1}]]      max_transition : $input_transition;\n[string range $text $end end]"
  incr limited
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "views: $limited inputs of $view limited to $input_transition ps"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/tmu_pipe.lef
}
