# SCAN DATA
# The tester shifts against clk. The budget is 40 percent of the mode's clk period, 4 ns in shift,
# which also keeps the chain ends timed at functional rates.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# SCAN CONTROL
# scan_en and test_mode are static in each mode and held there by case analysis. The delays below
# time them where the flow leaves them free.
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en test_mode}]
