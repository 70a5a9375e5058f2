Run 011: scan chains, clock tree and global route
=================================================

``make stitch place cts grt`` at 8 threads on the RTL of the previous landing (commit 69b4bc4, the design of runs 002 to 008), with the flow scripts of commits 90dcc9d to 3a4d7a1. Synthesis, floorplan, power grid, scan swap and timing-driven global placement were rerun first (542, 28, 382, 17 and 2,301 s). Timing repair was switched off in placement and in the clock tree stage (``REPAIR_TIMING=0``), since setup is missed by about 1.8 ns and repair at this slack makes no progress. Detailed routing was not started: at about 365,000 cells it is expected to take several hours.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - scan stitch
     - 26 s
     - 73,472 flops in 24 chains of 3,061 and 3,062 (0.03% apart), one lockup latch (chain 0, ctrl_clk to clk), 392 ctrl_clk flops
   * - placement
     - 923 s
     - 355,552 cells, 58.03% utilization, SLVT 8 cells (0.0%)
   * - clock tree
     - 667 s
     - 791 clock nets (one per clock gate), about 10,000 tree and delay buffers, 19 ctrl_clk balance buffers
   * - global route
     - 900 s
     - no overflow on any layer, 33.7% of the derated tracks used, 3.99 m of wire

Scan stitching orders each clock's flops on a serpentine of horizontal bands 1.08 um high and cuts the list into 24 equal pieces. A synchronizer's first stage is always followed in its chain by its own second stage, so nothing but that stage reads it and no chain ends on it.

Clock tree
----------

.. code-block:: text

   ctrl_clk balance: clk 851.7 ps, ctrl_clk 239.4 ps, gap 612.3 ps after 0 buffers
   ctrl_clk balance: clk 851.7 ps, ctrl_clk 840.4 ps, gap 11.3 ps after 19 buffers

   Clock clk
    946.75 source latency u_walker/bypass_busy_reg/CLK ^
   -492.66 target latency u_walker/g_slot[30].u_gate/u_icg/CLK ^
   --------------
    472.09 setup skew

The mean insertion delay of clk at SS is 852 ps, which is large: the tree builder gives each of the 786 clock gates a subtree of its own and then adds 170 delay buffers to balance them. The reported skew of 472 ps (SS) and 326 ps (FF) is between registers and the clock pins of the gates. ctrl_clk is brought to clk's mean by a chain of BUFx4 at its root. A first attempt added one buffer for each measurement, and each measurement took about 15 minutes on this design, so it was stopped. A second overshot by 146 ps with 24 buffers sized at an assumed 25 ps each (they give 31.6 ps). The third sized the chain at 32 ps a buffer and stopped at an 11 ps gap.

Hold repair was run once in func. It found 40,479 failing endpoints at FF (WNS -198 ps, on a session bank's address) and printed no progress row in 20 minutes, so it was stopped, and the tree of the table above has no hold repair. That run also showed that the shift mode cannot serve hold repair in OpenROAD: with scan_en held high, OpenSTA passes no clock edge through the clock gates, so the scan paths of 43,080 gated registers are not timed there. Hold is now repaired in a mode of the flow's own (``sdc/vce_repair.sdc``) that leaves scan_en and test_mode free, so that one pass sees the functional and the scan paths.

Timing after the tree
---------------------

.. code-block:: text

   func     setup WNS  -1786.7 ps TNS -12686945.5 ps  29550 endpoints (SS)  hold WNS  -250.0 ps TNS -1244613.3 ps  35874 endpoints (FF)
   global route (estimated from the routes): setup WNS -1969.4 ps, hold WNS -544.2 ps

Setup is as far off as after placement, since the RTL of this run is the unpipelined one. The hold figures are before any hold repair.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2664178       1433341           53.80%             0 /  0 /  0
   M3             3877724       1970939           50.83%             0 /  0 /  0
   M4             2977505       1148374           38.57%             0 /  0 /  0
   M5             2994680        597436           19.95%             0 /  0 /  0
   M6             2029628        397080           19.56%             0 /  0 /  0
   M7             2046007         40583            1.98%             0 /  0 /  0
   Total         16589722       5587753           33.68%             0 /  0 /  0

With the placer's 25% derating on every signal layer, the floorplan routes without overflow, including the north band with its 1,888 pins. check_antennas finds nothing (ASAP7 has no antenna rules).

Not done in this run: hold repair, setup repair, detailed routing, GDS and the whole sign-off run. The layout picture in the README is the clocked placement (``flow/layout_image.py`` on ``cts.odb``).
