Mbira-VCE interface specification
=================================

Mbira-VCE turns virtio-crypto data requests from 64 split virtqueues into commands for the tile's shared cipher and digest engines, and returns each finished request to its driver as a status byte and a used-ring element. This document gives what is seen at the ports and registers. The design behind it is in the specification.

All multi-byte fields in host memory are little-endian. Byte 0 of a 512-bit AXI beat is ``data[7:0]`` and lies at the 64-byte aligned address of the beat. Widths are in bits unless bytes are stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - period
     - notes
   * - ``clk``
     - core clock
     - 1.0 ns
     - every interface except the control port and the TAP
   * - ``ctrl_clk``
     - control clock
     - 2.0 ns
     - clk divided by two in the tile's clock controller, rising edges aligned with every other clk edge at the pins within 50 ps (Integration rules)
   * - ``tck``
     - TAP clock
     - 20 ns
     - asynchronous to both
   * - ``rst_n``
     - core reset, active low
     - at least 16 clk cycles
     - synchronized inside; the AXI neighbours of both masters are reset with it
   * - ``ctrl_rst_n``
     - control reset, active low
     - at least 8 ctrl_clk cycles
     - synchronized inside
   * - ``trst_n``
     - TAP reset, active low
     - at least 5 ns
     - asynchronous; acts with tck stopped

A reset may be asserted at any time and in any cycle of a transfer. While the logic behind a port is in reset the port accepts nothing: every ready and valid output is low. Because each reset passes a two-flop synchronizer, a ready output is first high, and a transfer is first taken, at the fourth rising edge of the port's clock after its reset pin rises. A transfer offered earlier simply waits.

What a reset alone does:

- ``rst_n`` clears every core register: queue enable, busy and error bits, ring indices and pending counts, walks, slots, counters and BIST results. The session and queue tables are SRAM and keep their contents. A core reset is a device reset for the drivers: firmware re-enables the queues, and each driver reinitializes and notifies again. After the release the block sends one flush beat on each engine port and sends nothing else there until both engines have acknowledged their flush. Until then every completion except the flush acknowledgements is dropped and counted, and STATUS.quiet reads 1. A table operation that a core reset meets is answered OKAY if it was done, before or after the reset, and SLVERR if it was not done. New table operations and core register reads wait until the reset ends.
- ``ctrl_rst_n`` clears the control port and its data registers. Every ``csr_*`` output reads 0 from the first ctrl_clk edge in reset, and the read and write responses (``csr_rvalid``, ``csr_rdata``, ``csr_rresp``, ``csr_bvalid``, ``csr_bresp``) stay 0 until the port's next response. The core side of every control-to-core handshake is cleared with it, so no stale operation is taken. An operation that the core had already started still completes in the core, and its response is discarded. Traffic is not affected.
- ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE selected and clears the BIST start and select bits. The memory collars return the macros to the function within 3 clk cycles of the assertion, and a running BIST stops. BIST results stay readable until the next start. Traffic is not affected, but the tables hold BIST patterns if a BIST had run.

Ports
-----

North edge, all on ``clk``. The order of these 1,888 signals along the edge is fixed in the pin-order file of the flow.

