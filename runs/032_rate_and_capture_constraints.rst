Run 032: the walker's forwarded line and the rate at other ring placements; reset and scan enable bounds on the clock tree
=========================================================================================================================

Scratch copies of the bench with the rings placed otherwise read up to 4.149 cycles a request on the RTL of run 031. The cause was a race at stage B2 of the walker, which commits 3221e2c and 9973b4e mend. The RTL of commit ccebd40 was laid out from synthesis to the clock tree, and its clocked placement showed two faults in the constraints, both mended in commit 1110e27. That layout was stopped in the hold stage, since its RTL and constraints are no longer current; run 033 lays out the current ones.

The walker's forwarded line
---------------------------

A walk that still needs its next line after stage B2 is written back as waiting, and a cycle later it turns to reading that line itself unless the line is arriving, ahead in its batch's range, or queued in a slot. A next line that had just moved from the engine's next register into its current line, so that its slot was already free, counted as none of these, although B2 had forwarded the walk into that line's match vector. When lower-numbered walks of the line were picked first, the walk lost its match on turning, the line left the engine, and the walk read the line alone. That costs a whole read latency, in which every finished walk behind it in its batch holds its header, because headers issue in ring order, so the header credits rose and the dispatcher starved. The same race followed pool refusals and dropped lines, whose walks go through the engine again, and at byte offset 30 one walk read its line alone three times in a row. Commit 3221e2c counts the registered hit on the current line (``b2_line_hit``) as a line to come.

After that commit, mapping buffered the binary ``decide_batch`` through four BUFx24 in series, and the walker's slowest path, ``decide_batch`` to ``decide_turn_wide``, read -23.0 ps in ``make unit-timing UNIT=vce_walker`` (SS, no wires), against +73.3 ps on commit 57d9d4e. Commit 9973b4e selects the four span bounds through a registered one-hot copy of ``decide_batch``. The worst unit path is then +93.8 ps (``rf_pick`` to ``walk_credit``), with 43,585 flops against 43,577 and 115,874 cells against 115,312.

Cycles a request over requests 512 to 1,536 of each window, in scratch copies of the bench:

.. list-table::
   :header-rows: 1

   * - placement
     - commit 57d9d4e
     - commit 9973b4e
   * - page-aligned rings, windows 1 to 3
     - 4.000, 3.988, 4.001
     - 3.986, 3.986, 3.983
   * - available ring at byte offset 30, windows 1 to 3
     - 4.149, 4.009, 3.998
     - 3.996, 4.003, 3.999
   * - byte offset 36
     - 4.149
     - 3.996
   * - offset 2 x (queue mod 32), windows 1 to 3
     - 4.061, 4.024, 4.000
     - 3.983, 3.984, 3.997
   * - from reset, running index at 168
     - 4.017
     - 3.990
   * - offsets 0, 12, 14, 20, 50 and 62, three windows each
     - up to 4.021 (offset 50)
     - up to 3.988

At byte offset 30, in the first window, own line reads fell from 15 to 0, pool refusals from 1 to 0 and dropped lines from 2 to 0. Cycles with a slot offered and no parsed request fell from 1,554 to 1,078, and the read port carries a beat in 92.5% of cycles instead of 89.2%. Ring bursts stay at 0.125 a request at every placement. The second window at byte offsets 30 to 42 still reads 4.003, over the limit, and stays listed (``rate_placements``). With no own line reads, refusals or drops left in the windows, the rate sits near the slots' bound of about 3.95 cycles a request at 1,000 cycles of engine latency.

Two trials did not pay and were left out: admitting to the pool only the walk next in its batch's header order while a bank is near its reserve (5.618 at offset 30, 113 refusals), and letting a walk's own read also fetch the next lines that its chain can reach (offset 30 at 4.006 in two windows).

On a clean clone of commit 9973b4e with an empty HOME, ``signoff run signoff/vce.toml --only lock,design,bench,coverage -j 3`` passed beside two layout runs:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 183 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 193 s
   figures: bench_cycles_per_request=3.986 bench_header_to_command_cycles=10 bench_single_entry_cycles_per_request=18.956 bench_isolated_cycles_per_request=7.188

Coverage is 99.41% of lines (4,223 of 4,248) and 99.00% of branches (1,691 of 1,708), and the twelve runs took 40.1 s (``rtl_simulation_s``). ``make fourstate`` passed on both commits.

On a clean clone of commit 1110e27 (the same RTL and bench), ``signoff run signoff/vce.toml --only mutants -j 4`` passed in 1,965 s beside a layout run: 28 of 30 caught over all modules (93.3%) and 17 of 20 in control logic (85.0%), with 20, 103 and 104 proved equivalent and survivors 5, 25, 95, 99 and 107, the same as in run 031. The two proofs took about 17 and 16 GB, and with the early sign-off run's sessions beside them the machine used 12 GB of swap, so that run was stopped and run again afterwards.

Layout of commit ccebd40 to the clock tree
------------------------------------------

