# Hold repair by delay cells in front of each failing pin.
#
# The resizer's hold repair restores its journal and re-times the whole design after each move it
# rejects, and on this design it printed no progress in 70 minutes on 18,928 failing endpoints.
# This repair instead reads every failing endpoint at once, sizes a chain of hold cells for each
# from its worst hold slack at FF and SS, keeps the chain's delay at SS inside the pin's setup
# slack (or, failing that, puts it on an earlier pin of the hold path that has the room), inserts
# all the chains, legalises, and times again, for a few rounds.
#
# Cells are named hold_fix_*, which the cell check counts as hold buffers.

# Hold cells with their delay at FF and SS in ps for a light load, read from the RVT tables at
# 10 ps input slew and 0.72 fF, smallest first. A chain gives about twice its FF delay at SS, and
# its delay at SS stays hold_fix_setup_margin ps inside the pin's setup slack. The repair stops
# adding cells once they reach hold_max_buffer_percent of the instances.
set hold_fix_cells {
  {HB1xp67_ASAP7_75t_R 14.8 28.3}
  {HB2xp67_ASAP7_75t_R 21.7 42.2}
  {HB3xp67_ASAP7_75t_R 29.4 57.8}
  {HB4xp67_ASAP7_75t_R 37.8 74.8}
}
set hold_fix_ss_ratio 2.0
set hold_fix_setup_margin 20
set hold_fix_rounds 3

# {pin slack-ps branch} of every endpoint whose worst hold slack in the scene is under the margin.
# branch names the load pins of the endpoint's worst hold path, nearest first, back to the launching
# register. Names are taken before any other timing query, which frees the paths.
proc hold_fix_failing {scene margin} {
  set found [dict create]
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set pin [$end pin]
    # Output ports get their hold from the port budgets, not from cells in the block.
    if {[$pin is_top_level_port]} continue
    set slack [sta::time_sta_ui [$end slack]]
    set name [sta::get_full_name $pin]
    if {[dict exists $found $name] && $slack >= [lindex [dict get $found $name] 1]} continue
    set branch {}
    foreach path_pin [lrange [[$end path] pins] 1 end] {
      if {[$path_pin is_top_level_port]} break
      if {[[[sta::sta_to_db_inst [$path_pin instance]] getMaster] isSequential]} break
      if {[$path_pin is_load]} { lappend branch [sta::get_full_name $path_pin] }
    }
    dict set found $name [list $pin $slack $branch]
  }
  return $found
}

# Setup slack at the scene of each pin, in ps; pins without a setup check are left out.
proc hold_fix_setup {pins scene} {
  set found [dict create]
  if {![llength $pins]} { return $found }
  set ends [find_timing_paths -path_delay max -scenes $scene -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set name [sta::get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} { dict set found $name $slack }
  }
  return $found
}

# Cells for a delay of at least need ps at FF: whole HB4 cells, then the smallest cell that covers
# the rest. Returns the list of masters.
proc hold_fix_chain {need} {
  set chain {}
  set whole [lindex $::hold_fix_cells end]
  lassign $whole master delay
  while {$need > $delay} {
    lappend chain $master
    set need [expr {$need - $delay}]
  }
  foreach cell $::hold_fix_cells {
    lassign $cell master delay
    if {$need <= $delay} {
      lappend chain $master
      break
    }
  }
  return $chain
}

proc hold_fix_delay {chain corner} {
  set total 0.0
  foreach master $chain {
    foreach cell $::hold_fix_cells {
      if {[lindex $cell 0] eq $master} { set total [expr {$total + ($corner eq "SS" ? [lindex $cell 2] : [lindex $cell 1])}] }
    }
  }
  return $total
}

# The chain is placed at the pin itself. A macro's origin lies up to 100 um from its pins, and
# chains placed there drove the wire back to the pin at up to 590 ps of slew.
proc hold_fix_insert {pin chain dbu} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set location [list -location [list $x $y]]
  foreach master $chain {
    set id $::hold_fix_count
    incr ::hold_fix_count
    insert_buffer -load_pins [list $pin] -buffer_cell $master -buffer_name hold_fix_$id \
      -net_name hold_fix_net_$id {*}$location
  }
}

