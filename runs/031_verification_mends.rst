Run 031: mends of two hangs, the rate past the table's end, long descriptors, port resets, table operations over a core reset and the BIST crossings; pin skew and scan enable timed; layout again from synthesis
=====================================================================================================================================================================================================================

Verification of the RTL at commit 9c66957 found two hangs under legal traffic, a rate that halves once a queue's running descriptor index wraps, a status byte written early for writable descriptors of 2^26 bytes and more, port outputs that stayed up two edges into a reset, a table write answered SLVERR although the core had done it, a BIST run started by a core reset, and three constraints weaker than the requirements. Each was mended at its cause, with a case in the testbench or the BIST unit testbench, and the changed RTL, constraints and flow were laid out again from synthesis.

Mends and their cases
---------------------

Each case was run on the RTL of commit 9c66957 and on the mended RTL (commit eec09d6 and later). The bench figures are from the sign-off bench check (``signoff run signoff/vce.toml --only design,bench``) unless the row names a scratch copy.

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - case
     - 9c66957
     - mended
   * - hang: a header read in pieces claims the stream reader with no header credit left
     - the claim waited for a credit while a claimed reader let no dispatcher request through, and only dispatch returns credits; the claim now needs a free credit (commit e1ee74d)
     - test=review, header in pieces while every credit is spent
     - stall, no request answered, queue 63's header never read
     - passes
   * - hang: a batch's first ring beat waits for walks that a later batch reserved
     - beats were allocated in arrival order and the waiting first beat held ring-beat credits that the reserved batch needed for its second ring read; a batch now takes buffer space for all its ring bursts with its first, a burst of a reserved batch passes the bursts ahead of it, and one position holds a whole burst (commit b767221)
     - test=review, first ring beat behind a later batch
     - stall after A's ring read at t, B's at t + 7, B's beat at t + 45, A's beats at t + 57 and t + 58; the same with commits e1ee74d to 8da8aa7
     - passes
   * - rate halves once the running descriptor index wraps
     - the range decision compared head lines as linear positions, so a batch straddling the table's end was read walk by walk; head lines are now also compared with the ring turned by half, and ranges wrap through line 0 (commit 8da8aa7)
     - test=workload, continued window
     - 7.510 cycles a request
     - 3.988
   * - rate with page-aligned rings
     - a batch whose ring entries cross a line used two of three ring-beat positions, so only one such batch was in flight; one position a burst (commit b767221)
     - test=workload, first window
     - 3.998 (the bench does not show the fault at its read latency)
     - 4.000
   * - status byte early for len of 2^26 and more
     - the walker saturated every length to 26 bits at line arrival and formed the status address from it; the full le32 length is kept for the status address (commit 897e17d)
     - test=services, len 0x0400_0000 and 0x91E3_D257
     - both status bytes at A + 0x3FF_FFFE
     - at A + len - 1
   * - port outputs up two edges into a reset
     - assertion passed both synchronizer flops; the valid and csr_* output flops now also clear on the pin from the first edge, release still through the synchronizer (commit 1683d12)
     - test=resets, port outputs at the first edge of each reset
     - ready, csr_bvalid, csr_rvalid, rd_arvalid, wr_awvalid and wr_wvalid still 1 after the first edge
     - 0 after the first edge
   * - SLVERR for a table write that the core had done
     - the control side answered SLVERR whenever the core reset came before the acknowledgement; the core's copy of the request toggle and its record of the effect are now cleared by the control reset alone (commit 1627e82)
     - test=resets, core reset 2 to 7 cycles after a session write
     - SLVERR with the new word at 5, 6 and 7 cycles
     - passes at 2 to 7
   * - core reset starts a BIST run
     - the start detector was reset with the core while the TAP held start, and start and select crossed as independent bits; a start is taken only from a start seen low after the reset, and the pair only when two samples agree (commit 850f8fe)
     - test=tap_mbist; BIST unit testbench cases 1 and 2
     - BIST_RESULT 0x0002_0000 and MBIST_STATUS 0x800; unit: every reset starts a run, 5 of 10 skewed updates start a run
     - passes; unit: no run
   * - MBIST_STATUS capture across a core reset
     - a core reset cleared done and the fail flags while the tck side's synchronized done stayed 1; the fail flags are now cleared only by a run's start and read only under done (commit 314ea1e)
     - BIST unit testbench case 3
     - 80 of 120 captures read done with the failing macro's bit lost
     - none of 120