.. list-table::
   :header-rows: 1

   * - interface
     - signals
     - direction
     - budget
   * - AXI4 read master, AR (97)
     - ``rd_arid[5:0] rd_araddr[63:0] rd_arlen[7:0] rd_arsize[2:0] rd_arburst[1:0] rd_arlock rd_arcache[3:0] rd_arprot[2:0] rd_arqos[3:0] rd_arvalid``, ``rd_arready`` in
     - out
     - 400 ps
   * - AXI4 read master, R (523)
     - ``rd_rid[5:0] rd_rdata[511:0] rd_rresp[1:0] rd_rlast rd_rvalid``, ``rd_rready`` out
     - in
     - 400 ps
   * - cipher commands (258)
     - ``eng_cipher_data[255:0] eng_cipher_valid``, ``eng_cipher_ready`` in
     - out
     - 500 ps
   * - digest commands (258)
     - ``eng_digest_data[255:0] eng_digest_valid``, ``eng_digest_ready`` in
     - out
     - 500 ps
   * - completions (66)
     - ``eng_cpl_data[63:0] eng_cpl_valid``, ``eng_cpl_ready`` out
     - in
     - 500 ps
   * - AXI4 write master, AW (97)
     - ``wr_awid[5:0] wr_awaddr[63:0] wr_awlen[7:0] wr_awsize[2:0] wr_awburst[1:0] wr_awlock wr_awcache[3:0] wr_awprot[2:0] wr_awqos[3:0] wr_awvalid``, ``wr_awready`` in
     - out
     - 400 ps
   * - AXI4 write master, W (579)
     - ``wr_wdata[511:0] wr_wstrb[63:0] wr_wlast wr_wvalid``, ``wr_wready`` in
     - out
     - 400 ps
   * - AXI4 write master, B (10)
     - ``wr_bid[5:0] wr_bresp[1:0] wr_bvalid``, ``wr_bready`` out
     - in
     - 400 ps

West edge.

.. list-table::
   :header-rows: 1

   * - interface
     - signals
     - clock
     - budget
   * - notifications
     - ``ntf_valid ntf_queue[5:0] ntf_avail_idx[15:0]`` in, ``ntf_ready`` out
     - clk
     - 450 ps
   * - used-buffer events
     - ``irq_valid irq_queue[5:0]`` out, ``irq_ready`` in
     - clk
     - 450 ps
   * - AXI4-Lite slave
     - ``csr_awaddr[15:0] csr_awvalid csr_wdata[31:0] csr_wstrb[3:0] csr_wvalid csr_bready csr_araddr[15:0] csr_arvalid csr_rready`` in; ``csr_awready csr_wready csr_bresp[1:0] csr_bvalid csr_arready csr_rdata[31:0] csr_rresp[1:0] csr_rvalid`` out
     - ctrl_clk
     - 900 ps
   * - TAP
     - ``tck tms tdi trst_n`` in, ``tdo`` out
     - tck
     - 8 ns
   * - scan
     - ``scan_en test_mode scan_in[23:0]`` in, ``scan_out[23:0]`` out
     - all
     -
   * - clocks and resets
     - ``clk ctrl_clk rst_n ctrl_rst_n``
     -
     -

Every interface is registered at the boundary: each output comes from a flop and each input goes into one. Valid and ready follow the AXI rules on every handshake port: a valid output, once high, stays high with its data unchanged until ready is seen, and the block never waits for valid before it raises ready. ``scan_en`` and ``test_mode`` are held at 0 in function; ``scan_out`` reads 0 in the RTL, because the chains are added in the layout.

Virtqueues in host memory
-------------------------

Each queue is a split virtqueue whose size is a power of two from 1 to 32,768. Firmware writes its three ring addresses and size into the queue context. The block reads the available ring and the descriptor table, and writes the used ring. It reads no other line than those that hold available-ring entries, descriptors or header bytes of the requests that it serves, and the line before a descriptor table that does not start on a 64-byte line.

.. list-table:: Descriptor, 16 bytes at ``desc_addr + 16 * index``
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 7
     - ``addr``
   * - 8 to 11
     - ``len``
   * - 12 to 13
     - ``flags``: bit 0 NEXT, bit 1 WRITE, bit 2 INDIRECT
   * - 14 to 15
     - ``next``

The available ring entry for position ``p`` is the 16-bit head index at ``avail_addr + 4 + 2 * (p mod size)``. The block never reads the available ring's flags or index. The used element for position ``u`` is 8 bytes at ``used_addr + 4 + 8 * (u mod size)`` (``id`` le32, then ``len`` le32), and the used index is 16 bits at ``used_addr + 2``. The block never writes the used ring's flags. ``desc_addr`` must be 16-byte aligned, ``avail_addr`` 2-byte aligned and ``used_addr`` 4-byte aligned.