# One round in the current constraints: returns the number of pins that got a chain.
proc hold_fix_round {round margin setup_margin} {
  set failing [dict create]
  foreach scene {FF SS} {
    dict for {name entry} [hold_fix_failing $scene $margin] {
      lassign $entry pin slack branch
      # A chain gives about twice its FF delay at SS, so an SS miss needs half as much FF delay.
      set need [expr {$scene eq "FF" ? $margin - $slack : ($margin - $slack) / $::hold_fix_ss_ratio}]
      if {![dict exists $failing $name] || $need > [lindex [dict get $failing $name] 1]} {
        dict set failing $name [list $pin $need $branch]
      }
    }
  }
  set pins {}
  dict for {name entry} $failing { lappend pins [lindex $entry 0] }
  set setup [hold_fix_setup $pins SS]

  # CHAINS AT THE ENDPOINTS
  set chains [dict create]
  set short {}
  set worst 0.0
  dict for {name entry} $failing {
    lassign $entry pin need branch
    set worst [expr {max($worst, $need)}]
    set chain [hold_fix_chain $need]
    set room [expr {[dict exists $setup $name] ? [dict get $setup $name] - $setup_margin : 1e9}]
    while {[llength $chain] && [hold_fix_delay $chain SS] > $room} {
      set chain [lrange $chain 0 end-1]
    }
    if {[hold_fix_delay $chain FF] < $need} {
      lappend short $name
    } else {
      dict set chains $name [list $pin $chain]
    }
  }

  # CHAINS ON THE BRANCH
  # Where the endpoint has too little setup room, as where a crossing's held data shares its flop's
  # input with the reset, the chain goes to the load pin of the hold path, nearest the endpoint,
  # whose worst setup path has room for it. Endpoints that share such a pin share one chain.
  set moved 0
  foreach name $short {
    lassign [dict get $failing $name] pin need branch
    set chain [hold_fix_chain $need]
    set target ""
    foreach branch_name $branch {
      if {[dict exists $chains $branch_name]} {
        set target $branch_name
        break
      }
      set branch_pin [get_pins $branch_name]
      set room [expr {[get_property $branch_pin slack_max] - $setup_margin}]
      if {[hold_fix_delay $chain SS] <= $room} {
        set target $branch_name
        break
      }
    }
    if {$target eq ""} {
      set end_chain [hold_fix_chain $need]
      set room [expr {[dict exists $setup $name] ? [dict get $setup $name] - $setup_margin : 1e9}]
      while {[llength $end_chain] && [hold_fix_delay $end_chain SS] > $room} {
        set end_chain [lrange $end_chain 0 end-1]
      }
      dict set chains $name [list $pin $end_chain]
      continue
    }
    if {![dict exists $chains $target] ||
        [hold_fix_delay [lindex [dict get $chains $target] 1] FF] < [hold_fix_delay $chain FF]} {
      dict set chains $target [list [get_pins $target] $chain]
    }
    incr moved
  }

  # INSERTION
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fixed 0
  set limited 0
  set blocked 0
  set cells 0
  dict for {name entry} $chains {
    lassign $entry pin chain
    if {![llength $chain]} {
      incr blocked
      continue
    }
    if {[dict exists $failing $name] && [hold_fix_delay $chain FF] < [lindex [dict get $failing $name] 1]} {
      incr limited
    }
    if {$::hold_fix_count + [llength $chain] > $::hold_fix_limit} {
      incr blocked
      continue
    }
    hold_fix_insert $pin $chain $dbu
    incr cells [llength $chain]
    incr fixed
  }
  puts [format "hold fix round %d: %d failing pins, worst need %.1f ps at FF, %d chains of %d cells, %d on the branch of their hold path, %d short of their need for setup, %d left for setup or the cell limit" \
    $round [dict size $failing] $worst $fixed $cells $moved $limited $blocked]
  return $fixed
}

proc hold_fix {modes margin setup_margin rounds} {
  set ::hold_fix_count 0
  set ::hold_fix_limit [expr {int([llength [[ord::get_db_block] getInsts]] * $::hold_max_buffer_percent / 100.0)}]
  foreach mode $modes {
    for {set round 1} {$round <= $rounds} {incr round} {
      read_constraints $mode
      estimate_parasitics -placement
      if {![hold_fix_round $round $margin $setup_margin]} break
      detailed_placement
    }
  }
  puts "hold fix: $::hold_fix_count cells inserted"
}
