# Destroys the wires of the nets of the pins listed in file, one pin a line as DRT-1231 names
# them, so that the router routes those nets again with fresh pin access.
proc open_listed_nets {file} {
  set block [ord::get_db_block]
  set opened 0
  set listed [open $file]
  foreach pin [lsort -unique [split [string trim [read $listed]] "\n"]] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "pin $pin of $file is not in the design" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr opened
    }
  }
  close $listed
  return $opened
}
