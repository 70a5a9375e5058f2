set ::vce_mode repair
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# The flow's hold repair leaves scan enable and test mode free, so that one pass covers the
# functional and the scan paths at once. OpenSTA clocks no register behind a clock gate whose test
# enable is held high, so the shift mode alone would leave most scan paths unrepaired. The BIST
# select is held low as in func.
set_case_analysis 0 [get_pins u_mbist/u_select_hold/Y]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir scan.sdc]

# STATIC TEST MODE
# Every sign-off mode holds test_mode by case analysis, so no setup path starts there. Its 400 ps
# budget here would otherwise leave no setup room for hold cells at the registers that it reaches
# through the reset test-mode muxes, such as the control port's table request behind the core reset.
set_false_path -setup -from [get_ports test_mode]
