// Shared sizes, formats and inter-unit records of the request engine.
package vce_pkg;

  // SIZES
  localparam int QUEUES = 64;
  localparam int SLOTS = 256;
  localparam int WALKS = 48;
  localparam int POOL = 160;
  localparam int POOL_RESERVE = 8;
  localparam int SESSIONS = 1024;
  localparam int MAX_CHAIN = 8;
  localparam int MAX_BATCH = 32;
  localparam int REQ_FIFO = 24;          // header credits and parsed-request FIFO depth
  localparam int TRACKERS = 64;          // outstanding read bursts
  localparam int HEADER_BYTES = 72;
  localparam int MACROS = 10;

  // VIRTIO-CRYPTO CODES
  localparam logic [31:0] OP_CIPHER_ENCRYPT = 32'h0000_0000;
  localparam logic [31:0] OP_CIPHER_DECRYPT = 32'h0000_0001;
  localparam logic [31:0] OP_HASH = 32'h0000_0100;
  localparam logic [31:0] OP_MAC = 32'h0000_0200;
  localparam logic [31:0] OP_AEAD_ENCRYPT = 32'h0000_0300;
  localparam logic [31:0] OP_AEAD_DECRYPT = 32'h0000_0301;

  localparam logic [31:0] SYM_OP_NONE = 32'd0;
  localparam logic [31:0] SYM_OP_CIPHER = 32'd1;
  localparam logic [31:0] SYM_OP_CHAIN = 32'd2;

  localparam logic [7:0] ST_OK = 8'd0;
  localparam logic [7:0] ST_ERR = 8'd1;
  localparam logic [7:0] ST_BADMSG = 8'd2;
  localparam logic [7:0] ST_NOTSUPP = 8'd3;
  localparam logic [7:0] ST_INVSESS = 8'd4;

  // services as carried inside the engine
  localparam logic [2:0] SVC_CIPHER = 3'd0;
  localparam logic [2:0] SVC_HASH = 3'd1;
  localparam logic [2:0] SVC_MAC = 3'd2;
  localparam logic [2:0] SVC_AEAD = 3'd3;
  localparam logic [2:0] SVC_CHAIN = 3'd4;

  // command beat kinds, bits [254:253]
  localparam logic [1:0] BEAT_HEAD = 2'd0;
  localparam logic [1:0] BEAT_SEGMENT = 2'd1;
  localparam logic [1:0] BEAT_FLUSH = 2'd2;

  // read burst kinds, carried with each AR and returned with its R beats
  localparam logic [1:0] RD_RING = 2'd0;
  localparam logic [1:0] RD_DESC = 2'd1;
  localparam logic [1:0] RD_HEADER = 2'd2;

  // USER FIELD OF A HEADER READ (rdreq_t.user, kind RD_HEADER)
  typedef struct packed {
    logic [2:0] reserved;
    logic last_piece;                    // completes the 72-byte header
    logic [6:0] length;                  // bytes of this piece, 1 to 72
    logic [6:0] dest;                    // header byte where the piece starts
    logic [5:0] offset;                  // byte offset of the piece in its first beat
    logic multi;                         // one of several pieces: second window
    logic dummy;                         // malformed chain: one beat, contents unused
    logic [5:0] walk;
  } hdruser_t;

  // QUEUE CONTEXT WORD (one 256-bit SRAM row per queue)
  typedef struct packed {
    logic [47:0] reserved;
    logic [3:0] size_log2;               // ring size 1 to 32768
    logic [63:0] used_addr;
    logic [63:0] avail_addr;
    logic [63:0] desc_addr;
  } qctx_t;

  // SESSION WORD (one 128-bit row per session)
  typedef struct packed {
    logic [53:0] id_high;                // session_id[63:10] must match
    logic [9:0] reserved;
    logic [7:0] result_len;              // digest or tag length the session was created with
    logic [15:0] mac_key;
    logic [15:0] cipher_key;
    logic [7:0] hash_algo;
    logic [7:0] cipher_algo;
    logic [1:0] reserved_flags;
    logic chain_cipher_first;            // 1: cipher runs first (execution order)
    logic decrypt;
    logic [2:0] service;                 // SVC_*
    logic valid;
  } session_t;

  // BATCH from notification intake to the walker
  typedef struct packed {
    logic [5:0] queue;
    logic [15:0] start;                  // first available-ring position
    logic [5:0] count;                   // 1 to 32 entries
  } batch_t;

  // READ REQUEST from the walker to the read master
  typedef struct packed {
    logic [31:0] user;                   // returned with every R beat of the burst
    logic [1:0] kind;                    // RD_*
    logic [7:0] len;                     // beats - 1
    logic [63:0] addr;
    logic [5:0] id;                      // the queue
  } rdreq_t;

  // READ BEAT from the read master, after its boundary register and routing
  typedef struct packed {
    logic [31:0] user;
    logic [1:0] kind;
    logic [7:0] beat;                    // beat number within the burst
    logic last;
    logic error;                         // SLVERR or DECERR
    logic [511:0] data;
  } rdbeat_t;

  // ALIGNED HEADER from the aligner to the extractors
  typedef struct packed {
    logic [5:0] walk;
    logic error;                         // a read error on any piece
    logic dummy;                         // chain failed before its header: contents unused
    logic [575:0] bytes;                 // byte 0 in bits [7:0]
  } header_t;

  // PARSED REQUEST from the session stage to the dispatcher
  typedef struct packed {
    logic [5:0] walk;
    logic [7:0] status;                  // ST_OK or the error found by parsing
    logic field_error;                   // a length or range check failed (ranks below INVSESS)
    logic [25:0] need_read;              // 72 + iv + aad + source bytes
    logic [25:0] need_write;             // destination + result + status byte
    logic [2:0] service;                 // SVC_*
    logic decrypt;
    logic cipher_first;                  // chained: cipher executes first
    logic [7:0] iv_len;
    logic [7:0] result_len;              // hash_result_len or tag_len
    logic [23:0] src_len;
    logic [23:0] dst_len;
    logic [23:0] aad_len;
    logic [23:0] cipher_start;
    logic [23:0] cipher_len;
    logic [23:0] hash_start;
    logic [23:0] hash_len;
    logic [7:0] cipher_algo;
    logic [7:0] hash_algo;
    logic [15:0] cipher_key;
    logic [15:0] mac_key;
  } preq_t;

  // WALK RECORD from the walker to the dispatcher, first beat of a descriptor stream
  typedef struct packed {
    logic [5:0] queue;
    logic [15:0] head;                   // used element id
    logic [7:0] status;                  // ST_OK or the chain error
    logic [31:0] read_total;             // bytes in readable descriptors
    logic [31:0] write_total;            // bytes in writable descriptors
    logic [63:0] status_addr;            // last writable byte
    logic [3:0] count;                   // descriptors in the chain, 1 to 8
  } walk_t;

  typedef struct packed {
    logic write;                         // device-writable
    logic [31:0] len;
    logic [63:0] addr;
  } desc_t;

  typedef struct packed {
    walk_t info;                         // valid with first
    logic first;
    logic last;
    logic valid1;                        // second descriptor present
    desc_t desc1;
    desc_t desc0;
  } dscbeat_t;

  // IN-FLIGHT CONTEXT (one 128-bit row per slot)
  typedef struct packed {
    logic [5:0] reserved;
    logic [2:0] pre_status;              // status found before any engine ran
    logic has_status;                    // the chain has a writable byte
    logic [5:0] queue;
    logic [31:0] used_len;
    logic [15:0] used_id;
    logic [63:0] status_addr;
  } slotctx_t;

  // LAUNCH from the dispatcher to the merge unit
  typedef struct packed {
    logic [7:0] slot;
    logic pend_cipher;
    logic pend_digest;
    slotctx_t ctx;
  } launch_t;

  // RETIRE from the merge unit to the ring writer
  typedef struct packed {
    logic [5:0] queue;
    logic has_status;
    logic [7:0] status;
    logic [63:0] status_addr;
    logic [15:0] used_id;
    logic [31:0] used_len;
  } retire_t;

  // CONTROL-PORT TABLE OPERATIONS, core side
  localparam logic [2:0] TBL_SESSION_WRITE = 3'd0;
  localparam logic [2:0] TBL_SESSION_READ = 3'd1;
  localparam logic [2:0] TBL_QCTX_WRITE = 3'd2;
  localparam logic [2:0] TBL_QCTX_READ = 3'd3;
  localparam logic [2:0] TBL_QUEUE_ENABLE = 3'd4;
  localparam logic [2:0] TBL_QUEUE_DISABLE = 3'd5;
  localparam logic [2:0] TBL_QUEUE_CLEAR_ERROR = 3'd6;

  typedef struct packed {
    logic [2:0] op;
    logic [9:0] index;
    logic [255:0] wdata;
  } tblreq_t;

  typedef struct packed {
    logic error;                         // refused: SLVERR
    logic [255:0] rdata;
  } tblrsp_t;

  // MEMORY BIST broadcast to every collar
  typedef struct packed {
    logic clear;                         // clears every collar's fail flag
    logic active;                        // collars own the macros
    logic enable;                        // access this cycle
    logic write;
    logic compare;                       // check read data of the access two cycles back
    logic data;                          // background bit written or expected
    logic [7:0] addr;
  } bist_t;

endpackage
