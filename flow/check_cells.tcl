source flow/settings.tcl
source flow/common.tcl
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

read_physical
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

# CELL COUNTS
# Taps, fill and decap are physical cells and count towards neither share.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match $hold_buffer_pattern [plain_name $inst]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} { error "no standard cells in the design" }

# LIMITS
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
set failed 0
puts [format "check cells: %d cells, SLVT %d (%.2f%%, at most %.1f%%)" $cells $slvt $slvt_pct $max_slvt_pct]
puts [format "check cells: %d hold buffers, %.1f of %.1f um2 (%.2f%%, under %.1f%%)" $hold_buffers $hold_area $area $hold_pct $max_hold_area_pct]
if {$slvt_pct > $max_slvt_pct} {
  puts "check cells: FAIL SLVT share"
  set failed 1
}
if {$hold_pct >= $max_hold_area_pct} {
  puts "check cells: FAIL hold-buffer area"
  set failed 1
}
if {$failed} { exit 1 }
puts "check cells: PASS"
