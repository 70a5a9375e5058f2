set ::vce_mode capture
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Launch-on-capture at functional periods: scan enable low with test mode high.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]
