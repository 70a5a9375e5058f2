Mbira-VCE specification
=======================

Mbira-VCE is the virtio-crypto request engine of one crypto-offload tile. It serves the 64 split virtqueues of one PCIe Gen5 x16 host port: it fetches each request's descriptor chain and 72-byte header over a 512-bit AXI4 read port, parses the header of the cipher, chained, hash, MAC and AEAD services, looks up the session, and sends 256-bit commands to the tile's shared cipher and digest engines. Completions return out of order. The block joins the halves of chained requests, retires requests in order per queue and writes status bytes, used elements and used indices over a 512-bit AXI4 write port. It is one flat level in ASAP7 at 1.0 GHz with ten SRAM macros, full scan, March C- memory BIST and a TAP.

The control virtqueue (session create and destroy) is served by firmware, which fills the session and queue tables over the AXI4-Lite control port. What is seen at the ports and registers is given in the interface specification; this document gives the design behind it.

Units and data flow
-------------------

Data moves west to east across the die. Notifications enter on the west edge, read data arrives on the west part of the north edge, commands leave from its middle, and completions and ring writes use its east part.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - notification intake
     - ``vce_ntf``
     - clk
     - keeps each queue's notified index and next position, schedules queues round robin, one batch of up to 32 entries per turn
   * - queue context
     - ``vce_qctx``
     - clk
     - 64x256 SRAM of ring addresses and size; enable, error and in-flight count per queue in flops
   * - chain walker
     - ``vce_walker``
     - clk
     - ring fetch per batch, descriptor lines in merged bursts, chain following with loop and length checks, header reads, 48 walk contexts, 10 batch slots, 160-entry descriptor pool
   * - read master
     - ``vce_rd``
     - clk
     - AR issue, 64 burst trackers, R routing by ID, never stalls R
   * - byte aligner
     - ``vce_align``
     - clk
     - three-beat window, 72 header bytes at the header's byte offset in two stages, a second window that gathers a header split over descriptors or pages
   * - field extractors
     - ``vce_extract``
     - clk
     - opcode and op_type decode, the five layouts in parallel, range checks
   * - session table
     - ``vce_session``
     - clk
     - four 256x128 banks, one read per request, firmware access in free cycles
   * - dispatcher
     - ``vce_dispatch``
     - clk
     - 24-entry request FIFO, three stream buffers, slot allocation, descriptor-to-segment mapping, head and segment beats, in-flight context write
   * - command buffers
     - ``vce_cmdq`` (two)
     - clk
     - 64x256 SRAM FIFO per engine, counted in beats, empty bypass, output registers
   * - merge unit
     - ``vce_merge``
     - clk
     - completion intake and tag check, join bits per slot, status write by mask, in-order retire per queue, free list, flush acknowledgement
   * - ring writer
     - ``vce_wr``
     - clk
     - status and used-element writes, used index after the write responses, used-buffer events
   * - control port
     - ``vce_csr``
     - ctrl_clk and clk
     - AXI4-Lite slave, register map, table operations into the core domain
   * - TAP
     - ``vce_tap``
     - tck
     - IEEE 1149.1 controller, IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
   * - memory BIST
     - ``vce_mbist``
     - clk
     - March C- controller; a collar in each SRAM wrapper

SRAMs, clock gates and synchronizers sit behind the wrappers ``vce_sram_256x128``, ``vce_sram_64x256``, ``vce_sram_128x64``, ``vce_clock_gate``, ``vce_sync`` and ``vce_reset_sync``.

A request passes the units in this order:

1. A notification raises a queue's pending count. The scheduler gives the walker a batch: the queue, the first ring position and up to 32 entries. A spare entry behind the batch register lets a batch form while the walker is busy, so that the walker's ready moves only the output entries.
2. The walker reads the queue context, then the batch's available-ring entries, and turns each entry into a walk. It fetches the descriptor lines of the whole batch in merged bursts when its head lines lie within 24 lines of each other, counted around the descriptor table as a ring, so that a batch whose heads straddle the table's end is one range that wraps through line 0; it copies the descriptors that its walks need into the pool, and follows each chain. A descriptor not yet fetched costs a further line read.
3. When a chain is complete and checked, the walker reads its header, the first 72 bytes of the readable stream. It issues the header reads of one queue in ring order and needs one credit per header.
4. The aligner cuts the header out of its two or three beats, the extractors decode it, and the session bank is read. The parsed request enters the dispatcher's FIFO, or passes it when the FIFO is empty.
5. The dispatcher takes a slot, writes the in-flight context, sends the head beats and then the segment beats that it derives from the walk's descriptors, and returns the header credit.
6. The engines complete each half. The merge unit records each half's status, and when a queue's oldest slot has both halves done it retires that slot to the ring writer.
7. The ring writer writes the status byte and the used element, and later the used index, then raises the used-buffer event.

Ordering
--------

Retire order per queue must be available-ring order. We get it from the AXI rules instead of from a reorder buffer:

- Every read of a queue (ring, descriptor lines, headers) uses the queue as its AXI ID, so the responder returns them in issue order.
- The walker issues header reads of one queue in ring order. A walk whose chain needs another line holds back the later walks of its own queue only.
- From the last header beat to the dispatcher's FIFO the pipeline has no stall, and the FIFO is in order. A header in one piece leaves the aligner two cycles after its last beat, and a dummy beat or a gathered header three, so no two headers ever leave in one cycle and a later header of a queue can never overtake an earlier one. Dispatch order therefore equals ring order for each queue.
- The merge unit keeps a list of slots per queue (a next pointer per slot, head and tail per queue) in dispatch order and retires only a list head.

A malformed chain still needs its place in that order, so the walker issues one dummy beat for it from its queue's available ring, and the request passes the pipeline with the walk's error status.

