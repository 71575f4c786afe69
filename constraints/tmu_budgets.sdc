# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DESIGN RULES
# Sign-off's slew and capacitance limits, set here so that every repair of the flow works to them and
# not to the larger ones of some views. The partitions' views add their own 60 ps at each data input.
set_max_transition 320 [current_design]
set_max_capacitance 92.16 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SHADER REQUEST AND RESULT
set shader_in [get_ports {req_valid req_data[*] res_ready}]
set shader_out [get_ports {req_ready res_valid res_data[*]}]
set_input_delay {*}$outside -max 380 $shader_in
set_input_delay {*}$outside -min 0 $shader_in
set_output_delay {*}$outside -max 400 $shader_out
set_output_delay {*}$outside -min 0 $shader_out

# L1 REQUEST AND FILL
set l1_in [get_ports {l1_req_ready fill_valid fill_id[*] fill_data[*]}]
set l1_out [get_ports {l1_req_valid l1_req_data[*]}]
set_input_delay {*}$outside -max 500 $l1_in
set_input_delay {*}$outside -min 0 $l1_in
set_output_delay {*}$outside -max 500 $l1_out
set_output_delay {*}$outside -min 0 $l1_out

# PASS-THROUGH BUS
set_input_delay {*}$outside -max 470 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# RESET
# rst_n is asynchronous and reaches only the clear pins of the two synchroniser flops. Its assertion
# must land within one functional period in every mode, and it has no hold relation to clk.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 943.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
