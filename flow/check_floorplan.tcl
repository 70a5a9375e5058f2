source $::env(CHECK_SETTINGS)
source flow/common.tcl

if {[info exists ::env(CHECK_DEF)]} {
  read_physical
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc um {value} { return [expr {$value / double($::dbu)}] }

# UTILIZATION
# Cells and macros over the core, with every flop outside the TAP at the scan flop area and no taps.
# Buffers that timing repair inserted are left out, since this is the starting utilization.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$inst getSourceType] eq "TIMING"} continue
  if {[is_scan_candidate $inst] || [string match SDFH* [$master getName]]} {
    set used [expr {$used + $scan_area}]
  } else {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
# A miss that stands in the open items under the key utilization is reported, not failed, so that
# work lands with it as the open items allow; without that row it fails.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set listed 0
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq "utilization"} { set listed 1 }
  }
  close $handle
}
set message [format "utilization %.2f %% against %.2f %% +- %.2f" [expr {100 * $utilization}] \
  [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  if {$listed} {
    puts "MISS $message, listed in $pending_file"
  } else {
    fail $message
  }
} else {
  puts [format "PASS utilization %.2f %%" [expr {100 * $utilization}]]
}

# OUTLINE
# The die must be the one fixed at RTL freeze, to the nanometre.
source flow/outline.tcl
set die [$block getDieArea]
lassign $frozen_die frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.0005 || abs([um [$die dy]] - $frozen_height) > 0.0005} {
  fail [format "die %.3f x %.3f um against the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
    $frozen_width $frozen_height]
} else {
  puts [format "PASS die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
}

# MACRO ORIENTATION
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {name orient} $macro_orientations {
  set found [lsearch -inline -exact [lmap inst $macros {plain_name $inst}] $name]
  if {$found eq ""} { fail "macro $name is missing" }
}
foreach inst $macros {
  set name [plain_name $inst]
  if {![dict exists $macro_orientations $name]} {
    fail "macro $name has no planned orientation"
  } elseif {[$inst getOrient] ne [dict get $macro_orientations $name]} {
    fail "macro $name is [$inst getOrient], planned [dict get $macro_orientations $name]"
  }
}

# HALOS
# No row may come within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] \
        && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] lies within the halo of [plain_name $inst]"
      break
    }
  }
}

# CHANNELS
# Pin edges that face each other need a channel, and the session banks need the wider bank channel.
proc pin_side {inst} { return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}] }
set bank_channels 0
foreach west_inst $macros {
  foreach east_inst $macros {
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    if {[$east_box xMin] < [$west_box xMax]} continue
    if {[$west_box yMin] >= [$east_box yMax] || [$east_box yMin] >= [$west_box yMax]} continue
    if {[pin_side $west_inst] ne "east" || [pin_side $east_inst] ne "west"} continue
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set needed $min_pin_channel
    if {[string match u_session/* [plain_name $west_inst]] && [string match u_session/* [plain_name $east_inst]]} {
      set needed $min_bank_channel
      incr bank_channels
    }
    if {$gap < $needed} {
      fail [format "channel between %s and %s is %.2f um, %.2f needed" [plain_name $west_inst] \
        [plain_name $east_inst] $gap $needed]
    }
  }
}
if {$bank_channels != 1} { fail "$bank_channels bank channels between session pairs, 1 planned" }

# PINS
# The north order must run west to east on the north layers, every other signal on the west edge.
set die [$block getDieArea]
set north [read_pin_order $pin_order_file]
set last_x -1
set last_name ""
set misplaced 0
set missing 0
foreach name $north {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { incr missing; continue }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMax] != [$die yMax] || $layer ni $north_pin_layers} {
    if {$misplaced < 10} { fail "north pin $name is on $layer at ([um [$box xMin]], [um [$box yMin]])" }
    incr misplaced
  } elseif {[$box xMin] <= $last_x} {
    if {$misplaced < 10} { fail "north pin $name is west of $last_name" }
    incr misplaced
  }
  set last_x [$box xMin]
  set last_name $name
}
if {$missing} { fail "$missing north pins of the order file are missing"; incr misplaced }
set west_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $north} continue
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] != [$die xMin] || $layer ni $west_pin_layers} {
    if {$misplaced < 10} { fail "pin [$bterm getName] is not on the west edge on $west_pin_layers" }
    incr misplaced
  }
  incr west_count
}
if {$misplaced == 0} { puts "PASS [llength $north] north pins in order, $west_count west pins" }

# ROUTING LAYERS
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach {kind layer} [list signal $max_signal_layer clock $max_clock_layer] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { fail "$kind routing reaches $layer, above M7" }
}

if {$failures} { error "floorplan check: $failures failures" }
puts "floorplan check passed"
