source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set_thread_count $thread_count

read_physical
read_timing_libs {SS FF}
read_db $out/$stage.odb
source $platform_dir/setRC.tcl
# Clock wires are estimated on M5 once the tree is built, as the tree and hold stages do.
if {$stage ni {place stitch gpl}} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer $clock_wire_layer
}
read_constraints $mode
estimate_parasitics -placement

# SETUP AT SS, HOLD AT FF
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
lassign $::open_checks open gated

set report $out/timing_${stage}_$mode.rpt
set handle [open $report w]
puts $handle [format "%-8s setup WNS %8.1f ps TNS %11.1f ps %6d endpoints (SS)  hold WNS %7.1f ps TNS %9.1f ps %6d endpoints (FF)  held gates %d" \
  $mode $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $gated]
close $handle
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 \
  -format json > $out/timing_${stage}_$mode.json
