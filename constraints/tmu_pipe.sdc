# MODE SELECTION
# The flow reads this file as it is. The sign-off modes set tmu_pipe_mode to
# func or shift first and then source it.
if {![info exists tmu_pipe_mode]} {
  set tmu_pipe_mode flow
}

# CLOCK
if {$tmu_pipe_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 943.4
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so their own delays get
# 10% each way in place of the 5% that covers the characterised cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]

# MODE
# The flow leaves scan_en free, so that placement and repair also see the
# shift paths and give them hold buffers.
# Functional mode holds scan_en low so that capture paths alone are timed.
if {$tmu_pipe_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high so that only the chains are timed.
if {$tmu_pipe_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]

# The timing views for the top are written without a driving cell, because
# write_timing_model folds the driver into every input arc.
if {![info exists ::tmu_pipe_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 $data_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$tmu_pipe_mode eq "shift"} {
  set input_budget 4000
  set output_budget 4000
} else {
  set input_budget 450
  set output_budget 450
}

set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
