Run 036: the rate at fifteen ring placements, what binds it, and the current RTL laid out again
==============================================================================================

The machine of run 035 was replaced, and its build folder with the router's snapshot was lost. The RTL of commit 068be57 was laid out again with the flow of commit 7288c17, and the rate was measured at fixed ring placements and traced to the resources that hold it. No RTL was changed.

Rate at fixed placements
------------------------

Commit ae854c2 adds ``+placement=T,A,U`` to the bench, which puts every queue's descriptor table T bytes into its 4 KB page, its available ring A bytes past the boundary 8 KB above and its used ring U bytes past the boundary 16 KB above. ``make rate-placements`` (``tests/rate/run.sh``) builds the bench with Verilator and runs ``test=workload`` at fourteen such placements and at the bench's own mixed one, and fails when a window reads over 4.0. On commit ae854c2 (RTL of commit 068be57):

.. code-block:: text

   placement     first continued
   mixed         3.974    3.991
   0,0,0         3.992    3.977
   32,14,40      4.007    3.998 over 4.0
   16,18,12      3.985    3.991
   48,28,24      3.999    3.997
   48,8,28       4.001    3.996 over 4.0
   16,26,48      3.985    3.991
   48,28,56      3.999    3.997
   32,36,60      3.973    4.031 over 4.0
   0,30,20       3.976    3.987
   16,2,4        3.985    3.989
   32,0,0        3.973    3.976
   48,62,60      4.001    3.996 over 4.0
   0,14,44       3.995    3.978
   32,50,8       3.976    3.977
   rate: FAIL

A placement that the interface specification does not allow (``+placement=8,0,0``, a table off its 16-byte boundary) fails the run at its start. The sign-off bench check on commit 8d45d4c passes (17 of 17 items), with the 12 runs at 47 s together beside this run's placement stage.

What binds the rate
-------------------

A scratch copy of the bench, not committed, counted per cycle over requests 512 to 1,535 of each window: the walker's walk states, its busy batch slots and free walks, its read grants, dropped lines and refused walks, the dispatcher's waiting requests, the merge unit's free slots, and each slot's take, last completion and free. Beats are counted at the walker's read beat input over the whole window of 2,048 requests.

.. list-table:: Commit 068be57, scratch probes
   :header-rows: 1

   * - figure
     - 0,0,0 first
     - 0,0,0 continued
     - 32,36,60 continued (4.031)
   * - read port busy
     - 88.8%
     - 89.0%
     - 90.7%
   * - ring, line and header beats (2,048 requests)
     - 320, 2,894, 4,096
     - 320, 2,891, 4,096
     - 320, 2,961, 4,096
   * - range bursts
     - 377
     - 425
     - 498
   * - walks held of 48 (waiting for a line, header in flight)
     - 42.6 (21.5, 16.3)
     - 42.6 (21.4, 16.5)
     - 42.6 (22.1, 15.6)
   * - batch slots held of 8
     - 7.66
     - 7.63
     - 7.74
   * - cycles with 8 walks free
     - 14.5%
     - 14.5%
     - 14.6%
   * - cycles with no request at the dispatcher
     - 21.3%
     - 12.7%
     - 34.7%
   * - slot: take to last completion, completion to free, free to next take
     - 1,006.5, 6.2, 6.1
     - 1,006.7, 6.2, 4.0
     - 1,006.5, 6.2, 17.9
   * - refused walks
     - 2
     - 0
     - 2

A batch reserves its walks only once walks are free for all its 8 entries, and a walk lives about 170 cycles (42.6 walks at one request every 4 cycles), so the walks and the batch slots carry one request every 4.0 cycles at best and the dispatcher often has no request when a slot frees. With the engines at 900 cycles in place of 1,000 the mixed placement reads 3.878 and 3.926, the page-aligned one 3.876 and 3.839 and (32, 14, 40) 3.891 and 4.077, so shorter slot lives alone do not mend it.

Scratch copies of the RTL with the walker enlarged, each measured at the same fifteen placements:

.. list-table::
   :header-rows: 1

   * - walks, batch slots, pool entries, arrival slots
     - windows over 4.0 of 30
     - worst
     - best
   * - 48, 8, 128, 12 (commit 068be57)
     - 4
     - 4.031
     - 3.973
   * - 64, 8, 192, 12
     - 5
     - 4.010
     - 3.976
   * - 64, 12, 192, 12
     - 4
     - 4.009
     - 3.976
   * - 56, 10, 160, 12
     - 7
     - 4.087
     - 3.976
   * - 64, 12, 192, 16
     - 14
     - 4.021
     - 3.977
   * - 64, 12, 224, 16
     - 6
     - 4.020
     - 3.976

