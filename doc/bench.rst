Mbira-VCE testbench
===================

The testbench ``vce_tb`` runs the block as ``dut`` among models of its neighbours and judges only what the block does at its pins. It follows the specification and the interface specification and reads no signal inside the design. The reference model (``model/vce_ref.sv``) evaluates every posted request from the host memory image, and each engine command, status byte, used element and used-index write is checked against that evaluation.

Models
------

.. list-table::
   :header-rows: 1

   * - file
     - role
   * - ``tb/vce_tb_axi_read.sv``
     - AXI4 read responder on a sparse memory image, with latency per burst, per ID or per line and a random extra per burst, random order between IDs or order by due cycle, gaps in R, held lines and error responses per line. It checks every AR against the interface rules and the lines that the queue may read, and bounds the reads of each descriptor line in flight.
   * - ``tb/vce_tb_axi_write.sv``
     - AXI4 write slave with stalls, B jitter and error responses per line. B is timed from the last W beat, or from the AW handshake in ``test=workload``. It hands each W beat to the ring-write checks.
   * - ``tb/vce_tb_engine.sv``
     - Both engines and the completion port. The model matches each command with the oldest waiting request of its queue, answers after the run's latency, keeps the flush and stream contracts and injects unknown, stale and repeated tags.
   * - ``tb/vce_tb_hold.sv``
     - One for each handshake output. It checks that valid and data hold until ready.
   * - ``tb/vce_tb_pkg.sv``
     - Memory builders, request layouts and the scoreboard.
   * - ``tb/vce_tb.sv``
     - Clocks and resets, the drivers of the control port, the TAP and the notifications, and the twelve runs.

Runs
----