The BIST unit testbench (``make bist-unit``, a CI step) drives the TAP, the BIST controller and one collar whose macro has a stuck cell, and ``make bist-unit-before`` builds it against the RTL of commit 9c66957 and passes only when it fails there:

.. code-block:: text

   FAIL case 2: 5 of 10 updates from 0b01 to 0b10 with skewed bits started a run, a run from 0b10 to 0b11 started 1
   BIST-UNIT FAIL
   BIST-UNIT-BEFORE PASS: the testbench failed on cases 1, 2 and 3 at 9c66957

The two hang cases each reach the stalled state directly. Random traffic of the first kind, three rounds of 40 requests on four queues, passed on the RTL of commit 9c66957, and scratch benches of the kind the faults describe did not stall there either. With the ring change of commit b767221 alone, without one position a burst, ``test=review`` stalled in its DR-6 case instead: one walk read its line again for about 1,500 cycles with the slot credit at 0 or below. That stall is not understood and stands as a known weakness of the specification.

Rate at other ring placements
-----------------------------

Scratch copies of the bench, with the rings placed otherwise (cycles a request):

.. list-table::
   :header-rows: 1

   * - placement
     - 9c66957
     - commit b767221
   * - available ring at byte offset 14 of its line
     - 5.910
     - 4.000
   * - byte offset 20
     - 5.723
     - 4.000
   * - byte offset 30 or 36
     - 5.871, 5.688
     - 4.149, 4.149
   * - offset 2 x (queue mod 32)
     - 4.564
     - 4.061
   * - continued run, windows 1 to 3
     - 3.998, 7.509, 3.983
     - 4.000, 3.988, 4.048
   * - from reset, running index at 168
     - 8.088
     - 4.017

The requirement of at most 4.0 cycles a request therefore holds in the bench's two windows but not at every legal placement.

Measured inside the block over requests 512 to 1,536, the read port carries a beat in 89 to 91% of cycles at every placement, with 1.52 to 1.60 bursts a request, and the dispatcher waits for a walk's record in under 1% of cycles. What grows in the slow placements is the number of cycles in which a slot is offered and no parsed request is there: 2,719 at offset 30 against 2,140 with page-aligned rings. At offset 30 the first walk of a batch in header order is refused by the pool at stage B2 while the pool has only 3 to 5 free lines beyond its reserve, reads its line alone (about 60 cycles) and then its next line too, and its 4 to 7 finished successors cannot issue their headers meanwhile, so the header credits rise to 13 to 17 and the dispatcher starves for 100 cycles or more. The slow windows after the index wraps show walks reading their own lines at the table's end, not analysed further. Single-parameter trials did not pay: a longer pick hold for a capture (31 cycles instead of 15) brought every first window to 4.0 or under but took the available ring at offsets 12 and 28 to 4.103 in a third window; a larger line overbook, pool overbook or ring-burst buffer made the worst case no better. None was kept.

A stress variant of the bench (random traffic on 30 queues, 1,500 requests, read latencies of 1 to 260 cycles per ID, bursts of different IDs out of order, seeds 1 to 6) ended every run on the mended RTL. Walks that the pool refused read one line up to 28 times and the reserve holder kept its role up to 1,578 cycles, but each refused walk became the holder in time, so no livelock showed. The stall seen with the ring change alone was not reproduced on the current RTL.

Constraints
-----------

