# CLOCK
create_clock -name clk -period 943.4 [get_ports clk]

# MODE
# Mission mode and scan capture: every scan multiplexer selects its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/tmu_budgets.sdc

# SCAN PORTS
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_out carries chain data only in shift mode, where the tester samples it at the 10 ns shift
# clock and the shift mode's constraints time it against 2 ns. In this mode no receiver samples it
# (Interface, section Scan), so its setup check is removed. Its hold check stays, as on every
# clocked port.
set_false_path -setup -to [get_ports {scan_out[*]}]

# scan_en settles long before any shift or capture edge. Its small budget leaves the flow, which
# times it at the functional period, most of a cycle for the tree to every scan flop.
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
