source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical
read_timing_libs SS
read_db $out/scan.odb
source $platform_dir/setRC.tcl
read_constraints func
set_dont_use [concat $dont_use_cells $rvt_logic_cells]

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

# HIGH-FANOUT NETS
# Synthesis leaves the resets, the scan enable and wide enables unbuffered at fanouts of many
# thousands. Each timing-driven round of the placer would rebuild those trees from scratch and
# spend most of its time there, so they get a placement-blind tree first.
repair_design -pre_placement

# GLOBAL PLACEMENT
set timing_args {}
if {$gpl_timing_driven} {
  set timing_args [list -timing_driven -timing_driven_net_reweight_overflow $gpl_reweight_overflow]
}
global_placement {*}$timing_args -routability_driven -density $place_density

global_connect
check_supply_pins
write_db $out/gpl.odb