Requests
--------

A request is a chain of 1 to 8 descriptors, readable ones first, then writable ones. The readable stream is the concatenation of the readable descriptors in chain order, and the writable stream that of the writable ones. The readable stream begins with the 72-byte request header, which may be split over several descriptors at any byte. Zero-length descriptors are allowed and carry nothing.

.. list-table:: Request header, bytes of the readable stream
   :header-rows: 1

   * - bytes
     - field
     - use
   * - 0 to 3
     - ``opcode``
     - service and direction, table below
   * - 4 to 7
     - ``algo``
     - not read; the session decides the algorithm
   * - 8 to 15
     - ``session_id``
     - bits 9:0 select the session entry, bits 63:10 must equal the entry's ``id_high``
   * - 16 to 23
     - ``flag``, padding
     - not read
   * - 24 to 71
     - service parameters
     - tables below

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - service
   * - 0x0000, 0x0001
     - cipher encrypt, decrypt; ``op_type`` at bytes 64 to 67 selects plain cipher (1) or algorithm chaining (2)
   * - 0x0100
     - hash
   * - 0x0200
     - MAC
   * - 0x0300, 0x0301
     - AEAD encrypt, decrypt

.. list-table:: Service parameters (le32 each, byte offsets in the header)
   :header-rows: 1

   * - service
     - fields
   * - cipher (op_type 1)
     - 24 ``iv_len``, 28 ``src_data_len``, 32 ``dst_data_len``
   * - chained (op_type 2)
     - 24 ``iv_len``, 28 ``src_data_len``, 32 ``dst_data_len``, 36 ``cipher_start_src_offset``, 40 ``len_to_cipher``, 44 ``hash_start_src_offset``, 48 ``len_to_hash``, 52 ``aad_len``, 56 ``hash_result_len``
   * - hash, MAC
     - 24 ``src_data_len``, 28 ``hash_result_len``
   * - AEAD
     - 24 ``iv_len``, 28 ``aad_len``, 32 ``src_data_len``, 36 ``dst_data_len``, 40 ``tag_len``

After the header the readable stream holds, in order, the IV (``iv_len`` bytes), the AAD (``aad_len`` bytes, chained and AEAD only) and the source (``src_data_len`` bytes). The writable stream holds the destination (``dst_data_len`` bytes, not for hash and MAC), then the hash result (``hash_result_len`` bytes, chained, hash and MAC), and its last byte is the status byte. Bytes beyond these are neither read nor written.

Checks, in this order of priority; the first that fails decides the status:

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - the chain is well formed: head index and every ``next`` below the ring size, at most 8 descriptors, no index twice, no INDIRECT flag, no readable descriptor after a writable one, at least one writable byte, every descriptor line read with OKAY
     - malformed: used element ``{head, 0}``, no status write, no command
   * - the header was read with OKAY
     - ERR (1)
   * - opcode is one of the six, and for cipher opcodes ``op_type`` is 1 or 2
     - NOTSUPP (3)
   * - session entry valid, ``id_high`` equal, entry service equal to the request's (cipher, chained, hash, MAC, AEAD), entry direction equal to the opcode's for cipher, chained and AEAD
     - INVSESS (4)
   * - every length below 2^24, ``iv_len`` at most 32, ``hash_result_len`` 1 to 64, ``tag_len`` at most 16, chained offsets plus lengths within ``src_data_len``
     - ERR (1)
   * - the readable stream holds 72 bytes plus IV, AAD and source, and the writable stream holds the destination, the hash result and the status byte
     - ERR (1)

A request that fails a check after the first is returned at once with the status written, used length 1 and no engine command. If the readable stream holds fewer than 72 bytes, the missing header bytes are undefined, so the status is ERR, NOTSUPP or INVSESS, with used length 1 and no command.