``make grt THREADS=8`` in a work tree of commit 57d9d4e (RTL of commit ccebd40). Synthesis was taken from a build of the same RTL, whose content hash matched.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 611
     - 299,667 cells
   * - floorplan, power grid, scan swap
     - 25, 387, 18
     - starting utilization 53.73% in the frozen die
   * - global placement (timing driven)
     - 2,777
     -
   * - scan stitching
     - 31
     - 24 chains of 3,640 to 3,641 flops, one lockup latch
   * - placement
     - 1,295
     - scan enable tree of 4,373 buffers for 88,309 loads; WNS -1,056.26 ps before repair, -125.04 ps after electrical repair, +0.90 ps after the func and mbist setup repairs; 326,802 cells at 56.07% (SLVT 316)
   * - clock tree, scan reorder
     - 728, 42
     - ctrl_clk balanced to clk's 578.2 ps within 12.8 ps after 16 buffers; leaf changes along the chains 55,641 before the reorder, 13,507 after
   * - hold
     - stopped
     - stopped once the constraints below had changed

``make report`` on ``place.odb`` (ideal clocks):

.. code-block:: text

   capture  setup WNS    -51.4 ps TNS    -18948.9 ps   1770 endpoints (SS)  hold WNS    -3.2 ps TNS     -29.6 ps     14 endpoints (FF)  held gates 0
   func     setup WNS      0.9 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.2 ps TNS     -29.6 ps     14 endpoints (FF)  held gates 0
   jtag     setup WNS      0.9 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.2 ps TNS     -29.6 ps     14 endpoints (FF)  held gates 0
   mbist    setup WNS      0.9 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.2 ps TNS     -29.6 ps     14 endpoints (FF)  held gates 0
   shift    setup WNS    703.2 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.2 ps TNS     -29.6 ps     14 endpoints (FF)  held gates 46672

.. image:: ../doc/images/place_032.png
   :alt: run 032's placed database: ten macros along the south edge, standard cells above

Constraints on the clock tree
-----------------------------

``STAGE=cts flow/report_timing.tcl`` on ``cts.odb``, with propagated clocks:

.. code-block:: text

   capture  setup WNS   -331.2 ps TNS  -2605762.6 ps  71502 endpoints (SS)  hold WNS  -163.1 ps TNS -772006.2 ps  32788 endpoints (FF)
   func     setup WNS   -390.0 ps TNS    -42188.1 ps   1530 endpoints (SS)  hold WNS  -163.1 ps TNS -772103.8 ps  32789 endpoints (FF)

In func the worst paths ran from ``rst_n`` through the early port clear of the reset synchronizer to the writer's AXI valid flops (``u_wr/w_valid_copy[*]``, ``wr_awvalid``, ``wr_wvalid``), 631 ps from the pin. The reset pins' input delays counted from the registers' mean clock arrival (710.9 ps at SS), while their one-period bound ignores clock latency, so the tree's latency came off the period on the launch side only:

.. code-block:: text

                        0.0  710.9 ^ input external delay
     1    1.5   15.9    3.3  714.2 ^ rst_n (in)
     ...
                15.3    0.0 1355.8 ^ u_wr/w_valid_copy[3]_reg/D (SDFHx1_ASAP7_75t_R)
                     1000.0 1000.0   max_delay
                            -390.0   slack (VIOLATED)

Commit 1110e27 gives the reset pins their delay from the clock's edge at the pin, so that the bound reads pin to register within one period, as its comment says.

In capture, ``scan_en`` reached the SE pins about 785 ps after the pin through the port's buffers and its tree, and the clock gates' clock pins lie about 330 ps ahead of the flops in the tree, so the 900 ps lead of the capture procedure was missed on the gates' test enables by up to 331.2 ps and on most flops by a few tens of ps. The procedure already leaves 10 ns between the last shift edge and the launch edge, so it now changes ``scan_en`` at least 5 ns before the launch edge and before the first shift of the unload, and capture and the flow's repair mode bound ``scan_en`` by a 5 ns ``set_max_delay`` that ignores clock latency, in place of the single-cycle setup check. Its hold check stays. The same report on ``cts.odb`` with commit 1110e27's constraints:

.. code-block:: text

   capture  setup WNS   -202.0 ps TNS    -32777.6 ps   1252 endpoints (SS)  hold WNS  -163.1 ps TNS -772006.2 ps  32788 endpoints (FF)
   func     setup WNS   -202.0 ps TNS    -38114.7 ps   1519 endpoints (SS)  hold WNS  -163.1 ps TNS -772103.8 ps  32789 endpoints (FF)

The reset paths now have +320.9 ps. What is left in both modes is the functional paths before the hold stage's repair, led by ``u_walker/b2_valid_reg`` into the enable of the walker's line clock gate (-202.0 ps) and the walker's header address registers (``hm_addr``, -112.3 ps), and hold before hold repair.

Not run
-------

The hold stage, global and detailed route, the final stage, GDS, the whole sign-off run and the netlist simulations of this layout: its RTL and constraints were replaced before the hold stage ended. CI's flow step and ``signoff run --early`` with the new constraints are in run 033's record.