The plan had IDs per walk and per batch. With that, the header of a later walk could return first and be dispatched first (design review DR-4), and the fix would have needed either a reorder stage or serialized header reads. One ID per queue costs nothing, because the 64 IDs match the 64 queues.

Slots and tags
--------------

A slot is allocated at dispatch and freed when the retire stage has read its context. Its tag is the slot, a 7-bit generation that advances at each free, and the half. The join bits and the generation live in flops. Each completion writes its status byte through the status file's write mask, cipher status in byte 0 and digest status in byte 1 of the slot's row, with no read, so the two halves of one slot can complete in consecutive cycles (DR-2). A request with no engine command (an error found before dispatch) takes a slot too, so that it keeps its place in its queue's order, and is ready to retire at once.

Engine flush and the quiet period
---------------------------------

The engines are shared with the other tile and are not reset with the block. After ``rst_n`` the dispatcher sends one flush beat on each engine port before anything else, and the merge unit stays quiet until both engines have acknowledged their flush. While quiet it drops every completion except the flush acknowledgements, which it records, and the dispatcher sends no command. An engine acknowledges a flush only after every completion of earlier commands from that port, so no completion of a command sent before the reset can meet a new slot, however long the engine takes. The flush also makes the engine discard a command of which it had received only some beats and a chained half waiting for its partner, so a reset in the middle of a command cannot leave the port misframed.

The plan ended the quiet period after a fixed 1,024 cycles. That assumed an engine answers within 1,000 cycles, which the requirements give only as the condition for full rate, and a partial command would still have misframed the port. The flush replaces the count.

Chained requests
----------------

The chain order is the execution order. The cipher half of a chained request always reads the source, and the digest half takes its input from the cipher engine under the same tag: the cipher output when the cipher runs first, the cipher's source stream when the hash runs first. The source is therefore read from memory once, an in-place request cannot hash data that the cipher has already overwritten, and a decryption that runs the cipher first hashes the plaintext. Both commands are queued together, and the digest half of a cipher-first request never completes before its cipher half (DR-3).

The request pipeline
--------------------

The bound of 12 cycles runs from the clk edge at which the last header beat is accepted at ``rd_r*`` to the first clk edge at which the first beat of the derived command is valid at ``eng_cipher_*`` or ``eng_digest_*``, without contention. The header path below takes 11 cycles, and the walk's record arrives with the header, so an uncontended request takes 11 by the table's count. The bench counts edges between the two events, so it reports one less (10 against the bound of 12).

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - R beat into the boundary register
   * - 2
     - burst lookup by ID, beat routed to the header window
   * - 3, 4
     - byte aligner, three mux levels each
   * - 5
     - field extractors; session address and bank select registered
   * - 6
     - session SRAM read through the BIST collar
   * - 7
     - bank mux and session checks, parsed request registered
   * - 8
     - dispatch: walk and offered slot checked, length check registered, mapping job started
   * - 9
     - launch: head beat built, slot taken, in-flight context write issued
   * - 10
     - command register (bypass of the empty buffer)
   * - 11
     - output register at the pins

The dispatcher asks the walker for the walk's record (queue, head index, stream totals and status address) when the aligned header appears in cycle 5. The walker keeps the order in which headers end at the read port, which is the order of these requests, and an idle stream reader loads the walk that it expects next before the request arrives. The request then starts the stream in its own cycle, and the record reaches the dispatcher with the header. A walk of one or two descriptors, or a request that finds the reader busy or names another walk, is loaded when the request arrives or once the reader is free, and its record arrives at least a cycle after the header. The head beat needs no segment count, so segment mapping runs behind it and the segment beats follow in the next cycles. A header gathered in pieces takes a few more cycles in the second window.

