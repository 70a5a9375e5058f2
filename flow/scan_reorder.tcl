source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)

read_physical
read_db $out/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# STITCHED CHAINS
# The stitch stage writes its chain list twice. This stage reads the stitched copy and replaces
# only the other, so a rerun starts from the stitch.
set stitched $out/scan_chains_stitch.txt

set instances [dict create]
foreach inst [$block getInsts] { dict set instances [plain_name $inst] $inst }

set chains {}
set stitched_previous [dict create]
set handle [open $stitched]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] flops (\d+)$} $line -> index count]} {
    lappend chains $index
    set chain_flops($index) {}
    set chain_lockup($index) {}
    set chain_length($index) $count
    set stitched_last($index) head
  } elseif {[regexp {^  (flop|lockup) (\S+) (\S+)$} $line -> kind name clock]} {
    if {![dict exists $instances $name]} { error "$kind $name of chain $index is not in the layout" }
    set inst [dict get $instances $name]
    dict set stitched_previous $inst $stitched_last($index)
    set stitched_last($index) $inst
    if {$kind eq "flop"} {
      lappend chain_flops($index) [list $inst $clock]
    } else {
      set chain_lockup($index) [list $inst $clock]
    }
  } elseif {[string trim $line] ne ""} {
    error "$stitched: cannot parse '$line'"
  }
}
close $handle
if {[llength $chains] != $scan_chains} { error "[llength $chains] chains in $stitched, not $scan_chains" }

