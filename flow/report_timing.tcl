source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set mode $::env(MODE)
set_thread_count $thread_count

read_physical
read_timing_libs {SS FF}
read_db $out/place.odb
source $platform_dir/setRC.tcl
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift the
# registers behind clock gates show as unconstrained here. signoff times them, so this report
# lists them without stopping.
read_constraints $mode report
estimate_parasitics -placement

# SETUP AT SS, HOLD AT FF
set report $out/timing_$mode.rpt
set setup_wns [sta::worst_slack_corner [sta::find_corner SS] max]
set setup_tns [sta::total_negative_slack_corner_cmd [sta::find_corner SS] max]
set hold_wns [sta::worst_slack_corner [sta::find_corner FF] min]
set handle [open $report w]
puts $handle [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps (SS)   hold WNS %8.1f ps (FF)" \
  $mode $setup_wns $setup_tns $hold_wns]
close $handle
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -corner FF -group_path_count 3 >> $report