The launch cycle exists so that the length check (stream totals against the request's needs, two 26-bit compares) ends in a register and not in the port sequencers. The slot is taken at launch together with the in-flight context write. No request is dispatched in a launch cycle, so the head counts and the offered slot seen at dispatch still hold at launch.

A request that waits in the head register needs no launch cycle. When the head did not change in the last cycle and its walk record was there or arrived in that cycle, the length check made then still holds, and the request is dispatched and launched in one cycle. Under load a request waits in the head register with its walk, so the workload rate is that of a one-cycle dispatch, and only an uncontended request pays the launch cycle.

The mapping job starts at dispatch, before a late length check is known. A request that fails the check keeps its job, which then gives no pieces, so that the stream buffer is released by its last pair read in either case. A checked request in the head register that waits only for its slot starts its job at once, so that its segment beats are ready when its head beat leaves and the port carries the command's beats back to back. Its stream buffer is then kept until the dispatch, because the launch still reads the walk's record.

The dispatcher has three stream buffers. With two, the record of a request could be asked for only once the request two ahead had been dispatched and read by its job, and under load the head request then waited for its record instead of for its slot.

Segment mapping
---------------

Segment mapping takes one descriptor pair a cycle through five registered stages. Each stage has at most one 26-bit sum or compare in series, because the mapping leaves such sums as ripple chains of about 30 ps a bit at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - pair read from the stream buffer with a one-hot pick, lengths clamped to 27 bits
   * - 2
     - sum of both lengths, which gives the readable and writable sums of the pair and the second descriptor's end, low 13 address bits plus destination bytes
   * - 3
     - stream offsets advanced by the pair sums, start and end of each descriptor on both offsets and chosen by direction, upper address bits plus destination bytes with the stage 2 carry
   * - 4
     - overlap with the source, destination and result regions, candidate lengths, low address bits plus skip (the result skip as the stage 3 sum less the start)
   * - 5
     - piece lengths chosen, address increment, pieces sorted to the two ports

Pieces that a port sequencer cannot take move from stage 5 into a skid register, and the five stages advance whenever the skid is empty. The command buffers' ready therefore stops at the skid and the port sequencers, and does not reach the stage enables.

A stream position uses bit 26 to mark a value at or beyond 2^26. Every region ends below 2^26, so such a position lies past every region and its low bits are never used. The offsets return to zero behind the last pair of a job. A piece address is the descriptor address plus a skip of up to 7 bits (source) or 26 bits (result). Stage 4 adds the low bits and registers the carry with an AND of the address bits above each 8-bit chunk, and stage 5 finishes the increment within one chunk.

Rates and sizes
---------------

The rate target is one request every 4 cycles while the engines answer within 1,000 cycles and memory answers reads in 48. The sizes below follow from it.

Read port. A request costs its descriptor lines, two header beats (a 72-byte header at an 8-byte aligned offset never needs a third) and its share of a ring beat. In the sustained workload a request has 5.25 descriptors on average, allocated in ring order, so a batch of 8 needs about 42 descriptors in 11 or 12 contiguous lines, fetched in merged bursts: about 1.45 line beats a request. With 16 bytes of ring entries for a batch, about 0.15 beats a request, the total is about 3.6 of the 4 beats available. A request fetched alone with five descriptors costs about 4.2 beats, and a single-entry notification adds a whole ring beat and a third dependent read, about 5 beats. The workload's batches of 8 keep the read port within 10% of its limit.

Write port. A request needs a status byte write, a used element write (two beats for one element in eight, which crosses a line) and a share of one used-index write, at most 3 beats.

The ring writer takes retires into a six-entry record buffer whose ready to the merge unit depends only on its count. Each job, a retire or a used-index write, reads its queue's context, and the element address is formed in three registered stages (context, partial sums, address) before the four-job FIFO in front of the sequencer, so a retire reaches the sequencer about 7 cycles after it is taken. A job is taken into a skid register when the context request is held, so taking never waits on the queue context's grant. A used-index job is written only on a check of its queue made while it was already at the sequencer's head. The per-queue counts step one cycle after each write is issued. The flags for an open write and an open used-index write, which the check reads, change at once, so the late counts can only delay a used-index write.

Engine ports. A command is one to five beats, a head beat and two segments per segment beat. The workload's commands have two or three beats. The digest half of a chained request carries only its result segment.

Slots. At one request every 4 cycles, 256 slots give each slot 1,024 cycles of life. With the engines at 1,000 cycles the slot may spend 24 cycles outside the engine: 2 from allocation to the pins, and about 8 from the completion to the free list (boundary register, tag check, status write, retire pick, context read, free). SLOTS stays 256 because the context and status SRAMs are indexed by slot. At 1,000 cycles of engine latency the slot bound alone gives about 3.95 cycles a request.

Walk contexts. A walk waits for its descriptor lines and its header, and some chains need a third read, so a walk lives about 3 x 48 + 20 cycles and (3 x 48 + 20) / 4 = 41 walks are in flight. The 20 cycles outside the reads include the walker's registered picks and two-cycle address adds. We build 48. The walker keeps 10 batches in flight, because with 8 batch slots nearly all were taken in the workload. A batch reserves its walks when its first ring burst is allocated, not when it is taken, so that its ring read overlaps the older walks, and its first burst waits until walks are free for all its entries. The ring-burst buffer holds a whole burst in one position, and a batch takes the positions of all its ring bursts (at most three, at a ring wrap and a line boundary) with its first one, so its later ring reads never wait. Allocation takes stored bursts out of order: a burst of a batch that has reserved its walks passes the bursts ahead of it, and only the oldest first burst may reserve. A batch that has reserved therefore always completes its ring reads and its walks, and the walk credit it returns lets the oldest waiting batch reserve in turn. With a read latency of ``L`` cycles the walk bound is ``(3L + 20) / 48`` cycles a request, so the full rate holds up to about ``L = 57``, and at ``L = 96`` the rate falls to one request every 6.4 cycles.

Header credits. A credit lives from the header read to dispatch, about ``L + 15`` cycles plus the wait behind other bursts on R. At one request every 4 cycles and ``L = 48`` that is about 16 credits with no margin, so the FIFO and the credit count are 24.

Descriptor pool. A batch of 8 holds about 44 descriptors for about 90 cycles, from its lines' arrival to the last dispatch, so about three batches overlap. The descriptors of walks whose requests wait for a slot come on top, and line reads are held back while the pool is nearly full, so we build 160 entries. The pool is kept by descriptor in four banks of 40 entries. Chain position ``p`` of walk ``w`` lies in bank ``(p + w) mod 4``, so neighbours in a chain are always in different banks, a walk's reference is the entry alone, and the stream reader reads a pair of descriptors in one cycle. A line arrives in one of 12 arrival slots and stays there only until the engine loads it. At stage B2 the engine writes the walk's new descriptors into one entry of each bank that they reach, and the stream reader frees each entry as it reads it. A line therefore holds no entries for descriptors that no live walk needs or that a walk has already streamed.

Two entries of each bank, eight in all, are kept for the reserve holder, the oldest walk that still follows its chain. A younger walk takes an entry only while its bank has more than two free, and the holder takes any free entry. A chain has at most 8 descriptors, so the holder needs at most two entries in each bank. Entries that older holders took from the reserve return when those walks stream, and streaming needs no pool entry, so the holder always finds its entries and can finish (DR-6). Its line takes a free arrival slot, or else the bypass slot, which only the holder's line may use. A younger walk that finds no room in a bank is refused at stage B2 and reads its line again later, and a line that finds no arrival slot is dropped, so R is never stalled. A walk that must read its line itself matches no line meanwhile, so that a refused walk cannot be picked for the same line again ahead of the holder. While a bank has two free entries or fewer beyond its reserve, the engine picks no walk for up to 15 cycles, so that a capture waits for the stream reader rather than being refused.

Line reads are issued against a credit of the free arrival slots plus an overbook, less the lines in flight. The overbook is held to twice the free pool entries counted in lines, plus 16, less the 12 arrival slots, so that the descriptors that walks keep cannot crowd out the lines in flight, and so that the credit falls fast as the pool fills. In the workload the pool holds about 94 entries on average and 109 at most (run 020).

Header window. A header that is split over several descriptors or crosses a 4 KB boundary is read in pieces into the second window, one such header in the block at a time. Headers in one piece, the Linux driver's layout, use the main window.

The sustained workload
----------------------

The workload run of the testbench measures the rate and gives the activity for power.

- 64 queues of 256 entries, all enabled, and one session for each service kind.
- Each queue's requests rotate over four layouts of the Linux driver: cipher encryption (header, 16-byte IV, 256-byte source, 256-byte destination, status: 5 descriptors), hash (header, 512-byte source, 32-byte result, status: 4), AEAD encryption (header, 12-byte IV, 16-byte AAD, 256-byte source, 272-byte destination, status: 6) and chained cipher-first encryption (header, 16-byte IV, 256-byte source, 256-byte destination, 32-byte result, status: 6).
- Descriptors of a queue are allocated in ring order from a running index, each chain on consecutive indices.
- Headers are 8-byte aligned at line offsets that step through 0 to 56.
- The driver posts each queue's requests in groups of 8 and notifies once per group. It posts a queue's next group as soon as the block has read the ring entries of the previous one. Four groups per queue make 2,048 requests.
- Memory answers reads after 48 cycles and writes after 48; the engines are always ready and answer 1,000 cycles after the head beat.
- ``cycles_per_request`` is the number of clk cycles between the head beats of the 512th and the 1,536th request at the engine pins, divided by 1,024.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 GHz, so that one 512-bit beat per cycle matches the 32 GT/s x16 link. ``ctrl_clk`` is clk divided by two in the tile's clock controller, with rising edges aligned with every other clk edge at the pins within the 50 ps of skew that the integration rules allow, so transfers between them are synchronous single-cycle paths timed with that skew. We balance the ctrl_clk tree to the clk tree's insertion delay at the crossing registers. ``tck`` (50 MHz) is asynchronous, and its transfers use two-flop synchronizers and held data.

Core and control logic use synchronous resets behind ``vce_reset_sync``, because ASAP7's scan flops have no asynchronous reset; ``test_mode`` takes the reset straight from the pin. The flops that drive ``rd_arvalid``, ``wr_awvalid``, ``wr_wvalid`` and every ``csr_*`` output also clear on the pin itself, from the first edge at which it is low until the synchronized reset takes over. Those outputs therefore drop two edges before the rest of the domain is reset, and the handshakes behind them see the same flops, so no transfer is taken in between. Release always waits for the synchronizer, which masks the pin as it rises.

The TAP keeps the asynchronous TRST of IEEE 1149.1 on its own flops, among them the BIST start and select bits, so a held ``trst_n`` always returns the SRAMs to the function. The clk side also gates start and select with the synchronized ``trst_n``, which acts with tck stopped (DR-9). These TAP flops are the only ones left off the scan chains. Start and select are synchronized bit by bit, so the clk side takes them as a pair only when two samples in a row agree, and one TAP update never shows a mix of old and new bits. A run starts when both are set and start has been seen low since the last start or core reset, so a start that the TAP holds through a core reset starts nothing.

Control-to-core transfers use toggle handshakes with held data, and each reset is registered into the other domain. Both halves of the core register read's toggle pair are cleared when either domain is reset, so a lone reset never makes a toggle look like a new request or an old acknowledgement (DR-8). A table operation is a toggle that the core copies when it takes the operation, beside a record of whether the operation changed a table or register and whether its response is ready. The control reset clears both sides. A core reset leaves the copy and the record as they are, so the control side answers an operation that the reset overtook from the record: OKAY if it took effect and SLVERR if it did not. An operation that the core never took is withdrawn by setting the toggle back to the core's copy, so it is not taken after the reset.

Minimum reset lengths:

- ``rst_n``, 16 clk cycles: two edges for its synchronizer, one ctrl_clk edge (two clk cycles) for the control domain to register it, one more for the control side to clear its toggles, and margin for the AXI neighbours, which are reset with it.
- ``ctrl_rst_n``, 8 ctrl_clk cycles, for the same steps seen from the other side.
- ``trst_n``, 5 ns: the TAP resets at once, and the clk side needs three edges to see it.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - what it closes
   * - ``func``
     - clk, ctrl_clk, tck
     - scan_en 0, test_mode 0, BIST select 0
     - traffic, control port, TAP
   * - ``mbist``
     - clk, ctrl_clk, tck
     - scan_en 0, test_mode 0, BIST select 1
     - BIST engine and collars at core speed
   * - ``jtag``
     - tck, clk, ctrl_clk
     - scan_en 0, test_mode 0
     - TAP instructions, TDI, TMS and TDO, tck crossings
   * - ``shift``
     - all at 10 ns
     - scan_en 1, test_mode 1
     - chains and lockup latches
   * - ``capture``
     - clk, ctrl_clk, tck at their functional periods
     - test_mode 1
     - launch-on-capture at speed, and the fall of scan_en in the 10 ns before the launch edge

In capture, test mode takes ``rst_n`` and ``ctrl_rst_n`` past their synchronizers to every synchronous reset. The capture procedure of the test description holds them from the last shift edge through the capture pulses, with the launch edge 10 ns after the last shift edge, so that path is bounded to 10 ns. The same procedure changes ``scan_en`` at least 5 ns before the launch edge, so in capture ``scan_en`` is bounded to 5 ns to every SE pin and clock-gate test enable. A buffer tree of its own, built by recursive bisection of the loads' locations before placement's electrical repair, keeps that delay under 1 ns. In the other modes each reset pin is bounded from the pin to its registers by one period of its clock.

Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode, and 80 ps and 60 ps between clk and ctrl_clk, which adds the 50 ps of pin skew that the integration rules allow, with 5% OCV, at SS (0.63 V, 100 C) and FF. The macros have typical views only, so they are derated by 10% and their timing and power figures are estimates.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - count
   * - ``u_session.bank0`` to ``bank3``
     - fakeram_256x128
     - session words, 1,024 x 128
     - 4
   * - ``u_cmdq_cipher.ram``, ``u_cmdq_digest.ram``
     - fakeram7_64x256
     - command FIFOs
     - 2
   * - ``u_merge.context``
     - fakeram_256x128
     - in-flight context: status address, used id and length, queue, early status
     - 1
   * - ``u_merge.status0``, ``status1``
     - fakeregfile_128x64 (1R1W)
     - completion status, even and odd slots
     - 2
   * - ``u_qctx.ram``
     - fakeram7_64x256
     - queue context
     - 1

The kit ships no model for fakeram7_64x256 and a register-file model with the wrong ports, so we write models for all three macro types with the LEF's pins. A command buffer's SRAM has one port, so a stored beat costs two accesses. Reads have priority, and while beats are stored the buffer takes a new beat only in a cycle that needs no read. After an engine stall the stored beats therefore leave at one a cycle, the dispatcher waits, and the bypass reopens once the buffer is empty.

Floorplan
---------

The outline is a 2:1 rectangle at 53% starting utilization (cells and macros over the core), sized from the synthesis with every flop outside the TAP counted at the SDFHx1 area it has after the scan swap (DR-14). It is fixed at RTL freeze: a die of 508.906 x 259.480 um around a core of 498.852 x 249.210 um, at 53.06% starting utilization (run 026). The floorplan check compares the die with the frozen outline. The north edge carries the 1,888 signals of the two AXI4 ports and the engine ports in one fixed order, written once into the pin-order file, on M5 and M7. The west edge carries notifications, events, the control port, the TAP, scan, clocks and resets on M4 and M6. Signals use M1 to M7; M8 and M9 carry power.

::

   north:  rd_ar rd_r           | eng_cipher eng_digest eng_cpl | wr_aw wr_w wr_b
   +-------------------------------------------------------------------------------+
   |ctrl,TAP | read master, walker, pool, header window, | dispatcher,  | merge,   |
   |BIST,ntf | aligner, extractors                       | cmd outputs  | writer   |
   |         |  [S0][S1][S2][S3] session banks           |  [CB][CB]    | [IF][ST] |
   | [QC]    |                                           |              |     [ST] |
   +-------------------------------------------------------------------------------+
   west: clocks, resets, ntf, irq, csr, TAP, scan

Macros stand along the south edge, so that the north band of about 45 um stays free for pin escape and the 512-bit paths. Every macro has its pins on one side edge on M4, so each is oriented N or MY to face its logic, and pairs stand back to back. The session pairs bound a channel of at least 12 um that carries the bank mux and leaves room for about five hold buffers on each input. A halo of 2 um surrounds every macro, and channels between facing pin edges are at least 10 um wide. The flow finds macros and pins by query and places them from coordinates derived from the core size.

The power grid has M1 and M2 rails, M5 and M6 straps at the platform's pitch, M7 straps, and M8 and M9 straps that carry power only. Bumps lie on a 50 um grid in alternating VDD and VSS columns, each a pad of about 16 um over several M9 straps, and sign-off feeds each rail at several points under each pad. The IR limit of 3% holds at 1.25 times the workload's power, so the static drop at the workload's own power must stay under 2.4%. We plan 0.2% in rails and vias, 0.5% in M5 to M7 and 1.7% in M8 and M9, which carry the current between bumps (DR-13).

The clk tree starts at the west pin, runs a buffered trunk along the middle of the die and branches from there. SRAM clock pins are taken off the clock nets before the tree is built. Each then gets a buffer of its own beside the nearest leaf buffer, driven from that buffer's input, so that it is clocked with the flops around it without loading their leaf: an SRAM clock pin loads as much as some fifty flop clock pins. Clock gates sit at unit level, with their test enable on ``scan_en``. ctrl_clk's tree is much smaller than clk's, so a chain of buffers at its root brings its mean insertion delay at SS to clk's, and the single-cycle transfers between the two see little skew. Clock wires are estimated on M5.

Hold is repaired at SS and FF in a mode of the flow's own with ``scan_en`` and ``test_mode`` free, so that one pass covers the functional and the scan paths. In the shift mode the clock gates' test enables are held high, and the timer then passes no clock edge through them, so it cannot serve hold repair. The repair is the flow's own: a chain of hold cells in front of each failing pin, sized from the pin's worst hold slack at FF and SS and kept inside its setup slack at SS, all chains of a round inserted at once, legalised and timed again, for three rounds. Pins whose setup slack leaves no room for the delay keep their hold miss: a launch that is late for hold and early for setup at once is clock skew, which a delay cell cannot cure.

Model checking
--------------

The retire and ring-write ordering was checked in Murphi before the merge unit and the ring writer were written. ``make model`` runs both models (outside CI), each at two queues, two slots and three requests, the smallest size at which requests share a slot and a queue list holds two entries.

The message model has the dispatcher, both engines, the merge unit, the ring writer, an AXI slave and the driver, one message a step, and any message that a state does not expect is an error. It covers every request kind, completions in any order and back to back, one core reset at any point with the engines' stale commands and the flush acknowledgement, and one fault a run: a repeated completion delivered at any later time, an unknown tag, or one error response on a write. The pipeline model is the merge unit cycle by cycle with its tables, its three stated stalls (the context port owned by a launch write, room in the two-entry output buffer, a retire pick that waits a cycle while its round-robin mask wraps) and its two stated bypasses (the tag compare against the commit stage, the list append that sees its queue's last slot freed in the same cycle). Both check slot ownership, the status that the driver reads, ring order per queue and deadlock. Each check was seen to fail on a copy with the named logic removed.

