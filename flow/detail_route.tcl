source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical
read_db $out/grt.odb
read_guides $out/grt.guide

# DETAILED ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
detailed_route -output_drc $out/drt_drc.rpt -droute_end_iter $route_iterations -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_supply_pins
check_antennas -report_file $out/drt_antenna.rpt

write_db $out/route.odb
