source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)

read_physical
read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TEMPORARY SCAN INPUT
# Scan inputs wait on one tie-low until the chains are stitched after global placement.
set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "scan_en has no net" }
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# SWAP
# Each plain flop outside the TAP becomes the scan flop of its drive strength and keeps its name.
set swapped 0
foreach inst [$block getInsts] {
  if {![is_scan_candidate $inst]} continue
  set old_master [[$inst getMaster] getName]
  regsub {^DFFHQNx(\d)_} $old_master {SDFHx\1_} new_name
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} { error "no scan flop $new_name for [plain_name $inst]" }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$scan findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
check_supply_pins
puts "scan swap: $swapped flops to scan flops"

write_db $out/scan.odb