The retire pick searches only the ready slots after the last pick. When none is left, its mask wraps to all slots and the pick waits one cycle, which costs a cycle per turn of the 256 slots and spares a second search of every slot. The pipeline model lets the pick wait in any cycle in which a slot is ready, which covers the wrap.

In two places a slot becomes its queue's head a cycle later in the RTL than in the model, and each only delays a pick, which the model allows in any cycle. A successor becomes head when its predecessor is freed, a cycle after the context read, so that the lookup of its pointer ends in a register. A launch into a queue whose last slot is freed in the same cycle still links behind the freed slot, whose pointer is rewritten before it is read again, and the new slot becomes head a cycle after the launch.

What the models found, each now a testbench case:

- A repeated completion of a slot that has been freed and taken again must fail the generation compare, or it completes the new request.
- The same tag in two consecutive cycles is accepted twice unless the lookup compares against the commit stage.
- A launch into a queue whose last slot is freed in the same cycle must see the free, or the queue loses its head and stops. In the RTL this is a launch 3 cycles after the previous one of an idle queue.
- A join bit must clear at the edge at which the status write register loads. Cleared one stage earlier, the retire reads the status row in the cycle of its write.

What had to be decided:

- The tag check is: not quiet, generation equal and the half's join bit set. A free slot has both join bits clear and needs no bit of its own.
- A flush acknowledgement while quiet records its engine; one after the quiet period is dropped and counted. Quiet ends in the cycle after the second acknowledgement. What protects new slots from stale completions is that the dispatcher takes no slot while quiet.
- The in-flight context records which halves a request used, because a status byte of a half that never ran still holds the previous owner's value.
- A used-index write is issued only when its queue has no write awaiting a response, and it covers every element written until then. So that a busy queue cannot put it off without bound, a queue's retires wait once 256 of its elements are uncovered.
- One used-index write per queue is in flight at a time, and an error response on it still raises the event and the done count, so the queue's busy count returns to zero.