With 72 walks, 12 batch slots, 224 entries and 16 arrival slots every run stopped after 70 requests on the bench's watchdog; this was not traced. With 64 walks, 12 batch slots and 192 entries about 8 requests wait for a slot, and every first window reads 3.976 to 3.988, which is the slots' own bound: 1,007.0 cycles from take to last completion, 5.4 to 5.8 from completion to free and 4.2 to 4.9 from free to the next take, 1,017 in all. In the page-aligned first window of that copy, a slot's first head beat leaves 2 cycles after its take for 31% of the slots, 4 cycles for 18% and 7 or 8 cycles for 35%, 5.0 cycles on average, because a head waits on its port behind the segment beats of the command before it. The continued windows with the table 48 bytes in still read 4.002 to 4.009 there, with 3,052 line beats for 2,048 requests (3.65 beats a request in all) and the read port busy in 91.1% of the cycles. The rate therefore needs several changes together: more walks and batch slots with a larger pool, fewer cycles from a slot's take to its head beat and from its free to its next take, and fewer line beats a request or a busier read port. None of them is in the RTL, and the pending row ``rate_placements`` gives the figures above.

Layout again to global route
----------------------------

``make scan THREADS=8`` and ``make grt THREADS=12`` in a build folder of its own, on the RTL of commit 068be57 and the flow of commit 7288c17 (the stages through global route are those of run 035). The picture of run 035's global-route database stands for this one, whose figures are the same.

.. image:: ../doc/images/grt_035.png

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), run 035
     - time (s), run 036
     - result, the same in both runs
   * - synthesis
     - 749
     - 872
     - 299,932 cells with the macros
   * - global placement, timing driven
     - 2,185
     - 4,538
     - area 9.96% under the synthesized netlist after the placer's repair
   * - placement
     - 914
     - 1,646
     - 326,824 cells; setup +3.49 ps in func
   * - clock tree
     - 512
     - 992
     - ctrl_clk balanced to clk within 11.7 ps by 16 buffers; setup -596.44 ps before the hold stage
   * - hold stage
     - 2,316
     - 4,198
     - three rounds of 15,402, 1,392 and 103 cells, no pin left; setup -0.12 ps, hold +4.42 ps (func)
   * - global route
     - 1,684
     - 3,216
     - no overflow, 34.48% of tracks, 4.35 m; setup -32.33 ps and hold -12.80 ps before the repair on the routes, +0.14 ps and -41.20 ps after it

The stages took up to twice as long as in run 035 because scratch Verilator builds of the bench and the netlist simulations below ran beside them. At the same thread counts the results repeat run 035's exactly.

The detailed route was not started. Its first iteration takes about 1 h 45 min with pin access, and it could not have written its snapshot before this run's records had to be written, so a route stopped inside that iteration would have left nothing to go on from. ``flow/detail_route.tcl`` now opens the nets of the pins that stop a resumed route on DRT-1231 and the ``drt`` target tries such a route up to three times (commit e98f648). That step was tried only on the stitched database, where a pin name that is not in the design stops it and a real one is found (``u_rd\/user\[63\]\[12\]_reg/D``, no wire to open there); it has not run on a router snapshot.

Netlist checks of the current RTL
---------------------------------

On ``reorder.v`` of this run, beside the hold stage:

.. code-block:: text

   chains: 24, flops 87411, lengths 3642 to 3643 (0.03% spread)
   CHECK-SCAN PASS
   FOURSTATE PASS reset
   FOURSTATE PASS trst_held
   SCAN-SIM PASS: 24 chains, 3899 shifts
   scan-sim: build 1988 s, shift 3 s

The BIST simulation on ``reorder.v`` did not run: its Verilator step passed the script's limit of 3,600 s beside the hold stage and the scan build, and the script reported ``MBIST-SIM FAIL: the testbench did not build``.

On ``grt.v``, written from the repaired global-route database by ``make netlist NETLIST_STAGE=grt``, with nothing else running but the BIST simulation:

.. code-block:: text

   chains: 24, flops 87411, lengths 3642 to 3643 (0.03% spread)
   CHECK-SCAN PASS
   FOURSTATE PASS reset
   FOURSTATE PASS trst_held
   SCAN-SIM PASS: 24 chains, 3899 shifts
   scan-sim: build 2010 s, shift 5 s

The BIST simulation on ``grt.v`` was started with a limit of 7,200 s and six compile threads, and was still in its Verilator step after 50 minutes, when this run's records were written; it gave no result. No BIST simulation of the current RTL's netlist has ended.

Not run
-------

The detailed route, the ECO stage, the final stage, GDS, the sign-off run and the BIST simulation of this RTL's netlist. The rate mend that the figures above call for is not written. The timing figures are the flow's own on placement and global-route estimates, and rest on the SRAMs' typical-only Liberty, so they are estimates.