- The integration rules allow ctrl_clk's pin 50 ps before or after clk's. Transfers between the two clocks take that skew as an inter-clock uncertainty of 80 ps for setup and 60 ps for hold in every mode. On the synthesized netlist, without wires, hold at FF between the two clocks fell from +22.3 to -27.7 ps on 289 of 302 endpoints into ctrl_clk and from +20.3 to -29.7 ps into clk, which hold repair covers.
- The test description gives a capture procedure: ``scan_en`` falls at least 900 ps before the launch edge, 10 ns after the last shift edge, and the reset pins are held from the last shift edge through the capture pulses. Capture mode leaves ``scan_en`` free with a late input delay of 100 ps, and bounds the reset pins by those 10 ns. On a trial placement the electrical repair had strung ``scan_en``'s 88,284 loads along about a hundred buffers in series: -4,029 ps on 78,437 SE pins. Placement now builds a tree of its own for ``scan_en`` by recursive bisection of the loads (``flow/scan_enable_tree.tcl``: 4,096 leaves of 16 to 32 pins, then 256, 16, 4 and a root), and on the same stitched database, after the electrical repair, the worst SE pin read -237.3 ps with ideal clocks, before the clock tree's insertion delay is added to the required time.

CI's function step
------------------

On a clean clone of commit ebcc896 with an empty HOME, ``signoff run signoff/vce.toml --only lock,design,bench,mutants,coverage -j 4`` passed in 2,021 s beside the layout's global placement, and the four-state check passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        17 of 17 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 2017 s
           note: survivor 108 (control): rtl/vce_csr.sv:273: u_csr.ctrl_rst stuck at 0 as the condition of 'if (ctrl_rst) begin', in the logic of u_csr.csr_rresp
   figures: bench_cycles_per_request=4 bench_header_to_command_cycles=10 bench_single_entry_cycles_per_request=18.956 bench_isolated_cycles_per_request=7.188

The check's table counts 28 caught and 2 survivors over all modules (93.3%), and 16 caught and 4 survivors in control logic (80.0%), with 20, 103 and 104 proved equivalent as in run 030. Coverage is 99.41% of lines (4,211 of 4,236) and 98.94% of branches (1,688 of 1,706), and the twelve runs took 30.0 s (``rtl_simulation_s``). Survivors 5, 25, 95, 99 and 107 are those of run 030. Survivor 108 is new: the control port's output flops also clear on the pin's early reset, which hides the synchronized reset outside test mode.

A case added to ``test=resets`` afterwards (commit ae85b71) holds test mode, leaves SLVERR read and write responses on the port, and asserts ``ctrl_rst_n``: every ``csr_*`` output must read 0 after each edge in reset. Built against the check's mutant netlist of this run with ``+signoff_mutant=108``, ``test=resets`` fails from cycle 13,046 with ``csr_rresp`` at 2 after every edge in reset, and it passes with no mutant on. The whole mutant check has not run on that bench in this run; CI runs it.

Layout from synthesis
---------------------

