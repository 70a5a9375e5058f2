source flow/settings.tcl
source flow/common.tcl
source flow/hold_fix.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical
read_timing_libs {SS FF}
read_db $out/route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# PARASITICS
# One extraction of the routes serves both corners, as in the final stage.
proc read_routed_parasitics {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $file
  foreach corner {SS FF} { read_spef -corner $corner $file }
}

proc report_routed_timing {label} {
  foreach mode [lsort -unique [concat func $::hold_repair_modes]] {
    read_constraints $mode
    puts "$label, $mode"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
  }
}

read_routed_parasitics $out/eco_before.spef
report_routed_timing "before the ECO"

# HOLD CELLS
# The hold stage's own repair runs once more on the extracted routes, in the flow's repair modes.
# New cells take names after the last hold cell of the hold stage. A round's inserted cells have
# no parasitics until the next extraction, so one round is made, and the final stage and
# sign-off time the result. The share of new cells is bounded to keep the incremental route short.
set eco_hold_percent 2
set last -1
foreach inst [$block getInsts] {
  if {[regexp {^hold_fix_(\d+)$} [$inst getName] -> id]} { set last [expr {max($last, [scan $id %d])}] }
}
set ::hold_fix_count [expr {$last + 1}]
set first_eco_cell $::hold_fix_count
set ::hold_fix_limit [expr {$::hold_fix_count + int([llength [$block getInsts]] * $eco_hold_percent / 100.0)}]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
global_route -start_incremental
foreach mode $hold_repair_modes {
  read_constraints $mode
  hold_fix_round 1 $hold_margin_ps $hold_fix_setup_margin
}

# PLACEMENT OF THE NEW CELLS
# Every cell that was placed before stays where it is, so that only the new cells are legalised.
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
check_placement

# ROUTES OF THE CHANGED NETS
# A net that lost a load to a new cell keeps its old wire up to that load until the wire is
# destroyed, and the router routes only nets without wires.
set changed 0
set new_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^hold_fix_(\d+)$} [$inst getName] -> id] || [scan $id %d] < $first_eco_cell} continue
  incr new_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "eco: $new_cells hold cells, $changed routed nets opened"

# The router computes pin access again around the kept wires, and a pin that they leave without
# an access point stops it (DRT-1231), also on nets that the ECO did not touch. The nets of the
# pins that an earlier attempt named are opened as well, so that they are routed again.
set reopen_file $out/eco_reopen.txt
if {[file exists $reopen_file]} {
  source flow/reopen_nets.tcl
  puts "eco: [open_listed_nets $reopen_file] nets opened for pins without access points"
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_supply_pins
check_antennas -report_file $out/eco_antenna.rpt
write_db $out/eco.odb

read_routed_parasitics $out/eco_after.spef
report_routed_timing "after the ECO"