Each run is one ``+test=`` entry of ``design.json``. The cycles are clk cycles of the RTL run, as each run prints them at its end.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - cycles
   * - ``test=workload``
     - 2,048 requests of the Linux driver's layouts on 64 queues in batches of 8 with tables and rings at mixed line offsets, engines at 1,000 cycles, then 2,048 more without a reset, which wrap each queue's descriptors past entry 255; ``FIGURE cycles_per_request`` is the larger of the two windows
     - 22,764
   * - ``test=latency``
     - every service at two header offsets one at a time, which gives ``FIGURE header_to_command_cycles``, then scattered batches at a read latency of 400 after a core reset
     - 13,368
   * - ``test=services``
     - every service and op_type at every header offset, headers across 4 KB and split over two to seven descriptors, 1 to 8 descriptors, zero-length fields, in-place requests, used elements across a line and 4 KB, result pieces across 64 MiB, writable descriptors of 2^26 bytes and more
     - 11,324
   * - ``test=errors``
     - every check of the request in priority order, malformed chains, read and write error responses, unknown, stale and repeated completion tags
     - 4,460
   * - ``test=backpressure``
     - an engine stall in steady traffic and the rate after it, then random and long stalls on every port
     - 9,082
   * - ``test=control``
     - registers, strobes, table operations, refused context writes, busy polling, queue rewrites, a session rewritten in flight, batches over 32 entries
     - 10,156
   * - ``test=tap_mbist``
     - TAP states and instructions beside the setup and the traffic before BIST, a full March C- run with paused scans during it, a core reset with MBIST_CTRL left at 0b11, a run stopped by ``trst_n`` with tck still, an MBIST_CTRL update from 0b01 to 0b10, traffic after it
     - 11,098
   * - ``test=resets``
     - a random start, each reset alone and all together in mid-traffic, each reset in each cycle of a table transfer, a core reset and a control reset with SLVERR responses held in test mode, the port outputs at each edge of each reset, a core reset 2 to 7 cycles after a session write is accepted
     - 14,636
   * - ``test=review``
     - the design-review and model-checking cases (D-6, DR-2, DR-4, DR-6 and the model's findings), then two traffic patterns that have hung the block, each from a core reset
     - 27,572
   * - ``test=single``
     - single-entry notifications and isolated requests, which give two more rate figures, and pick orders that wrap
     - 14,132
   * - ``test=random +seed=1``, ``+seed=2``
     - random layouts, headers, latencies, stalls and errors on 4 to 15 queues
     - 7,134 and 7,250

Together the runs simulate 152,976 cycles on the RTL of commit 2f5ff15. The sessions and 64 queues of ``test=workload`` and ``test=single`` take 3,400 cycles of setup through the control port before the first notification. Some cases only show the block at work after an event and keep nothing in the engines for long, so they get quick models. The later cases of ``test=control`` have engines at 40 cycles, reads at 24 and write responses at 12. The used-index wraps of ``test=single`` have the same memory, and its isolated requests have engines at 40. The traffic of ``test=resets`` that only follows a reset has engines at 40, while traffic that a reset meets keeps 400, so that commands are in the engines when the reset comes.

Cases of hangs, rate, long descriptors and resets
-------------------------------------------------

The cases below each showed a fault of the RTL at commit 9c66957, as runs/031 records, and the workload's present placement is measured below the table. The stalls of ``test=review`` are named by ``wait_retired``, which fails once no used element has been written for 600 cycles and then names each queue with requests left and how far its next request got.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what must hold
   * - ``test=workload``
     - tables and rings off their lines, then a continued run
     - The descriptor table of queue ``q`` starts ``16 * (q mod 4)`` bytes into a 4 KB page. Its available ring starts ``4 * floor(q / 4) + 2 * (q mod 2)`` bytes past the boundary 8 KB above, and its used ring ``4 * ((q + floor(q / 4)) mod 16)`` bytes past the boundary 16 KB above. Each table offset thus meets 16 offsets of each ring, and only queue 0 has all three on a boundary. Reads and writes are answered 48 cycles after the address handshake. Requests 512 to 1,536 of the first 2,048 and of the next 2,048, whose chains wrap past descriptor 255, must each take at most 4.0 cycles a request.
   * - ``test=review``
     - a header in pieces while every header credit is spent
     - Queues 3, 17, 40 and 63 of 128 entries get hash requests of two descriptors, with reads answered 20 to 80 cycles after the address in random order between IDs. The 24 headers of queues 3, 17 and 40 are held until queue 63's first descriptor line has arrived and 40 cycles more, and queue 63's first header starts 64 bytes before a 4 KB boundary. Every request must be answered.
   * - ``test=review``
     - a first ring beat behind a later batch
     - Batch A (queue 56, 32 entries) reads its ring entries in one 2-beat burst. Batch B (queue 58, a ring of 64) starts 11 entries before the end of its ring and reads 1 beat there and 2 beats at the ring's start. B's beat is taken 38 cycles after its address, A's beats 57 and 58 cycles after theirs, while a batch of 28 entries on queue 50 keeps walks busy until A's beats have arrived. Every request must be answered.
   * - ``test=services``
     - writable descriptors of 2^26 bytes and more
     - Hash requests whose writable descriptor at A has len 0x0400_0000 or 0x91E3_D257 get their status byte at A + len - 1 and no other write.
   * - ``test=resets``
     - port outputs at the first edge of each reset
     - With ``ctrl_rst_n`` driven low just after a ctrl_clk edge, on an idle port and with a write or read response waiting, every ``csr_*`` output reads 0 after each of the 8 edges in reset, and ``csr_bvalid``, ``csr_bresp``, ``csr_rvalid``, ``csr_rdata`` and ``csr_rresp`` also after the 4 edges that follow the release. With ``rst_n`` driven low just after a clk edge while a ring read waits for AR ready and a status write for AW ready or W ready, ``rd_arvalid``, ``wr_awvalid`` and ``wr_wvalid`` are low after the next edge.
   * - ``test=resets``
     - a core reset 2 to 7 cycles after a session write is accepted
     - ``rst_n`` is driven low just after the clk edge 2 to 7 cycles after the one at which the port takes the TBL_CMD write. An OKAY response must come with the new word in the entry, and SLVERR with the old one.
   * - ``test=tap_mbist``
     - a core reset with MBIST_CTRL left at 0b11
     - After a full run, ``rst_n`` is asserted for 16 cycles with the TAP left alone. BIST_RESULT and MBIST_STATUS must read 0 after the release.

``test=workload`` fails on the RTL of commit 9c66957 at 4.653 cycles a request in the first window and 12.044 in the continued one, and on the RTL of commit 2f5ff15 at 4.036 and 4.106, where the same run with page-aligned tables and rings read 3.986 and 3.986. Scratch copies of the bench with other placements are measured on the current RTL in the specification, Known weaknesses.

One part of these cases cannot show its fault in this bench. After the run that ``trst_n`` stops, ``test=tap_mbist`` scans MBIST_CTRL 0b01 and then 0b10, and no run may start. In a simulation without delays both bits reach the clk side at the same edge, so it cannot take them in different cycles. The BIST unit testbench (``make bist-unit``) drives the two bits a cycle apart, and also captures MBIST_STATUS across a core reset with a faulty macro, which this bench cannot hold.

The case of a header in pieces holds headers to reach the state of the stall directly. Random traffic of the same kind did not show the stall in this bench: three rounds of 40 requests on each of the four queues, with one header in four across 4 KB and the same read latencies, passed on the RTL of commit 9c66957 in 10,318 cycles.

Both stalls follow from the one input that the fault needs. In a scratch copy of the bench with queue 63's first header kept inside its page, the first case passed on the RTL of commit 9c66957 in 936 cycles, and with A's ring beats answered 20 cycles after their address, before B's, the second passed in 1,852 cycles.

Run time
--------

Sign-off builds the bench once and then runs the twelve runs. Its limit of 40 s counts only the runs (the sum of their wall times, ``rtl_simulation_s``), not the build, which took 17 s of Verilator and 64 s of C++ with three jobs in the first run below.

A run costs 200 to 300 us of wall time per clk cycle on a quiet machine, whether the block is busy or waits. In a profile of ``test=review`` the design's own evaluation and Verilator's scheduler take about 98% of the time, and the bench's models and scoreboard less than 2%, so the time follows the cycles simulated. Cycles were cut in these places:

- The control-port driver takes a request at a falling clk edge instead of the next rising ctrl_clk edge. A request that a task posts at the edge that ended the previous transfer is then seen at the next rising edge, and the port no longer idles a ctrl_clk cycle between transfers. This saves two clk cycles per transfer in every run. The setup of 64 queues falls from 4,112 to 3,360 cycles.
- In ``test=tap_mbist`` the checks of TAP states and instructions run beside the setup and the first traffic, the paused scans run during the first March C- run, whose end is polled on the control port, and the IDCODE read after ``trst_n`` runs beside the table rewrite and the last traffic. The TAP has no path into the request pipeline, and none of these scans updates MBIST_CTRL.
- ``test=resets`` resets each table transfer in each cycle up to two beyond its measured length (13 and 14 cycles now) instead of up to 18, and uses the quick engines described above.
- ``test=control`` and ``test=single`` use the quick models described above.

No case or check was removed. Every run still gives the same figures, except ``isolated_cycles_per_request``, which moves from 7.172 to 7.188 because the control port's timing changed. ``test=random`` draws the same stimulus, but the block sees it at other times, so its two runs took 7,416 and 7,876 cycles instead of 11,208 and 5,712, and take 7,134 and 7,406 on the RTL of runs/031.

The bench check's own figure before and after, with ``signoff run signoff/vce.toml --only bench`` on three cores, while a layout run used four to six more. The runs are listed in the order in which they were made.

.. list-table::
   :header-rows: 1

   * - bench
     - load at start (1 min)
     - cycles
     - runs took
   * - before (commit cb7674f)
     - 1.44
     - 154,220
     - 38.6 s
   * - before
     - 2.89
     - 154,220
     - 45.1 s
   * - after
     - 3.62
     - 137,416
     - 49.0 s
   * - after
     - 5.04
     - 137,416
     - 44.4 s
   * - before
     - 7.82
     - 154,220
     - 49.2 s
   * - after
     - 6.67
     - 137,416
     - 31.6 s
   * - after
     - 5.49
     - 137,416
     - 41.4 s
   * - before
     - 6.41
     - 154,220
     - 37.0 s

The load moves the figure by more than the change does, from 31.6 to 49.2 s over these eight runs. To compare the two benches under the same load, both were also built with the options of the sign-off build and ran each run of both side by side, each bench on a core of its own. The runs took 39.9 s before and 36.6 s after. At the 251 us per cycle of the first run, the 137,416 cycles come to about 34.5 s.

The cases of hangs, rate, long descriptors and resets add 11,712 cycles, which comes to about 3 s at the same rate. The sign-off bench check on three cores gave 29.3 s of ``rtl_simulation_s`` on the mended RTL beside a layout run of eight threads (runs/031). The runs grew as follows:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - with these cases
   * - ``test=workload``
     - 14,880
     - 22,692
   * - ``test=review``
     - 21,080
     - 23,712
   * - ``test=resets``
     - 13,030
     - 14,580
   * - ``test=tap_mbist``
     - 9,714
     - 11,098
   * - ``test=services``
     - 10,974
     - 11,394

Reads of one descriptor line
----------------------------

The read responder counts the reads of each descriptor line in flight, from the AR to the last beat of the burst, and at every AR it applies two bounds.

- At most six. A line holds four descriptors, a walk reads a line alone once for each, and the line may also be in the range bursts of two batches.
- At most the requests that may still read the line, plus two. A walk that reads its line itself matches no line until that read's line arrives (specification, Rates and sizes, descriptor pool), so it has at most one such read in flight, and only the walk of a request whose chain has a descriptor in the line reads it. The bench follows each posted chain through the memory image, up to a ninth descriptor, and counts the request on each of its lines from posting until its first command beat, or its used element when it sends no command. The two range bursts are the bench's own allowance, as in the first bound, since the specification does not derive one.

Before these changes, a counting build of the bench found the reads of a line in flight at most one above the requests that may read it on the current RTL, in the twelve runs and in ``test=random`` with seeds 1 to 12 under both control-port timings. On the earlier walker the same build found up to five above in the trial's seed 1.

``test=review`` opens with design review D-6. A request on queue 14 waits for lines that the responder holds, so it stays the reserve holder. Nineteen chains of eight descriptors on queues 0 to 9, whose headers are held, take 152 of the 160 pool entries and leave only the reserve. Then two chains of two descriptors in one line of queue 15 are posted, with reads answered after 150 cycles. The lower of the two walks is refused at stage B2 and reads the line itself, while the other walk keeps the line in the engine. The holds end 500 cycles later.

The case follows the trace of an earlier trial bench, whose control port started requests half a ctrl_clk cycle earlier. There ``test=random +seed=1`` read line 2 of queue 5's descriptor table eight times between cycles 2,169 and 2,258. One walk was refused at stage B2 every 16 cycles, because bank 0 held only its reserve. After each refusal it read its line, was back in the waiting state as soon as the read was taken for issue, and was picked again from the copy of the line that a second walk of the queue kept in the engine. At a read latency of about 77 cycles, five or six of its reads were in flight at once, and the reserve holder was picked 167 cycles after its line arrived. Commit edae26f keeps such a walk out of the match until its own read's line arrives.

The bench ran on the current RTL and on a scratch copy of the project whose ``rtl/vce_walker.sv`` is the walker before commit edae26f. Both are runs of the sign-off bench check.

.. list-table::
   :header-rows: 1

   * - run
     - current RTL
     - walker before edae26f
   * - ``test=review``
     - passes
     - fails at cycle 2,006: ``AR reads descriptor line 5a000f000000 with 4 reads of it already in flight, for 2 requests that may read it``, with nine in flight by cycle 2,086
   * - ``test=random +seed=1``
     - passes
     - fails at cycle 2,233 on line 5a0005000080 with the same message, and at cycle 2,258 on the bound of six
   * - the other ten runs
     - pass
     - pass

With the control-port driver of these runs, ``test=random`` runs as in a rebuild of the trial bench (seeds 1 to 12 end in the same cycles), so seed 1 now fails on the earlier walker at cycle 2,258 as the trial did, after the new bound has already failed. On the current RTL ``test=random`` also ran with seeds 3 to 12, and all pass.

Slot tags
---------

The bench learns each slot's tag from the head beats. A core reset clears every generation, and each free advances its slot's generation by one (specification, Slots and tags), so the first head beat of a slot after a core reset must carry generation 0 and every later one the generation of the slot's previous command plus one, modulo 128. A request that fails a check before dispatch takes a slot too, but it sends no command, so the bench cannot tell which slot it took. From the first such request between two core resets on, the bench only checks that a slot taken again carries a new generation.

Mutants that no run catches
---------------------------

The mutant check (``signoff help function``, mutants) draws its mutants afresh from the RTL's text. It ran as the CI function step on a clean clone of commit beeb3ad, whose RTL and bench are those of commit 2b61a09, at ``-j 4`` beside the synthesis and power grid of run 030 (runs/030). There the runs caught 28 of 30 mutants over all modules and 17 of 20 in control logic. The check proved 20 equivalent over all modules and 103 and 104 in control logic, and replaced them. Coverage in the same run was 99.31% of lines and 98.85% of branches. The survivors are 5, 25, 95, 99 and 107. The second table below gives the reason for each survivor.

The check of run 029 on commit 2b61a09, with the same RTL and bench, counted 103 and 104 as survivors (15 of 20 in control logic). Its two proofs of about 21 GB each ran while the layout held most of the rest of the machine's memory. A proof still undecided after about a minute leaves its mutant a survivor, so the count can differ between runs of the same RTL and bench, as these two did. Both machines swapped during the proofs, run 029's for longer; that the load decided it is likely but not shown. Mutants 103 and 104 change no output from reset on; the notes below show why, and run 030's check proved both.

The CI check on commit c73e476, beside the synthesis and power grid of run 034, counted 104 as a survivor again (28 of 30 over all modules, 16 of 20 in control logic; survivors 5, 25, 95, 99, 104 and 107).

Earlier runs of the check counted them differently too: one set 103 aside and replaced it with a mutant that the runs catch (16 of 20), and the check of run 028, on the bench of commit cb7674f, counted 17 of 20 with neither among its survivors. To see whether the bench changes since then lost the two, the bench of commit cb7674f was built against the mutant netlist of the check on commit 2b61a09, with the check's Verilator options, and its twelve runs ran with the check's plusargs (``+verilator+seed+1 +verilator+rand+reset+1``). With 103 and with 104 on, every run passed, and every log matched that of the run without a mutant line for line, apart from wall time. The bench of commit 9c66957 gives the same result. No run of either bench catches them and no case can, so none was added.

The check's own build of the bench of commit 9c66957 also ran the other five survivors and ten mutants that the check caught. Each survivor passed every run and each caught mutant failed the run that the check names. The runs without a mutant passed and took 137,310 cycles on the mutant netlist. The cases of hangs, rate, long descriptors and resets came later, and only the check itself has run them with mutants.

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict in the check on 2b61a09 (run 029)
     - runs that fail, of twelve, on the bench of commit 9c66957
   * - 103, 104
     - survived
     - none, every log as without a mutant (also on the bench of commit cb7674f)
   * - 5, 25, 99, 107
     - survived
     - none, every log as without a mutant
   * - 95
     - survived
     - none, seven logs differ in timing and the runs take 145,982 cycles
   * - 2
     - caught, ``test=single``
     - ``test=single``
   * - 3
     - caught, ``test=random +seed=1``
     - ``test=random`` with both seeds, ``test=review``, ``test=services``
   * - 8
     - caught, ``test=tap_mbist``
     - ``test=tap_mbist``, ``test=control``
   * - 13
     - caught, ``test=random +seed=2``
     - ``test=random +seed=2``, ``test=backpressure``, ``test=services``, ``test=workload``
   * - 18
     - caught, ``test=latency``
     - ``test=latency``, ``test=review``
   * - 19, 108
     - caught, ``test=resets``
     - ``test=resets``
   * - 24
     - caught, ``test=backpressure``
     - ``test=backpressure``, ``test=review``, ``test=services``, ``test=single``, ``test=workload``
   * - 30
     - caught, ``test=services``
     - ``test=services``
   * - 98
     - caught, ``test=review``
     - ``test=review``

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run catches it
   * - 5
     - ``u_session.bank3.collar_bist[13]`` inverted, the collar's copy of the BIST clear
     - Bank 3's fail flag is cleared in every cycle outside a clear pulse, so it can never be set. It would show only on a bad memory cell, and the bench cannot plant one, since it may not set the macro model's parameters. ``make mbist-sim`` plants such cells on the netlist (test description, Checks of the layout).
   * - 25
     - address bit 2 of one read of ``gen_table`` inverted, so that bit 4 of slot 114's generation, as the tag check and the slot offer read it, comes from slot 118
     - The two generations differ in bit 4 only once one of the slots has been freed 16 times. Slots are handed out in turn, so that takes about 3,950 requests after a core reset. The longest run, ``test=workload``, has 2,048.
   * - 95
     - ``f0_valid`` stuck at 0 in ``!f0_valid``, the reload of the walker's own-line-read stage f0
     - f0 then reloads in every cycle, also while f1 still holds the previous read. The walk that waited in f0 stays in its state that asks for a line and is picked again a cycle or two later, or another walk's read goes first. Every read is still issued and every walk finishes. Only the timing and order of own-line reads change, and the interface specification leaves both free.
   * - 99
     - ``rq_select`` left out of batch slot 1's drain condition, ``!((rq_valid || rq_select) && rq_batch == s)``
     - The term never decides. The range requester selects a batch only while the batch's range is still to be issued, and the batch leaves that state when it resolves. In the one cycle in which a selected batch can already be draining, the registered ``resolved`` of the same batch holds the drain as well, and from the next cycle on ``rq_valid`` does.
   * - 103
     - bit 0 of a constant inverted in ``if (rst) begin``, the enable of walk 14's release to ``W_FREE``
     - In the mutant netlist the constant is the reset-side input of the multiplexer that enables walk 14's release. During reset the release then writes ``W_FREE`` into walk 14's state, which is the value that the reset writes there anyway. Outside reset the enable is the release as before, so the mutant is equivalent.
   * - 104
     - ``l1_queue == launch.ctx.queue`` inverted in the merge unit's tail lookup (``append_tail``)
     - The tail that the lookup registers is used only with ``l1_valid``, so the term matters only for a launch in the cycle right after another one. The dispatcher never launches in two cycles in a row. A launch comes either from ``launching``, which a dispatch sets for the next cycle but never in a ``fast`` launch cycle, or from ``fast``, which needs ``checked_early``. Every launch cycle reloads the head register, which keeps ``checked_early`` low in the next cycle, and nothing is dispatched while ``launching`` is high, because the launching request is still the head. The mutant is therefore equivalent from reset on. A scratch build of the RTL with a monitor in the merge unit saw launches in two consecutive cycles only in the first clk cycle of each of the twelve runs, from the random start before the core reset had acted.
   * - 107
     - ``head.service == SVC_MAC`` stuck at 1 in the dispatcher's ``digest_source``
     - It changes only the last flag of a digest head beat of a chained request whose readable regions are not empty and whose ``hash_result_len`` is 0. Such a request fails the length check (``hash_result_len`` 1 to 64) and sends no command.

The check on commit 911ae10 (run 037, the rate mend, ``-j 3``) caught 28 of 30 mutants over all modules and 17 of 20 in control logic, in 2,219 s. Its survivors are 5, 25, 95, 100 and 107. Mutant 99 is now caught by ``test=review``, and 104 was proved equivalent. Mutant 100 is new, and no reason is given for it yet. It holds ``u_walker.rq_select`` at 0 in the term that keeps a draining batch slot from going free while a range request of that batch is waiting or being selected (``rtl/vce_walker.sv``, the batch state update), so the slot may go free while its request is in the select stage. With 10 batch slots a freed slot is seldom taken again at once, which may be why no run shows it, but this was not traced, and no case answers it.

Two survivors of the previous draw are now caught:

- 28 holds bit 39 of the address of the fourth descriptor of a line at 0. The buffers of three queues in four now use address bits 30 to 39 too, so every run that reads such a descriptor catches it.
- 30 inverts bit 0 of the sixth descriptor reference that the stream reader takes for a header in pieces. ``test=services`` now posts headers over six and seven descriptors.

Control reset in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

The check on commit ebcc896 drew the same mutants. Its runs caught 28 of 30 over all modules and 16 of 20 in control logic, and its survivors were 5, 25, 95, 99, 107 and 108. Mutant 108 holds ``ctrl_rst`` at 0 as the reset condition of the read channel in the logic of ``csr_rresp``. The port's output flops also clear on ``ctrl_rst_early``, from the first ctrl_clk edge with ``ctrl_rst_n`` low until the synchronized reset takes over. In function mode that clear sets ``csr_rresp`` to 0 and nothing sets it again while the port is in reset, so no run in function mode can see the mutant. In test mode ``ctrl_rst`` follows the pin and ``ctrl_rst_early`` stays low.

``test=resets`` therefore ends its part in test mode with a control reset. An unmapped read (0x0014) and an unmapped write (0x001C) leave SLVERR on ``csr_rresp`` and ``csr_bresp``, which the port holds after the handshakes. ``ctrl_rst_n`` is then driven low just after a ctrl_clk edge for 8 cycles, with the checks of the port-output case above. After the release, ID must read 0x5643_0100 and a table data word must be written with OKAY and read back. The case adds 56 cycles.

The bench was built against the check's mutant netlist of commit ebcc896 and against two scratch copies of the RTL, and ``test=resets`` ran on each.

.. list-table::
   :header-rows: 1

   * - design
     - ``test=resets``
   * - current RTL (sign-off bench check)
     - passes in 14,636 cycles
   * - mutant netlist, no mutant on
     - passes in 14,636 cycles
   * - mutant netlist, ``+signoff_mutant=108``
     - fails from cycle 13,046, with ``csr_rresp`` at 2 after each edge in reset and after the 4 edges that follow the release
   * - RTL without the reset of ``csr_rresp`` alone
     - fails as the mutant netlist does
   * - RTL with the read channel's ``if (ctrl_rst)`` made ``if (1'b0)``
     - fails from cycle 80 with ``control port active in reset``, because the whole read channel then loses its reset, and stops at 12 errors before the case

