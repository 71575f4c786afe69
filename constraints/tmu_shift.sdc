# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The functional ports keep their functional budgets.
source constraints/tmu_budgets.sdc

# SCAN PORTS
# The tester gets a fifth of the shift period on each side of the chains.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en settles long before any shift or capture edge. Its small budget leaves the flow, which
# times it at the functional period, most of a cycle for the tree to every scan flop.
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
