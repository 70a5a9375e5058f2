set ::vce_mode shift
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Scan enable and test mode are high, so the chains shift and resets come straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]
