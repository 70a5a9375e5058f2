# SCAN DATA
# The tester shifts against clk. The budget is 40 percent of the mode's clk period, 4 ns in shift,
# which also keeps the chain ends timed at functional rates.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# SCAN CONTROL
# test_mode is static in each mode and held there by case analysis, and so is scan_en outside
# capture. The delays below time them where the flow leaves them free.
set_input_delay {*}$clk_edge -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en test_mode}]

# The capture procedure of the test description changes scan_en after the last shift edge and at
# least 900 ps before the launch edge. Its late delay is the clk period less that lead, so the fall
# must reach every SE pin and clock-gate test enable 900 ps after it leaves the pin. The flow's
# repair mode takes the same delay.
if {$::vce_mode in {capture repair}} {
  set scan_enable_lead 900
  set_input_delay {*}$clk_edge -max [expr {$clk_period - $scan_enable_lead}] [get_ports scan_en]
}
