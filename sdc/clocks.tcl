if {![info exists ::vce_mode] || $::vce_mode ni {func shift capture mbist jtag repair}} {
  error "clocks.tcl: set ::vce_mode to func, shift, capture, mbist, jtag or repair first"
}
set_units -time ps -capacitance fF

# PERIODS
set shift_period 10000
if {$::vce_mode eq "shift"} {
  set clk_period $shift_period
  set ctrl_period $shift_period
  set tck_period $shift_period
} else {
  set clk_period 1000
  set ctrl_period 2000
  set tck_period 20000
}

# CLOCKS
# ctrl_clk is divided from clk outside the block and rises with every other clk edge, so both are
# timed as one synchronous pair with no exception between them.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# PIN SKEW BETWEEN CLK AND CTRL_CLK
# The integration rules let ctrl_clk reach its pin up to 50 ps before or after clk. Transfers
# between the two take that skew on top of the uncertainty in both directions, for setup and hold.
# An inter-clock uncertainty replaces the clock's own, so the sums are given.
set pin_skew 50
foreach {from to} {clk ctrl_clk ctrl_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {10 + $pin_skew}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty files carry a typical view only, so their arcs get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]

# TCK CROSSINGS
# tck is asynchronous to clk. The BIST start and select bits cross into clk through two-flop
# synchronizers, and done, busy and fail return the same way with their data held. Each crossing is
# bounded to one clk period so that the held data settles before the synchronized strobe, and it
# has no hold relation.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
