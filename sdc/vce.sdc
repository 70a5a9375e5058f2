# MODE SELECTION
# signoff names the mode in SIGNOFF_MODE, as a Tcl or an environment variable. The flow reads func.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
source [file join [file dirname [file normalize [info script]]] vce_$mode.sdc]