Used length of a finished request: cipher and AEAD ``dst_data_len + 1``, hash and MAC ``hash_result_len + 1``, chained ``dst_data_len + hash_result_len + 1``. The status byte is the first non-zero status of the cipher half, then the digest half, or 0.

Session table
-------------

1,024 entries of 128 bits, written by firmware through the control port.

.. list-table:: Session word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``valid``
   * - 3:1
     - ``service``: 0 cipher, 1 hash, 2 MAC, 3 AEAD, 4 chained
   * - 4
     - ``decrypt``
   * - 5
     - ``cipher_first``: chained only, 1 when the cipher executes first
   * - 7:6
     - reserved, write 0
   * - 15:8
     - ``cipher_algo``, passed to the cipher engine
   * - 23:16
     - ``hash_algo``, passed to the digest engine
   * - 39:24
     - ``cipher_key``: key handle in the tile's key store
   * - 55:40
     - ``mac_key``
   * - 63:56
     - ``result_len``, not checked by the block
   * - 73:64
     - reserved, write 0
   * - 127:74
     - ``id_high``: session_id bits 63:10

The chain order is the execution order, whatever the direction. A MAC-then-encrypt record is created as hash first (``cipher_first`` 0) for encryption and as cipher first (``cipher_first`` 1) for decryption, so that the digest always covers the plaintext.

Queue context
-------------

.. list-table:: Queue context word, 256 bits per queue
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - ``desc_addr``
   * - 127:64
     - ``avail_addr``
   * - 191:128
     - ``used_addr``
   * - 195:192
     - ``size_log2``
   * - 255:196
     - reserved, write 0

Each queue also has an enable bit, a busy bit and an error bit in flops. Busy is set from the batch that takes a queue's first entry until the used-index write that covers its last finished request has been answered, and while any walk, slot or ring write of the queue is outstanding.

Notifications
-------------

A notification names a queue and that queue's available index after the driver added its entries (``ntf_avail_idx``, free-running modulo 2^16). The block keeps for each queue the last notified index ``A`` and its next ring position ``N``; the pending count is ``A - N`` modulo 2^16. A later notification for the same queue replaces ``A``, also in the next cycle. ``ntf_ready`` is high whenever the core is out of reset. A pending count above the ring size is not checked. Notifications of a disabled queue are recorded, and batches start once it is enabled.

A scheduler serves queues that are enabled, have pending entries, have no error and have no batch in progress, in round-robin order. A turn takes a batch of ``min(pending, 32)`` entries from position ``N`` and advances ``N``.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``rd_arid``
     - the queue; every read of a queue has its queue's ID, so that reads of one queue return in order
   * - ``rd_araddr``
     - 64-byte aligned
   * - ``rd_arlen``
     - 0 to 15; no burst crosses a 4 KB boundary
   * - ``rd_arsize``, ``rd_arburst``
     - 6 (64 bytes), INCR (1)
   * - ``rd_arlock``, ``rd_arcache``, ``rd_arprot``, ``rd_arqos``
     - 0, 0b0010 (normal, non-cacheable), 0b010 (unprivileged, non-secure, data), 0
   * - ``rd_rready``
     - 1 whenever the core is out of reset; R is never stalled

The responder must keep the AXI order of bursts with one ID and must not interleave beats of different bursts (read data interleaving depth 1). A burst may return between any two bursts of other IDs. An SLVERR or DECERR beat on a ring or descriptor read sets the queue's error bit, at the latest when the first walk that needed the line is returned as malformed, and every walk that needed that line is returned as malformed. An error on a header read returns the request with status ERR.

Engine commands
---------------

Each request becomes at most one cipher command and one digest command. A command is a head beat followed by 0 to 4 segment beats, so it has 1 to 5 beats. No beat of another command comes between the beats of one command on its port, though idle cycles may, and the last beat has bit 255 set. The digest head beat carries 0 in ``iv_len``. Bits 254:253 give the beat kind: 0 head, 1 segment, 2 flush.

