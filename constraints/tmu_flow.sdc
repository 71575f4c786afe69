# CLOCK
create_clock -name clk -period 943.4 [get_ports clk]

# scan_en is left free here, so that the flow times the shift paths at the functional period and
# repairs their hold. Sign-off holds it by case analysis in each mode.
source constraints/tmu_budgets.sdc

# DESIGN RULES
# A fanout bound makes repair build balanced trees for the wide nets (scan_en reaches 9,400 scan
# flops and 200 clock gates). Sign-off does not need it.
set_max_fanout 24 [current_design]

# SCAN PORTS
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en settles long before any shift or capture edge. Its small budget leaves the flow, which
# times it at the functional period, most of a cycle for the tree to every scan flop.
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
