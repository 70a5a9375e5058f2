set ::vce_mode mbist
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# The BIST select is held high, so the March C- engine drives every collar at core speed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_pins u_mbist/u_select_hold/Y]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]
