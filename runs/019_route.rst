Run 019: global and detailed route of run 018's database
========================================================

Run 018's hold-stage database (clock tree, chain reorder, setup repair after the tree, no hold repair) was taken through ``make grt drt`` with commits 13ba619, 30a74e4 and 707c878, global route at 8 threads and detailed route at 6 and then 12, with nothing else heavy on the machine during the detailed route. The global route ended without overflow, and the detailed route did not end inside the session.

Global route
------------

With the stock derating of 0.25 on every layer from M2 to M7, the router did not clear its overflow. Run 018's attempt was stopped after 36 extra iterations, and a second attempt, with the machine to itself, ran its 50 extra iterations, disabled the non-default rules of the clock nets and began another 50 before it was stopped at 45 minutes. A diagnostic route of the same database with rounds of two extra iterations ended in 86 s with the overflow left in place:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             3034057       1338080           44.10%             2 /  2 / 117
   M5             3048209        736500           24.16%             1 /  3 / 82
   M6             2062572        536118           25.99%             2 /  0 / 32
   M7             2079996         95289            4.58%             0 /  2 / 43
   Total         16867947       6068164           35.97%             6 /  8 / 276

   violation type: Horizontal congestion
        srcs: net:net101413 net:clknet_7_17__leaf_clk_regs net:clknet_7_16__leaf_clk_regs net:net99999 ...
        comment: capacity:6 usage:7 overflow:1
        bbox = (152.1900, 53.0100) - (152.7600, 53.5800) on Layer -

Of the 66 congested gcells, 59 form one row at y = 53 um from x = 122.5 to 155.6 um, which is exactly across the back-to-back pair of session banks 0 and 1. The macros obstruct M1 to M4, so M6 is the only horizontal layer over them, and with a quarter of its tracks held back it offers 6 tracks a gcell to the seven nets (two clock nets of the register tree and five signals) that cross the pair there. The rest are three gcells in the notification intake and three beside the command buffers. M5 to M7 carry at most a quarter of their tracks over the whole die, so we hold back 0.10 of them instead of 0.25 and keep 0.25 on M2 to M4, which placement reads too. We also give the router rounds of two extra iterations, since in rounds of 50 it repeated the same gcells.

.. list-table::
   :header-rows: 1

   * - figure
     - 0.25 on every layer
     - 0.10 on M5 to M7, rounds of two
   * - overflow
     - 276 in 66 gcells after the diagnostic route, not cleared in 100 extra iterations
     - 0
   * - tracks used
     - 35.97%
     - 32.31%
   * - wire length
     - 4.27 m
     - 4.19 m
   * - routing time
     - 86 s diagnostic, over 45 min in the flow
     - 128 s (stage 430 s with the antenna check and timing)

.. code-block:: text

   Total         18510730       5980483           32.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4191675 um
   [INFO ANT-0002] Found 0 net violations.
   worst slack max -63.43
   tns max -22180.58
   worst slack min -104.87

On the routes' estimate, func setup is -63.4 ps at SS (TNS -22.2 ns) and hold -104.9 ps at FF. Run 018's -222.2 ps was read on placement with the platform's estimate of 51 ohm/um for clock wires, in which one 140 um net of the register tree took 185 ps at FF. The routes' estimate takes each wire's own layer.

Timing on the global routes
---------------------------

A separate session read the hold-stage database again, routed it globally with the stage's settings and timed func with the routes' parasitics (``estimate_parasitics -global_routing``), at SS for setup and FF for hold, with clock_tree_built set:

.. list-table::
   :header-rows: 1

   * - check
     - endpoint pin
     - failing endpoints
     - worst, ps
     - total, ns
   * - setup at SS
     - D
     - 1,139
     - -63.4
     - -21.9
   * - setup at SS
     - macro pins and others
     - 19
     - -54.1
     - -0.2
   * - hold at FF
     - D
     - 2,409
     - -98.7
     - -64.5
   * - hold at FF
     - SI
     - 4,050
     - -104.5
     - -45.5
   * - hold at FF
     - macro pins and others
     - 261
     - -37.1
     - -3.5

About 6,700 hold endpoints fail on the routes' estimate, against 13,336 on the placement estimate of the hold stage. At the 4.7 endpoints a second that ``repair_timing -hold`` reached on a reordered database (run 016), that is about 25 minutes, so hold repair after global routing is within reach of a flow run. The worst hold path shows a defect of the tree rather than of the data path: the capture flop's leaf buffer ``clkbuf_leaf_140_clk_regs`` arrives 103 ps after its input, because its input net (``clknet_7_22__leaf_clk_regs``, 7 sinks over 140 um) is the longest net of the register tree's lower levels, while the launch flop sits behind a clock gate whose branch arrives 138 ps earlier:

.. code-block:: text

    22.2  213.2 ^ clkbuf_leaf_45_clk/Y (BUFx16f_ASAP7_75t_L)
    19.8  233.0 ^ u_walker/g_slot[7].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2.0  323.7 ^ u_walker/g_slot[7].tag_line[13]_reg/CLK (SDFHx1_ASAP7_75t_R)
     0.1  366.6 v u_walker/hm_addr[4]_reg/SI (SDFHx1_ASAP7_75t_R)
    25.9  353.4 ^ clkbuf_7_22__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
   102.6  456.0 ^ clkbuf_leaf_140_clk_regs/Y (BUFx16f_ASAP7_75t_L)
     5.9  461.8 ^ u_walker/hm_addr[4]_reg/CLK (SDFHx1_ASAP7_75t_R)
  -104.5   slack (VIOLATED)

