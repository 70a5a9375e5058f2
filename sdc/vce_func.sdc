set ::vce_mode func
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Scan and test mode are off and the BIST select is held low, so the collars pass function traffic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_mbist/u_select_hold/Y]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]
