# SCAN ENABLE TREE
# Sourced by place.tcl after buffer_ports. repair_design buffers scan_en's 88,000 loads along its
# Steiner tree, which strings about a hundred buffers in series, and capture times the fall of
# scan_en to every SE pin within one clk period. The loads are therefore split by recursive
# bisection of their locations into groups, each group gets a buffer at its centre, and the
# buffers are grouped again in the same way up to the port's input buffer.

proc bisect_groups {points limit} {
  set pending [list $points]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[llength $group] <= $limit} {
      lappend groups $group
      continue
    }
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# buffer_ports skips an input under case analysis, so in func mode the tree hangs on the port's
# own net; where the port has an input buffer, it hangs below that buffer.
set block [ord::get_db_block]
set root_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $port_loads] == 1} {
  set output [[lindex $port_loads 0] getInst]
  set output [$output findITerm Y]
  if {$output ne "NULL"} { set root_net [$output getNet] }
}

# Loads as {x y iterm}, at their instances' centres.
set points {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
puts "scan enable tree: [llength $points] loads on [$root_net getName]"

# Bisection halves each group until it holds no more than the limit, so a leaf drives 16 to 32
# pins and the buffers above it 8 to 16, then 2 to 4. The last level is a single root.
set levels {{BUFx4_ASAP7_75t_L 32} {BUFx8_ASAP7_75t_L 16} {BUFx12_ASAP7_75t_L 16} {BUFx12_ASAP7_75t_L 4}
  {BUFx16f_ASAP7_75t_L 4} {BUFx16f_ASAP7_75t_L 1000000}}
set level 0
set buffers 0
foreach spec $levels {
  lassign $spec cell limit
  if {[llength $points] <= 1} break
  set master [[ord::get_db] findMaster $cell]
  set next {}
  set index 0
  foreach group [bisect_groups $points $limit] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name "scan_en_tree_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm Y] connect $net
    set input [$inst findITerm A]
    $input connect $root_net
    lappend next [list $x $y $input]
    incr index
    incr buffers
  }
  puts "scan enable tree: level $level, $index $cell"
  set points $next
  incr level
}
puts "scan enable tree: $buffers buffers, [llength $points] loads left on [$root_net getName]"
