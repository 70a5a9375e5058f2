Run 020: detailed route, GDS and the first whole sign-off run
=============================================================

Run 019's global-route database (RTL and flow of commit a42d86a, clock tree, chain reorder and setup repair after the tree, no hold repair) was taken through ``make drt final gds`` with commits b8226b7 and 79488c5, detailed route at 12 threads with ``ROUTE_SNAPSHOTS=1``. The router's first iteration ended, the run was stopped as the second began, and the stage was finished from the first iteration's snapshot. The RTL is that of run 019. Its ring intake writes two flags from two processes, which Yosys reads differently from the simulator (specification, known weaknesses), so this layout's netlist may differ from its RTL there.

.. image:: ../doc/images/route_020_gds.png

The picture is the streamed GDS as KLayout draws it with the kit's layer properties (``make gds-image``). The fake SRAMs have no drawn view and show only their pins and the grid over them.

Router memory
-------------

The router works on tiles of 7 by 7 gcells (0.57 um gcells, about 8,000 tiles) in batches of up to 1,024 tiles that do not touch, and each tile keeps its results until its batch is written back. In run 019 that held about 47 GB under glibc's allocator at 6 and at 12 threads, and the run went to swap. With ``MALLOC_ARENA_MAX=2`` the pin-access step slowed about twentyfold (10,000 of 217,555 groups in over 7 minutes, against all of them in 8.5 minutes) and was stopped. Under jemalloc with background purging, the resident size falls back at the end of each batch (to 8.8 GB at one point and 12.8 GB at 40%), the peak was 47.1 GB, with up to 16 GB of swap in use on the machine while the hold trial below ran beside it, and pin access took 6 min 45 s instead of 8.5 minutes. The drt stage now runs under jemalloc (Debian package libjemalloc2) and stops if the library is missing.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:46, memory = 37558.06 (MB).
       Completing 50% with 65740 violations.
       elapsed time = 00:31:12, memory = 42475.28 (MB).
       Completing 90% with 130552 violations.
       elapsed time = 01:36:19, memory = 16020.14 (MB).
   [INFO DRT-0199]   Number of violations = 188107.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   2405      0   1371      0    209      0    126      0
   EOL                  0      0  10777      0   2406      0   1250      0    158      0     73      0     14
   Metal Spacing      666      0   4432      0  12186      0   3736      0   1334      0    591      0    163
   Recheck             63      0  23844      0  15764      0   4141      0    627      0     74      0      9
   Short                0      2  16053    825   5890    143   2971    140    941     34    495     25     86
   eolKeepOut           0      0  59130      0   7657      0   6104      0    833      0    309      0     48
   [INFO DRT-0267] cpu time = 18:47:08, elapsed time = 01:49:02, memory = 5444.56 (MB), peak = 47144.67 (MB)

The first iteration took 1 h 49 min and left 188,107 markers, two thirds of them on M2 and M3 (end-of-line keep-outs, spacing and shorts beside the cell pins) and a quarter waiting for a recheck. The marker counts at 20% to 70% equal run 019's, so the allocator changed nothing in the routing. Each of the next two iterations reroutes every net again, which would not have fitted the session, so the run was stopped at the start of the second and finished with ``ROUTE_SNAPSHOT=build/vce/drt_snapshots/drt_iter0.odb``.

The first finish stopped in filler placement on DPL-0050 (no filler for the LVT implant), since the stage listed only RVT fillers. With fillers of all three Vt flavours it placed 1,682,173 fillers, and check_antennas found no net or pin violation. The final stage extracted 320,305 nets. The GDS stream took 242 s for 153 drawn cell views (674 MB), after two faults of the stream script were fixed: its LEF/DEF options came from a temporary copy that KLayout had already destroyed, and it took the via cells of the LEF and DEF for cells without a drawn view.

Hold repair trial
-----------------

While the router ran, the hold stage was run with hold repair (``HOLD_REPAIR_MODES`` at its default, the repair mode) on a copy of the reorder stage's database at 2 threads. It found 18,928 endpoints failing at FF on the placement estimate (WNS -222.2 ps, TNS -484.8 ns) and printed no progress line in 70 minutes. A stack sample showed it in ``RepairHold::repairEndHold``, restoring its journal and recomputing required times over the whole design after each rejected move. The trial was stopped to give the router its memory. Hold is still not repaired.

Sign-off
--------

``signoff run signoff/vce.toml -j 8 --record`` was started on the final database and GDS at 10:59 and was stopped at 13:47, before it ended, so it gave no verdict and wrote no ``runs/signoff.csv``. It runs one timing session at a time, about 5 to 12 minutes each for the five modes at SS, FF and TT. The disk filled for a few minutes near 11:10, while debug builds of the walker ran beside it, and the logs of mutants, gatesim, equiv, rtl and drc stop there, so those checks did not finish in this run. A separate ``signoff run --only drc`` started at 12:53 was stopped at 13:31, when memory ran short, after the deck had checked 184 of its 260 windows. Its window reports, read as they stood, hold mostly via-width markers of the kit's self-aligned via rules, where a via must be exactly as wide as the metal above it across that metal: V7.M8.AUX.2 110,905, V4.M5.AUX.2 29,828, V6.M7.AUX.2 21,039, V2.M3.AUX.2 15,279 and V5.M6.AUX.2 13,270. The V7 markers can only come from the grid's via arrays under the wide M8 straps, since signals are routed up to M7 only. There are also 16,579 LIG.S.4-5, 9,208 M4.S.5 and 17,378 markers without a rule name.

.. list-table:: Checks that ended
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage
     - pass (bench 17 of 17 items, coverage 3 of 3)
   * - size
     - open: 284,530 cells without buffers and ties, against at most 150,000
   * - structure
     - 3 of 6: one lockup latch, 55 constant outputs and 44 unread inputs were not listed. They are listed now with their reasons, and ``--only structure`` passes (7 of 8, the eighth being the pending row, now removed)
   * - antenna
     - pass (the kit has no antenna rules), so its pending row is removed

The slack check had not judged the timing sessions, but the reports of the ten sessions that ended were read. Capture at SS and FF, jtag at FF and TT and mbist at SS did not end. Every session found three loaded nets without parasitics (``_112710_``, ``clknet_leaf_3_ctrl_clk`` and ``u_csr/read_word[8]_reg_lockup_q``). The lockup latch is named after its flop, brackets and all, and the SPEF's names for it and its net do not match the netlist's.

.. list-table:: Worst slack of the sessions that ended (ps, failing endpoints)
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - -104.1 (1,876, TNS -51.5 ns), and -19.1 on 3 outputs
     - -96.6 (1,302)
   * - func FF
     - +27.0
     - -99.8 (6,955, TNS -109.1 ns)
   * - func TT
     - -7.9 (7)
     - -83.2 (3,192)
   * - shift SS, FF, TT
     - met
     - -96.6, -99.8, -83.2
   * - capture TT
     - -248.2 (5,404)
     - -83.2 (3,192)
   * - mbist FF and TT, jtag SS
     - as func at the same corner
     - as func at the same corner

Setup at SS is 41 ps worse than on run 019's global-route estimate (-63.4 ps), which is to be expected of a first routing iteration with its detours. Hold at FF fails on 6,955 endpoints, about as many as the global routes showed.

Not run
-------

The router's later iterations, hold repair, the ECO stage and the hand-off views (``make handoff``) were not run. The project's own checks of the final netlist (``make signoff`` runs check-cells, check-scan, scan-sim, mbist-sim and fourstate-netlist after sign-off) were not run on this netlist; run 019 ran them on the hold stage's netlist, whose connections the router keeps.
