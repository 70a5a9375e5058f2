source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

# Setup is repaired at SS alone. Hold waits for the clock tree, and the per-mode reports add FF.
read_physical
read_timing_libs SS
read_db $out/stitch.odb
source $platform_dir/setRC.tcl
read_constraints func

# REPAIR SETTINGS
# Repair draws on every Vt, with the platform's excluded cells and no flop without a scan twin.
set_dont_use [concat $dont_use_cells $rvt_logic_cells]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# ELECTRICAL REPAIR
# Case analysis of func mode holds the BIST collar inputs and the test-mode reset bypass constant,
# and the timer computes no slew on those nets, so it is lifted while slew and load are repaired.
buffer_ports -inputs -outputs
source flow/scan_enable_tree.tcl
set held [list [get_ports {scan_en test_mode}] [get_pins u_mbist/u_select_hold/Y]]
foreach objects $held { unset_case_analysis $objects }
repair_design
read_constraints func
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# The electrically repaired placement is kept, so that timing repair can be judged against it.
write_db $out/place_electrical.odb

# TIMING REPAIR
# REPAIR_TIMING=0 stops after electrical repair, for a quick look at the placed paths.
if {$repair_timing} {
  foreach mode $setup_repair_modes {
    read_constraints $mode
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization \
      -max_iterations $repair_max_iterations
  }
  read_constraints func
  detailed_placement
}
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

global_connect
check_supply_pins
foreach net {VDD VSS} { check_power_grid -net $net -dont_require_terminals -error_file $out/place_$net.rpt }

write_db $out/place.odb
report_placement $out/place.rpt
