set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# DESIGN
set design_top vce
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

# LIBRARIES
# Synthesis maps to RVT and LVT only. SLVT is left to timing repair, which swaps single cells.
set synth_vts {R L}
set repair_vts {R L SL}
proc vt_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}
set macro_libs {}
foreach master $macro_masters { lappend macro_libs $lib_dir/$master.lib }
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} { lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $lef_dir/$master.lef }

# SYNTHESIS
set clock_period_ps 1000
# ABC's delay target leaves out clock-to-output, setup, uncertainty, derates and wires, which
# take about 300 ps of the cycle at SS.
set abc_delay_target_ps 700
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# Once the tree is built, repair may size a scan flop up to SDFHx4 in RVT: at SDFHx1, flops that
# drive four or more loads took 190 ps from clock to output at 250 ps of slew (run 025). Before
# the tree, each resized flop made the timer estimate the whole clock net again, and placement's
# electrical repair had not ended after 25 minutes.
set layout_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL ICG* DFFHQx4_ASAP7_75t_*}
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# Placement's electrical repair resized about 175,000 of the mapped LVT gates to their RVT
# twins, which are slower at the same area, so repair before the tree may not pick RVT logic.
# Flops, latches, ties and taps keep their RVT masters.
set rvt_logic_cells {}
foreach family {A B C F H I M N O X} { lappend rvt_logic_cells ${family}*_ASAP7_75t_R }
# Registers that share a load enable get one clock gate in place of a hold multiplexer per flop.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4

# FLOORPLAN
# Flops outside the TAP are sized at SDFHx1, the area they take after the scan swap.
set core_utilization 0.53
set utilization_tolerance 0.005
set core_margin 5.0
set pin_edge_margin 10.0
set scan_flop SDFHx1_ASAP7_75t_R
set unscanned_prefix u_tap/
set macro_halo 2.0
set min_pin_channel 10.0
set min_bank_channel 12.0
set command_channel 16.0
set merge_channel 14.0
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_order_file flow/pin_order.txt

# Macro orientations. N (R0) puts the pin edge west and MY puts it east, facing the macro's logic.
set macro_orientations {
  u_qctx/ram/macro          MY
  u_session/bank0/macro     R0
  u_session/bank1/macro     MY
  u_session/bank2/macro     R0
  u_session/bank3/macro     MY
  u_cmdq_cipher/ram/macro   MY
  u_cmdq_digest/ram/macro   R0
  u_merge/context/macro     MY
  u_merge/status0/macro     R0
  u_merge/status1/macro     R0
}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_pitch 0.54
set bump_pitch 50.0
set bump_pad 16.0

# ROUTING LAYERS
# M8 and M9 carry power only.
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# PLACEMENT
# Each timing-driven round of the placer runs repair_design and rebuffers the whole design, about
# 9 minutes at 280,000 cells, so nets are reweighted at two overflow points (percent) instead of
# the default six. GPL_TIMING_DRIVEN=0 gives routability-driven placement alone.
set place_density 0.62
set gpl_timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]
set gpl_reweight_overflow {64 29}
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# SCAN CHAINS
# ctrl_clk's flops lead, so that the one chain that changes clock passes from ctrl_clk to clk
# through a lockup latch that ctrl_clk holds while it is high.
set scan_chains 24
set scan_clock_order {ctrl_clk clk}
set scan_band_height 1.08
set scan_tail_window 1000
set lockup_cell DLLx1_ASAP7_75t_R
# After the clock tree, each chain's flops are grouped by leaf net. A group gathers the flops of
# its leaf within this distance (um) of its first flop, about twice the span of a cluster of 30.
set scan_leaf_reach 20

# CLOCK TREE
set macro_clock_pins {clk wclk rclk}
set clock_wire_layer M5
# LVT buffers and clusters of 30 flops within 60 um took clk's mean insertion delay at SS from
# 834 to 596 ps on the pipelined RTL, and with it the derated part of every register-to-register
# path.
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 60
# The balance chain uses the tree's own Vt, so that it tracks clk's tree from SS to FF. With RVT
# buffers, ctrl_clk matched clk at SS and arrived 63 ps early at FF.
set ctrl_balance_buffer BUFx4_ASAP7_75t_L
set ctrl_balance_buffer_ps 25
set ctrl_balance_max_buffers 40

# CELL LIMITS
# Hold buffers carry the resizer's own name prefix.
set max_slvt_pct 28.0
set max_hold_area_pct 8.0
set hold_buffer_pattern hold*

# HOLD
# Hold is repaired in the flow's own mode, with scan enable and test mode free.
set hold_repair_modes [expr {[info exists ::env(HOLD_REPAIR_MODES)] ? $::env(HOLD_REPAIR_MODES) : {repair}}]
set hold_margin_ps 10
set hold_max_buffer_percent 20

# ROUTING
# Capacity held back on each layer at global route. At 0.25 on M2 to M4 the global routes put half
# their demand on M2 and M3 (run 033), the layers that the cells' pin access crowds, and the router's
# first iteration left most of its markers there (run 020). With more held back low, M2 takes 25% and
# M3 16% less demand on run 033's database, M5 to M7 take the rest, and the routes end without
# overflow in the same two extra rounds. Over the macros only M5 to M7 are free. At 0.25 there, M6
# overflowed where seven nets cross the session banks, so they keep less reserve.
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.20 M5 0.10 M6 0.10 M7 0.10}
set route_congestion_iterations 2
set antenna_ratio_margin 10
# ROUTE_ITERATIONS bounds the router's repair iterations to fit a run into a working session; the
# markers that remain are written to drt_drc.rpt.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
# Plain fillers only: decap cells placed after routing can break spacing to the wires beside them.
# Each Vt flavour needs its own, since the filler placer fills a gap with its neighbours' implant.
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# REPAIR
# Setup repair works on the worst fifth of the failing endpoints and stays below the utilization
# at which legalization starts to move cells far. Each of its moves retimes a large part of a
# 300,000-cell design, so the number of iterations is capped to keep the stage near 15 minutes.
set repair_tns_percent 20
set repair_max_utilization 70
set repair_max_iterations 50
# mbist follows func, since func holds the BIST bus and leaves its paths constant: the core reset
# into the collars' bus registers missed by 133 ps in mbist after a func-only repair (run 026).
set setup_repair_modes {func mbist}
set repair_timing [expr {[info exists ::env(REPAIR_TIMING)] ? $::env(REPAIR_TIMING) : 1}]
