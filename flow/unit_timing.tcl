source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set unit $::env(UNIT)

read_physical
read_timing_libs {SS}
read_verilog $out/$unit.v
link_design $unit
source $platform_dir/setRC.tcl

# UNIT CONSTRAINTS
# Unit ports face registers of the neighbouring units, so inputs arrive after a clock-to-output
# and outputs must leave a setup time. No wire load is assumed.
set_units -time ps -capacitance fF
create_clock -name clk -period $clock_period_ps [get_ports -quiet {clk clk_i}]
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports -quiet {clk clk_i}]]
set_input_delay 60 -clock clk $data_inputs
set_output_delay 40 -clock clk [all_outputs]
set_load 2 [all_outputs]

# FANOUT
# High-fanout nets are buffered as global placement does before its first round.
initialize_floorplan -site asap7sc7p5t -utilization 50 -aspect_ratio 1 -core_space 2
set_max_fanout 32 [current_design]
repair_design -pre_placement

# REPORT
set report $out/${unit}_timing.rpt
set handle [open $report w]
puts $handle [format "%s setup WNS %8.1f ps TNS %11.1f ps %6d endpoints failing" $unit \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 -fields {fanout} >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
