# DRIVERS AND LOADS
# Every input comes from a neighbour's boundary register through an x4 buffer, and the clocks from
# the tile's clock controller through an x8 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ctrl_clk tck}]

# Each output sees an x2 buffer input at the neighbour (0.7 fF) behind about 20 um of wire (3.4 fF).
set_load 4 [all_outputs]

# REFERENCE EDGES
# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ctrl_edge [at_mean_arrival ctrl_clk]
set tck_edge [at_mean_arrival tck]

# AXI4 READ MASTER
set_input_delay {*}$clk_edge -max 400 [get_ports -filter "direction == input" rd_*]
set_input_delay {*}$clk_edge -min 0 [get_ports -filter "direction == input" rd_*]
set_output_delay {*}$clk_edge -max 400 [get_ports -filter "direction == output" rd_*]
set_output_delay {*}$clk_edge -min 0 [get_ports -filter "direction == output" rd_*]

# ENGINE COMMANDS AND COMPLETIONS
set_input_delay {*}$clk_edge -max 500 [get_ports -filter "direction == input" eng_*]
set_input_delay {*}$clk_edge -min 0 [get_ports -filter "direction == input" eng_*]
set_output_delay {*}$clk_edge -max 500 [get_ports -filter "direction == output" eng_*]
set_output_delay {*}$clk_edge -min 0 [get_ports -filter "direction == output" eng_*]

# AXI4 WRITE MASTER
set_input_delay {*}$clk_edge -max 400 [get_ports -filter "direction == input" wr_*]
set_input_delay {*}$clk_edge -min 0 [get_ports -filter "direction == input" wr_*]
set_output_delay {*}$clk_edge -max 400 [get_ports -filter "direction == output" wr_*]
set_output_delay {*}$clk_edge -min 0 [get_ports -filter "direction == output" wr_*]

# NOTIFICATIONS AND USED-BUFFER EVENTS
set_input_delay {*}$clk_edge -max 450 [get_ports {ntf_valid ntf_queue[*] ntf_avail_idx[*] irq_ready}]
set_input_delay {*}$clk_edge -min 0 [get_ports {ntf_valid ntf_queue[*] ntf_avail_idx[*] irq_ready}]
set_output_delay {*}$clk_edge -max 450 [get_ports {ntf_ready irq_valid irq_queue[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {ntf_ready irq_valid irq_queue[*]}]

# AXI4-LITE CONTROL PORT
set_input_delay {*}$ctrl_edge -max 900 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$ctrl_edge -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$ctrl_edge -max 900 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$ctrl_edge -min 0 [get_ports -filter "direction == output" csr_*]

# TEST ACCESS PORT
# The budget is 40 percent of the tck period, 8 ns at 20 ns. In shift the period is 10 ns and tdo
# leaves on the falling edge, so the budget shrinks to 4 ns there.
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_edge -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# RESETS
# rst_n and ctrl_rst_n enter reset synchronizers and trst_n clears the TAP asynchronously, so none
# of them has a cycle relation at the pin. Each is bounded from the pin to its registers by one
# period of the fastest clock that it reaches, and it has no hold relation. Their delays count from
# the clock's edge at the pin, not from the registers' mean arrival, because the bound ignores the
# clock latency at both ends. Counted from the mean arrival, the tree's latency of about 700 ps at
# SS would come off the period for the core reset's early clear of the port flops across the die.
set_input_delay -clock clk 0 [get_ports {rst_n trst_n}]
set_input_delay -clock ctrl_clk 0 [get_ports ctrl_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n trst_n}]

# In capture, test mode takes rst_n and ctrl_rst_n past their synchronizers to every synchronous
# reset. The capture procedure of the test description holds them from the last shift edge through
# the capture pulses and gives the launch edge 10 ns after the last shift edge, so there they are
# bounded to those 10 ns. The flow's repair mode leaves test mode free and takes the same bound.
if {$::vce_mode in {capture repair}} {
  set launch_gap 10000
  set_max_delay -ignore_clock_latency $launch_gap -from [get_ports {rst_n ctrl_rst_n}]
} else {
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $ctrl_period -from [get_ports ctrl_rst_n]
}