The models leave out timing, the writer's internal pipeline, resets in the pipeline model, generation wrap (generations have 2 or 3 values, not 128), the 256-element hold and fairness between queues. The writer's pipeline is covered only by the top-level testbench.

Test
----

Every flop outside the TAP is a scan flop on one of 24 chains of equal length (within 2%), stitched in placement order after global placement. Each clock's flops are ordered along horizontal bands 1.08 um high that alternate in direction, ctrl_clk's flops first, and the list is cut into 24 pieces that differ by one flop at most. Each piece then ends on the westmost flop of its last clock among its final 1,000, outside any synchronizer, since the scan outputs lie on the west edge. The one chain that passes from ctrl_clk to clk has a lockup latch (DLLx1) there, clocked by ctrl_clk and open while it is low. A synchronizer's first stage is always followed in its chain by its own second stage, so that nothing else reads it and no chain ends on it. Once the clock tree is built, the flops of each chain are put in a new order by the leaf of the tree that clocks them, with the chain's flops, ports, length and lockup latch unchanged, so that most shift hops see no skew. March C- runs on all ten macros in parallel at core speed, started by MBIST_CTRL and read through MBIST_STATUS or BIST_RESULT, with one pass or fail bit per macro and a done bit. A collar's fail flag is cleared only at the start of a run. A core reset clears done and busy but leaves the fail flags, and BIST_RESULT and MBIST_STATUS show them only while done is set, so a Capture-DR that still sees the synchronized done just after a core reset takes the whole result from before the reset. Each collar registers the BIST bus next to its macro, so the controller drives ten registers rather than the muxes of ten macros across the die. A held ``trst_n`` returns the macros to the function at the third clk edge: two for the synchronizer and one for the collar register. The test description lists the chains, the TAP instructions and this bit map.