.. list-table:: Head beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag slot
   * - 14:8
     - tag generation
   * - 15
     - tag half: 0 cipher, 1 digest
   * - 18:16
     - service: 0 cipher, 1 hash, 2 MAC, 3 AEAD, 4 chained
   * - 19
     - decrypt: the opcode's direction, 0 for hash and MAC
   * - 20
     - cipher half of a chained request: stream the output (cipher first) or the source (hash first) to the digest engine under this tag
   * - 21
     - digest half: the input is the cipher output of the same tag
   * - 22
     - digest half: the input is the cipher source of the same tag
   * - 23
     - reserved
   * - 31:24
     - algorithm: the session's ``cipher_algo`` on the cipher port, ``hash_algo`` on the digest port
   * - 47:32
     - key handle: ``cipher_key`` or ``mac_key``
   * - 55:48
     - ``iv_len`` (cipher port)
   * - 63:56
     - ``tag_len`` for AEAD; ``hash_result_len`` for hash, MAC and both halves of chained; 0 for cipher
   * - 87:64
     - ``src_data_len``
   * - 111:88
     - ``dst_data_len``
   * - 135:112
     - ``aad_len``
   * - 159:136
     - ``cipher_start_src_offset`` (cipher port) or ``hash_start_src_offset`` (digest port)
   * - 183:160
     - ``len_to_cipher`` or ``len_to_hash``
   * - 252:184
     - reserved, 0

A field that the command's service lacks is 0.

.. list-table:: Segment beat
   :header-rows: 1

   * - bits
     - field
   * - 63:0, 95:64
     - first segment: address, length in bytes
   * - 159:96, 191:160
     - second segment: address, length
   * - 192
     - first segment is a destination
   * - 193
     - second segment is a destination
   * - 194
     - second segment present
   * - 252:195
     - reserved, 0

Segments list the source pieces first, then the destination pieces, each in stream order, and the segment beat that holds the last piece is the last beat. A request has at most 8 descriptors, so a command has at most 8 pieces. Each destination flag tells the engine where the source list ends. The source of the cipher command (cipher and AEAD service, and the cipher half of chained requests) is the readable stream after the header: IV, AAD, source. Its destination is the writable stream's destination bytes. The digest command of hash and MAC requests has the source bytes as source and the hash result bytes as destination. The digest half of a chained request has no source segments, because its input comes from the cipher engine (bits 21 and 22), and the hash result bytes as destination. A piece never crosses a descriptor; a descriptor can give one piece to each of the destination and the hash result.

The stream contract between the engines: for a chained request with the cipher first, the cipher engine streams its output under the tag and the digest engine hashes that stream. With the hash first, the cipher engine streams the source that it reads, so the source is read from memory once and in-place requests (source and destination on the same buffer) are safe. Both commands of a chained request are queued together. The digest half of a cipher-first request never completes before its cipher half.

A flush beat has kind 2, bit 255 set and all other bits 0. On a flush the engine discards any command of which it has not yet received the last beat and any chained half still waiting for its partner from this block, and returns one flush acknowledgement after every completion of earlier commands from this port.

.. list-table:: Completion, ``eng_cpl_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag, as in the head beat
   * - 23:16
     - status byte, written to the request's status as it is
   * - 24
     - flush acknowledgement; bit 15 names the engine, the other tag bits are ignored
   * - 63:25
     - reserved

``eng_cpl_ready`` is high whenever the core is out of reset and the merge unit never stalls it. A completion whose slot is not in flight (unknown), whose generation differs (stale) or whose half has already completed (repeated) is dropped and counted in CPL_DROPPED. The two halves of one slot may complete in any order and in consecutive cycles.

AXI4 write master
-----------------

