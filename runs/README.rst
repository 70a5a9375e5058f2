Runs
====

Each row is a run that decided something. Times are wall clock on this machine at the stated thread count. Cells are mapped ASAP7 cells of the synthesis, or placed instances where the stage is placement. Slack is in ps at SS unless a row says otherwise; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area um2
     - record
   * - 001
     - synthesis, per-unit map, merge unit and writer stubbed
     - -
     - -
     - -
     - -
     - -
     - 351,542
     - 57,730
     - 001_first_synthesis.rst
   * - 002
     - synthesis, per-unit map, full RTL with the rebuilt walker
     - -
     - -
     - -
     - -
     - -
     - 310,882
     - 56,940
     - 002_full_synthesis.rst
   * - 003
     - four-state reset simulation, RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 003_fourstate.rst
   * - 004
     - bench, 12 runs, RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 004_bench.rst
   * - 005
     - mutants, RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 005_mutants.rst
   * - 006
     - detailed placement, electrical repair only
     - -1594.4
     - -9,598,000
     - -9.1 (FF, before tree)
     - -
     - -
     - 354,856
     - 55,312 (cells)
     - 006_placement.rst
   * - 007
     - synthesis and logic-depth timing, no wires
     - -903 to -264 (ntf)
     - -
     - -
     - -
     - -
     - about 305,000
     - 56,405
     - 007_logic_depth.rst
   * - 008
     - CI through global placement and early sign-off
     - -
     - -
     - -
     - -
     - -
     - about 350,000
     - 60,555 (placed)
     - 008_ci.rst
   * - 009
     - back-end units mapped alone and timed at SS, no wires
     - +36 (rd) to +553 (csr)
     - 0
     - -
     - -
     - -
     - 99,356 (six units)
     - 17,410 (six units)
     - 009_backend_depth.rst
   * - 010
     - bench, coverage and mutants, RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 010_bench_strength.rst
   * - 011
     - scan stitch, clock tree and global route, RTL of run 002 to 008
     - -1,787 (tree), -1,969 (global route)
     - -12,686,946
     - -250 at FF, before hold repair
     - 0
     - -
     - 365,541
     - 57,797 (standard cells)
     - 011_scan_tree_route.rst
   * - 012
     - walker alone, synthesis and timing at SS, no wires
     - -73.4
     - -4,479
     - -
     - -
     - -
     - 125,000 (walker)
     - 20,187 (walker)
     - 012_walker_pipelining.rst
   * - 013
     - scan shift, chain check, BIST and four-state simulations, stitched netlist of run 011
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 013_netlist_checks.rst
   * - 014
     - synthesis and placement of the pipelined RTL, no timing repair
     - -614.5 (func), -942.5 (capture, jtag)
     - -2,210,250
     - -6.6 at FF, before the tree
     - -
     - -
     - 344,564
     - 55,955 (standard cells)
     - 014_pipelined_placement.rst
   * - 015
     - CI on clean checkouts
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 015_ci.rst
   * - 016
     - clock tree, global route and detailed route of run 014's placement; the router was killed out of memory
     - -731.8 after the tree, -943.5 on the routes' estimate
     - -3,377,622 after the tree
     - -212.8 at FF after the tree, no repair
     - 0
     - -
     - 352,760
     - -
     - 016_tree_route.rst
   * - 017
     - synthesis and placement of the retimed RTL, no timing repair
     - -190.9 (func, capture, mbist, jtag)
     - -105,941
     - -6.0 at FF, before the tree
     - -
     - -
     - 320,180
     - 54,970 (standard cells)
     - 017_unit_timing_placed.rst
   * - 018
     - placement with the mapped LVT logic kept, timing repair, clock tree, chain reorder and setup repair after the tree
     - +0.1 placed (every functional mode), -59.9 after the tree
     - 0 placed, -28,859 after the tree
     - -222.2 at FF after the tree, no repair
     - -
     - -
     - 319,860
     - 56,654 (standard cells)
     - 018_lvt_placement.rst
   * - 019
     - global route of run 018's database without overflow, detailed route stopped at 70% of its first iteration (memory and time), netlist checks on the hold stage's netlist
     - -63.4 on the routes' estimate
     - -22,181 on the routes' estimate
     - -104.9 at FF on the routes' estimate, no repair
     - 0
     - 100,350 router markers at 70% of the first iteration
     - 319,860
     - 56,654 (standard cells)
     - 019_route.rst
   * - 020
     - detailed route of run 019's database, first router iteration only, finished from its snapshot; final views, GDS; whole sign-off run stopped before it ended
     - -104.1 extracted
     - -51.5 ns extracted
     - -99.8 at FF extracted, no repair
     - 0
     - 188,107 router markers after the first iteration
     - 319,860
     - 56,654 (standard cells)
     - 020_route_signoff.rst
   * - 021
     - walker RTL only: descriptor pool kept by descriptor, walks reserved at first allocation, shorter stream latency; walker alone timed at SS with no wires
     - +46.6 (walker alone, no wires)
     - 0 (walker alone)
     - -
     - -
     - -
     - 106,201 (walker alone)
     - 19,393 (walker alone)
     - 021_walker_pool.rst
   * - 022
     - whole sign-off run on run 020's layout, to its end; project's netlist checks on run 020's final netlist; clock-wire estimate, clock tree and hold repair trials; CI run of run 021's RTL
     - -104.1 extracted (run 020's layout)
     - -51.5 ns extracted
     - -98.7 at FF on run 019's hold database with clock wires on M5 (-99.8 extracted)
     - 0
     - 2,453 markers in 19 judged rules on 260 of 1,300 windows; 7,770 LVS shorts
     - 319,860
     - 56,654 (standard cells)
     - 022_signoff_whole.rst
   * - 023
     - run 021's RTL through global route: own hold repair, macro clock buffers, clock wires on M5 in the hold stage
     - -118.5 after placement, -109.7 after hold repair, -113.8 on the routes' estimate
     - -40.3 ns on the routes' estimate
     - -46.1 at FF after repair (placement estimate), -79.5 on the routes' estimate
     - 0
     - -
     - 332,781
     - 58,279 (standard cells)
     - 023_pool_rtl_global_route.rst
   * - 024
     - sign-off of run 020's layout in four check groups side by side, lockup latch renamed; the bench's gate-level control fault found and fixed
     - -104.1 extracted (run 020's layout)
     - -51.5 ns extracted
     - -99.8 at FF extracted
     - 0
     - 133,485 routing markers, no open net; DRC and LVS as run 022
     - 319,860
     - 56,654 (standard cells)
     - 024_signoff_groups.rst
   * - 025
     - retimed walker, merge unit, dispatcher, ring writer and intake through global route
     - -18.1 after placement (one scan output), -61.5 after hold repair, -54.0 on the routes' estimate
     - -15.5 ns on the routes' estimate
     - -54.4 at FF after repair (placement estimate), -56.7 on the routes' estimate
     - 0
     - -
     - 339,478
     - 59,610 (standard cells)
     - 025_retimed_rtl_global_route.rst
   * - 026
     - last RTL round (walker gate enables, merge free queue, command buffer and W ready as load enables only) through global route; RTL freeze
     - -10.0 after placement, -9.1 after hold repair, -43.0 on the routes' estimate (mbist -133.3 after placement)
     - -2.6 ns on the routes' estimate
     - -39.4 at FF after repair (placement estimate), -49.8 on the routes' estimate
     - 0
     - -
     - 348,355
     - 61,324 (standard cells)
     - 026_frozen_rtl_global_route.rst
   * - 027
     - frozen RTL from synthesis to global route with setup repair in func and then mbist, on a new machine
     - +2.2 after placement in every mode, +0.49 after hold repair, -50.5 on the routes' estimate
     - -5.1 ns on the routes' estimate
     - -39.4 at FF after repair (placement estimate), -42.6 on the routes' estimate
     - 0
     - -
     - 348,353
     - 61,324 (standard cells)
     - 027_two_mode_repair_global_route.rst
   * - 028
     - run 027's router, first iteration, stopped at 80% of the die after 3 h; the walker's own-line mark (RTL change after freeze), bench only
     - -
     - -
     - -
     - -
     - 119,709 router markers at 80%
     - -
     - -
     - 028_walker_mark_route_stopped.rst
   * - 029
     - the walker-mark RTL through placement, without and with timing-driven global placement; the machine was replaced during the clock tree
     - -1,002.3 after electrical repair without timing weights (stopped); -1.1 after placement with them
     - -1,589 ns without timing weights; -1.1 with them
     - -4.8 at FF before hold repair (timing-driven placement)
     - -
     - -
     - -
     - -
     - 029_timing_driven_placement.rst
   * - 030
     - CI's function step on the current RTL and bench (17 of 20 control mutants); the walker-mark RTL from synthesis to global route on a new machine, with repair on the routes
     - -1.1 after placement, -68.55 after the hold stage, +0.45 on the routes' estimate after repair (-13.84 with the routes made again)
     - 0 on the routes' estimate after repair
     - -55.01 after the hold stage, -65.77 at FF on the routes' estimate
     - 0
     - -
     - 347,571
     - 61,340 (standard cells)
     - 030_layout_repeat.rst
   * - 031
     - mends of two hangs, the rate past the table's end, long descriptors, port resets, table operations and the BIST crossings, with pin skew and scan enable timed; from synthesis to the hold stage, stopped there when the reset pin showed in the reset tree
     - +2.89 after placement, -292.89 after the hold stage
     - -1,452 ns after the hold stage
     - -3.6 at FF after placement, -95.48 after the hold stage
     - -
     - -
     - 327,717
     - 57,455 (standard cells, placement)
     - 031_verification_mends.rst
   * - 032
     - the walker's forwarded-line race mended (rate at other ring placements 4.149 to 4.003 at worst); the reset-synchronizer RTL from synthesis to the clock tree, where the reset pins' bound and scan enable in capture were found too tight and the constraints changed
     - +0.90 after placement; -202.0 on the clock tree before hold repair, with the new constraints (-390.0 and -331.2 in capture before them)
     - 0 after placement
     - -3.2 at FF after placement
     - -
     - -
     - 326,802
     - 57,452 (standard cells, placement)
     - 032_rate_and_capture_constraints.rst
   * - 033
     - the current RTL and constraints from synthesis to global route; a clock-net hotspot among the notification unit's clock gates stopped global route until their gated nets lost their double spacing
     - +5.42 after placement (every mode), -10.91 after the hold stage, +2.45 on the routes' estimate after repair
     - 0 on the routes' estimate after repair
     - -80.58 at FF on the routes' estimate, 619 pins left by the hold repair
     - 0
     - -
     - 353,636
     - 61,238 (standard cells, global route)
     - 033_current_rtl_layout.rst
   * - 034
     - walker range bounds and line-read credit for tables and rings off their lines (workload 3.974 / 3.991, not laid out); run 033's clock-tree database through the hold stage and global route with test_mode untimed for setup in the repair mode and new layer reserves; the detailed router's first iteration to 80%
     - -10.18 after the hold stage, +2.70 on the routes' estimate after repair
     - 0 on the routes' estimate after repair
     - -36.10 at FF after the hold stage (192 pins left), -59.81 on the routes' estimate; +9.83 after two rounds of the branch hold fix in a scratch session
     - 0
     - 103,763 router markers at 80% of the first iteration
     - -
     - -
     - 034_placement_rate_hold_route_layers.rst
   * - 035
     - the RTL of commit 068be57 from synthesis to global route, the hold stage's first run with delay cells on the hold path's branch; the detailed router's first iteration
     - +3.49 after placement (+0.7 in mbist and jtag), -0.12 after the hold stage, +0.14 on the routes' estimate after repair
     - 0 on the routes' estimate after repair
     - +4.42 after the hold stage (no pin left), -41.20 at FF on the routes' estimate after repair
     - 0
     - 167,211 router markers after the first iteration
     - 353,423
     - 61,240 (standard cells, global route)
     - 035_current_rtl_to_route.rst
   * - 036
     - global route again (RTL of commit 068be57, same figures as run 035); rate at fifteen ring placements
     - +3.49 after placement, -0.12 after the hold stage, +0.14 on the routes' estimate after repair
     - 0 on the routes' estimate after repair
     - +4.42 after the hold stage (no pin left), -41.20 at FF on the routes' estimate after repair
     - 0
     - -
     - as run 035
     - as run 035
     - 036_rate_placements_layout_repeat.rst
   * - 037
     - rate mend (rate-placements at most 3.991); RTL 068be57 to global route as run 035, detailed route stopped by the out-of-memory killer at 80% of its first iteration
     - +3.49 after placement, -0.12 after the hold stage, +0.14 on the routes' estimate after repair (RTL 068be57)
     - 0 on the routes' estimate after repair
     - +4.42 after the hold stage, -41.20 at FF on the routes' estimate after repair
     - 0
     - -
     - 299,932 (RTL 068be57); 317,803 for the current RTL
     - as run 035
     - 037_rate_mend_layout_stopped.rst