RTL freeze
----------

The RTL is frozen as it stands at commit da09a98, the last round of retiming that run 025's global routes called for (run 026). From here on a change to the RTL needs a reason from a report, a review or a failing test, and the commit gives it. The outline is frozen with it (see Floorplan), so that it can join the limits. What is still open at freeze is physical: setup and hold on the routed layout, the routing itself, the IR drop at the east edge and the size, listed below and in the pending list.

Changes after freeze:

- commit edae26f, the walker's own-line mark (design review D-6), for a trial bench in which a refused walk was picked again every 16 cycles from the copy of its line still in the engine (run 028). It adds 66 flops, and in the frozen die the starting utilization becomes 53.19%.
- commits e1ee74d to ccebd40, the mends of run 031: two hangs under legal traffic, the rate once a queue's descriptor index wraps, status bytes of writable descriptors of 2^26 bytes and more, port outputs at the first edge of a reset, table operations over a core reset, and the BIST start and status crossings, each for a testbench case that failed before it (run 031). They add about 930 flops, and the starting utilization becomes 53.73%.
- commits 3221e2c and 9973b4e, for scratch benches with the available ring at other offsets in its line, which read up to 4.149 cycles a request. A walk that stage B2 had forwarded into the engine's current line was counted as having no line to come, lost its match when lower-numbered walks were picked first, and read the line alone, a whole read latency in which its batch's later headers waited. The line it was forwarded to now counts as coming. The range decision's span compares select their batch through a one-hot copy of ``decide_batch``, because the binary select had become the unit's slowest path (run 032). They add 8 flops.
- commit 98c7a65, the walker's low range bound, for scratch benches with the descriptor table 32 or 48 bytes into its line, which read up to 4.062 cycles a request in the first window. A batch's range began at its lowest head's line taken before the table offset, which is one line below the true line whenever the offset carries into the line number, and that line had already been read for the batch before. The low bounds, straight and with the ring turned by half, now keep the offset's carry of their lowest head, and the range decision adds it. It adds 16 flops, and the unit alone still meets 1.0 GHz at SS without wires (+99.9 ps).
- commit 8bbc9a4, the walker's range end, for scratch benches with the descriptor table off a line, whose continued window read up to 4.092 cycles a request, and for the workload with its tables and rings off their lines, which read 4.075 there. A range read two lines beyond the line of its highest head, and for the Linux layouts the second of them was mostly a line that the queue's next batch read again. A range now ends on the line after its highest head's line, and takes one more only when that head is its line's last entry, so a chain of six from the highest head is still covered and a longer one reads its last line itself. It adds 16 flops.
- commit 068be57, the walker's line-read credit, for the same benches once ranges ended closer to their heads. The read port then had room, the front end ran ahead of the slots, and the pool filled until it refused walks, each of which read its lines alone while the later headers of its queue waited. The overbook is now held to twice the free pool lines plus 4, where it was held to the free pool lines plus 8, so it is larger while the pool has room and smaller once it fills. No flop is added.

