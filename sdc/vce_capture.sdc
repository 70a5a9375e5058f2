set ::vce_mode capture
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Launch-on-capture at functional periods with test mode high. scan_en stays free, so that its fall
# before the launch edge is timed to every SE pin and clock-gate test enable.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]