Every write is one beat or, for a used element that crosses a 64-byte line within a 4 KB page, two beats; an element that crosses a 4 KB boundary is written as two single-beat writes. ``wr_awid`` is the queue, ``wr_awsize`` 6, ``wr_awburst`` INCR, the other AW attributes as on the read master, and ``wr_wstrb`` selects the bytes. W follows its AW in the same or a later cycle. ``wr_bready`` is 1 whenever the core is out of reset.

For each finished request, in retire order per queue, the block writes the status byte (if the request has one) and then the used element. The used index of a queue is written only after every status and element write of that queue issued before it has been answered, and it covers every element written until then, so one used-index write can cover several requests. After the used-index write is answered the block raises a used-buffer event for the queue. Writes of different queues are not ordered. An SLVERR or DECERR response sets the queue's error bit within 4 clk cycles, which may be after the event that the same response raises, and the queue's remaining writes still go out.

Used-buffer events
------------------

``irq_valid`` with ``irq_queue`` names a queue whose used index has been written. Events of one queue that wait for ``irq_ready`` merge into one. Queues with waiting events are served in round-robin order.

Control port
------------

AXI4-Lite, 32 bits, on ctrl_clk. Address bits 1:0 are ignored. Registers marked core are read from the core domain, so their read waits a few cycles, and waits until a core reset ends. Table operations also wait for the core. An unmapped address reads 0 with SLVERR, and a write to it is ignored with SLVERR. A write to a read-only register and a read of TBL_CMD also get SLVERR. A core register read that a core reset interrupts is sent again after the reset. Operation 7 is answered at once, even while the core is in reset. Write strobes apply to the data registers; a write to TBL_CMD takes the whole word.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - read
     - 0x5643_0100
   * - 0x0004
     - STATUS
     - read
     - bit 0 core in reset, bit 1 quiet (flush not yet acknowledged), bit 2 table operation in progress
   * - 0x0008
     - BIST_RESULT
     - read, core
     - bits 9:0 fail per macro, bit 16 done, bit 17 busy
   * - 0x000C
     - CPL_DROPPED
     - read, core
     - dropped completions, saturating at 0xFFFF
   * - 0x0010
     - RETIRED
     - read, core
     - used elements written, malformed and refused requests included, modulo 2^32
   * - 0x0020 to 0x003C
     - TBL_DATA0 to TBL_DATA7
     - read, write
     - 256-bit table word, bits 31:0 in TBL_DATA0
   * - 0x0040
     - TBL_CMD
     - write
     - bits 2:0 operation, bits 25:16 index, other bits are ignored; the write response comes when the core has done the operation
   * - 0x0050, 0x0054
     - Q_ENABLE_LO, HI
     - read, core
     - enable bits of queues 0 to 31 and 32 to 63
   * - 0x0058, 0x005C
     - Q_BUSY_LO, HI
     - read, core
     - busy bits
   * - 0x0060, 0x0064
     - Q_ERROR_LO, HI
     - read, core
     - error bits

.. list-table:: Table operations
   :header-rows: 1

   * - operation
     - name
     - effect
   * - 0
     - session write
     - TBL_DATA0 to 3 into session entry ``index``
   * - 1
     - session read
     - session entry ``index`` into TBL_DATA0 to 3, TBL_DATA4 to 7 read 0
   * - 2
     - queue context write
     - TBL_DATA0 to 7 into the context of queue ``index``, which also clears its ring positions, pending count, used index and error bit; SLVERR and no change while the queue is enabled or busy
   * - 3
     - queue context read
     - the context of queue ``index`` into TBL_DATA0 to 7
   * - 4, 5
     - queue enable, disable
     - sets or clears the enable bit of queue ``index``; queue operations use ``index`` bits 5:0
   * - 6
     - clear queue error
     - clears the error bit of queue ``index``
   * - 7
     - reserved
     - SLVERR

