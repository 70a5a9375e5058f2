Run 033: the current RTL and constraints from synthesis to global route
=======================================================================

Run 033 lays out the RTL of commit 9973b4e (the mends of run 031 and the walker's forwarded-line mend of run 032) with the constraints of commit 1110e27, in which the reset pins count from their pin edge and ``scan_en`` is bounded to 5 ns in capture (runs/032). Global routing first stopped on a clock-net hotspot among the notification unit's clock gates, which commit abfcbd5 clears.

Stages
------

``make grt THREADS=8`` in a work tree of commit 1110e27, global route again from the hold stage's database with commit abfcbd5. Global placement ran beside the sign-off mutant check, whose two proofs took about 34 GB together, and the machine used up to 12 GB of swap meanwhile.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 620
     - 300,243 cells, 87,443 flops
   * - floorplan, power grid, scan swap
     - 28, 384, 21
     - starting utilization 53.75% in the frozen die
   * - global placement (timing driven)
     - 2,428
     - timing-driven area change -10.24%, routability inflation +0.59%
   * - scan stitching
     - 27
     - 24 chains of 3,640 to 3,641 flops, one lockup latch
   * - placement
     - 1,017
     - scan enable tree of 4,373 buffers; WNS -919.82 ps before repair, -69.85 ps after electrical repair, +5.42 ps after the func and mbist setup repairs; 327,597 cells at 56.10% (SLVT 216)
   * - clock tree, scan reorder
     - 563, 37
     - ctrl_clk balanced to clk's 557.9 ps within 16.2 ps after 15 buffers; leaf changes along the chains 56,190 before the reorder, 14,315 after
   * - hold
     - 2,310
     - 16,155 hold cells in three rounds (14,155, 2,119 and 719 failing pins, 619 left for setup); setup -127.1 ps after the hold cells, -10.9 ps after the func repair and the mbist repair; at the end setup -10.91 ps (TNS -13.08 ps) and hold -76.68 ps
   * - global route (commit 1110e27)
     - failed
     - first route with -allow_congestion: 32 overflows after two extra rounds, one gcell at (39.3, 164.7) um with 215 tracks in use against 26; setup -68.67 ps and hold -111.88 ps on the routes; the incremental route after the electrical repair stopped with GRT-0116
   * - global route (commit abfcbd5)
     - 2,068
     - no overflow, 32.84% of tracks, 4.46 m; setup -86.66 ps (TNS -6.75 ns) and hold -80.58 ps on the routes' estimate before repair; 189 slew and capacitance nets repaired with 215 buffers and 154 resized cells, setup repaired in func (-86.66 to +2.45 ps, 427 cells resized, 425 of them to a faster Vt) and mbist (no violation), incremental routes without overflow, no antenna violation; at the end setup +2.45 ps (TNS 0) and hold -80.58 ps on the routes' estimate, 353,636 cells

``make report`` on ``place.odb`` (ideal clocks):

.. code-block:: text

   capture  setup WNS      5.4 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.5 ps TNS     -14.9 ps     11 endpoints (FF)  held gates 0
   func     setup WNS      5.4 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.5 ps TNS     -14.9 ps     11 endpoints (FF)  held gates 0
   jtag     setup WNS      5.4 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.5 ps TNS     -14.9 ps     11 endpoints (FF)  held gates 0
   mbist    setup WNS      5.4 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.5 ps TNS     -14.9 ps     11 endpoints (FF)  held gates 0
   shift    setup WNS    712.1 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.5 ps TNS     -14.9 ps     11 endpoints (FF)  held gates 46672

Capture now meets setup at placement, where run 031 read -12.8 ps and run 032 -51.4 ps on ``scan_en`` with the 900 ps lead.

.. image:: ../doc/images/place_033.png
   :alt: run 033's placed database: ten macros along the south edge, standard cells above

.. image:: ../doc/images/grt_033.png
   :alt: run 033's database after global route and the repair on the routes

The clock-net hotspot
---------------------

The congestion report of the first route named one gcell, 0.57 um square, whose vertical tracks carried the roots of the notification unit's gated clock trees (``clknet_0_u_ntf/g_queue[*].avail_clk`` and ``next_clk``). The unit's 128 clock gates lie within an area of about 20 by 30 um around (40, 162) um, each gated net has a tree of its own with BUFx16f buffers, and the tree builder gives the root nets double spacing. The router took the rule off some of them in its extra rounds, but not enough. In a trial on the same ``hold.odb``, with the rule taken off all 256 of the unit's gated clock nets before routing, the first route ended with no overflow (32.83% of tracks, 4.46 m). Commit abfcbd5 does that in the global-route stage. These nets are short, so default spacing costs them little.

Hold left after the hold stage
------------------------------

The hold stage ends with 619 pins that got no delay cells, because the setup slack at the pin had no room for them. With clock wires on M5 (commit abfcbd5 gives ``flow/report_timing.tcl`` the same setting), hold on ``hold.odb`` in func mode reads -76.7 ps on 582 endpoints, nearly all of them crossings between ctrl_clk and clk in the control port, which carry the 60 ps of inter-clock hold uncertainty from the pin skew:

.. code-block:: text

   failing endpoints: 582, groups: 30
     -76.7    256  u_csr/table_data[*]_reg -> u_csr/tbl_req[*]_reg
     -65.1     10  u_csr/op_index[*]_reg -> u_csr/tbl_req[*]_reg
     -64.4      1  u_csr/read_request_reg -> u_csr/read_acknowledge_reg
     -55.9      1  u_csr/op_request_reg -> u_csr/op_taken_reg
     -38.8    256  u_csr/op_response[*]_reg -> u_csr/table_data[*]_reg
     -33.4      2  csr_rready -> u_csr/read_state[*]_reg
     ...

The held data of a table operation reaches ``tbl_req[*]`` through two gates (hold -63.1 ps at FF on ``tbl_req[5]``, with 634 ps of setup on that path), but the same D pin also takes the control reset's synchronized state through a buffered enable of 91 loads, which leaves the pin 137 ps of setup at SS. The flow's repair puts its delay cells in front of the D pin, where they would need about 150 ps of setup at SS, since a chain gives about twice its FF delay at SS. A delay on the crossing's own branch, ahead of the gate that joins the two, would leave the setup path alone. The route stage's hold repair has to do that.

The setup room that the flow's hold repair reads comes from its own repair mode, in which ``test_mode`` is free and timed as an input with a 400 ps budget. There ``test_mode`` reaches ``tbl_req[86]`` through the control reset's test-mode mux and the same enable tree, at -148.4 ps of setup, so the pin had no room at all:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_csr/tbl_req[86]_reg (rising edge-triggered flip-flop clocked by clk)
    400.00 1008.94 ^ input external delay
     ...
           1623.55   data arrival time
           1475.16   data required time
           -148.40   slack (VIOLATED)

``test_mode`` is held by case analysis in every sign-off mode, so that path does not exist in any of them. A scratch survey of the same database found the input pin of the crossing's own gate (``_309068_/A``) with 657 ps of setup room in the repair mode. Neither remedy, a repair mode that does not time ``test_mode`` for setup or delay cells placed on the crossing's branch, has been made or tried yet.

Netlist checks on the reordered chains
--------------------------------------

On ``reorder.v`` of this run (commit 1110e27's flow):

.. code-block:: text

   chains: 24, flops 87380, lengths 3640 to 3641 (0.03% spread)
   CHECK-SCAN PASS
   SCAN-SIM PASS: 24 chains, 3897 shifts
   scan-sim: build 1200 s, shift 3 s
   FOURSTATE PASS reset
   FOURSTATE PASS trst_held

The BIST simulation on the same netlist (build 2,779 s, eleven cases 16 s on three threads) passed: ``MBIST-SIM PASS: good memories and all ten faulty macros``.

On ``grt.v``, written from the repaired global-route database by ``make netlist NETLIST_STAGE=grt``, the chain check passes with the same figures and the scan simulation passes (``SCAN-SIM PASS: 24 chains, 3897 shifts``, build 1,492 s). The BIST and four-state simulations were not run on ``grt.v``.

Early sign-off with the new constraints
---------------------------------------

``signoff run signoff/vce.toml --early`` on run 032's ``place.odb`` with the constraints of commit 1110e27 passed: sdc 49 of 49, constrained 40 of 40, exceptions 3 of 3, placement 2 of 2, with the note that ``ctrl_rst_n``, ``rst_n``, ``scan_en`` and ``trst_n`` are timed by ``set_max_delay`` alone, with no port budget. A first try beside the mutant check's two proofs was stopped when the machine ran out of memory. The same early run on run 033's ``gpl.odb``, the database that CI's early step reads in its own flow, passed with the same items and note (sdc 49 of 49, constrained 40 of 40, exceptions 3 of 3, placement 2 of 2).

Not run
-------

Detailed route, the final stage, GDS, the whole sign-off run, the drop per layer, and the netlist simulations on a routed netlist. The detailed router's first iteration alone took 1 h 49 min at 12 threads in run 020, and it has not been started on this layout.