Netlist checks
--------------

The router changes no connection, so the netlist of the hold stage (``hold.v``, written from ``hold.odb``) has the connections that a routed netlist of this database will have, without its fillers. The project's netlist checks were run on it with the chain list of the reorder stage:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-scan``
     - pass: 24 chains, 78,933 flops, 3,288 to 3,289 a chain (0.03%)
     - 3 s
   * - ``scan-sim``
     - pass: 24 chains, 3,545 shifts
     - 832 s to build, 1 s to shift
   * - ``mbist-sim``
     - pass on good memories, and each of the ten faulty macros sets exactly its own bit in MBIST_STATUS and BIST_RESULT, done at the fifth poll, 2.9 us after start
     - 1,236 s to build, 15 s for the eleven runs
   * - ``fourstate-netlist``
     - pass in the reset case and with ``trst_n`` held
     - 41 s to compile, 55 s and 94 s

The four-state check, which failed on the stitched netlist of run 013 through the synthesized reset of ``u_wr/pend_count`` and ``u_merge/gen_table``, passes on this netlist of the retimed RTL.

Detailed route
--------------

The router's memory, not its time, set the first limit. At 6 threads it reached 38.6 GB by 10% of the first iteration and the whole 47 GB of the machine by 20%, as in run 016, where the kernel killed it at 8 threads. The router keeps the results of a whole batch of its tiles (7 x 7 gcells each, one checkerboard colour at a time) until the batch ends, so its memory follows the batch rather than the thread count: 47.4 GB at 20% with 6 threads, 47.1 GB with 12. We added a swap file of 48 GB and later one of 24 GB, and the run went on with 2 to 24 GB of idle pages swapped out and the cores still busy.

.. code-block:: text

   6 threads     Completing 10% with 0 violations.       elapsed time = 00:07:40, memory = 38578.78 (MB).
                 Completing 20% with 24158 violations.   elapsed time = 00:18:59, memory = 47435.18 (MB).
   12 threads    Completing 20% with 24158 violations.   elapsed time = 00:10:19, memory = 47133.10 (MB).
                 Completing 50% with 65740 violations.   elapsed time = 00:34:40, memory = 46516.44 (MB).
                 Completing 60% with 84036 violations.   elapsed time = 00:45:09, memory = 45711.17 (MB).

The router's first three iterations each rip up and route every net, with the tiles shifted by 0, -2 and -5 gcells, and only from the fourth on does it work where markers remain. At 12 threads the first iteration takes about 75 minutes on this design, so ``ROUTE_ITERATIONS=3`` would have needed four hours, and neither run could end inside the session. Both were stopped (at 20% and 60% of the first iteration), and the route was started again at 12 threads with ``ROUTE_SNAPSHOTS=1``, which makes the router write its database after each iteration. A run that must stop then leaves the routes of its last whole iteration, and ``ROUTE_SNAPSHOT`` finishes the stage from them.

The third run reached 70% of the first iteration in 71 minutes, with 100,350 markers so far. By then the router held about 43 GB in memory and 31 GB in swap, pages were moving in and out at about 50 MB/s, and the last 10% took 27 minutes, against 4 to 12 for the earlier ones. The rest of the iteration would have needed over an hour, so the run was stopped before its first snapshot, and this run has no routed database.

.. code-block:: text

   12 threads, snapshots    Completing 10% with 0 violations.       elapsed time = 00:03:39, memory = 39694.73 (MB).
                            Completing 40% with 65740 violations.   elapsed time = 00:27:50, memory = 46767.66 (MB).
                            Completing 60% with 84036 violations.   elapsed time = 00:44:18, memory = 46266.23 (MB).
                            Completing 70% with 100350 violations.  elapsed time = 01:11:13, memory = 43124.41 (MB).

The marker count is high for a first iteration: 100,350 markers after 70% of the tiles, in a design of 320,237 nets. The router prints its breakdown by rule and layer only at the end of an iteration, so the kinds of marker were not seen.

.. list-table::
   :header-rows: 1

   * - attempt
     - threads
     - pin access
     - first iteration
     - why it stopped
   * - 1
     - 6
     - 16.6 min
     - 20% in 19 min, 47.4 GB and 2.3 GB of swap
     - too slow for the session
   * - 2
     - 12
     - 8.5 min
     - 60% in 45 min, 45.7 GB and 24 GB of swap
     - three full iterations (``ROUTE_ITERATIONS=3``) could not end in the session
   * - 3
     - 12
     - 8.5 min
     - 70% in 71 min, 43.1 GB and 31 GB of swap
     - swapping slowed each 10% to 27 min, so the first snapshot would have come too late

What follows for the next attempt: the router needs the machine to itself from the start of a session, at 12 threads with snapshots, for about two hours for the first iteration at this run's pace, and about as long again for each of the next two. The memory comes from keeping a batch's tiles, so fewer threads do not lower it, and once the process outgrows the memory, swapping sets the pace. The design is about six times the planned size (runs 017 and 018), and its routing cost follows from that.

Not run here: the rest of the detailed route, fill, the GDS, the whole sign-off run, IR drop, and the netlist checks on a routed netlist (they ran on the hold stage's netlist).

