source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set_thread_count $thread_count

read_physical

# DETAILED ROUTE
# ROUTE_SNAPSHOTS=1 makes the router write its database after each iteration. ROUTE_RESUME names
# such a database to route on from, when a run had to stop after its first iteration: the router
# keeps the wires of every net that has them, routes the nets that have none, and from its fourth
# iteration on repairs the markers. ROUTE_SNAPSHOT names one to finish from as it stands.
if {[info exists ::env(ROUTE_SNAPSHOT)]} {
  read_db $::env(ROUTE_SNAPSHOT)
  puts "detailed route: finished from $::env(ROUTE_SNAPSHOT)"
} else {
  if {[info exists ::env(ROUTE_RESUME)]} {
    read_db $::env(ROUTE_RESUME)
    puts "detailed route: resumed from $::env(ROUTE_RESUME)"

    # Pin access is computed again with the snapshot's wires in place, and a pin that those wires
    # leave without an access point stops the router (DRT-1231). The nets of the pins that an
    # earlier attempt named are opened, so that the router routes them again with fresh access.
    set reopen_file $out/drt_reopen.txt
    if {[file exists $reopen_file]} {
      source flow/reopen_nets.tcl
      puts "detailed route: [open_listed_nets $reopen_file] nets opened for pins without access points"
    }
  } else {
    read_db $out/grt.odb
  }
  read_guides $out/grt.guide
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  if {[info exists ::env(ROUTE_SNAPSHOTS)] && $::env(ROUTE_SNAPSHOTS)} {
    file mkdir $out/drt_snapshots
    set_debug_level DRT snapshot 1
    detailed_route_debug -snapshot_dir $out/drt_snapshots
  }
  detailed_route -output_drc $out/drt_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_supply_pins
check_antennas -report_file $out/drt_antenna.rpt

write_db $out/route.odb