``make grt THREADS=8`` in a work tree of commit eec09d6 (placement from commit 55e6bc9, whose scan enable tree hangs on the port's own net where ``buffer_ports`` skips it under case analysis; the first try stopped in placement with ``invalid command name "NULL"``).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 564
     - 300,109 cells (296,516 in run 030), 87,372 flops
   * - floorplan, power grid, scan swap
     - 23, 409, 17
     - starting utilization 53.73% in the frozen die (53.19% in run 030)
   * - global placement (timing driven)
     - 2,812
     -
   * - scan stitching
     - 27
     - 24 chains of 3,640 to 3,641 flops, one lockup latch
   * - placement
     - 1,508
     - scan enable tree of 4,373 buffers; WNS -706.48 ps before repair, -54.85 ps after electrical repair (-111.18 in run 030), +2.89 ps after the func and mbist setup repairs; 327,717 cells at 56.07% (SLVT 315)
   * - clock tree, scan reorder
     - 698, 39
     - ctrl_clk balanced to clk's 543.5 ps within 3.2 ps after 15 buffers; leaf changes along the chains 55,781 before the reorder, 14,172 after
   * - hold
     - 3,980
     - 14,734 hold cells in three rounds (13,362, 1,836 and 805 failing pins, 724 left for setup or the cell limit); setup -457.6 ps on 10,664 endpoints after the hold cells, -338.6 ps after the func repair, -291.2 ps after the mbist repair; at the end setup -292.89 ps (TNS -1,452 ns) and hold -95.48 ps
   * - global route
     - stopped
     - stopped at its start, since the hold stage showed the fault below

``make report MODES="capture func"`` on ``place.odb``:

.. code-block:: text

   capture  setup WNS    -12.8 ps TNS      -788.0 ps     90 endpoints (SS)  hold WNS    -3.6 ps TNS     -17.8 ps     25 endpoints (FF)  held gates 0
   func     setup WNS      2.9 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS    -3.6 ps TNS     -17.8 ps     25 endpoints (FF)  held gates 0

The capture misses are ``scan_en`` into ctrl_clk flops with ideal clocks (launch at the clk edge 100 ps after the pin, capture at the next ctrl_clk edge less 80 ps of inter-clock uncertainty); the tree reaches the SE pins 1,847 ps after that edge, before any clock insertion delay is added to the required time.

.. image:: ../doc/images/place_031.png
   :alt: run 031's placed database: ten macros along the south edge, standard cells above

The reset pin in the reset tree
-------------------------------

The hold stage's setup repair started from -457.6 ps on 10,664 endpoints, against -133.1 ps in run 030. The worst endpoints were flops of the writer, and a timing report on ``reorder.odb`` in func mode showed the path:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_wr/data_idle[56]_reg
     2   24.9   32.3   35.3 v input113934/Y (BUFx2_ASAP7_75t_L)
     2   21.1   23.3   58.6 v _301373_/Y (OA21x2_ASAP7_75t_SL)
     ...
    19  145.1  117.3  781.5 ^ place96780/Y (BUFx2_ASAP7_75t_L)
         13.2    0.0  837.1 ^ u_wr/data_idle[56]_reg/D (SDFHx1_ASAP7_75t_R)
                1000.0 1000.0   max_delay
                        129.4   slack (MET)

Mapping had folded the early port clear (``!rst_n && !rst``, used as ``rst || rst_early`` in the writer) into the test-mode mux that gives ``rst``, so in func mode the timer saw the pin reach the whole reset tree of the domain, bounded to one clk period from the pin. The 129 ps left before hold repair went to the hold cells on those D pins. On the synthesized netlist the pin reached 10,431 endpoints in func mode. Commit ccebd40 forms the early clear without ``rst`` and keeps both nets; its synthesis (611 s, 299,667 cells) lets the pin reach 15 endpoints in func mode, the AXI valid flops, at +846.8 ps with no wires. On commit ccebd40 the bench passes (17 of 17), as do the four-state check and the BIST unit testbench. The layout of this run is therefore not the layout of the current RTL, and none of its later figures stands for it; the next layout starts again from synthesis.

Not run
-------

Global and detailed route, the final stage, GDS, the whole sign-off run, the netlist simulations (scan shift, BIST, four-state) on a netlist of this RTL, and the drop per layer. CI's flow step ran on a clean clone of commit 0913af2 with the floorplan check and open items of commit 50fbc9b copied in: the floorplan, chain and cell checks, their bad cases and ``signoff run --early`` on ``gpl.odb`` passed (sdc 49 of 49, constrained 40 of 40, exceptions 3 of 3).

CI's function step on a clean clone of commit 4a2718e (reset synchronizer fix and the case of commit ae85b71), empty HOME, ``-j 4``, passed in 2,097 s: design, bench (17 of 17, 31.8 s of ``rtl_simulation_s``), coverage and mutants, with 28 of 30 caught over all modules and 17 of 20 in control logic; mutant 108 is caught, and the survivors are 5, 25, 95, 99 and 107.