A session write is applied between two session reads of the request pipeline: a request sees the whole old word or the whole new word, and every request whose session is read after the write response sees the new word. Firmware changes a session only when no request of it is in flight. Disabling a queue stops new batches; walks already started finish. To rewrite a queue, firmware disables it, polls Q_BUSY until the bit clears, writes the context and enables it again.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0101.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0b0001, selected in Test-Logic-Reset
     - 32 bits, 0x15CE_0001: version 1, part 0x5CE0, manufacturer field 0 (set at integration), bit 0 one
   * - MBIST_CTRL
     - 0b1000
     - 2 bits, updated in Update-DR: bit 0 start, bit 1 select
   * - MBIST_STATUS
     - 0b1001
     - 12 bits, captured in Capture-DR: bits 9:0 fail per macro, bit 10 done, bit 11 busy
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit

TDO changes on the falling edge of tck and reads 0 outside Shift-IR and Shift-DR. With select set, the collars own all ten macros. A rising edge of start while select is set clears the results and runs March C- on every macro in parallel at core speed: write 0 over all addresses; ascending read 0 then write 1; ascending read 1 then write 0; descending read 0 then write 1; descending read 1 then write 0; read 0. A macro of 64 or 128 words uses the addresses below its depth. The run takes about 2,600 clk cycles, then done reads 1. Clearing select returns the macros to the function; their contents are then undefined, so firmware rewrites the tables.

.. list-table:: BIST result bits
   :header-rows: 1

   * - bit
     - macro
   * - 0 to 3
     - session banks 0 to 3 (``u_session.bank0`` to ``bank3``)
   * - 4
     - cipher command buffer (``u_cmdq_cipher.ram``)
   * - 5
     - digest command buffer (``u_cmdq_digest.ram``)
   * - 6
     - in-flight context (``u_merge.context``)
   * - 7, 8
     - status files, even and odd slots (``u_merge.status0``, ``status1``)
   * - 9
     - queue context (``u_qctx.ram``)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two notifications for one queue, in consecutive cycles or later
     - the later index replaces the earlier; entries already taken in a batch are not taken again
   * - a session written while a request reads it
     - whole old word or whole new word; order free until the write response
   * - a queue context written while the queue is enabled or busy
     - SLVERR, nothing changes
   * - completions with an unknown, stale or repeated tag
     - dropped and counted; the slot is not touched
   * - both halves of one slot in consecutive cycles, in either order
     - both recorded; the slot retires once, with the first non-zero status of cipher then digest
   * - finished requests of one queue
     - status and element writes in dispatch order, which is available-ring order; used index after their responses
   * - finished requests of different queues
     - order free
   * - an AXI error response
     - read: error bit and malformed walks (ring or descriptor) or status ERR (header); write: error bit, writes continue
   * - completions during the quiet period after a core reset
     - dropped and counted, except the flush acknowledgements
   * - an SLVERR or DECERR response that sets a queue's error bit while a clear-error or queue-context-write operation on that queue is in progress
     - order free until the operation's write response; an error answered after the response leaves the bit set

Integration rules
-----------------

- The AXI interconnect ports of both masters are reset with ``rst_n``, as AXI requires of a master and its slave.
- The read responder keeps read data interleaving depth 1.
- The engines are shared with the other tile and are not reset with the block. They keep the flush and stream contracts above.
- ``ctrl_clk`` rises with every other rising edge of ``clk`` at the pins, at most 50 ps before or after that edge at every corner. The block is timed with this skew on every transfer between the two clocks, for setup and hold. The figure allows for a divide-by-two flop in the tile's clock controller whose output branch is matched to the clk branch by buffers at the typical corner, with at most 300 ps of delay at SS on each branch beyond their common point. A DFFHQNx1 and two BUFx4 of equal typical delay drift apart by up to 6 ps at SS and FF, and 5% on-chip variation on the two branches adds up to 30 ps, which leaves 14 ps for wire mismatch.
