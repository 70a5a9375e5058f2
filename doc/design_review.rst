Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan against the requirements. Each row gives the failing case, its severity, the fix and the test or run that covers it. Rows DR-1 to DR-14 come from the first review, R-1 to R-6 from the second, and D-1 onwards were found while the design was written. Bench runs are named by their plusargs. Every bench case named below passes in run 004 and every model case in ``make model``. Two coverage entries are still open. The IR-drop run of DR-13 has run on run 020's layout (run 024) and fails at the east edge (D-5). Its drop per layer has a first figure from ``make ir-layers`` on a placed database at the timer's default activity, not the workload's power (run 029): VDD 4.21%, of which 3.44% in M8 and M9 against their 1.7%, 0.59% in M5 to M7 against 0.5%; on a routed layout at the workload's power it is not yet recorded. The floorplan check of DR-14 runs on the globally placed database in CI but has not yet seen a routed one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The header is a 24-byte header and a 48-byte union, and op_type at bytes 64 to 67 decides between cipher and chained. A 64-byte window never sees it, and a header at line offset 57 to 63 needs a third beat.
     - high
     - Three-beat window, 72-byte aligner output in six mux levels, second window for a split header.
     - test=services (every offset 0 to 63, across 4 KB, every service and op_type), test=latency
   * - DR-2
     - Both halves of slot 6 complete in consecutive cycles; a read-modify-write of the status row loses the first half's done bit and the queue stops.
     - high
     - Join bits and generation in flops; status written through the write mask with no read.
     - merge pipeline model; test=review (halves back to back, both orders)
   * - DR-3
     - For a cipher-first request both commands leave together, but the digest engine would hash ciphertext that does not exist yet.
     - high
     - The digest half names the cipher output of the same tag; the tile streams it between the engines.
     - engine model check in every run; test=review (both completion orders)
   * - DR-4
     - Entries 100 and 101 of one queue walk under different AXI IDs, 101's header returns first and is dispatched first.
     - high
     - Dispatch order is ring order; the merge keeps a slot list per queue. See D-1 for how the order is kept.
     - message model; test=review (read latency random per ID, used-ring order checked)
   * - DR-5
     - Header, IV, source and destination take 249 of 256 bits, and a source on two pages needs 345.
     - medium
     - Multi-beat commands: a head beat and segment beats with a last flag; buffers counted in beats. See D-3.
     - test=services (1 to 5 segments per direction, 1 to 8 descriptors)
   * - DR-6
     - 32 walks each hold two descriptors of a chain spanning two lines and fill a 64-entry pool; no walk can finish and a stalled R blocks every burst.
     - high
     - 8 pool entries only the oldest walk may take; a line without room for a younger walk is dropped and fetched again; R never stalls.
     - test=review (long chains split across lines at full rate, watchdog)
   * - DR-7
     - rst_n alone in mid-traffic leaves a W beat pending, stale reads reuse IDs and stale completions retire new requests.
     - high
     - AXI neighbours reset with rst_n; no completion or command until the engines are flushed. See R-2 and R-4.
     - test=resets
   * - DR-8
     - A lone reset clears one toggle, and the other domain takes it as a new table write or returns stale read data.
     - high
     - Each reset registered into the other domain. The read toggles are cleared on either reset. The core's copy of the table-operation toggle and its record of the operation are cleared by the control reset alone, so that after a core reset the control side answers OKAY or SLVERR by whether the operation took effect. Table accesses wait while the core is in reset.
     - test=resets (each reset in each cycle of a control-to-core transfer)
   * - DR-9
     - With trst_n held low and tck at 0, MBIST control bits on synchronous scan flops start unknown and the select can reach the collars.
     - high
     - Start and select are TAP flops on the asynchronous trst_n; the clk side gates them with the synchronized trst_n.
     - four-state simulation (trst_n low, tck still); test=tap_mbist (trst_n pulse without tck during BIST)
   * - DR-10
     - Firmware rewrites a queue's ring addresses while 20 requests are in the engines; their used elements land in the new ring.
     - medium
     - Enable and busy bits per queue; a context write is refused with SLVERR while enabled or busy and clears the indices.
     - test=control
   * - DR-11
     - With one entry per notification every request pays a whole ring beat and a third dependent read; the rate falls to one per 5 cycles.
     - high
     - Batches of notified entries per turn, walks sized for three dependent reads, the single-entry rate stated.
     - test=workload, test=single
   * - DR-12
     - A five-descriptor request spans two lines, 4.03 read beats against 4, and a 64-entry pool gives one request per 4.7 cycles.
     - high
     - Merged bursts of a batch's descriptor lines, a 128-entry pool (160 entries from run 037, when the rate at fixed ring placements needed more), the isolated-request bound stated.
     - test=workload, test=single, make rate-placements
   * - DR-13
     - One feed point on a 2 um M9 strap drops about 1.0% against a 0.4% share, while the rails, given 1.2%, drop under 0.05%.
     - medium
     - 16 um pads over several M9 straps with several feed points; split 0.2% rails, 0.5% M5 to M7, 1.7% M8 and M9.
     - sign-off ir with the bump sites as power sources, drop per layer in the run record
   * - DR-14
     - 13,700 flops grow from 0.2916 to 0.3645 um2 in the scan swap, so a core sized at 53% from the first synthesis starts near 55.5%.
     - medium
     - The outline is sized with every flop outside the TAP at its SDFHx1 area, and fixed at RTL freeze at 508.906 x 259.480 um (run 026).
     - floorplan check in CI on the placed, scan-swapped design (53.06% in run 026), which also compares the die with the frozen outline

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A chained decryption of a MAC-then-encrypt record must hash the decrypted output, but the plan has decryption read the source in both halves, so the digest covers ciphertext under either reading of the chain order.
     - high
     - The chain order is the execution order; whenever the cipher runs first, decryption included, the digest half takes the cipher output of the same tag.
     - test=services (chained decryption with the cipher first: digest flags checked by the reference model)
   * - R-2
     - The cipher engine has taken beat 1 of a three-beat command when rst_n asserts. The engine is not reset, so the next command's first beats complete the old one and every later command is misframed.
     - high
     - A flush beat on each engine port after every core reset; the engine discards partial commands and chained halves without a partner.
     - test=resets (beat 1 of 3 taken before rst_n)
   * - R-3
     - In-place hash-first chained encryption: the cipher engine overwrites the buffer before the busy digest engine has read it, and the digest covers ciphertext.
     - high
     - The source is read once: the digest half takes the cipher engine's source stream of the same tag.
     - test=services (in-place requests with a slow digest engine)
   * - R-4
     - An engine answers a pre-reset command 1,500 cycles after the reset ends; a new request has the same slot and generation and is retired with the old status.
     - high
     - The quiet period ends when both engines acknowledge their flush, which comes after every earlier completion, not after a count.
     - test=resets (completion 1,500 cycles after the reset)
   * - R-5
     - After a 20-cycle engine stall the single-port command buffer needs a write and a read for every beat, never empties, and the rate stays at one request per 6 cycles.
     - medium
     - Reads have priority and the buffer takes new beats only in cycles without a read, so the backlog drains at one beat a cycle and the bypass reopens.
     - test=backpressure (20-cycle stall, rate recovers)
   * - R-6
     - The 24-byte header is in descriptor 0 and the 48 bytes of parameters in descriptor 1; reading 72 contiguous bytes takes the parameters from the wrong memory.
     - high
     - The header is gathered from the first 72 bytes of the readable stream, each piece limited to its descriptor, in the second window.
     - test=services (header split over 2 and 3 descriptors at several offsets)

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - With AXI IDs per walk, DR-4's order holds only if the header reads of one queue are serialized, which limits a queue to one header per read latency.
     - high
     - Every read of a queue carries the queue as its ID, and header reads of a queue are issued in ring order, so AXI returns them in order.
     - test=review (random latency per ID), test=workload
   * - D-2
     - A header credit lives about 63 cycles at a 48-cycle read latency, so 16 credits allow just under one request every 4 cycles and none of the read port's queueing.
     - medium
     - 24 credits and a 24-entry request FIFO.
     - test=workload
   * - D-3
     - A chain of 8 descriptors with the header and IV in descriptor 0 and data beside the status byte in the last gives 8 pieces to one command, 5 beats.
     - low
     - Commands of 1 to 5 beats; the buffers count beats.
     - test=services (8-descriptor chains)
   * - D-4
     - The plan estimates about 50,000 instances and 13,700 flops, but its pool, walk records, request FIFO, slot tables and per-queue state come to about 74,000 flops in the first full synthesis, and the design maps to about 311,000 cells.
     - high
     - None yet: the count and its breakdown are recorded, and the size check stands as a listed miss.
     - run 002 (synthesis by unit)
   * - D-5
     - The bump columns alternate VDD and VSS from the west edge, so the east edge lies 63 to 74 um from the nearest VDD column and 13 to 24 um from a VSS one. The status register files sit on that edge, and VDD drops 4.79% at ``u_merge.status1`` against 2.4%, while VSS drops 1.53%.
     - high
     - None yet. More VDD feed at the east edge (a VDD bump column there, or wider M8 and M9 straps), or the register files placed further in, is to be decided with the chip's bump map.
     - sign-off ir on run 020's layout (run 024)
   * - D-6
     - A walk that the pool refuses at stage B2 reads its line itself, but it is back in the waiting state as soon as its read is taken for issue and is picked again every 16 cycles from the copy of the line still in the engine, ahead of the reserve holder, whose line waits behind it in the line FIFO. A trial bench with the control port's requests half a ctrl_clk cycle earlier read one line eight times, seven reads in flight at once, and the holder was picked 167 cycles after its line arrived.
     - medium
     - Each walk has a mark, set when its own read leaves the fetch stage and cleared when that read's line arrives, which keeps it out of the match. The read carries its walk number in its user bits. This is an RTL change after freeze.
     - test=review's D-6 case and test=random with seed 1, which fail on the walker before the change and pass with it, through the read responder's bound of reads of a line in flight against the requests that may still read it (testbench notes, Reads of one descriptor line; runs/029)

Found by model checking
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - Slot s finishes a chained request while the engine keeps a copy of its cipher completion; s is taken again, and the repeat clears the new request's cipher join bit.
     - high
     - Generation compare in the tag check.
     - message model; test=review
   * - M-2
     - The same tag arrives in two consecutive cycles; the second lookup reads the join bit before the first commit clears it and is accepted too.
     - high
     - The lookup compares against the commit stage.
     - pipeline model; test=review
   * - M-3
     - A launch into a queue whose last slot is freed in the same cycle links behind the freed slot, and the queue never has a head again.
     - high
     - The append sees the free of its queue's last slot in the same cycle.
     - pipeline model; test=review (second launch 1 to 8 cycles after the first)
   * - M-4
     - A join bit cleared at the lookup lets the retire read the status row in the cycle of its write and retire an unknown status.
     - high
     - The join bit clears at the edge at which the status write register loads.
     - pipeline model; test=review (halves back to back, retire idle)
