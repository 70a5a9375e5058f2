source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical
read_timing_libs {SS FF}
read_db $out/hold.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints func
set_dont_use $layout_dont_use_cells

# CLOCK RULES
# The notification unit's 128 clock gates lie within about 20 um of each other, and the roots of
# their gated trees, double spaced, overflowed one gcell eightfold (run 033), which stopped the
# incremental route after repair. These nets are short, so they are routed at the default spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match "*u_ntf*" [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router clears overflow in short rounds of extra iterations. In rounds of 50 it repeated the
# same few gcells for over an hour; in rounds of two the same database ended clean in 2 minutes.
global_route -congestion_report_file $out/grt_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $route_congestion_iterations

# REPAIR ON THE ROUTES
# Placement and the hold stage judge wires by the placement estimate. On run 027's routes setup
# read -50.5 ps (TNS -5.1 ns) where the hold stage had ended at +0.49 ps, and on run 030's -50.1 ps
# where it had ended at -68.6 ps, with a 420 ps slew on the route from the irq_ready pin to the
# writer. Slew and capacitance, and then setup in each repair mode, are repaired again on the
# routes' parasitics. The resizer routes again the nets that it changes; the nets of the cells
# that legalization then moves are routed again incrementally. Hold is left to the hold stage's
# own delay cells, and is reported below.
if {$repair_timing} {
  estimate_parasitics -global_routing
  puts "before repair on the routes"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  # Case analysis is lifted as in placement, so that the held nets get a slew.
  set held [list [get_ports {scan_en test_mode}] [get_pins u_mbist/u_select_hold/Y]]
  foreach objects $held { unset_case_analysis $objects }
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/grt_congestion_design.rpt
  foreach mode $setup_repair_modes {
    read_constraints $mode
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns $repair_tns_percent -max_utilization $repair_max_utilization \
      -max_iterations $repair_max_iterations
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt
  check_placement
  read_constraints func
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas -report_file $out/grt_antenna.rpt

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_guides $out/grt.guide
write_db $out/grt.odb
