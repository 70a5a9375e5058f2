source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "grt"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count $thread_count

read_physical
read_timing_libs {SS FF}
read_db $out/$stage.odb
source $platform_dir/setRC.tcl
if {$stage ni {place stitch gpl}} {
  set ::clock_tree_built 1
}
read_constraints $mode
# The database keeps no global routes that the timer can read, so the routes are made again with
# the stage's own settings.
if {$stage eq "grt"} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations $route_congestion_iterations
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# FAILING ENDPOINTS
# Each failing endpoint's worst path, then the paths grouped by start and end with bit indices
# replaced by a star.
proc group_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {^_[0-9]+_} $name {(unnamed)} name
  return $name
}

proc pin_owner {pin} {
  set name [string map {\\/ |} [get_full_name $pin]]
  if {[string first / $name] >= 0} {
    set name [file dirname $name]
  }
  return [string map {| \\/} $name]
}

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_max]
set tsv [open $out/survey_${stage}_$mode.tsv w]
array set worst {}
array set count {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [group_name [pin_owner [get_property $path startpoint]]]
  set end [group_name [pin_owner [get_property $path endpoint]]]
  puts $tsv "[format %.1f $slack]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
  set key "$start -> $end"
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  incr count($key)
}
close $tsv

set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key]
}
set report [open $out/survey_${stage}_$mode.rpt w]
puts $report "failing endpoints: [llength $paths], groups: [llength $rows]"
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack number key
  puts $report "[format %8.1f $slack] [format %6d $number]  $key"
}
close $report
report_worst_slack -max
puts "survey: [llength $paths] failing endpoints in [llength $rows] groups, $out/survey_${stage}_$mode.rpt"
