# Instance name as the timer spells it: odb keeps the netlist's hierarchy separators escaped.
proc plain_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

# Flops that the scan swap turns into scan flops: every plain flop outside the TAP.
proc is_scan_candidate {inst} {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} { return 0 }
  return [expr {![string match $::unscanned_prefix* [plain_name $inst]]}]
}

proc macro_instance {name master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [plain_name $inst] eq $name} { return $inst }
  }
  error "no $master instance named $name"
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_on_south {inst x} {
  set orient [dict get $::macro_orientations [plain_name $inst]]
  place_macro -macro_name [$inst getName] -location [list $x $::core_y0] -orientation $orient
}

proc read_pin_order {file} {
  set names {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names $line
  }
  close $handle
  return $names
}

# Nearest routing track of the layer, in um, along x for vertical layers and y for horizontal ones.
proc snap_to_track {layer_name axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {round(($value * $dbu - $origin) / double($step))}]
  set track [expr {max(0, min($count - 1, $track))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

proc pin_size {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set length [expr {max(0.2, 8 * $width)}]
  if {[$layer getDirection] eq "VERTICAL"} { return [list $width $length] }
  return [list $length $width]
}

# Signal ports outside the north order, grouped by interface from north to south, buses LSB first.
proc west_pins {north} {
  set groups {ntf_* irq_* scan_en test_mode scan_in* clk ctrl_clk rst_n ctrl_rst_n scan_out* csr_* tck tms tdi tdo trst_n}
  set taken [dict create]
  foreach name $north { dict set taken $name 1 }
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $taken [$bterm getName]]} { lappend pending [$bterm getName] }
  }
  set ordered {}
  foreach pattern $groups {
    set matched [lsearch -all -inline -glob $pending $pattern]
    set matched [lsort -command compare_bits $matched]
    lappend ordered {*}$matched
    foreach name $matched { dict set taken $name 1 }
    set pending [lsearch -all -inline -not -glob $pending $pattern]
  }
  if {[llength $pending]} { error "ports without an edge: $pending" }
  return $ordered
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

proc read_timing_libs {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [vt_libs $corner $::repair_vts] $::macro_libs] { read_liberty -corner $corner $lib }
  }
}

# Every supply pin of every instance must sit on a net of its own kind.
proc check_supply_pins {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$missing < 20} { puts "unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]" }
        incr missing
      }
    }
  }
  if {$missing} { error "$missing supply pins are not on a supply net" }
}

# Reads a mode's constraints. A pattern that matches nothing stops the run, and so does any open
# timing check that is not one of the held clock gates of shift mode.
proc read_constraints {mode} {
  if {[info commands ::sta::sta_warn_plain] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id msg} {
      if {[string match "*not found*" $msg]} { ::sta::sta_error $id $msg }
      ::sta::sta_warn_plain $id $msg
    }
  }
  set ::SIGNOFF_MODE $mode
  read_sdc sdc/vce.sdc
  check_open_timing $mode
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode
# the registers behind every clock gate launch nothing, and inputs that they alone feed read as
# unconstrained. signoff times them. Those are counted and listed, and every other open check
# is fatal.
proc check_open_timing {mode} {
  with_output_to_variable text { check_setup -verbose }
  set kind ""
  set gated 0
  set open {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      if {[string trim $line] ne ""} { lappend open $line }
      continue
    }
    if {$mode eq "shift" && [regexp {unconstrained endpoint|no clock} $kind] && [fed_by_clock_gates $name]} {
      incr gated
    } else {
      lappend open "$kind: $name"
    }
  }
  puts "open timing checks in $mode: [llength $open], inputs fed only behind held clock gates: $gated"
  foreach line [lrange $open 0 49] { puts "  $line" }
  set ::open_checks [list [llength $open] $gated]
  if {[llength $open]} { error "constraints of mode $mode leave [llength $open] timing checks open" }
}

# Every register, macro and port in the fan-in of the pin is clocked from a clock gate output,
# or held by case analysis.
# An output port is followed back through the database, since the timer gives its ports no net:
# through buffers and inverters to the register that drives it.
proc port_fed_by_clock_gate {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} { return 0 }
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![regexp {^(SDF|DFF|DLL|DHL)} $master]} { return 0 }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [plain_name $inst]]]
    if {$cell eq ""} { return 0 }
    return [behind_clock_gate $cell]
  }
  return 0
}

proc fed_by_clock_gates {pin_name} {
  set escaped [string map {[ \\[ ] \\]} $pin_name]
  set start [get_pins -quiet $escaped]
  if {$start ne ""} {
    set pending [list [$start net]]
  } else {
    return [port_fed_by_clock_gate $pin_name]
  }
  if {![llength $pending]} { return 0 }
  set seen [dict create]
  set sources 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    if {[$driver is_top_level_port]} {
      if {[sta::get_full_name $driver] ni {scan_en test_mode}} { return 0 }
      continue
    }
    set inst [$driver instance]
    set name [sta::get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [[$inst liberty_cell] name]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $cell]} {
      if {![behind_clock_gate $inst]} { return 0 }
      incr sources
      continue
    }
    if {[string match TIE* $cell]} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set input [$pins next]
      if {[$input is_load]} { lappend pending [$input net] }
    }
    $pins finish
    if {[dict size $seen] > 200000} { return 0 }
  }
  return [expr {$sources > 0}]
}

# The instance's clock comes from a clock gate output, through buffers only.
proc behind_clock_gate {inst} {
  set clock_pin [instance_pin $inst {CLK clk}]
  for {set depth 0} {$clock_pin ne "" && $depth < 32} {incr depth} {
    set driver [net_driver [$clock_pin net]]
    if {$driver eq "" || [$driver is_top_level_port]} { return 0 }
    set cell [[[$driver instance] liberty_cell] name]
    if {[string match ICG* $cell]} { return 1 }
    if {![regexp {^(BUF|HB)} $cell]} { return 0 }
    set clock_pin [instance_pin [$driver instance] A]
  }
  return 0
}

proc instance_pin {inst ports} {
  set found ""
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] in $ports} { set found $pin; break }
  }
  $pins finish
  return $found
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  set driver ""
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} { set driver $pin; break }
  }
  $pins finish
  return $driver
}

# Macros lie inside the core, on the manufacturing grid, fixed, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "[plain_name $inst] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[plain_name $inst] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { error "[plain_name $inst] is off the manufacturing grid" }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "[plain_name $inst] overlaps [plain_name $other]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed legally"
}

# Placed utilization and the Vt mix of the standard cells, taps left out.
proc report_placement {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create R 0 L 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set handle [open $file w]
  puts $handle [format "utilization %.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
  puts $handle [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f %%)" $cells [dict get $counts R] \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  close $handle
}
