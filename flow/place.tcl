source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical
read_timing_libs {SS FF}
read_db $out/gpl.odb
source $platform_dir/setRC.tcl
read_constraints func

# REPAIR SETTINGS
# Repair draws on every Vt, with the platform's excluded cells and no flop without a scan twin.
set_dont_use $dont_use_cells
set_dont_touch [get_nets scan_tie_low]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_design
detailed_placement

# TIMING REPAIR
# Setup is repaired at SS. Hold waits for the clock tree and is only reported here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

global_connect
check_supply_pins
foreach net {VDD VSS} { check_power_grid -net $net -dont_require_terminals -error_file $out/place_$net.rpt }

write_db $out/place.odb
report_placement $out/place.rpt
