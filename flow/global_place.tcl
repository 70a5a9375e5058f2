source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical
read_timing_libs SS
read_db $out/scan.odb
source $platform_dir/setRC.tcl
read_constraints func

# The temporary scan input tie feeds every scan flop until stitching replaces it, so repair must
# not buffer it.
set_dont_touch [get_nets scan_tie_low]

# MACRO LEGALITY
check_macros

# ROUTING LAYERS
# Signals stay on M2 to M7 and clocks on M4 to M7. The placer reads the same 25 percent derating
# of every layer for its congestion estimate.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

# GLOBAL PLACEMENT
set timing_args [expr {$gpl_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_args -routability_driven -density $place_density

global_connect
check_supply_pins
write_db $out/gpl.odb
