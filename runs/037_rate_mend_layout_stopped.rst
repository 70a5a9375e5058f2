Run 037: the rate mend, and the RTL before it laid out again to detailed route
==============================================================================

The machine was replaced again, and run 036's build folder was lost. Two things were done side by side: the rate at fixed ring placements was mended in the dispatcher and the walker (commits 7224591, d3bf0da and 50b32d5), and the RTL of commit 068be57, the one before that mend, was laid out again from synthesis to global route, and its detailed route was stopped by the kernel at 80% of the router's first iteration. The mend was ready only after the detailed route had started, so that layout would not have held it.

Rate at the placements
----------------------

Run 036 found the walker's walks and batch slots, then the slots, then the read port binding the rate. Probes in a scratch copy of the bench, not committed, traced three more causes:

- The dispatcher had two stream buffers. The record of a request could be asked for only once the request two ahead had been dispatched and read by its mapping job, so the head request waited for its record, not for its slot, in 35 to 45% of the cycles. With three buffers it waits in 5 to 7%.
- The mapping job started at dispatch, so a command's segment beats left about 5 cycles after its head beat, and the next command on the port waited behind them while it already held its slot. A checked head request that waits only for its slot now starts its job at once, and keeps its stream buffer until the dispatch, because the launch still reads the walk's record. A slot's take to its head beat fell from 4.5 to 3.5 cycles, and its whole cycle from 1,016.2 to 1,014.6.
- Line reads waited for pool credit in about 54% of the cycles, and 7.7 of the 8 batch slots were taken on average. The pool has 160 entries in four banks of 40, and the walker keeps 10 batches in flight. The walks stay at 48.

``make rate-placements`` on commit 911ae10 (Verilator, two jobs beside the detailed router):

.. code-block:: text

   placement     first continued
   mixed         3.963    3.970
   0,0,0         3.963    3.962
   32,14,40      3.966    3.985
   16,18,12      3.971    3.974
   48,28,24      3.964    3.990
   48,8,28       3.964    3.991
   16,26,48      3.971    3.974
   48,28,56      3.964    3.990
   32,36,60      3.961    3.974
   0,30,20       3.965    3.964
   16,2,4        3.970    3.973
   32,0,0        3.965    3.976
   48,62,60      3.964    3.991
   0,14,44       3.963    3.961
   32,50,8       3.958    3.974
   rate: every window at most 4.0

On commit 068be57 the same command failed, with 4 of 15 placements over 4.0 and up to 4.031 (run 036). Where the slots bind, a slot's cycle is now 3.5 cycles from take to head beat, 1,002 to the last completion, 6.1 to the free list and 3.1 to the next take, so 256 slots allow about 3.963 cycles a request. Another harness of the same workload read about 0.05 more than this bench on the RTL of commit 068be57 and has not been run on this RTL, so the worst margin here (0.009) may not hold there.

.. list-table:: Variants tried in the scratch copy (worst window of the 15 placements)
   :header-rows: 1

   * - variant
     - worst window
   * - three stream buffers alone
     - 4.021, 4 placements over
   * - with the early job start
     - 4.035, 1 over (0,0,0 first window)
   * - with a pool of 160 alone
     - 4.019
   * - with 10 batch slots and a pool of 128
     - 4.090
   * - 56 walks, 10 batch slots, pool of 160
     - 4.173
   * - 64 walks, 12 batch slots, pool of 192
     - 4.033
   * - the same, line-read overbooking of 24
     - 4.098
   * - 64 walks, 12 batch slots, pool of 192, former dispatcher
     - 4.009
   * - three buffers, early job start, 10 batch slots, pool of 160 (committed)
     - 3.991

More walks made some continued windows worse. When no slot is free for a few hundred cycles, about a dozen requests wait in the dispatcher with their walks and header credits, and the walker stops starting batches. Once slots return, the walker needs about a walk's life to catch up, and 20 to 40 free slots pile up. More walks deepen that swing.

.. list-table:: Unit growth (``make unit-timing``, SS, no wires)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area um2
     - slack at 1.0 GHz
   * - ``vce_walker``
     - 116,494 to 129,804
     - 43,616 to 48,806
     - 21,166 to 23,635
     - +85.3 to +60.5 ps
   * - ``vce_dispatch``
     - 30,522 to 31,815
     - 12,726 to 13,681
     - 5,597 to 5,957
     - +47.7 to +66.8 ps

With the larger pool the review run's D-6 case, whose fifteen chains of eight took all but the reserve of 128 entries, left 40 of 160 free. It now posts nineteen chains (commit 911ae10). In a probe with the fifteen chains the walker refused 87 walks at stage B2 in ``test=review`` against 274 before, and none in ``test=random`` with seed 2 against 8. The refusals with nineteen chains were not counted.

