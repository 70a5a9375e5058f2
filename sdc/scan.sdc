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

# The capture procedure of the test description changes scan_en only in the 10 ns between the last
# shift edge and the launch edge, at least 5 ns before the launch edge, and again at least 5 ns
# before the first shift edge of the unload. Both edges are bounded to 5 ns from the port's delay,
# without the registers' clock latency, in place of the single-cycle setup check. The hold check
# stays. The flow's repair mode takes the same bound.
if {$::vce_mode in {capture repair}} {
  set scan_enable_lead 5000
  set_max_delay -ignore_clock_latency $scan_enable_lead -from [get_ports scan_en]
}