The mutant check itself has not run on this bench.

Open points
-----------

- The runs do not stay under 40 s on a loaded machine, and the continued half of ``test=workload`` adds about 11,500 cycles even at full rate. On this machine, with a layout run beside them, the bench took 37.0 to 49.2 s in four sign-off runs before the changes and 31.6 to 49.0 s in four after them (Run time). What is left is traffic that the checks need, at 200 to 300 us per cycle, and the largest parts are the DR-6 case of ``test=review`` (12,635 cycles), the scattered batches of ``test=latency`` (about 10,100), the workload's 4,096 requests and the single-entry requests of ``test=single``.
- ``test=random`` with other seeds can come close to the watchdog. With the control-port driver of these runs, seed 8 passes in 19,746 cycles against the watchdog's 20,000, and seed 10 passes in 8,364. With the previous driver, seed 10 ended at the watchdog with 88 requests at the engines. Its draw has four queues with rings of 8, 16, 8 and 8 entries, and the random driver posts at most an eighth of a ring ahead, so only one or two requests of each queue are in flight, and with engine latencies of about 650 cycles a request of queue 0 takes about 900 cycles from notification to the next. At cycle 20,000 the walker held no walk and every batch slot was free, and with ``+watchdog=100000`` the run passed in 53,206 cycles on the RTL before and after the walker change. Neither seed is one of the suite's.