The sign-off bench check on commit 911ae10 passes (17 of 17 items, ``cycles_per_request`` 3.970 against 3.991 before, header to command 10 cycles), and the coverage check passes with 99.37% of lines (4,246 of 4,273) and 98.89% of branches (1,696 of 1,715). The mutant check on the same tree (``-j 3``, 2,219 s) passes with 28 of 30 over all modules and 17 of 20 in control logic. Its survivors are 5, 25, 95, 100 and 107, of which 100 is new and not yet answered by a test (testbench notes, mutants that no run catches). The four-state reset check on the RTL passes (reset and trst_held) and rejects its bad case, and the BIST unit testbench passes. CI's flow to global placement on this RTL passes its floorplan, chain and cell checks with their bad cases, and its early sign-off passes (sdc 49 of 49, placement 2 of 2); its chains are 24 of 3,895 to 3,896 flops. No proof covers the early job start. It rests on the length check being final before the job starts, and on a checked head request launching in the cycle of its dispatch.

The RTL before the mend laid out again
--------------------------------------

The RTL of commit 068be57 was laid out from synthesis to global route (``make scan THREADS=8`` and ``make grt THREADS=12``, flow of commit 2a25080 up to global route). Every figure repeats runs 035 and 036: 299,932 cells at synthesis, starting utilization 53.72%, placement area 9.96% under the synthesized netlist after the placer's repair, the same three hold rounds (13,719, 1,387 and 103 failing pins, 16,897 cells), and on the global routes no overflow at 34.48% of tracks, with setup -32.33 ps and hold -12.80 ps before the repair on the routes and +0.14 ps and -41.20 ps at FF after it. The stages took 9,893 s in all, with the hold stage (2,848 s) and global route (1,996 s) slower than in run 035 because the BIST simulations and the rate work ran beside them.

.. list-table:: Netlist checks of RTL 068be57
   :header-rows: 1

   * - netlist
     - check
     - result
   * - ``stitch.v``
     - ``tests/mbist/run.sh``, two threads
     - ``MBIST-SIM PASS: good memories and all ten faulty macros``, build 1,022 s (Verilator step 843 s, 7.1 GB), eleven cases 27 s
   * - ``reorder.v``
     - ``tests/mbist/run.sh``, two threads, limit 10,800 s
     - ``MBIST-SIM PASS: good memories and all ten faulty macros``, build 3,786 s (Verilator step 3,553 s, 7.2 GB), eleven cases 86 s
   * - ``reorder.v``
     - ``tests/scan/chains.py check``
     - ``CHECK-SCAN PASS``, 24 chains of 3,642 to 3,643 flops

These are the first BIST simulations of this RTL's netlists to end. The Verilator step on the reordered netlist, with its clock tree and chain buffers, took four times as long as on the stitched one, which came within 47 s of the scripts' former bound of 3,600 s a step. The BIST and scan shift scripts now allow 10,800 s a step.

Detailed route was started with ``ROUTE_ITERATIONS=1 ROUTE_SNAPSHOTS=1 make drt THREADS=14``, so that the stage would finish after the first iteration, and the ECO stage was to follow. Pin access took 8 min 19 s, and the first iteration's marker counts at 20% to 80% equal run 035's (17,987, 72,889 and 99,000). At 19:56, 1 h 29 min into the iteration, the kernel's out-of-memory killer stopped the router:

.. code-block:: text

   Out of memory: Killed process 27087 (openroad.bin) total-vm:82239996kB, anon-rss:26542296kB

The early sign-off of CI's flow (``make ci-flow``), run on the rate-mended RTL to check it before landing, was in its constraint check (1,160 s) beside the router at that moment. The iteration writes its snapshot only at its end, so nothing of the route was kept. The ECO stage therefore did not run, and this RTL has no routed layout. The router must have the machine to itself, as run 020 said.

Flow change
-----------

Commit 4287b2c lets the ECO stage try again, up to three times, when its incremental route stops on DRT-1231 (a pin without an access point, which the kept wires can cause on nets that the ECO did not touch), with the nets of the named pins opened, as a resumed route already does. Commit c4a7e4e puts the opening of those nets into one procedure (``flow/reopen_nets.tcl``) and the collection of the pins from the log into one script (``flow/reopen_pins.sh``) for both stages. On the stitched database of the current RTL a listed pin that is not in the design stops the procedure and a real pin is found, and the script appends a pin from a log line and fails on a log that names none. Neither retry has run on a routed layout.

Not run
-------

Detailed route, the ECO stage, the final stage, GDS, the netlist checks of a final netlist and sign-off, on any RTL. The rate-mended RTL was taken through CI's flow to global placement (starting utilization 56.56% at floorplan, 56.84% on the placed database, listed) and its early sign-off passes (sdc 49 of 49, placement 2 of 2). Figures of the layout rest on the SRAMs' typical-only Liberty and are estimates.
