Run 018: placement with the mapped LVT logic kept, and timing repair
=====================================================================

The synthesis, floorplan, power grid and scan swap of run 017 were kept, and ``make gpl stitch place report`` was rerun at 7 threads with commit d52edd6, which bars RVT logic cells from the electrical repair of global placement and placement. The placement was made twice, first without timing repair (``REPAIR_TIMING=0``, as in run 017), then with it (the default).

.. code-block:: text

   gpl.odb (run 017)   cells 314603: RVT 284815, LVT 29788, SLVT 0
   place.odb (run 018) cells 311381: RVT 81097, LVT 230202, SLVT 82 (0.0 %)

.. list-table::
   :header-rows: 1

   * - figure
     - run 017
     - this run, no timing repair
     - this run, timing repair
   * - placed cells, utilization
     - 320,180, 56.64%
     - 311,381, 56.09%
     - 311,375, 56.09%
   * - func setup at SS (WNS, TNS, failing endpoints)
     - -190.9 ps, -105.9 ns, 2,776
     - -83.0 ps, -2.7 ns, 128
     - +0.1 ps, 0, 0
   * - capture, mbist and jtag setup at SS
     - -190.9 ps
     - -83.0 ps, 128 endpoints
     - +0.1 ps, 0 endpoints
   * - shift setup at SS
     - +756.5 ps
     - +678.9 ps
     - +678.9 ps
   * - hold at FF before the tree (func)
     - -6.0 ps, 4 endpoints
     - -2.8 ps, 5 endpoints
     - -2.8 ps, 5 endpoints

.. code-block:: text

   func     setup WNS    -83.0 ps TNS     -2695.5 ps    128 endpoints (SS)  hold WNS    -2.8 ps TNS     -12.0 ps      5 endpoints (FF)

Timing repair after electrical repair took 39 s on a copy of the unrepaired placement (5 threads), with 10 buffers removed, 22 gates resized and 4 buffers inserted, and left the worst slack at +0.09 ps:

.. code-block:: text

      60* |      10 |      22 |        4 |      0 |     0 |    -0.0% |  -21.064 |   -24353.7 |      -95.8 |    128 | u_walker\/a1_head\[0\]_reg/D
   repair took 39 s
   worst slack max 0.09

With the logic in LVT as mapped, the 191 ps of run 017 fell to 83 ps without repair, and the few paths left were within reach of sizing. In the flow's own placement stage the repair gave the same result:

.. code-block:: text

   func     setup WNS      0.1 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -2.8 ps TNS     -12.0 ps      5 endpoints (FF)

The placed design meets the specification's -50 ps at SS in every functional mode, with 289 SLVT cells (0.1%).

Clock tree, chain reorder and hold stage
----------------------------------------

``make cts reorder hold`` followed at 8 threads, with hold repair left out (``HOLD_REPAIR_MODES=``) and setup repair in.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - clock tree
     - 489 s
     - clk mean insertion 523.2 ps at SS, 104 delay buffers, ctrl_clk within 15.8 ps of clk after 14 LVT balance buffers and one more, all twelve macro clock pins on ungated leaves 3.5 to 11.8 um away
   * - chain reorder
     - 31 s
     - leaf changes along the chains from 52,047 to 13,495, 8 scan wire buffers removed
   * - hold stage
     - 979 s
     - electrical repair 259 buffers on 71 nets; setup repair 617 gates resized (544 of them to a faster Vt), 51 buffers, 7 clones
   * - cell check
     - 
     - 319,860 cells, SLVT 1,075 (0.34%), no hold buffers

.. code-block:: text

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -225.512 |   -61887.8 |  -140171.3 |   3708 | u_walker\/g_walk\[24\].u_gate_alloc\/u_icg/ENA
   final |       2 |     617 |       51 |      7 |     6 |    +0.0% |  -57.808 |   -57364.2 |   -24829.9 |   1581 | u_walker\/d_stored\[14\]_reg/D
   worst slack max -59.93
   tns max -28859.43
   worst slack min -222.21

After the tree, func setup is -59.9 ps at SS with propagated clocks and the port budgets moved to the tree's mean arrival, and the worst paths before repair end on the enables of clock gates, whose clock pins are reached early by the macro tree. Hold at FF is -222.2 ps before repair.

Global routing of this database (``make grt``, 8 threads) was still in the router's extra iterations for overflow (36 of 50) after 32 minutes and was stopped before it printed its congestion report, so this run has no routing figure. The global route of run 016 needed 31 such iterations on the earlier RTL before it ended without overflow.

Not run here: hold repair, a completed global route, detailed routing, the whole sign-off run.
