Run 016: two clock trees, global route and a detailed route that ran out of memory
==================================================================================

The placement of run 014 (commit 0221a16 RTL, ``REPAIR_TIMING=0``) was taken through ``make cts hold grt drt`` at 8 threads, first with the tree scripts of commit 648d17b and then with those of commit 57f9a10. Hold and setup repair were left out of the hold stage (``HOLD_REPAIR_MODES=`` and ``REPAIR_TIMING=0``), so that the stage only measures. Timing figures are func mode, setup at SS and hold at FF, read with ``clock_tree_built`` set.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (648d17b)
     - second tree (57f9a10)
   * - tree buffers, clusters
     - RVT BUFx12/x8/x4, 20 flops within 40 um
     - LVT BUFx16f/x12/x8/x4, 30 flops within 60 um
   * - clk mean insertion delay at SS
     - 834.0 ps
     - 596.4 ps
   * - delay buffers added by the tree builder
     - 167
     - 138
   * - ctrl_clk balance buffers, gap to clk at SS
     - 20, -4.2 ps
     - 13, 12.5 ps
   * - stage time
     - 9 min
     - 9 min
   * - setup after the tree (WNS)
     - -708.7 ps
     - -731.8 ps, 24,185 endpoints
   * - hold after the tree (WNS)
     - -220.2 ps
     - -212.8 ps
   * - global route
     - no overflow, 33.89% of derated tracks, 4.06 m, 11.5 min
     - no overflow, 33.84%, 4.05 m, 26.5 min (machine shared)
   * - setup and hold on the routes' estimate
     - -732.5 ps, -256.8 ps
     - -943.5 ps, -227.8 ps

Macro clock pins
----------------

The first tree showed the session bank macros clocked 300 ps after the flops that write them:

.. code-block:: text

   123.0  690.0 ^ clkbuf_leaf_1654_clk_regs/Y (BUFx12_ASAP7_75t_R)
   140.5  830.4 ^ u_session/bank0/macro/clk (fakeram_256x128)
          -220.2   slack (VIOLATED)

The script that rehangs the macro clock pins after the tree picked the leaf nearest to the macro's origin, which is up to 65 um from the pin on the 256x128 macros, and it followed clock gates while it looked for leaves. Two macros (``u_cmdq_digest/ram`` and ``u_session/bank3``) had landed on the leaf of a clock gate, which would have clocked them only when an unrelated register group was enabled. Both faults are fixed in commit 57f9a10: the pin's own position is used, and a leaf must clock flops directly, with clock gates neither followed nor counted. All twelve macro clock pins now hang on leaves whose driver is 3.9 to 14.0 um away.

Tree buffers
------------

Each of the 834 clock gates is a sink of the tree builder's macro tree, and the register tree is delayed by a chain of delay buffers at its root to match it. LVT buffers and larger clusters took the mean insertion delay from 834 to 596 ps. The spread of the flops' arrivals at SS is 536 to 711 ps (392 ps median at FF), measured on an otherwise identical run. ctrl_clk is balanced at SS by RVT buffers, so at FF its median arrival (329 ps) is 63 ps ahead of clk's; the balance chain is to be built from the tree's own LVT buffers.

Hold
----

Hold at FF after the second tree, before any repair:

.. list-table::
   :header-rows: 1

   * - endpoints
     - failing
     - below -20 ps
     - below -50 ps
   * - scan inputs (SI)
     - 24,149
     - 10,551
     - 2,938
   * - data inputs (D)
     - 11,236
     - 8,200
     - 4,630
   * - macro inputs
     - 356
     - 153
     - 13

The SI hold check of SDFHx1 is not conditioned on SE, so the chains' flop-to-flop hops are checked in every mode, and each such hop is a bare wire whose slack is the skew between two neighbours on different leaves. The worst D misses are registers behind clock gates that capture from ungated ones: the gated branch arrives 150 ps late at FF, of which 136 ps is the macro tree's leaf buffer driving clock gates up to 168 um apart.

.. code-block:: text

    135.6  522.5 ^ clkbuf_leaf_87_clk/Y (BUFx16f_ASAP7_75t_L)
     19.7  542.2 ^ u_dispatch/g_store[6].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
    -53.1   slack (VIOLATED)

``repair_timing -hold`` in the repair mode, which also times the scan paths, found 50,465 failing endpoints and was stopped after 7 minutes at iteration 650, with 2,662 buffers inserted and TNS moved from -1,144,940 to -1,141,980 ps. At about 1.5 endpoints a second it cannot finish inside a flow run, so hold is repaired neither here nor in the routed database.

The scan reorder stage (``flow/scan_reorder.tcl``, commit 1dd9074) was then tried on a copy of the second tree's database. Grouping each chain's flops by leaf net cut the leaf changes along the chains from 50,730 to 13,719 and the failing scan inputs at FF from 24,149 to 6,092 (all failing endpoints from 35,741 to 17,551), for twice the scan wire (driver to scan input 163,970 to 336,913 um). ``repair_timing -hold`` in the repair mode on the reordered copy, at 2 threads, worked through 8,540 of 23,187 endpoints in 30 minutes (about 4.7 a second) and was stopped with the worst slack still at -203.4 ps on a D pin.

Detailed route
--------------

The first attempt stopped at once on options that this OpenROAD no longer takes:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The second ran pin access (12 minutes) and track assignment, and was killed by the kernel at the start of the first routing iteration:

.. code-block:: text

   Out of memory: Killed process 5695 (openroad.bin) total-vm:41271504kB, anon-rss:40383772kB

At 8 threads the router held 40 GB at that point, and other jobs on the 47 GB machine held the rest. No routed database, final views, GDS or whole sign-off run came out of this run. The router needs the machine to itself, at 8 threads or fewer, for several hours.

Not measured: a tree with the macro tree clustered in groups of 4 within 30 um was tried on a copy and killed by the kernel before it was timed.