Known weaknesses
----------------

These are known from the top-level testbench, the model checking and the runs, and are not yet fixed:

- Timing: the RTL before run 021 met 1.0 GHz at SS after placement (+0.1 ps, run 018) and missed by 104 ps once routed and extracted (run 020), which is still the only extracted timing. The RTL before the rate mend of run 037 (commit 068be57) meets setup after placement in every mode (+3.49 ps in func and capture, +0.7 ps in mbist and jtag), reads -0.12 ps after the hold stage and +0.14 ps on the global routes' estimate after the repair on the routes, and that repair takes its hold from -12.80 to -41.20 ps at FF (run 035). Among the long paths are the enables of clock gates, whose clock pins the tree reaches 150 to 200 ps before the flops, and the core reset into the collars' BIST bus registers through gates that synthesis shares among all ten collars, which is why setup is repaired in func and then in mbist mode (run 026). The dispatcher's 26-bit stream sums are left by the mapping as ripple chains up to its delay target, so that unit figures move by 40 to 100 ps between nearly equal netlists.
- Size: the current RTL maps to 299,932 cells with 87,411 flops (run 035), nearly six times the plan's estimate.
- Clock tree: the clk tree is the tree builder's own, without the planned trunk. The clock gates are sinks of a macro tree of their own, and delay buffers at the root of the register tree balance the two; the flops behind a gate arrive with the ungated ones on average (0.3 ps at SS on run 020's placement), spread by about 40 ps each way. Leaf buffers at the far end of long nets of the register tree's lower levels (62 by 77 um with seven leaves) arrive late, and set the worst setup and hold paths (run 022).
- Hold: the SI hold check of SDFHx1 is not conditioned on SE, so the chains' hops are checked in every mode. With clock wires estimated on M5 the placement estimate matches the extraction (-98.7 against -99.8 ps at FF, run 022). The flow's own hold repair puts a chain on an earlier pin of the hold path where the endpoint's setup slack has no room for it, as at the control port's table request flops, whose D pins also take the synchronized control reset. On the RTL of commit 068be57 it left no failing pin after three rounds and 16,897 cells (run 035). No routed layout has hold repaired yet.
- Routing: global routing ends without overflow once M5 to M7, the only layers free over the macros, keep a reserve of 0.10 instead of 0.25 (run 019). The detailed router keeps the results of a batch of up to 1,024 tiles until the batch ends, about 47 GB at its peak on this design, and each of its first three iterations reroutes every net. At 12 threads the first iteration took 1 h 49 min and left 188,107 markers, mostly end-of-line keep-outs, spacing and shorts on M2 and M3 beside the cell pins (run 020). Run 020's layout is that first iteration, so it is not clean, and a full route does not fit a working session. Global route now holds back 0.45, 0.35 and 0.20 of M2, M3 and M4, which moves a quarter of M2's demand upwards, and on the routes of the RTL of commit 068be57 the first iteration took 1 h 35 min at 14 threads and left 167,211 markers, 11% fewer than run 020's (run 035). A route that goes on from the snapshot of its first iteration, keeping the routed wires, stopped on 8 flop pins that had lost their access points (DRT-1231, run 035), so no route of this design has got past its first iteration. The router needs the machine to itself, since in run 037 the kernel's out-of-memory killer stopped it at 80% of its first iteration while CI's early sign-off ran beside it. The notification unit's 128 clock gates lie within about 20 by 30 um, and with the tree's double spacing on their gated nets one gcell there needed 215 tracks against 26 (run 033), so global route takes the rule off those nets.
- Scan: the reorder after the tree chains leaf groups nearest first, which doubles the scan wire and leaves a few long hops near each chain's end for the hold stage's electrical repair to buffer. The stitch ends each chain on the westmost flop of its last clock among its final 1,000, so that the chain ends lie 5 to 41 um from the west edge and the scan outputs meet their budget (run 026); the hop into that flop is a long shift path.
- Power: static IR drop on VDD reaches 4.79% at the east edge, which lies 63 to 74 um from the nearest VDD bump column (design review D-5, run 024). Split by layer at the timer's default activity on a placed database, M8 and M9 carry four fifths of it or more, about twice their share of the plan; VSS drops most at the west edge, 66 um from the first VSS column (run 030).
- Rate: ``make rate-placements`` runs the workload with every queue's table, available ring and used ring at the same offsets past their boundaries, at fourteen placements and at the bench's own mixed one. With the three stream buffers, the early job start, 10 batch slots and 160 pool entries, every window reads at most 3.991 (the table 48 bytes into its line, continued window), and the first windows read 3.958 to 3.971 (run 037). The margin is small. Another harness of the same workload, which differs in details that the workload's description leaves free, read about 0.05 more than this bench on the RTL before these changes (4.0566 with the table 32 bytes in and the rings 14 and 40, and 4.0020 page-aligned, both in the continued window), and it has not been run on the current RTL.
- The slots now set the rate at most placements, and the slot bound is near 3.96, not the 3.95 of the plan above. Probes in a scratch copy of the bench, with this dispatcher, show a slot spending 3.5 cycles from its take to its first head beat, 1,002 from there to its last completion, 6.1 from the completion to the free list and 3.1 from there to its next take where the slots bind, 1,014.6 cycles in all. Only half the head beats leave 2 cycles after the take, the rest wait for the segment beats of the previous command on their port.
- The slots and the front end take turns. When no slot is free for a few hundred cycles, about a dozen requests wait in the dispatcher, their walks and header credits stay taken and the walker stops starting batches. Once the slots return, the walker needs about a walk's life (170 cycles) to catch up, so 20 to 40 free slots pile up and are used up at about 3.5 cycles a request. This sets the spread between placements. With 56 walks, 10 batch slots and 160 pool entries the continued windows with the table 32 or 48 bytes in read up to 4.173, and with 64 walks, 12 batch slots and 192 entries up to 4.033, so the walks stay at 48.
- With the larger pool the walker refuses fewer walks at stage B2 outside the review run's D-6 case, which now posts nineteen chains of eight so that only the reserve is left. In a probe with the former fifteen chains it refused 87 walks in ``test=review`` against 274 before, and none in ``test=random`` with seed 2 against 8, so the random runs no longer reach that path (run 037).
- With the out-of-order ring-burst allocation alone, before a burst took one buffer position instead of one a beat, test=review stalled in its DR-6 case: one walk read its line again for about 1,500 cycles while the slot credit stood at 0 or below. The current RTL passes that case, but the cause of the stall was not found, so other timing may still reach it.
- The walker's registered references of the expected walk and its one-hot header batch select rest on a walk's records not changing while it waits to issue or stands in the order queue. The bench passes with them; no proof covers it.
- The merge unit's slot tables and free queue leave reset a cycle after the stages that write them, from 16 registered copies of the core reset; those stages leave reset empty.
- The testbench's twelve runs simulate 149,128 cycles together. The sign-off bench check took 31.6 to 49.0 s on the loaded machine of run 029 and 29.3 s beside a layout run in runs/031, so the runs are not reliably under the 40 s aimed at (testbench notes, Run time).
- A walk that reads its line itself takes no line until the line of its own read arrives, so it also passes over copies of that line that other reads bring meanwhile and can wait up to a read latency longer than it needs. Before the walker marked such walks, a walk that the pool refused at stage B2 was picked again every 16 cycles from the copy of its line still in the engine, ahead of the reserve holder, and a trial bench whose control-port requests started half a ctrl_clk cycle earlier read one line eight times in test=random with seed 1, over the read responder's bound of six reads in flight. The testbench now has that control-port timing, bounds the reads of a line in flight by the requests that may still read it, and opens test=review with a case of a refused walk beside the reserve holder; test=review and test=random with seed 1 fail on the walker before the mark and pass with it (testbench notes, Reads of one descriptor line). The mark is cleared only by the arrival of its own read, which is never lost because R is never stalled and a core reset clears the marks with the read port. No proof covers it.
- Chains of 8 descriptors in batches of 24 need more entries than the pool holds, so their walks wait for the stream reader. The review run's DR-6 case of 384 such requests takes 12,635 cycles in the testbench of run 029, against 11,675 with the former line-slot pool and an earlier testbench.
- Two debug builds of the testbench on the same RTL, which differed only in their probes, diverged at cycle 1,558 of test=random with seed 1 (run 021), so the simulation may depend on the simulator's random initial values somewhere. This is not yet traced.
- The dispatcher sends segment beats about 5 cycles after the head beat when uncontended, with valid low in between.
- The notification scheduler's round-robin mask lags one pick, and a notification that arrives between a pick and its batch goes into the next batch. The masks of the retire pick and of the ring writer's used-index and event picks lag one pick in the same way. The queue context's busy bit lags a batch issue by one cycle, which the registered issue covers.
- A used-index write waits until its queue has no write awaiting a response; a queue that never goes quiet holds its retires once 256 elements are uncovered, which holds the shared retire stream.
- The TAP updates its instruction register and MBIST_CTRL on the rising tck edge that leaves Update-IR and Update-DR, half a cycle later than IEEE 1149.1. A BIST run starts when start and select are both set after start was seen low, so a start scanned in while select is clear starts a run once select is set. The TAP's done and busy synchronizer is reset by Test-Logic-Reset, not by trst_n.
- March C- with solid backgrounds finds no coupling faults between bits of one word. A table operation during BIST is not refused.
- The register file's read and write enables are taken as active high, which neither its LEF nor its Liberty states.
- Icarus does not read two assignment patterns of the RTL, so the four-state check simulates the design as Yosys elaborates it, which is more pessimistic about unknowns than the RTL.
- Data outputs (``eng_*_data``, ``wr_wdata``, ``rd_araddr``) have no reset and read unknown until their first load; they count only with their valid.
- Queue operations of the control port use index bits 5:0, so indices of 64 and above alias.