# ORDER
proc second_stage {name} {
  if {[regsub {/meta(\[\d+\])?_reg$} $name {/q\1_reg} second] ||
      [regsub {/stage1_reg$} $name {/stage2_reg} second]} {
    return $second
  }
  return ""
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Index of the entry whose first instance lies nearest to the point.
proc nearest {entries x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getLocation] entry_x entry_y
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Flops on one leaf net of the tree follow each other, in their stitched order. A leaf behind a
# clock gate can spread over the whole chain, so a flop farther than the reach from its group's
# first flop opens a new group.
# The groups of the first and the last flop keep their places, so that the chain's ends and
# their wires to the ports and the lockup latch stay as stitched. A synchronizer's second stage
# goes with its first stage.
proc leaf_order {insts} {
  set members [dict create]
  foreach inst $insts { dict set members [plain_name $inst] $inst }
  set seconds [dict create]
  foreach inst $insts {
    set second [second_stage [plain_name $inst]]
    if {$second eq ""} continue
    if {![dict exists $members $second]} { error "synchronizer stage [plain_name $inst] has no second stage $second beside it" }
    dict set seconds $second 1
  }

  set reach [expr {$::scan_leaf_reach * $::dbu}]
  set groups {}
  set open [dict create]
  foreach inst $insts {
    set name [plain_name $inst]
    if {[dict exists $seconds $name]} continue
    set leaf [[clock_net $inst] getName]
    lassign [$inst getLocation] x y
    set found -1
    if {[dict exists $open $leaf]} {
      foreach candidate [dict get $open $leaf] {
        lassign $candidate group group_x group_y
        if {abs($x - $group_x) + abs($y - $group_y) <= $reach} { set found $group; break }
      }
    }
    if {$found < 0} {
      set found [llength $groups]
      lappend groups {}
      dict lappend open $leaf [list $found $x $y]
    }
    set unit [list $inst]
    set second [second_stage $name]
    if {$second ne ""} { lappend unit [dict get $members $second] }
    set group [lindex $groups $found]
    lappend group $unit
    lset groups $found $group
  }

  # Inside a group the flops are taken nearest first from its first flop. A synchronizer pair
  # moves as one, and the chain's last flop stays last.
  set ordered {}
  foreach group $groups {
    set start [lindex $group 0]
    set closing {}
    set pending {}
    foreach unit [lrange $group 1 end] {
      if {[lindex $unit end] eq [lindex $insts end]} { set closing $unit } else { lappend pending $unit }
    }
    set result $start
    lassign [[lindex $start end] getLocation] x y
    while {[llength $pending]} {
      set best [nearest $pending $x $y]
      set unit [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend result {*}$unit
      lassign [[lindex $unit end] getLocation] x y
    }
    lappend result {*}$closing
    lappend ordered $result
  }
  set groups $ordered

  # The groups are chained nearest first, from the end of one to the start of the next.
  set first_group [lindex $groups 0]
  set last_group {}
  set pending {}
  foreach group [lrange $groups 1 end] {
    if {[lindex $group end] eq [lindex $insts end]} {
      set last_group $group
    } else {
      lappend pending [list [lindex $group 0] $group]
    }
  }
  set ordered [list $first_group]
  lassign [[lindex $first_group end] getLocation] x y
  while {[llength $pending]} {
    set best [nearest $pending $x $y]
    set group [lindex $pending $best 1]
    set pending [lreplace $pending $best $best]
    lappend ordered $group
    lassign [[lindex $group end] getLocation] x y
  }
  if {[llength $last_group]} { lappend ordered $last_group }
  set groups $ordered
  return [concat {*}$groups]
}

proc leaf_changes {insts} {
  set changes 0
  set previous ""
  foreach inst $insts {
    set leaf [[clock_net $inst] getName]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

set changes_before 0
set changes_after 0
foreach chain $chains {
  set elements {}
  lassign $chain_lockup($chain) lockup lockup_clock
  foreach clock $scan_clock_order {
    set segment {}
    foreach flop $chain_flops($chain) {
      if {[lindex $flop 1] eq $clock} { lappend segment [lindex $flop 0] }
    }
    if {![llength $segment]} continue
    if {[llength $elements] && $lockup eq ""} { error "chain $chain changes clock with no lockup latch" }
    incr changes_before [leaf_changes $segment]
    set segment [leaf_order $segment]
    incr changes_after [leaf_changes $segment]
    foreach inst $segment { lappend elements [list flop $inst $clock] }
    if {$clock eq $lockup_clock} { lappend elements [list lockup $lockup $clock] }
  }
  set flops [expr {[llength $elements] - ($lockup ne "")}]
  if {$flops != [llength $chain_flops($chain)] || $flops != $chain_length($chain)} {
    error "chain $chain has $flops flops after reordering, not $chain_length($chain)"
  }
  if {[second_stage [plain_name [lindex $elements end 1]]] ne ""} {
    error "chain $chain would end on a synchronizer first stage"
  }
  set chain_elements($chain) $elements
}

# RECONNECTION
# The port buffers stay. Repair buffers that drove scan inputs alone lose their loads and are
# removed afterwards.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_head {chain members} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $members [plain_name $inst]] && [[$iterm getMTerm] getName] in {SI D}} { return $net }
      if {[is_buffer $inst]} { set next [[$inst findITerm Y] getNet] }
    }
    set net $next
  }
  error "scan_in\[$chain\] reaches no scan input of its chain"
}

# The port buffer and any wire buffers before it stay, so that only the first of them moves to the
# new last flop, which lies near the old one.
proc scan_tail {chain} {
  set tail [$::block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer $driver] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return $tail
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  error "scan_out\[$chain\] is driven through more than 64 buffers"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A hop that the new order keeps is left alone, with any wire buffers on it.
set old_nets [dict create]
foreach chain $chains {
  set members [dict create]
  foreach element $chain_elements($chain) { dict set members [plain_name [lindex $element 1]] 1 }
  set feed [scan_head $chain $members]
  set previous head
  foreach element $chain_elements($chain) {
    lassign $element kind inst
    if {[dict get $stitched_previous $inst] ne $previous} {
      set scan_input [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
      set old [$scan_input getNet]
      if {$old ne "NULL"} { dict set old_nets [$old getName] 1 }
      $scan_input disconnect
      $scan_input connect $feed
    }
    set feed [output_net $inst [expr {$kind eq "flop" ? "QN" : "Q"}]]
    set previous $inst
  }
  if {$previous ne $stitched_last($chain)} {
    set tail [scan_tail $chain]
    set old [$tail getNet]
    dict set old_nets [$old getName] 1
    if {[string match *dbITerm* $tail]} { $tail disconnect }
    $tail connect $feed
  }
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![is_buffer $driver]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend pending [$input getName] }
}

# CHAIN LIST
set report [open $out/scan_chains.txt w]
foreach chain $chains {
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $chain_length($chain)"
  foreach element $chain_elements($chain) {
    lassign $element kind inst clock
    puts $report "  $kind [plain_name $inst] $clock"
  }
}
close $report
puts "scan reorder: leaf changes along the chains $changes_before before, $changes_after after,\
  $removed scan buffers removed, [expr {[clock seconds] - $start}] s"

write_db $out/reorder.odb
write_verilog $out/reorder.v
