set ::vce_mode jtag
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Scan is off. The BIST select stays free because TAP instructions set it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]
