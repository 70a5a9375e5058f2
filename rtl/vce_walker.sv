// Chain walker with a banked descriptor pool and one shared walk engine.
module vce_walker
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         batch_valid,
  output logic         batch_ready,
  input  batch_t       batch,
  output logic         batch_done_valid,
  output logic [5:0]   batch_done_queue,

  output logic         qreq_valid,
  input  logic         qreq_ready,
  output logic [5:0]   qreq_queue,
  input  logic         qrsp_valid,
  input  qctx_t        qrsp,

  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output rdreq_t       rdreq,
  input  logic         rbeat_valid,
  input  rdbeat_t      rbeat,

  input  logic         credit_return,

  input  logic         dsc_req_valid,
  output logic         dsc_req_ready,
  input  logic [5:0]   dsc_req_walk,
  output logic         dsc_valid,
  output dscbeat_t     dsc,

  output logic         fault_valid,
  output logic [5:0]   fault_queue,
  output logic [5:0]   fault_lost
);

  // SIZES
  localparam int BATCHES = 10;           // batches in flight
  localparam int BB = $clog2(BATCHES);
  localparam int RING_DEPTH = 3;         // buffered ring beats
  localparam int WB = $clog2(WALKS);
  localparam int LINES = 12;             // arrival slots, one line each
  localparam int BYPASS = LINES;         // slot of the bypass line
  localparam int SB = $clog2(LINES + 1);
  localparam int FIFO_DEPTH = 16;
  localparam int BANKS = 4;
  localparam int ENTRIES = POOL / BANKS; // descriptor entries per bank
  localparam int EB = $clog2(ENTRIES);
  localparam int BANK_RESERVE = POOL_RESERVE / BANKS;
  localparam int FB = $clog2(FIFO_DEPTH);
  localparam int RANGE_SPAN = 24;        // widest spread of head lines fetched as one range

  // walk states
  localparam logic [2:0] W_FREE = 3'd0;
  localparam logic [2:0] W_WAIT = 3'd1;   // its line will pass the engine
  localparam logic [2:0] W_NEED = 3'd2;   // its line must be read for it
  localparam logic [2:0] W_ENGINE = 3'd3;
  localparam logic [2:0] W_DONE = 3'd4;
  localparam logic [2:0] W_NEW = 3'd5;    // waits for its batch's range decision
  localparam logic [2:0] W_ISSUED = 3'd6;
  localparam logic [2:0] W_STREAM = 3'd7;

  // arrival slot states
  localparam logic [1:0] S_FREE = 2'd0;
  localparam logic [1:0] S_PICKED = 2'd1;
  localparam logic [1:0] S_QUEUED = 2'd2;

  // batch slot states
  localparam logic [1:0] B_FREE = 2'd0;
  localparam logic [1:0] B_ACTIVE = 2'd1;
  localparam logic [1:0] B_DRAIN = 2'd2;

  // Descriptor as kept in an arrival slot, with its next index already turned into a line position.
  typedef struct packed {
    logic [63:0] addr;
    logic [31:0] len;
    logic filled;                        // len is not zero
    logic write;
    logic chain;
    logic indirect;
    logic next_bad;                      // next is not below the ring size
    logic next_inline;                   // next lies in the same line
    logic [13:0] next_line;
    logic [1:0] next_pos;
  } entry_t;

  // Descriptor as streamed.
  typedef struct packed {
    logic [63:0] addr;
    logic [25:0] len;
    logic write;
  } out_t;

  // Chain position p of walk w lies in bank (p + w) mod 4, so a reference is the entry alone.
  typedef logic [EB-1:0] ref_t;

  typedef struct packed {
    logic [7:0] reserved;
    logic [5:0] walk;                    // the walk that reads its line alone
    logic range;
    logic [13:0] line;
    logic [BB-1:0] batch;
  } descuser_t;

  typedef struct packed {
    logic [11:0] reserved;
    logic [6:0] kbase;                   // entry number at halfword 0 of the first beat
    logic [4:0] klast;
    logic [4:0] kfirst;
    logic [BB-1:0] batch;
  } ringuser_t;

  function automatic logic [25:0] saturate(input logic [28:0] value);
    return (value[28:26] != 3'd0) ? 26'h3FF_FFFF : value[25:0];
  endfunction

  function automatic out_t to_out(input entry_t e, input logic [25:0] len);
    out_t o;
    o.addr = e.addr;
    o.len = len;
    o.write = e.write;
    return o;
  endfunction

  // Lowest set walk in two levels, groups of eight and the lowest busy group. The group
  // flags come from registers, because the mapper otherwise shares one OR chain across all
  // 48 walks.
  localparam int GROUPS = WALKS / 8;

  function automatic logic [GROUPS-1:0] walk_groups(input logic [WALKS-1:0] bits);
    logic [GROUPS-1:0] busy;
    for (int g = 0; g < GROUPS; g++) begin
      busy[g] = bits[8*g +: 8] != 8'd0;
    end
    return busy;
  endfunction

  function automatic logic [WALKS-1:0] first_walk(input logic [WALKS-1:0] bits,
                                                  input logic [GROUPS-1:0] busy);
    logic [WALKS-1:0] pick;
    logic lower;
    lower = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      logic seen;
      seen = lower;
      for (int i = 0; i < 8; i++) begin
        pick[8*g + i] = bits[8*g + i] && !seen;
        seen = seen || bits[8*g + i];
      end
      lower = lower || busy[g];
    end
    return pick;
  endfunction

  // Wide adds take two cycles: byte sums for a carry in of zero and of one, registered, then
  // the carry select. The mapper turns a wide add done in one cycle into a ripple chain of
  // about 40 ps a bit at SS.
  typedef struct packed {
    logic [7:0] carry0;
    logic [7:0] carry1;
    logic [63:0] sum0;
    logic [63:0] sum1;
  } split_t;

  function automatic split_t split_add(input logic [63:0] a, input logic [63:0] b);
    split_t s;
    for (int g = 0; g < 8; g++) begin
      logic [8:0] zero;
      logic [9:0] one;
      zero = {1'b0, a[8*g +: 8]} + {1'b0, b[8*g +: 8]};
      one = {1'b0, a[8*g +: 8], 1'b1} + {1'b0, b[8*g +: 8], 1'b1};
      s.sum0[8*g +: 8] = zero[7:0];
      s.carry0[g] = zero[8];
      s.sum1[8*g +: 8] = one[8:1];
      s.carry1[g] = one[9];
    end
    return s;
  endfunction

  // The byte carries are found by a parallel prefix over the eight bytes, since a carry
  // passed from byte to byte takes eight mux levels. Bit 0 is the carry in, and bit g + 1
  // generates with carry0 and propagates with carry1 of byte g.
  function automatic logic [63:0] carry_select(input split_t s, input logic carry_in);
    logic [63:0] sum;
    logic [8:0] generate_bits;
    logic [8:0] propagate_bits;
    generate_bits = {s.carry0, carry_in};
    propagate_bits = {s.carry1, 1'b0};
    for (int d = 1; d < 8; d = 2 * d) begin
      for (int g = 8; g >= d; g--) begin
        generate_bits[g] = generate_bits[g] | (propagate_bits[g] & generate_bits[g - d]);
        propagate_bits[g] = propagate_bits[g] & propagate_bits[g - d];
      end
    end
    for (int g = 0; g < 8; g++) begin
      sum[8*g +: 8] = generate_bits[g] ? s.sum1[8*g +: 8] : s.sum0[8*g +: 8];
    end
    return sum;
  endfunction

  // Plus and minus one in bit operations, so that synthesis keeps both ahead of a late
  // select instead of sharing one adder behind it.
  function automatic logic [EB:0] plus_one(input logic [EB:0] value);
    logic [EB:0] result;
    logic carry;
    carry = 1'b1;
    for (int i = 0; i <= EB; i++) begin
      result[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
    return result;
  endfunction

  function automatic logic [EB:0] minus_one(input logic [EB:0] value);
    logic [EB:0] result;
    logic borrow;
    borrow = 1'b1;
    for (int i = 0; i <= EB; i++) begin
      result[i] = value[i] ^ borrow;
      borrow = borrow & !value[i];
    end
    return result;
  endfunction

  function automatic logic [WB-1:0] walk_index(input logic [WALKS-1:0] onehot);
    logic [WB-1:0] index;
    index = '0;
    for (int w = 0; w < WALKS; w++) begin
      index = index | ({WB{onehot[w]}} & WB'(w));
    end
    return index;
  endfunction

  // BATCH SLOTS
  logic [1:0] bs_state [BATCHES];
  logic [5:0] bs_queue [BATCHES];
  logic [5:0] bs_count [BATCHES];
  logic [63:0] bs_desc [BATCHES];
  logic [63:0] bs_avail [BATCHES];
  logic [3:0] bs_size_log2 [BATCHES];
  logic [BATCHES-1:0] bs_alloc_done;
  logic [5:0] bs_unissued [BATCHES];
  logic [BATCHES-1:0] bs_idle;           // no walk of the batch waits to issue its header
  logic [WB-1:0] bs_tail [BATCHES];
  logic [2:0] bs_ring_out [BATCHES];
  logic [6:0] bs_reads [BATCHES];        // descriptor lines issued and not yet through the engine
  logic [BATCHES-1:0] bs_fault_desc;
  logic [BATCHES-1:0] bs_any;            // walks allocated since the last range decision
  logic [13:0] bs_low [BATCHES];         // lowest head line of those walks
  logic [13:0] bs_high [BATCHES];        // highest head line of those walks
  logic [13:0] bs_turn_low [BATCHES];    // bs_low and bs_high with the ring turned by half
  logic [13:0] bs_turn_high [BATCHES];
  logic [13:0] bs_turn_end [BATCHES];    // head line of the walk at bs_turn_high
  logic [BATCHES-1:0] bs_low_carry;      // the table offset moves every head on bs_low one line up
  logic [BATCHES-1:0] bs_turn_low_carry;
  logic [BATCHES-1:0] bs_high_early;     // the head on bs_high lies before its line's last entry
  logic [BATCHES-1:0] bs_turn_end_early;
  logic [13:0] bs_next [BATCHES];        // next range line to issue
  logic [13:0] bs_end [BATCHES];         // last range line
  logic [13:0] bs_arrive [BATCHES];      // next range line to arrive
  logic [BATCHES-1:0] bs_issue;          // range bursts left to issue
  logic [BATCHES-1:0] bs_range;          // range lines still to arrive
  logic [BATCHES-1:0] bs_wrap;           // range bursts still to reach the table's last line
  logic [BATCHES-1:0] bs_turned;         // range bursts past the table's last line
  logic [BATCHES-1:0] bs_arrive_wrap;    // range lines still to arrive up to the table's last line
  logic [BATCHES-1:0] bs_before [BATCHES]; // bit t: batch t was accepted before this one
  logic [13:0] bs_table_last [BATCHES];  // last line of the descriptor table

  // WALK RECORDS
  logic [2:0] w_state [WALKS];
  logic [5:0] w_queue [WALKS];
  logic [15:0] w_head [WALKS];
  logic [BB-1:0] w_batch [WALKS];
  logic [13:0] w_line [WALKS];
  logic [1:0] w_pos [WALKS];
  logic [3:0] w_count [WALKS];
  logic w_bad [WALKS];
  logic w_seen_write [WALKS];
  logic [25:0] w_read_total [WALKS];
  logic [25:0] w_write_total [WALKS];
  logic w_write_any [WALKS];             // write total above zero
  logic [63:0] w_status_addr [WALKS];
  logic [63:0] w_header_addr [WALKS];
  logic w_one_piece [WALKS];
  logic w_readable_any [WALKS];
  logic [2:0] w_readable_last [WALKS];
  ref_t w_refs [WALKS][MAX_CHAIN];
  logic [WALKS-1:0] w_is_head;
  logic [WB-1:0] w_succ [WALKS];
  logic [WALKS-1:0] w_succ_valid;
  logic [WALKS-1:0] walk_write;          // written back by the engine
  logic [WALKS-1:0] w_reading;           // its own line read is in flight

  // ARRIVAL SLOTS
  entry_t slot_entry [LINES+1][4];
  logic [BB-1:0] slot_batch [LINES+1];
  logic [13:0] slot_line [LINES+1];
  logic slot_error [LINES+1];
  logic [1:0] slot_state [LINES];
  logic bypass_busy;

  // DESCRIPTOR POOL
  out_t pool [BANKS][ENTRIES];

  // STREAM READER STATE USED BY EARLIER SECTIONS
  logic sm_end;
  logic [WB-1:0] sm_walk;
  logic go;                              // the primed walk is asked for
  logic [ENTRIES-1:0] sm_lane_pick [BANKS]; // entry pick in each bank
  logic beat_early;                      // a stream beat without a request

  // READ REQUEST SOURCES
  logic header_req_valid;
  rdreq_t header_req;
  logic header_direct;
  rdreq_t h1_req;
  logic fetch_req_valid;
  rdreq_t fetch_req;
  logic range_req_valid;
  rdreq_t range_req;
  logic ring_req_valid;
  rdreq_t ring_req;
  logic rdreq_take;
  logic grant_header;
  logic grant_fetch;
  logic grant_range;
  logic grant_ring;
  logic header_free;
  logic fetch_free;
  logic range_free;
  logic ring_free;

  assign rdreq_take = !rdreq_valid || rdreq_ready;
  assign grant_header = rdreq_take && header_req_valid;
  assign grant_fetch = rdreq_take && !header_req_valid && fetch_req_valid;
  assign grant_range = rdreq_take && !header_req_valid && !fetch_req_valid && range_req_valid;
  assign grant_ring = rdreq_take && !header_req_valid && !fetch_req_valid && !range_req_valid
                      && ring_req_valid;
  // The header, own-line and range requests wait for their register to empty, so that the
  // read port's ready does not reach the walk picks and the batch counters.
  assign header_free = !header_req_valid;
  assign fetch_free = !fetch_req_valid;
  assign range_free = !range_req_valid;
  assign ring_free = !ring_req_valid || grant_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdreq_valid <= 1'b0;
    end else if (rdreq_take) begin
      rdreq_valid <= header_req_valid || fetch_req_valid || range_req_valid || ring_req_valid
                     || header_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_header) begin
      rdreq <= header_req;
    end else if (header_direct) begin
      rdreq <= h1_req;
    end else if (grant_fetch) begin
      rdreq <= fetch_req;
    end else if (grant_range) begin
      rdreq <= range_req;
    end else if (grant_ring) begin
      rdreq <= ring_req;
    end
  end

  // BATCH INTAKE AND RING READS
  typedef enum logic [3:0] {
    F_IDLE, F_QREQ, F_QWAIT, F_BASE, F_ENTRY, F_ISSUE, F_CROSS
  } front_t;
  front_t f_state;
  logic [BB-1:0] f_batch;
  logic [15:0] f_start;
  logic [5:0] f_count;
  logic [63:0] f_avail;
  logic [3:0] f_size_log2;
  logic [63:0] f_ring_base;              // first ring entry
  logic [15:0] f_position;
  logic [16:0] f_entry_half;             // first entry's offset from avail, in halfwords
  logic [16:0] f_room;                   // entries from the position to the wrap
  split_t f_split;
  logic [57:0] f_cross_line;             // line after a 4 KB boundary
  logic [63:0] seg_addr [2];
  logic [5:0] seg_n [2];
  logic [5:0] seg_k0 [2];
  logic f_seg;
  logic f_part;
  logic [2:0] f_bursts;                  // ring bursts of the whole batch
  logic [BB-1:0] free_batch;
  logic free_batch_any;
  logic batch_accept;

  always_comb begin
    free_batch = '0;
    free_batch_any = 1'b0;
    for (int s = BATCHES - 1; s >= 0; s--) begin
      if (bs_state[s] == B_FREE) begin
        free_batch = BB'(s);
        free_batch_any = 1'b1;
      end
    end
  end

  // A batch's ring read is issued as soon as the batch is taken. Its walks are reserved at
  // its first allocation, below, so that the ring read overlaps older walks. The buffer
  // space for all its ring bursts is taken with its first burst, so that a batch that has
  // reserved its walks never waits for space that bursts of younger batches hold. A batch
  // has at most three ring bursts, since its entries span at most 64 bytes and the ring
  // wrap and a line boundary fall between them at most once each.
  logic [WB:0] walk_credit;

  assign batch_ready = f_state == F_IDLE && free_batch_any;
  assign batch_accept = batch_valid && batch_ready;
  assign qreq_valid = f_state == F_QREQ;
  assign qreq_queue = bs_queue[f_batch];

  // Segment split at the ring wrap.
  logic [16:0] ring_size;
  logic [16:0] ring_room;
  logic [5:0] count_a;

  assign ring_size = 17'd1 << f_size_log2;
  assign ring_room = ring_size - {1'b0, f_position};
  assign count_a = (f_room < 17'(f_count)) ? f_room[5:0] : f_count;

  // Bursts of the current segment: one, or two at a 4 KB boundary.
  logic [63:0] cur_addr;
  logic [5:0] cur_n;
  logic [5:0] cur_k0;
  logic [6:0] cur_span;
  logic cur_two;
  logic cur_cross;
  logic [6:0] cur_kbase;
  logic [2:0] ring_credit;
  logic [1:0] ring_beats;
  logic ring_issue;
  ringuser_t ring_user;

  assign cur_addr = seg_addr[f_seg];
  assign cur_n = seg_n[f_seg];
  assign cur_k0 = seg_k0[f_seg];
  assign cur_span = {1'b0, cur_addr[5:0]} + {cur_n, 1'b0} - 7'd1;
  assign cur_two = cur_span[6];
  assign cur_cross = cur_two && cur_addr[11:6] == 6'h3f;
  assign cur_kbase = {1'b0, cur_k0} - {2'b00, cur_addr[5:1]} + (f_part ? 7'd32 : 7'd0);
  assign ring_beats = (cur_two && !cur_cross) ? 2'd2 : 2'd1;
  assign ring_issue = f_state == F_ISSUE && ring_free && (f_seg || f_part || ring_credit >= f_bursts);

  assign ring_user.reserved = '0;
  assign ring_user.kbase = cur_kbase;
  assign ring_user.klast = 5'(cur_k0 + cur_n - 6'd1);
  assign ring_user.kfirst = cur_k0[4:0];
  assign ring_user.batch = f_batch;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_state <= F_IDLE;
      ring_req_valid <= 1'b0;
    end else begin
      if (grant_ring) begin
        ring_req_valid <= 1'b0;
      end
      case (f_state)
        F_IDLE: begin
          if (batch_accept) begin
            f_state <= F_QREQ;
          end
        end
        F_QREQ: begin
          if (qreq_ready) begin
            f_state <= F_QWAIT;
          end
        end
        F_QWAIT: begin
          if (qrsp_valid) begin
            f_state <= F_BASE;
          end
        end
        F_BASE: begin
          f_state <= F_ENTRY;
        end
        F_ENTRY: begin
          // The segment flags are written in this block alone. A second process writing
          // them reads as a second flop on the same net in synthesis.
          f_state <= F_ISSUE;
          f_seg <= 1'b0;
          f_part <= 1'b0;
        end
        F_CROSS: begin
          f_state <= F_ISSUE;
        end
        default: begin
          if (ring_issue) begin
            ring_req_valid <= 1'b1;
            if (cur_cross && !f_part) begin
              f_part <= 1'b1;
              f_state <= F_CROSS;
            end else if (!f_seg && seg_n[1] != 6'd0) begin
              f_seg <= 1'b1;
              f_part <= 1'b0;
            end else begin
              f_state <= F_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (batch_accept) begin
      f_batch <= free_batch;
      f_start <= batch.start;
      f_count <= batch.count;
    end
    // One split sum serves the ring base, the first entry and the line after a boundary.
    // The first entry lies at avail + 4 + 2 x position.
    if (f_state == F_QWAIT && qrsp_valid) begin
      f_avail <= qrsp.avail_addr;
      f_size_log2 <= qrsp.size_log2;
      f_split <= split_add(qrsp.avail_addr, 64'd4);
      f_position <= f_start & ((16'd1 << qrsp.size_log2) - 16'd1);
      f_entry_half <= {1'b0, f_start & ((16'd1 << qrsp.size_log2) - 16'd1)} + 17'd2;
    end
    if (f_state == F_BASE) begin
      f_ring_base <= carry_select(f_split, 1'b0);
      f_room <= ring_room;
      f_split <= split_add(f_avail, {46'd0, f_entry_half, 1'b0});
    end
    if (f_state == F_ENTRY) begin
      seg_addr[0] <= carry_select(f_split, 1'b0);
    end
    if (f_state == F_ISSUE) begin
      f_split <= split_add({6'd0, cur_addr[63:6]}, 64'd1);
    end
    if (f_state == F_CROSS) begin
      f_cross_line <= carry_select(f_split, 1'b0)[57:0];
    end
    if (f_state == F_ENTRY) begin
      logic [6:0] span0;
      logic [6:0] span1;
      logic [5:0] line0;
      line0 = carry_select(f_split, 1'b0)[11:6];
      span0 = {1'b0, f_split.sum0[5:0]} + {count_a, 1'b0} - 7'd1;
      span1 = {1'b0, f_ring_base[5:0]} + {f_count - count_a, 1'b0} - 7'd1;
      f_bursts <= 3'd1 + 3'(span0[6] && line0 == 6'h3f)
                  + ((f_count != count_a) ? 3'd1 + 3'(span1[6] && f_ring_base[11:6] == 6'h3f) : 3'd0);
      seg_n[0] <= count_a;
      seg_k0[0] <= '0;
      seg_addr[1] <= f_ring_base;
      seg_n[1] <= f_count - count_a;
      seg_k0[1] <= count_a;
    end
    if (ring_issue) begin
      ring_req.id <= bs_queue[f_batch];
      ring_req.addr <= {f_part ? f_cross_line : cur_addr[63:6], 6'd0};
      ring_req.len <= 8'(ring_beats - 2'd1);
      ring_req.kind <= RD_RING;
      ring_req.user <= ring_user;
    end
  end

  // RING BEAT BUFFER
  // Each entry holds one ring burst. The entries of a two-beat burst are at most 32, so the
  // second beat fills the halfwords below those that the first beat uses, and the entry's
  // halfword k - kbase (mod 32) holds entry k of either beat. A burst then takes one buffer
  // position and one credit, which keeps three batches in flight when their entries cross
  // a line.
  // Bursts are allocated in arrival order, except that a burst whose batch has reserved its
  // walks passes the bursts ahead of it. Ring reads of different queues return in any
  // order, so the first burst of a batch that cannot yet reserve its walks may arrive
  // between two bursts of a batch that has, and must not hold them back. The bursts of one
  // batch come in order, and the first bursts of batches reserve in the order they arrive.
  logic [511:0] rf_data [RING_DEPTH];
  logic [BB-1:0] rf_batch [RING_DEPTH];
  logic [5:0] rf_kfirst [RING_DEPTH];    // first and last entry in this beat
  logic [5:0] rf_klast [RING_DEPTH];
  logic [6:0] rf_kbase [RING_DEPTH];
  logic [RING_DEPTH-1:0] rf_error;       // first beat read with an error
  logic [RING_DEPTH-1:0] rf_error_second; // second beat read with an error
  logic [RING_DEPTH-1:0] rf_valid;
  logic [RING_DEPTH-1:0] rf_filling;     // first beat of two stored
  logic [RING_DEPTH-1:0] rf_first;       // holds its batch's first entry
  logic [RING_DEPTH-1:0] rf_older [RING_DEPTH]; // bit j: burst j arrived before this one
  logic [RING_DEPTH-1:0] rf_credit_ok;   // walks are free for all entries of its batch
  logic [RING_DEPTH-1:0] rf_pick;        // burst that allocation works on, one-hot
  logic [RING_DEPTH-1:0] rf_pick_next;
  logic [RING_DEPTH-1:0] rf_write_onehot; // write position, one-hot
  logic rf_pick_valid;
  logic rf_pick_load;
  logic [1:0] rf_write;
  logic rf_push;
  logic rf_open;                         // first beat of a burst
  logic rf_pop;
  ringuser_t rbeat_ring;

  assign rbeat_ring = rbeat.user;

  // The burst's entry range is clipped to the beat as the beat is stored.
  logic signed [7:0] push_kbase;
  logic signed [7:0] push_kfirst;
  logic signed [7:0] push_klast;

  always_comb begin
    logic [6:0] kbase;
    kbase = rbeat_ring.kbase + (rbeat.beat[0] ? 7'd32 : 7'd0);
    push_kbase = {kbase[6], kbase};
    push_kfirst = {3'b000, rbeat_ring.kfirst};
    push_klast = {3'b000, rbeat_ring.klast};
    if (push_kbase > push_kfirst) begin
      push_kfirst = push_kbase;
    end
    if (push_kbase + 8'sd31 < push_klast) begin
      push_klast = push_kbase + 8'sd31;
    end
  end
  assign rf_push = rbeat_valid && rbeat.kind == RD_RING;
  assign rf_open = rf_push && !rbeat.beat[0];

  // Ring credits bound the bursts in flight and stored, so a free position is always there.
  // Beats of other bursts never come between the two beats of a burst.
  always_comb begin
    rf_write = '0;
    for (int i = RING_DEPTH - 1; i >= 0; i--) begin
      if (!rf_valid[i] && !rf_filling[i]) begin
        rf_write = 2'(i);
      end
    end
    for (int i = 0; i < RING_DEPTH; i++) begin
      rf_write_onehot[i] = rf_write == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] second_last;
    second_last = rbeat_ring.klast - rbeat_ring.kbase[4:0];
    for (int i = 0; i < RING_DEPTH; i++) begin
      for (int h = 0; h < 32; h++) begin
        if ((rf_open && rf_write_onehot[i]) || (rf_push && !rf_open && rf_filling[i] && 5'(h) <= second_last)) begin
          rf_data[i][16*h +: 16] <= rbeat.data[16*h +: 16];
        end
      end
      if (rf_open && rf_write_onehot[i]) begin
        rf_batch[i] <= rbeat_ring.batch;
        rf_kfirst[i] <= push_kfirst[5:0];
        rf_kbase[i] <= push_kbase[6:0];
        rf_error[i] <= rbeat.error;
        rf_first[i] <= push_kfirst[5:0] == 6'd0;
      end
      if (rf_push && (rf_open ? rf_write_onehot[i] : rf_filling[i])) begin
        rf_klast[i] <= push_klast[5:0];
        rf_error_second[i] <= rbeat.error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_valid <= '0;
      rf_filling <= '0;
      ring_credit <= 3'(RING_DEPTH);
    end else begin
      for (int i = 0; i < RING_DEPTH; i++) begin
        if (rf_push && rbeat.last && (rf_open ? rf_write_onehot[i] : rf_filling[i])) begin
          rf_valid[i] <= 1'b1;
        end else if (rf_pop && rf_pick[i]) begin
          rf_valid[i] <= 1'b0;
        end
        if (rf_open && !rbeat.last && rf_write_onehot[i]) begin
          rf_filling[i] <= 1'b1;
        end else if (rf_push && rbeat.last) begin
          rf_filling[i] <= 1'b0;
        end
      end
      ring_credit <= ring_credit - ((ring_issue && !f_seg && !f_part) ? f_bursts : 3'd0) + 3'(rf_pop);
    end
  end

  // A new burst is younger than every burst held.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (rf_open && rf_write_onehot[i]) begin
        rf_older[i] <= rf_valid & ~(rf_pick & {RING_DEPTH{rf_pop}});
      end else if (rf_open) begin
        rf_older[i] <= rf_older[i] & ~rf_write_onehot;
      end
    end
  end

  // WALK ALLOCATION FROM RING ENTRIES
  logic a0_started;
  logic [5:0] a0_k;
  logic [BB-1:0] a0_batch;
  logic [6:0] a0_kbase;
  logic [5:0] a0_klast;
  logic [5:0] a0_kfirst;
  logic [5:0] a0_k_now;
  logic [4:0] a0_half;
  logic [511:0] a0_data;
  logic a0_error;
  logic a0_first;                        // first entry of its batch
  logic a0_offer;
  logic a0_take;

  logic a1_valid;
  logic [BB-1:0] a1_batch;
  logic [BATCHES-1:0] a1_batch_onehot;
  logic [WALKS-1:0] a1_tail_onehot;      // last walk of the batch so far
  logic [3:0] a1_size_log2;
  logic [14:0] a1_half;                  // half the ring size
  logic [5:0] a1_k;
  logic [15:0] a1_head;
  logic [1:0] a1_offset;                 // the table's descriptor offset in its first line
  logic a1_last;
  logic a1_ring_error;                   // entry from a ring beat read with an error
  logic a1_commit;
  logic walk_pick_valid;
  logic [WB-1:0] walk_pick;
  logic [WALKS-1:0] walk_pick_onehot;    // zero while no walk is picked
  logic decide_valid;
  logic decide_busy;

  always_comb begin
    logic [5:0] offset;
    logic error_first;
    logic error_second;
    a0_batch = '0;
    a0_kbase = '0;
    a0_klast = '0;
    a0_kfirst = '0;
    a0_data = '0;
    error_first = 1'b0;
    error_second = 1'b0;
    for (int i = 0; i < RING_DEPTH; i++) begin
      a0_batch = a0_batch | ({BB{rf_pick[i]}} & rf_batch[i]);
      a0_kbase = a0_kbase | ({7{rf_pick[i]}} & rf_kbase[i]);
      a0_klast = a0_klast | ({6{rf_pick[i]}} & rf_klast[i]);
      a0_kfirst = a0_kfirst | ({6{rf_pick[i]}} & rf_kfirst[i]);
      a0_data = a0_data | ({512{rf_pick[i]}} & rf_data[i]);
      error_first = error_first | (rf_pick[i] & rf_error[i]);
      error_second = error_second | (rf_pick[i] & rf_error_second[i]);
    end
    a0_k_now = a0_started ? a0_k : a0_kfirst;
    offset = a0_k_now - a0_kbase[5:0];
    a0_half = offset[4:0];
    a0_error = offset[5] ? error_second : error_first;
  end

  // A batch allocates its first walk only when walks are free for all its entries, so that
  // its heads are allocated together and fetched as one range. Only the oldest first burst
  // may reserve, and a later burst waits for the bursts of its batch ahead of it. The pick
  // is registered, and it stays on a burst from its first entry to its last.
  assign a0_first = a0_k_now == 6'd0;
  assign a0_offer = rf_pick_valid;
  assign a0_take = a0_offer && (!a1_valid || a1_commit);
  assign rf_pop = a0_take && a0_k_now >= a0_klast;
  assign a1_commit = a1_valid && walk_pick_valid && !decide_busy;
  assign rf_pick_load = a0_take ? rf_pop : !a0_started;

  always_comb begin
    logic [RING_DEPTH-1:0] present;
    logic [RING_DEPTH-1:0] ready;
    present = rf_valid & ~(rf_pick & {RING_DEPTH{rf_pop}});
    for (int i = 0; i < RING_DEPTH; i++) begin
      logic batch_ahead;
      logic first_ahead;
      batch_ahead = 1'b0;
      first_ahead = 1'b0;
      for (int j = 0; j < RING_DEPTH; j++) begin
        if (j != i) begin
          batch_ahead = batch_ahead | (present[j] && rf_older[i][j] && rf_batch[j] == rf_batch[i]);
          first_ahead = first_ahead | (present[j] && rf_older[i][j] && rf_first[j]);
        end
      end
      ready[i] = present[i] && !batch_ahead
                 && (!rf_first[i] || (!first_ahead && rf_credit_ok[i] && !(a0_take && a0_first)));
    end
    for (int i = 0; i < RING_DEPTH; i++) begin
      rf_pick_next[i] = ready[i] && (ready & rf_older[i]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_started <= 1'b0;
      a1_valid <= 1'b0;
      rf_pick_valid <= 1'b0;
      rf_pick <= '0;
    end else begin
      if (rf_pop) begin
        a0_started <= 1'b0;
      end else if (a0_take) begin
        a0_started <= 1'b1;
      end
      if (a0_take) begin
        a1_valid <= 1'b1;
      end else if (a1_commit) begin
        a1_valid <= 1'b0;
      end
      if (rf_pick_load) begin
        rf_pick_valid <= rf_pick_next != '0;
        rf_pick <= rf_pick_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a0_take) begin
      a0_k <= a0_k_now + 6'd1;
      a1_batch <= a0_batch;
      a1_batch_onehot <= BATCHES'(1) << a0_batch;
      a1_size_log2 <= bs_size_log2[a0_batch];
      a1_half <= 15'((16'd1 << bs_size_log2[a0_batch]) >> 1);
      for (int w = 0; w < WALKS; w++) begin
        a1_tail_onehot[w] <= (a1_commit && a1_batch == a0_batch) ? walk_pick_onehot[w]
                                                                  : bs_tail[a0_batch] == WB'(w);
      end
      a1_k <= a0_k_now;
      a1_head <= a0_data[{a0_half, 4'b0000} +: 16];
      a1_offset <= bs_desc[a0_batch][5:4];
      a1_last <= a0_k_now == bs_count[a0_batch] - 6'd1;
      a1_ring_error <= a0_error;
    end
  end

  // Head check and the line position of the head descriptor.
  logic a1_ok;
  logic [15:0] a1_place;

  // An entry of a ring beat read with an error becomes a malformed walk, so that it still
  // returns a used element in ring order.
  assign a1_ok = (a1_head >> a1_size_log2) == 16'd0 && !a1_ring_error;
  assign a1_place = {1'b0, a1_head[14:0]} + {14'd0, a1_offset};

  // FREE WALK PICK
  logic [WALKS-1:0] walk_candidates;
  logic [WALKS-1:0] walk_candidates_new;
  logic [GROUPS-1:0] walk_candidate_groups;
  logic walk_candidate_valid;
  logic [WALKS-1:0] walk_candidate_onehot;
  logic [WB-1:0] walk_candidate;
  logic walk_refill;
  logic [WALKS-1:0] walk_release;

  assign walk_candidate_valid = walk_candidate_groups != '0;
  assign walk_candidate_onehot = first_walk(walk_candidates, walk_candidate_groups);
  assign walk_candidate = walk_index(walk_candidate_onehot);

  assign walk_refill = !walk_pick_valid || a1_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_credit <= (WB+1)'(WALKS);
    end else begin
      walk_credit <= (a0_take && a0_first) ? walk_credit - (WB+1)'(bs_count[a0_batch]) + (WB+1)'(sm_end)
                                           : walk_credit + (WB+1)'(sm_end);
    end
  end

  // The credit check is registered for each burst, and it is not used in the cycle after a
  // batch took its walks, since it was made on the old credit. A new burst is checked as
  // its first beat is stored.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING_DEPTH; i++) begin
      logic [BB-1:0] beat_batch;
      beat_batch = (rf_open && rf_write_onehot[i]) ? rbeat_ring.batch : rf_batch[i];
      rf_credit_ok[i] <= !rst && !(a0_take && a0_first) && walk_credit >= (WB+1)'(bs_count[beat_batch]);
    end
  end

  assign walk_candidates_new = (walk_candidates & ~(walk_candidate_onehot & {WALKS{walk_refill}}))
                               | walk_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_candidates <= '1;
      walk_candidate_groups <= '1;
      walk_pick_valid <= 1'b0;
      walk_pick <= '0;
      walk_pick_onehot <= '0;
    end else begin
      if (walk_refill) begin
        walk_pick_valid <= walk_candidate_valid;
        walk_pick <= walk_candidate;
        walk_pick_onehot <= walk_candidate_onehot;
      end
      walk_candidates <= walk_candidates_new;
      walk_candidate_groups <= walk_groups(walk_candidates_new);
    end
  end

  // RANGE DECISION
  // After a batch's last head, its new walks' head lines become one range read from the
  // lowest to the line after the highest, or, if they are spread too widely, one read per
  // walk. The range takes a second line after the highest when that head lies in its line's
  // last entry, so that a chain of six from the highest head is always covered. A longer
  // chain reads its further line itself. Two lines after every head would cover chains of
  // eight, but the second line is mostly one that the queue's next batch reads again.
  // The bounds are also kept with the ring turned by half. Heads on both sides of the
  // table's end are close there, and their range runs to the table's last line and goes on
  // from line 0. A range whose end passes the table's end goes on from line 0 as well,
  // unless it would reach its own first line.
  // When allocation runs out of walks the walks so far are decided at once, so that they
  // can finish and free their contexts. They read alone if a range of the batch is active.
  // The decision takes two cycles, span and end first, and allocation waits for both.
  logic decide_stall;
  logic [BB-1:0] decide_batch;
  logic [BATCHES-1:0] decide_onehot;     // decide_batch one-hot, for the span compares
  logic [13:0] decide_span_low;
  logic [13:0] decide_span_high;
  logic [13:0] decide_turn_low;
  logic [13:0] decide_turn_high;
  logic decide_second;
  logic [BB-1:0] decide_target;
  logic decide_wide;
  logic decide_turn_wide;
  logic decide_turn;                     // one range across the table's last line
  logic decide_scatter;
  logic [16:0] table_end;
  logic [13:0] table_last;
  logic [14:0] high_extra;
  logic [13:0] decide_end;
  logic [14:0] decide_high_extra;
  logic [13:0] decide_table_last;
  logic [13:0] half_line;
  logic [13:0] decide_turn_start;
  logic [14:0] decide_turn_extra;
  logic [13:0] decide_low;
  logic [14:0] decide_tail_end;          // range end past the table's last line, counted on from line 0
  logic decide_tail;                     // one range that goes on from line 0

  assign table_end = (17'd1 << f_size_log2) + {15'd0, bs_desc[f_batch][5:4]} - 17'd1;
  assign table_last = bs_table_last[decide_batch];
  assign high_extra = {1'b0, bs_high[decide_batch]} + (bs_high_early[decide_batch] ? 15'd1 : 15'd2);
  assign half_line = 14'((17'd1 << bs_size_log2[decide_batch]) >> 3);
  assign decide_turn = decide_wide && !decide_turn_wide;
  assign decide_tail = !decide_wide && decide_high_extra > {1'b0, decide_table_last}
                       && decide_tail_end < {1'b0, decide_low};
  assign decide_scatter = (decide_wide && decide_turn_wide) || bs_issue[decide_target] || bs_range[decide_target];
  assign decide_busy = decide_valid || decide_second;
  always_comb begin
    logic [14:0] extra;
    extra = decide_turn ? decide_turn_extra : decide_high_extra;
    if (decide_tail) begin
      decide_end = decide_tail_end[13:0];
    end else if (extra > {1'b0, decide_table_last}) begin
      decide_end = decide_table_last;
    end else begin
      decide_end = extra[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      decide_second <= 1'b0;
    end else begin
      decide_valid <= (a1_commit && a1_last) || decide_stall;
      decide_second <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      decide_target <= decide_batch;
      decide_wide <= {1'b0, decide_span_high} - {1'b0, decide_span_low} > 15'(RANGE_SPAN);
      decide_turn_wide <= {1'b0, decide_turn_high} - {1'b0, decide_turn_low} > 15'(RANGE_SPAN);
      decide_high_extra <= high_extra;
      decide_turn_start <= (bs_turn_low[decide_batch] ^ half_line) + 14'(bs_turn_low_carry[decide_batch]);
      decide_turn_extra <= {1'b0, bs_turn_end[decide_batch]} + (bs_turn_end_early[decide_batch] ? 15'd1 : 15'd2);
      decide_low <= bs_low[decide_batch] + 14'(bs_low_carry[decide_batch]);
      decide_tail_end <= {1'b0, bs_high[decide_batch]} - {1'b0, table_last}
                         + (bs_high_early[decide_batch] ? 15'd0 : 15'd1);
      decide_table_last <= table_last;
    end
  end

  assign decide_stall = a1_valid && !walk_pick_valid && walk_candidates == '0 && bs_any[a1_batch]
                        && !decide_busy;

  always_ff @(posedge clk) begin
    decide_batch <= (a1_commit || decide_stall) ? a1_batch : a0_batch;
  end

  // The span bounds are selected through a one-hot copy of decide_batch, since the binary
  // select reaches them only through a long buffer tree and left the span compare the
  // unit's slowest path.
  (* keep *) always_ff @(posedge clk) begin
    for (int b = 0; b < BATCHES; b++) begin
      decide_onehot[b] <= (a1_commit || decide_stall) ? a1_batch_onehot[b] : a0_batch == BB'(b);
    end
  end

  always_comb begin
    decide_span_low = '0;
    decide_span_high = '0;
    decide_turn_low = '0;
    decide_turn_high = '0;
    for (int b = 0; b < BATCHES; b++) begin
      decide_span_low = decide_span_low | ({14{decide_onehot[b]}} & bs_low[b]);
      decide_span_high = decide_span_high | ({14{decide_onehot[b]}} & bs_high[b]);
      decide_turn_low = decide_turn_low | ({14{decide_onehot[b]}} & bs_turn_low[b]);
      decide_turn_high = decide_turn_high | ({14{decide_onehot[b]}} & bs_turn_high[b]);
    end
  end

  // SLOT CREDITS
  // A read is issued only when the free arrival slots cover it and the lines still in
  // flight, so that few lines are dropped. The count is overbooked because the engine
  // empties slots while the lines fly. The reserve holder's own reads need no credit.
  // The overbook backs off by one for every dropped line and recovers by one after 32
  // cycles without a drop, so that long chains spread over many lines do not turn into a
  // storm of reads dropped and issued again.
  localparam int OVERBOOK = 16;
  localparam int POOL_OVERBOOK = 16;     // lines
  logic [5:0] slot_free_count;
  logic [6:0] lines_inflight;
  logic signed [7:0] slot_credit;
  logic [4:0] overbook;
  logic [4:0] overbook_quiet;
  logic [5:0] pool_lines;                // free pool entries above the reserve, in lines
  logic signed [7:0] pool_margin;
  logic signed [7:0] credit_extra;

  // The overbook is also held to twice the free pool entries counted in lines, so that the
  // descriptors that the walks keep cannot crowd out the lines already in flight. The
  // factor lets the credit fall fast as the pool fills, since a walk that the pool refuses
  // reads its lines alone while the later headers of its queue wait.
  assign pool_margin = $signed({1'b0, pool_lines, 1'b0}) + $signed(8'(POOL_OVERBOOK - LINES));
  assign credit_extra = (pool_margin < $signed({3'd0, overbook})) ? pool_margin : $signed({3'd0, overbook});

  // The credit is registered and so lags the issues by a cycle. A burst issues at most every
  // third cycle and a lone line read every second, so no read is counted twice.
  always_ff @(posedge clk) begin
    slot_credit <= $signed({2'b00, slot_free_count}) + credit_extra - $signed({1'b0, lines_inflight});
  end

  // RANGE BURSTS
  // A range is cut into bursts of up to 16 lines that stay inside a 4 KB page and stop at the
  // table's last line. A burst takes three steps: batch picked with its address and length
  // summed, carries selected, size fixed. The oldest batch with a range to issue is unique,
  // so its flags form a one-hot pick.
  logic rq_pick_valid;
  logic [BB-1:0] rq_pick;
  logic [BATCHES-1:0] rq_pick_onehot;
  logic [57:0] rq_pick_table;
  logic [13:0] rq_pick_next;
  logic [13:0] rq_pick_end;              // last line before the table's end, or of the range
  logic rq_pick_wrap;
  logic [13:0] rq_start;                 // first line of the burst
  split_t rq_after_split;
  logic rq_select;
  split_t rq_line_split;
  split_t rq_rest_split;
  logic rq_valid;
  logic rq_sized;
  logic [BB-1:0] rq_batch;
  logic [57:0] rq_line_addr;
  logic [14:0] rq_left;
  logic [6:0] rq_page;
  logic [4:0] rq_size;
  logic [4:0] rq_n;
  logic rq_final;                        // the burst ends the range
  logic rq_wrap;                         // the range goes on from line 0
  logic rq_turn;                         // the burst ends at the table's last line
  logic rq_issue;
  descuser_t rq_user;

  always_comb begin
    rq_pick = '0;
    rq_pick_table = '0;
    rq_pick_next = '0;
    rq_pick_end = '0;
    rq_pick_wrap = 1'b0;
    for (int b = 0; b < BATCHES; b++) begin
      rq_pick_onehot[b] = bs_issue[b] && (bs_issue & bs_before[b]) == '0;
      rq_pick = rq_pick | ({BB{rq_pick_onehot[b]}} & BB'(b));
      rq_pick_table = rq_pick_table | ({58{rq_pick_onehot[b]}} & bs_desc[b][63:6]);
      rq_pick_next = rq_pick_next | ({14{rq_pick_onehot[b]}} & bs_next[b]);
      rq_pick_end = rq_pick_end | ({14{rq_pick_onehot[b]}} & (bs_wrap[b] ? bs_table_last[b] : bs_end[b]));
      rq_pick_wrap = rq_pick_wrap | (rq_pick_onehot[b] & bs_wrap[b]);
    end
    rq_pick_valid = rq_pick_onehot != '0;
  end

  // A burst is cut to the credits left, but not below four lines. A sized burst that the
  // credits no longer cover is sized again.
  assign rq_page = 7'd64 - {1'b0, rq_line_addr[5:0]};
  // The smallest of 16, the lines left, the page and the credits is found by parallel
  // compares.
  logic left_small;
  logic page_small;
  logic credit_small;

  always_comb begin
    left_small = rq_left < 15'd16;
    page_small = left_small ? 15'(rq_page) < rq_left : rq_page < 7'd16;
    credit_small = slot_credit >= 8'sd4 && slot_credit < 8'sd16 && 15'(slot_credit[6:0]) < rq_left
                   && slot_credit[6:0] < rq_page;
    if (credit_small) begin
      rq_size = 5'(slot_credit);
    end else if (page_small) begin
      rq_size = 5'(rq_page);
    end else if (left_small) begin
      rq_size = 5'(rq_left);
    end else begin
      rq_size = 5'd16;
    end
  end
  assign rq_issue = rq_valid && rq_sized && range_free && slot_credit >= $signed({3'b000, rq_n});

  always_comb begin
    rq_user = '0;
    rq_user.range = 1'b1;
    rq_user.line = rq_start;
    rq_user.batch = rq_batch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_select <= 1'b0;
      rq_valid <= 1'b0;
      rq_sized <= 1'b0;
      range_req_valid <= 1'b0;
    end else begin
      if (grant_range) begin
        range_req_valid <= 1'b0;
      end
      if (rq_issue) begin
        range_req_valid <= 1'b1;
        rq_valid <= 1'b0;
        rq_sized <= 1'b0;
      end else if (rq_valid) begin
        rq_sized <= !rq_sized || slot_credit >= $signed({3'b000, rq_n});
      end else if (rq_select) begin
        rq_select <= 1'b0;
        rq_valid <= 1'b1;
      end else if (rq_pick_valid && !decide_busy) begin
        rq_select <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rq_select && !rq_valid) begin
      rq_batch <= rq_pick;
      rq_start <= rq_pick_next;
      rq_wrap <= rq_pick_wrap;
      rq_line_split <= split_add({6'd0, rq_pick_table}, {50'd0, rq_pick_next});
      rq_rest_split <= split_add({49'd0, 1'b0, rq_pick_end}, {49'd0, 1'b1, ~rq_pick_next});
    end
    if (rq_select) begin
      rq_line_addr <= carry_select(rq_line_split, 1'b0)[57:0];
      rq_left <= carry_select(rq_rest_split, 1'b1)[14:0] + 15'd1;
    end
    if (rq_valid && !rq_sized) begin
      rq_n <= rq_size;
      rq_after_split <= split_add({50'd0, rq_start}, {59'd0, rq_size});
      rq_final <= 15'(rq_size) == rq_left && !rq_wrap;
      rq_turn <= 15'(rq_size) == rq_left && rq_wrap;
    end
    if (rq_issue) begin
      range_req.id <= bs_queue[rq_batch];
      range_req.addr <= {rq_line_addr, 6'd0};
      range_req.len <= 8'(rq_n - 5'd1);
      range_req.kind <= RD_DESC;
      range_req.user <= rq_user;
    end
  end

  // DESCRIPTOR LINE ARRIVAL
  // An arriving line is decoded into its four entries and registered. In the next cycle
  // it takes the free slot picked a cycle ahead. Without one, the line that the reserve
  // holder wants goes to the bypass slot, and any other line is dropped.
  descuser_t arrive_user;
  logic arrive_beat;
  logic [13:0] arrive_line;
  logic [1:0] arrive_offset;
  logic [3:0] arrive_size_log2;
  entry_t arrive_entry [4];
  logic d_beat;
  logic [BB-1:0] d_batch;
  logic [13:0] d_line;
  logic d_range;
  logic [WB-1:0] d_walk;
  logic d_error;
  entry_t d_stored [4];
  entry_t d_entry [4];
  logic d_holder_line;                   // the line is the one the holder waits for
  logic [BB-1:0] arrive_holder_batch;
  logic [13:0] arrive_holder_line;
  logic slot_pick_valid;
  logic [SB-1:0] slot_pick;
  logic d_store;
  logic d_bypass;
  logic d_drop;
  logic [SB-1:0] d_slot;
  logic holder_valid;
  logic [WALKS-1:0] holder_onehot;
  logic [WB-1:0] holder;
  logic [WALKS-1:0] holder_pick;         // holder one-hot, also while no holder is valid
  logic [BB-1:0] holder_batch;
  logic [13:0] holder_line;
  logic holder_open;                     // holder waits for a line

  // holder_batch and holder_line take the holder's record at the same edge as the arriving
  // line is registered, so the line is compared with that record here.
  always_comb begin
    arrive_holder_batch = '0;
    arrive_holder_line = '0;
    for (int w = 0; w < WALKS; w++) begin
      arrive_holder_batch = arrive_holder_batch | ({BB{holder_pick[w]}} & w_batch[w]);
      arrive_holder_line = arrive_holder_line | ({14{holder_pick[w]}} & w_line[w]);
    end
  end

  assign arrive_user = rbeat.user;
  assign arrive_beat = rbeat_valid && rbeat.kind == RD_DESC;
  assign arrive_line = arrive_user.line + {6'd0, rbeat.beat};
  assign arrive_offset = bs_desc[arrive_user.batch][5:4];
  assign arrive_size_log2 = bs_size_log2[arrive_user.batch];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] next;
      logic [15:0] place;
      logic [31:0] len;
      next = rbeat.data[128*j + 112 +: 16];
      len = rbeat.data[128*j + 64 +: 32];
      place = {1'b0, next[14:0]} + {14'd0, arrive_offset};
      arrive_entry[j].addr = rbeat.data[128*j +: 64];
      arrive_entry[j].len = len;
      arrive_entry[j].filled = len != 32'd0;
      arrive_entry[j].chain = rbeat.data[128*j + 96];
      arrive_entry[j].write = rbeat.data[128*j + 97];
      arrive_entry[j].indirect = rbeat.data[128*j + 98];
      arrive_entry[j].next_bad = (next >> arrive_size_log2) != 16'd0;
      arrive_entry[j].next_line = place[15:2];
      arrive_entry[j].next_pos = place[1:0];
      arrive_entry[j].next_inline = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_beat <= 1'b0;
    end else begin
      d_beat <= arrive_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_beat) begin
      d_batch <= arrive_user.batch;
      d_line <= arrive_line;
      d_range <= arrive_user.range;
      d_walk <= arrive_user.walk;
      d_error <= rbeat.error;
      d_stored <= arrive_entry;
      d_holder_line <= arrive_user.batch == arrive_holder_batch && arrive_line == arrive_holder_line;
    end
  end

  // The line of a walk's own read, whether stored or dropped
  logic [WALKS-1:0] own_arrive;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      own_arrive[w] = d_beat && !d_range && d_walk == WB'(w);
    end
  end

  // The in-line check is made on the registered line, on its way into the slot.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      d_entry[j] = d_stored[j];
      d_entry[j].next_inline = d_stored[j].next_line == d_line;
    end
  end

  assign d_store = d_beat && slot_pick_valid;
  assign d_bypass = d_beat && !slot_pick_valid && holder_valid && holder_open && !bypass_busy
                    && d_holder_line;
  assign d_drop = d_beat && !d_store && !d_bypass;
  assign d_slot = d_store ? slot_pick : SB'(BYPASS);

  for (genvar s = 0; s <= LINES; s++) begin : g_slot
    logic gclk;

    vce_clock_gate u_gate (
      .clk     (clk),
      .enable  ((d_store || d_bypass) && d_slot == SB'(s)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    entry_t entry [4];
    logic [BB-1:0] tag_batch;
    logic [13:0] tag_line;
    logic error;

    always_ff @(posedge gclk) begin
      entry <= d_entry;
      tag_batch <= d_batch;
      tag_line <= d_line;
      error <= d_error;
    end

    assign slot_entry[s] = entry;
    assign slot_batch[s] = tag_batch;
    assign slot_line[s] = tag_line;
    assign slot_error[s] = error;
  end

  // FREE SLOT PICK
  logic [LINES-1:0] slot_free;
  logic slot_candidate_valid;
  logic [SB-1:0] slot_candidate;
  logic slot_refill;

  always_comb begin
    slot_candidate_valid = 1'b0;
    slot_candidate = '0;
    for (int s = LINES - 1; s >= 0; s--) begin
      slot_free[s] = slot_state[s] == S_FREE;
      if (slot_free[s]) begin
        slot_candidate_valid = 1'b1;
        slot_candidate = SB'(s);
      end
    end
  end

  assign slot_refill = !slot_pick_valid || d_store;

  always_ff @(posedge clk) begin
    logic [5:0] count;
    count = 6'(slot_pick_valid);
    for (int s = 0; s < LINES; s++) begin
      count = count + 6'(slot_free[s]);
    end
    slot_free_count <= count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pick_valid <= 1'b0;
      slot_pick <= '0;
    end else if (slot_refill) begin
      slot_pick_valid <= slot_candidate_valid;
      slot_pick <= slot_candidate;
    end
  end

  // LINE FIFO
  // The entry at the output register (next) is the line that the engine takes after the
  // current one. Its match vector is ready one cycle after it is loaded.
  logic [SB-1:0] fifo [FIFO_DEPTH];
  logic [FB-1:0] fifo_write;
  logic [FB-1:0] fifo_read;
  logic [FB:0] fifo_level;
  logic fifo_push;
  logic fifo_pop;
  logic next_valid;
  logic next_ready;
  logic [LINES:0] next_pick;             // slot of the next line, one-hot
  entry_t next_entry [4];
  logic next_error;
  logic [BB-1:0] next_batch;
  logic [13:0] next_line;
  logic next_bypass;
  logic next_take;
  logic next_load;
  logic next_direct;
  logic [SB-1:0] fifo_head;
  logic fifo_arrive;
  logic fifo_any;
  logic [FB:0] level_loaded;
  logic [FB:0] level_held;

  assign fifo_head = fifo[fifo_read];
  assign fifo_arrive = d_store || d_bypass;
  assign fifo_any = fifo_level != '0;
  assign next_load = !next_valid || next_take;
  assign next_direct = next_load && !fifo_any && fifo_arrive;
  assign fifo_push = fifo_arrive && !next_direct;
  assign fifo_pop = next_load && fifo_any;

  // The level is formed for both outcomes of the late next_load, which only selects.
  assign level_held = fifo_level + (FB+1)'(fifo_arrive);
  assign level_loaded = fifo_any ? fifo_level + (FB+1)'(fifo_arrive) - (FB+1)'(1) : fifo_level;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= d_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_level <= '0;
      next_valid <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (next_load) begin
        fifo_write <= fifo_write + FB'(fifo_arrive && fifo_any);
        fifo_read <= fifo_read + FB'(fifo_any);
        fifo_level <= level_loaded;
      end else begin
        fifo_write <= fifo_write + FB'(fifo_arrive);
        fifo_level <= level_held;
      end
      if (next_load) begin
        next_valid <= fifo_any || fifo_arrive;
        next_ready <= 1'b0;
      end else begin
        next_ready <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load && (fifo_any || fifo_arrive)) begin
      for (int s = 0; s <= LINES; s++) begin
        next_pick[s] <= (fifo_any ? fifo_head : d_slot) == SB'(s);
      end
      next_batch <= fifo_any ? slot_batch[fifo_head] : d_batch;
      next_line <= fifo_any ? slot_line[fifo_head] : d_line;
      next_bypass <= fifo_any ? fifo_head == SB'(BYPASS) : d_bypass;
    end
  end

  // STEPS INSIDE A LINE
  // For each start position, the positions that a chain visits inside the line and how far
  // it stays there. The table is built from the next line's slot in the cycle after it is
  // loaded, while its match vector is formed, so that stage B1 only selects from it.
  typedef struct packed {
    logic [3:0][1:0] pos;
    logic [3:0] run;
    logic loop;
  } steps_t;

  steps_t next_steps [4];
  steps_t line_steps [4];

  always_comb begin
    next_error = 1'b0;
    for (int j = 0; j < 4; j++) begin
      next_entry[j] = '0;
    end
    for (int s = 0; s <= LINES; s++) begin
      next_error = next_error | (next_pick[s] & slot_error[s]);
      for (int j = 0; j < 4; j++) begin
        next_entry[j] = next_entry[j] | ({$bits(entry_t){next_pick[s]}} & slot_entry[s][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_t entry [4];
    logic [3:0] stays;
    entry = next_entry;
    for (int e = 0; e < 4; e++) begin
      stays[e] = entry[e].chain && entry[e].next_inline && !entry[e].next_bad;
    end
    for (int p = 0; p < 4; p++) begin
      logic [3:0][1:0] pos;
      logic [3:0] run;
      pos[0] = 2'(p);
      run[0] = 1'b1;
      for (int i = 1; i < 4; i++) begin
        pos[i] = entry[pos[i-1]].next_pos;
        run[i] = run[i-1] && stays[pos[i-1]];
      end
      next_steps[p].pos <= pos;
      next_steps[p].run <= run;
      next_steps[p].loop <= run[3] && stays[pos[3]];
    end
  end

  // CURRENT LINE
  logic line_valid;
  logic [BB-1:0] line_batch;
  logic [13:0] line_number;
  logic line_bypass;
  logic line_error;
  entry_t line_entry [4];
  logic [25:0] line_len [4];             // saturated, for the totals and the pool
  logic [3:0] line_one_piece;            // entry can hold the whole header
  logic [3:0] line_last_pick [4];        // for each start position, the entry of its last lane
  logic [3:0] line_status_pick [4];      // and of its status lane, one-hot
  logic line_pop;
  logic line_load;

  // ENGINE PIPELINE REGISTERS
  logic b1_valid;
  logic [WB-1:0] b1_walk;
  logic [1:0] b1_pos;
  logic [3:0] b1_head_pick;              // b1_pos one-hot, for the header fields
  logic [3:0] b1_rotate;                 // walk plus count mod 4, one-hot
  logic [3:0] b1_count;
  logic b1_seen_write;
  logic b1_write_any;
  logic [25:0] b1_read_total;
  logic [25:0] b1_write_total;
  logic b1_readable_any;
  logic [2:0] b1_readable_last;

  logic b2_valid;
  logic [WALKS-1:0] b2_onehot;
  logic [WB-1:0] b2_walk;
  logic [BB-1:0] b2_batch;
  logic [3:0] b2_count;
  logic b2_bad;
  logic b2_done;
  logic [13:0] b2_line;
  logic [1:0] b2_pos;
  logic b2_seen_write;
  logic [3:0] b2_lane_read;
  logic [3:0] b2_lane_write;
  logic [25:0] b2_lane_len [4];
  logic [25:0] b2_read_total;
  logic [25:0] b2_write_total;
  logic b2_status_valid;
  logic [63:0] b2_status_base;
  logic [31:0] b2_status_len;            // not saturated
  logic b2_readable_any;
  logic [2:0] b2_readable_last;
  logic b2_write_any;
  ref_t b2_ref_value [MAX_CHAIN];
  logic b2_holder;
  logic [BANKS-1:0] b2_need;             // banks that take a descriptor
  out_t b2_bank_data [BANKS];
  logic b2_admit;
  logic pool_ample;                      // every bank has room for the captures in flight

  logic b3_valid;
  logic [WALKS-1:0] b3_onehot;
  logic b3_unfed;                        // a continuing walk whose next line is not coming
  split_t b3_read_split;
  split_t b3_write_split;
  logic b3_status_valid;
  split_t b3_status_split;

  // MATCH VECTORS
  // A walk matches a line when it waits for that line of its batch; only the reserve holder
  // matches the bypass line. The walk leaving the engine this cycle is forwarded. A walk that
  // reads its line itself matches nothing from W_NEED until the line of its own read
  // arrives. Otherwise a walk that the pool has refused is back in W_WAIT once its read is
  // taken, and is picked again from the copy of the line still in the engine, ahead of the
  // holder whose line waits behind it.
  logic [WALKS-1:0] match_line;
  logic [WALKS-1:0] match_next;
  logic [GROUPS-1:0] match_line_groups;
  logic line_unwanted;                   // match_line_groups is zero
  logic [GROUPS-1:0] match_next_groups;
  logic [WALKS-1:0] match_line_comb;
  logic [WALKS-1:0] match_next_comb;
  logic [WALKS-1:0] match_line_new;
  logic [WALKS-1:0] match_next_new;
  logic [WALKS-1:0] last_pick;
  logic [WALKS-1:0] pick_onehot;
  logic [WALKS-1:0] line_first;
  logic [WALKS-1:0] next_first;
  logic pick_valid;
  logic b2_continues;
  logic b2_line_hit;                     // its next line is the line current in stage B2
  logic [WB-1:0] holder_new;
  logic b2_hits_line;
  logic b2_hits_next;

  assign b2_continues = b2_valid && !b2_done;
  assign b2_hits_line = b2_continues && b2_line_hit;
  assign b2_hits_next = b2_continues && next_valid && b2_batch == next_batch && b2_line == next_line
                        && (!next_bypass || b2_walk == holder);

  logic [WALKS-1:0] wants_line;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      logic open;
      open = w_state[w] == W_WAIT && !w_reading[w];
      wants_line[w] = open && line_valid && w_batch[w] == line_batch && w_line[w] == line_number;
      match_line_comb[w] = (wants_line[w] && (!line_bypass || holder_onehot[w]))
                           || (b2_hits_line && b2_admit && b2_onehot[w]);
      match_next_comb[w] = (open && next_valid && w_batch[w] == next_batch && w_line[w] == next_line
                            && (!next_bypass || holder_onehot[w]))
                           || (b2_hits_next && b2_admit && b2_onehot[w]);
    end
  end

  // The current line is done when no walk waits for it, and none is about to. The match
  // vectors never hold the walk picked in the cycle before.
  assign line_pop = line_valid && line_unwanted && !b2_hits_line;
  assign line_load = next_valid && next_ready && (!line_valid || line_pop);
  assign next_take = line_load;

  // Both candidates are found from registers, and the late line_load only selects one.
  assign line_first = first_walk(match_line, match_line_groups);
  assign next_first = first_walk(match_next, match_next_groups);
  // The new match vectors and their group flags are formed for a line that loads and for
  // one that stays, and the late line_load only selects.
  logic pick_if_load;
  logic pick_if_stay;
  logic [WALKS-1:0] after_load;
  logic [WALKS-1:0] next_after_stay;
  logic [WALKS-1:0] line_after_stay;
  logic [GROUPS-1:0] after_load_groups;
  logic [GROUPS-1:0] next_after_stay_groups;
  logic [GROUPS-1:0] line_after_stay_groups;

  // While a bank is short of free entries the engine picks no walk, so that a capture waits
  // for the stream reader to free entries and is seldom refused. After PICK_WAIT cycles it
  // picks again, so the reserve holder cannot be held up for long.
  localparam int PICK_WAIT = 15;
  logic pick_allowed;
  logic [3:0] pick_wait;

  assign pick_allowed = pool_ample || pick_wait == 4'(PICK_WAIT);
  assign pick_if_load = match_next_groups != '0 && pick_allowed;
  assign pick_if_stay = !line_unwanted && line_valid && !line_pop && pick_allowed;
  assign pick_valid = line_load ? pick_if_load : pick_if_stay;
  assign pick_onehot = line_load ? next_first & {WALKS{pick_if_load}} : line_first & {WALKS{pick_if_stay}};

  always_comb begin
    after_load = match_next_comb & ~(next_first & {WALKS{pick_if_load}});
    next_after_stay = match_next_comb & ~(line_first & {WALKS{pick_if_stay}});
    line_after_stay = match_line_comb & ~(line_first & {WALKS{pick_if_stay}});
    after_load_groups = walk_groups(after_load);
    next_after_stay_groups = walk_groups(next_after_stay);
    line_after_stay_groups = walk_groups(line_after_stay);
    match_next_new = line_load ? after_load : next_after_stay;
    if (line_load) begin
      match_line_new = after_load;
    end else if (line_pop) begin
      match_line_new = '0;
    end else begin
      match_line_new = line_after_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pick_valid || pool_ample) begin
      pick_wait <= '0;
    end else if (match_line_groups != '0 || match_next_groups != '0) begin
      pick_wait <= pick_wait + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_line <= '0;
      match_next <= '0;
      match_line_groups <= '0;
      line_unwanted <= 1'b1;
      match_next_groups <= '0;
      last_pick <= '0;
    end else begin
      last_pick <= pick_onehot;
      match_line <= match_line_new;
      match_next <= match_next_new;
      match_line_groups <= line_load ? after_load_groups : line_pop ? '0 : line_after_stay_groups;
      line_unwanted <= line_load ? after_load_groups == '0 : line_pop || line_after_stay_groups == '0;
      match_next_groups <= line_load ? after_load_groups : next_after_stay_groups;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (line_load) begin
      line_valid <= 1'b1;
    end else if (line_pop) begin
      line_valid <= 1'b0;
    end
  end

  // The current line has its own clock gate, because line_load is late and would otherwise
  // fan out to the hold muxes of some 500 flops.
  logic gclk_line;

  vce_clock_gate u_gate_line (
    .clk     (clk),
    .enable  (line_load),
    .test_en (scan_en),
    .gclk    (gclk_line)
  );

  always_ff @(posedge gclk_line) begin
    line_batch <= next_batch;
    line_number <= next_line;
    line_bypass <= next_bypass;
    line_error <= next_error;
    line_entry <= next_entry;
    line_steps <= next_steps;
    for (int j = 0; j < 4; j++) begin
      line_len[j] <= (next_entry[j].len[31:26] != 6'd0) ? 26'h3FF_FFFF : next_entry[j].len[25:0];
      line_one_piece[j] <= !next_entry[j].write && next_entry[j].len >= 32'd72
                           && next_entry[j].addr[11:0] <= 12'd4024;
    end

    // Last and status lanes per start position
    for (int p = 0; p < 4; p++) begin
      logic [3:0] last;
      logic [3:0] status;
      last = 4'b0001 << p;
      status = 4'b0001 << p;
      for (int i = 0; i < 4; i++) begin
        logic [1:0] position;
        position = next_steps[p].pos[i];
        if (next_steps[p].run[i]) begin
          last = 4'b0001 << position;
        end
        if (next_steps[p].run[i] && next_entry[position].write && next_entry[position].filled) begin
          status = 4'b0001 << position;
        end
      end
      line_last_pick[p] <= last;
      line_status_pick[p] <= status;
    end
  end

  // STAGE A: RECORD READ
  // The fields that stage B1 starts from are read at the pick. The rest are read in B1 from
  // the registered pick (last_pick).
  // The position and the bank rotation are also decoded per walk from its record, so that
  // B1 selects lanes and banks by one-hot registers.
  logic [15:0] line_fields;
  logic [15:0] next_fields;

  always_comb begin
    line_fields = '0;
    next_fields = '0;
    for (int w = 0; w < WALKS; w++) begin
      logic [1:0] rotate;
      logic [15:0] fields;
      rotate = w_count[w][1:0] + 2'(w);
      fields = {4'b0001 << w_pos[w], 4'b0001 << rotate, w_pos[w], w_count[w], w_seen_write[w],
                w_write_any[w]};
      line_fields = line_fields | ({16{line_first[w]}} & fields);
      next_fields = next_fields | ({16{next_first[w]}} & fields);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      b1_walk <= line_load ? walk_index(next_first) : walk_index(line_first);
      {b1_head_pick, b1_rotate, b1_pos, b1_count, b1_seen_write, b1_write_any}
        <= line_load ? next_fields : line_fields;
    end
  end

  always_comb begin
    b1_read_total = '0;
    b1_write_total = '0;
    b1_readable_any = 1'b0;
    b1_readable_last = '0;
    for (int w = 0; w < WALKS; w++) begin
      b1_read_total = b1_read_total | ({26{last_pick[w]}} & w_read_total[w]);
      b1_write_total = b1_write_total | ({26{last_pick[w]}} & w_write_total[w]);
      b1_readable_any = b1_readable_any | (last_pick[w] & w_readable_any[w]);
      b1_readable_last = b1_readable_last | ({3{last_pick[w]}} & w_readable_last[w]);
    end
  end

  // STAGE B1: CAPTURE FROM THE LINE
  // The walk takes every descriptor of its chain that lies in this line, up to four. A
  // fifth step inside one line must repeat an index, so it is a loop.
  logic [1:0] lane_pos [4];
  entry_t lane [4];
  logic [3:0] lane_valid;
  logic [3:0] lane_bad;
  logic [3:0] lane_read;
  logic [3:0] lane_write;
  logic [3:0] lane_chain_pos [4];
  logic b1_first;
  logic b1_seen;
  logic b1_loop;
  logic b1_bad;
  logic b1_end;
  logic [2:0] b1_lanes_last;
  entry_t b1_last_lane;
  logic [3:0] b1_last_pick;              // line entry of the last lane, one-hot
  logic [3:0] b1_status_pick;            // line entry of the status lane, one-hot
  logic [3:0] b1_next_hit;               // entry's next line is the next line
  logic [3:0] b1_line_hit;               // entry's next line is the current line
  logic [3:0] entry_filled;              // line entry of nonzero length
  logic [3:0] b1_new_count;
  logic b1_write_byte;
  logic b1_status_valid;
  entry_t b1_status_lane;
  logic b1_rlast_valid;
  logic [2:0] b1_rlast;
  logic [BANKS-1:0] bank_need;
  out_t bank_data [BANKS];
  logic [63:0] b1_header_addr;
  logic b1_one_piece;

  assign b1_first = b1_count == 4'd0;

  // HEADER FIELDS
  always_comb begin
    b1_header_addr = '0;
    for (int j = 0; j < 4; j++) begin
      b1_header_addr = b1_header_addr | ({64{b1_head_pick[j]}} & line_entry[j].addr);
    end
    b1_one_piece = (b1_head_pick & line_one_piece) != '0;
  end

  always_comb begin
    logic seen;
    for (int i = 0; i < 4; i++) begin
      lane_pos[i] = line_steps[b1_pos].pos[i];
      lane[i] = line_entry[lane_pos[i]];
    end
    lane_valid = line_steps[b1_pos].run;
    b1_loop = line_steps[b1_pos].loop;

    seen = b1_seen_write && !b1_first;
    for (int i = 0; i < 4; i++) begin
      lane_chain_pos[i] = b1_count + 4'(i);
      lane_bad[i] = lane_valid[i] && (lane[i].indirect || (!lane[i].write && seen)
                                      || (lane[i].chain && (lane[i].next_bad || lane_chain_pos[i] >= 4'd7)));
      lane_read[i] = lane_valid[i] && !lane[i].write;
      lane_write[i] = lane_valid[i] && lane[i].write;
      if (lane_valid[i] && lane[i].write) begin
        seen = 1'b1;
      end
    end
    b1_seen = seen;

    // The last lane and the status lane are picked one-hot from the line register, where
    // they were found for each start position as the line loaded. The zero-length test is
    // made on the line's entries beside the lane select.
    for (int j = 0; j < 4; j++) begin
      entry_filled[j] = line_entry[j].filled;
    end
    b1_lanes_last = 3'd0;
    b1_status_valid = 1'b0;
    b1_rlast_valid = 1'b0;
    b1_rlast = b1_readable_last;
    b1_write_byte = b1_write_any && !b1_first;
    for (int i = 0; i < 4; i++) begin
      if (lane_valid[i]) begin
        b1_lanes_last = 3'(i);
      end
      if (lane_write[i] && entry_filled[lane_pos[i]]) begin
        b1_status_valid = 1'b1;
        b1_write_byte = 1'b1;
      end
      if (lane_read[i] && entry_filled[lane_pos[i]]) begin
        b1_rlast_valid = 1'b1;
        b1_rlast = lane_chain_pos[i][2:0];
      end
    end
    b1_last_pick = '0;
    b1_status_pick = '0;
    for (int p = 0; p < 4; p++) begin
      b1_last_pick = b1_last_pick | ({4{b1_head_pick[p]}} & line_last_pick[p]);
      b1_status_pick = b1_status_pick | ({4{b1_head_pick[p]}} & line_status_pick[p]);
    end
    b1_last_lane = '0;
    b1_status_lane = '0;
    for (int j = 0; j < 4; j++) begin
      b1_last_lane = b1_last_lane | ({$bits(entry_t){b1_last_pick[j]}} & line_entry[j]);
      b1_status_lane = b1_status_lane | ({$bits(entry_t){b1_status_pick[j]}} & line_entry[j]);
      b1_next_hit[j] = line_entry[j].next_line == next_line;
      b1_line_hit[j] = line_entry[j].next_line == line_number;
    end
    b1_end = !b1_last_lane.chain;
    b1_bad = (|lane_bad) || b1_loop || line_error || (b1_end && !b1_write_byte);
    b1_new_count = b1_count + {1'b0, b1_lanes_last} + 4'd1;
    if (b1_new_count > 4'(MAX_CHAIN)) begin
      b1_new_count = 4'(MAX_CHAIN);
    end

    // Lane i holds chain position count + i, which belongs in bank (count + i + walk) mod 4.
    for (int j = 0; j < BANKS; j++) begin
      logic [1:0] bank_pos;
      bank_need[j] = 1'b0;
      bank_pos = '0;
      for (int i = 0; i < 4; i++) begin
        logic lane_here;
        // The index is formed without a size cast, because 2'(j - i) stays signed, and Yosys
        // then reads a negative index as out of range where Verilator wraps it.
        lane_here = b1_rotate[(j + 4 - i) % 4];
        bank_need[j] = bank_need[j] | (lane_here && lane_valid[i] && b1_count + 4'(i) < 4'(MAX_CHAIN));
        bank_pos = bank_pos | ({2{lane_here}} & lane_pos[i]);
      end
      bank_data[j] = to_out(line_entry[bank_pos], line_len[bank_pos]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      b2_onehot <= last_pick;
      b2_walk <= b1_walk;
      b2_batch <= line_batch;
      b2_holder <= b1_walk == holder;
      b2_need <= bank_need;
      b2_bank_data <= bank_data;
      b2_count <= b1_new_count;
      b2_bad <= b1_bad;
      b2_done <= b1_bad || b1_end;
      b2_line <= b1_last_lane.next_line;
      b2_pos <= b1_last_lane.next_pos;
      // The line current in B2 is known from line_load and line_pop, so the match against
      // it is registered here and line_pop in B2 does not wait for a tag compare.
      if (line_load) begin
        b2_line_hit <= line_batch == next_batch && (b1_last_pick & b1_next_hit) != '0
                       && (!next_bypass || b1_walk == holder_new);
      end else begin
        b2_line_hit <= line_valid && !line_pop && (b1_last_pick & b1_line_hit) != '0
                       && (!line_bypass || b1_walk == holder_new);
      end
      b2_seen_write <= b1_seen;
      b2_lane_read <= lane_read;
      b2_lane_write <= lane_write;
      for (int i = 0; i < 4; i++) begin
        b2_lane_len[i] <= line_len[lane_pos[i]];
      end
      b2_read_total <= b1_first ? 26'd0 : b1_read_total;
      b2_write_total <= b1_first ? 26'd0 : b1_write_total;
      b2_status_valid <= b1_status_valid;
      b2_status_base <= b1_status_lane.addr;
      b2_status_len <= b1_status_lane.len;
      b2_readable_any <= b1_rlast_valid || (b1_readable_any && !b1_first);
      b2_readable_last <= b1_rlast;
      b2_write_any <= b1_write_byte;
    end
  end

  // DESCRIPTOR POOL
  // Stage B2 writes a walk's new descriptors into the pool, one entry in each bank that they
  // reach, and the stream reader frees each entry as it reads it. Each bank keeps
  // BANK_RESERVE entries that only the reserve holder may take. A chain of at most 8 needs
  // at most two entries in each bank, so the holder can always finish. A younger walk that
  // finds no room in a bank is refused: its record stays as it was, and it reads its line
  // again.
  logic [ENTRIES-1:0] pool_busy [BANKS];
  logic [BANKS-1:0] pool_pick_valid;
  logic [EB-1:0] pool_pick [BANKS];
  logic [ENTRIES-1:0] pool_pick_onehot [BANKS];
  logic [BANKS-1:0] pool_room;           // more free entries than the reserve
  logic [BANKS-1:0] pool_spare;          // room for two more captures
  logic [BANKS-1:0] pool_take;
  logic [BANKS-1:0] pool_read_early;     // entries that a stream beat without a request frees
  logic [BANKS-1:0] pool_read_go;        // entries that a requested first beat frees
  logic [EB:0] pool_free [BANKS];        // entries not busy
  logic [BANKS-1:0] pool_pick_valid_next;
  logic [BANKS-1:0] pool_room_freed;     // pool_room after this cycle if the bank frees an entry
  logic [BANKS-1:0] pool_room_kept;      // and if it does not
  logic [BANKS-1:0] take_gate [ENTRIES/8]; // pool_take for each group of eight entries

  assign b2_admit = b2_valid && (b2_holder ? (b2_need & ~pool_pick_valid) == '0
                                           : (b2_need & ~pool_room) == '0);
  assign pool_take = b2_admit ? b2_need : '0;
  assign pool_ample = pool_spare == '1;

  always_comb begin
    for (int i = 0; i < MAX_CHAIN; i++) begin
      b2_ref_value[i] = pool_pick[2'(i) + b2_walk[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    logic [EB+2:0] total;
    total = '0;
    for (int j = 0; j < BANKS; j++) begin
      total = total + (EB+3)'(pool_free[j]);
    end
    pool_lines <= (total > (EB+3)'(POOL_RESERVE)) ? 6'((total - (EB+3)'(POOL_RESERVE)) >> 2) : 6'd0;
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    logic [ENTRIES-1:0] open;
    logic [ENTRIES-1:0] candidate;
    logic [EB-1:0] candidate_index;
    logic freed;

    // The lowest open entry is found in groups of eight, so that no chain runs through all
    // the entries of the bank.
    always_comb begin
      logic lower;
      open = ~pool_busy[j] & ~pool_pick_onehot[j];
      lower = 1'b0;
      for (int g = 0; g < ENTRIES / 8; g++) begin
        logic seen;
        seen = lower;
        for (int i = 0; i < 8; i++) begin
          candidate[8*g + i] = open[8*g + i] && !seen;
          seen = seen || open[8*g + i];
        end
        lower = lower || open[8*g +: 8] != 8'd0;
      end
      // The index is put together from each group's own lowest open entry and the lowest
      // open group, so that it does not wait for the one-hot candidate.
      candidate_index = '0;
      lower = 1'b0;
      for (int g = 0; g < ENTRIES / 8; g++) begin
        logic [2:0] first;
        first = '0;
        for (int i = 7; i >= 0; i--) begin
          if (open[8*g + i]) begin
            first = 3'(i);
          end
        end
        if (!lower && open[8*g +: 8] != 8'd0) begin
          candidate_index = EB'(8 * g) | EB'(first);
        end
        lower = lower || open[8*g +: 8] != 8'd0;
      end
    end

    // A stream beat frees at most one entry in each bank, since neighbours in a chain lie in
    // different banks, so the free count steps by one either way. The count one up and one
    // down are kept in registers, the count and its room flags are formed for both
    // outcomes, and the late request only selects.
    logic [EB:0] free_up;
    logic [EB:0] free_down;
    logic [EB:0] free_if_freed;
    logic [EB:0] free_if_kept;
    logic [EB:0] up_if_freed;
    logic [EB:0] up_if_kept;
    logic [EB:0] down_if_freed;
    logic [EB:0] down_if_kept;
    logic room_if_freed;
    logic room_if_kept;
    logic spare_if_freed;
    logic spare_if_kept;
    logic [ENTRIES-1:0] taken;

    assign freed = pool_read_early[j] || (go && pool_read_go[j]);
    assign taken = pool_pick_onehot[j] & {ENTRIES{pool_take[j]}};

    always_comb begin
      logic above_reserve;
      logic at_reserve;
      logic above_spare;
      logic above_two_spare;
      above_reserve = pool_free[j] > (EB+1)'(BANK_RESERVE);
      at_reserve = pool_free[j] >= (EB+1)'(BANK_RESERVE);
      above_spare = pool_free[j] > (EB+1)'(BANK_RESERVE + 1);
      above_two_spare = pool_free[j] > (EB+1)'(BANK_RESERVE + 2);
      free_if_freed = pool_take[j] ? pool_free[j] : free_up;
      free_if_kept = pool_take[j] ? free_down : pool_free[j];
      up_if_freed = pool_take[j] ? free_up : plus_one(free_up);
      up_if_kept = pool_take[j] ? pool_free[j] : free_up;
      down_if_freed = pool_take[j] ? free_down : pool_free[j];
      down_if_kept = pool_take[j] ? minus_one(free_down) : free_down;
      room_if_freed = pool_take[j] ? above_reserve : at_reserve;
      room_if_kept = pool_take[j] ? above_spare : above_reserve;
      spare_if_freed = pool_take[j] ? above_spare : above_reserve;
      spare_if_kept = pool_take[j] ? above_two_spare : above_spare;
    end

    assign pool_pick_valid_next[j] = (!pool_pick_valid[j] || pool_take[j]) ? open != '0 : pool_pick_valid[j];
    assign pool_room_freed[j] = room_if_freed;
    assign pool_room_kept[j] = room_if_kept;

    always_ff @(posedge clk) begin
      if (rst) begin
        pool_busy[j] <= '0;
        pool_pick_valid[j] <= 1'b0;
        pool_pick_onehot[j] <= '0;
        pool_free[j] <= (EB+1)'(ENTRIES);
        free_up <= (EB+1)'(ENTRIES + 1);
        free_down <= (EB+1)'(ENTRIES - 1);
        pool_room[j] <= 1'b1;
        pool_spare[j] <= 1'b1;
      end else begin
        pool_busy[j] <= freed ? (pool_busy[j] & ~sm_lane_pick[j]) | taken : pool_busy[j] | taken;
        if (!pool_pick_valid[j] || pool_take[j]) begin
          pool_pick_valid[j] <= open != '0;
          pool_pick_onehot[j] <= candidate;
        end
        pool_free[j] <= ({(EB+1){freed}} & free_if_freed) | ({(EB+1){!freed}} & free_if_kept);
        free_up <= ({(EB+1){freed}} & up_if_freed) | ({(EB+1){!freed}} & up_if_kept);
        free_down <= ({(EB+1){freed}} & down_if_freed) | ({(EB+1){!freed}} & down_if_kept);
        pool_room[j] <= freed ? room_if_freed : room_if_kept;
        pool_spare[j] <= freed ? spare_if_freed : spare_if_kept;
      end
    end

    always_ff @(posedge clk) begin
      if (!pool_pick_valid[j] || pool_take[j]) begin
        pool_pick[j] <= candidate_index;
      end
    end

    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      logic gclk;

      vce_clock_gate u_gate (
        .clk     (clk),
        .enable  (take_gate[k / 8][j] && pool_pick_onehot[j][k]),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      out_t value;

      always_ff @(posedge gclk) begin
        value <= b2_bank_data[j];
      end

      assign pool[j][k] = value;
    end
  end

  // STAGE B2: TOTALS IN CARRY-SAVE FORM AND NEXT STATE
  // The total and the four lane lengths are reduced to two words by three rows of full
  // adders. The status address base + len - 1 is one full-adder row with an all-ones word.
  logic b2_pend_range;
  logic b2_pend_queued;
  logic b2_arriving;
  logic [2:0] b2_state;
  logic [63:0] b2_read_pair [2];
  logic [63:0] b2_write_pair [2];
  logic [63:0] b2_status_pair [2];

  function automatic void reduce_total(input logic [25:0] total, input logic [25:0] len [4],
                                       input logic [3:0] mask, output logic [63:0] pair [2]);
    logic [28:0] sum;
    logic [28:0] carry;
    logic [28:0] next;
    sum = {3'd0, total};
    carry = {3'd0, {26{mask[0]}} & len[0]};
    for (int i = 1; i < 4; i++) begin
      logic [28:0] third;
      third = {3'd0, {26{mask[i]}} & len[i]};
      next = sum ^ carry ^ third;
      carry = ((sum & carry) | (sum & third) | (carry & third)) << 1;
      sum = next;
    end
    pair[0] = {35'd0, sum};
    pair[1] = {35'd0, carry};
  endfunction

  always_comb begin
    reduce_total(b2_read_total, b2_lane_len, b2_lane_read, b2_read_pair);
    reduce_total(b2_write_total, b2_lane_len, b2_lane_write, b2_write_pair);
    b2_status_pair[0] = ~(b2_status_base ^ {32'd0, b2_status_len});
    b2_status_pair[1] = {b2_status_base[62:0] | {31'd0, b2_status_len}, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_admit;
    end
  end

  always_ff @(posedge clk) begin
    if (b2_valid) begin
      b3_onehot <= b2_onehot;
      b3_unfed <= !b2_done && !(b2_arriving || b2_pend_range || b2_pend_queued || b2_line_hit);
      b3_read_split <= split_add(b2_read_pair[0], b2_read_pair[1]);
      b3_write_split <= split_add(b2_write_pair[0], b2_write_pair[1]);
      b3_status_valid <= b2_status_valid;
      b3_status_split <= split_add(b2_status_pair[0], b2_status_pair[1]);
    end
  end

  // STAGE B3: TOTALS AND STATUS ADDRESS
  // The totals and the status address are written a cycle after the walk's state. A walk is
  // picked again at the earliest three cycles after its last pick, so it reads them written.
  logic [63:0] b3_read_sum;
  logic [63:0] b3_write_sum;
  logic [63:0] b3_status_addr;

  assign b3_read_sum = carry_select(b3_read_split, 1'b0);
  assign b3_write_sum = carry_select(b3_write_split, 1'b0);
  assign b3_status_addr = carry_select(b3_status_split, 1'b0);

  // The next line is still to come if it is ahead in the batch's range or waits in a slot,
  // and it is there if it is the current line, to whose match vector B2 forwards the walk.
  // Before its lines reach the table's last line, a range that goes on from line 0 is
  // still to bring the lines from bs_arrive up and those up to bs_end.
  always_comb begin
    logic from_arrive;
    logic to_end;
    from_arrive = b2_line >= bs_arrive[b2_batch];
    to_end = b2_line <= bs_end[b2_batch];
    b2_pend_range = bs_range[b2_batch] && (bs_arrive_wrap[b2_batch] ? from_arrive || to_end
                                                                    : from_arrive && to_end);
  end
  always_comb begin
    b2_pend_queued = 1'b0;
    for (int s = 0; s < LINES; s++) begin
      if (slot_state[s] == S_QUEUED && slot_batch[s] == b2_batch && slot_line[s] == b2_line) begin
        b2_pend_queued = 1'b1;
      end
    end
  end
  assign b2_arriving = d_beat && d_batch == b2_batch && d_line == b2_line;

  // A walk that continues is written back as waiting, and is turned to W_NEED a cycle later
  // if its next line was not coming, so that the tag compares end in one flop and not in
  // the state of every walk.
  assign b2_state = b2_done ? W_DONE : W_WAIT;

  // SLOT STATE
  // A slot is free again once its line has been loaded into the engine's line register.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < LINES; s++) begin
        slot_state[s] <= S_FREE;
      end
      bypass_busy <= 1'b0;
    end else begin
      for (int s = 0; s < LINES; s++) begin
        if (line_load && next_pick[s]) begin
          slot_state[s] <= S_FREE;
        end
        if (slot_refill && slot_candidate_valid && slot_candidate == SB'(s)) begin
          slot_state[s] <= S_PICKED;
        end
        if (d_store && slot_pick == SB'(s)) begin
          slot_state[s] <= S_QUEUED;
        end
      end
      if (d_bypass) begin
        bypass_busy <= 1'b1;
      end else if (line_load && next_bypass) begin
        bypass_busy <= 1'b0;
      end
    end
  end

  // RESERVE HOLDER
  // The holder is a walk that is next in its batch to issue a header and still follows its
  // chain, so it never waits for a younger walk.
  // The open walks with the oldest batch, then the eligible walks, then the candidate are
  // registered, so a new holder may already have left its chain. It is then replaced three
  // cycles later.
  logic [WALKS-1:0] holder_open_walk;
  logic [WALKS-1:0] holder_open_seen;
  logic [BATCHES-1:0] holder_oldest_seen;
  logic [WALKS-1:0] holder_eligible;
  logic [WALKS-1:0] holder_seen;
  logic [GROUPS-1:0] holder_seen_groups;
  logic [BATCHES-1:0] holder_batches;    // batches whose next walk still follows its chain
  logic [BATCHES-1:0] holder_oldest;
  logic holder_candidate_valid;
  logic [WB-1:0] holder_candidate;
  logic [WALKS-1:0] holder_candidate_onehot;
  logic holder_following;
  logic [2:0] holder_state;              // read through holder_pick

  always_comb begin
    holder_batches = '0;
    for (int w = 0; w < WALKS; w++) begin
      holder_open_walk[w] = w_is_head[w]
                            && (w_state[w] == W_WAIT || w_state[w] == W_NEED || w_state[w] == W_ENGINE);
      if (holder_open_walk[w]) begin
        holder_batches[w_batch[w]] = 1'b1;
      end
    end
    for (int b = 0; b < BATCHES; b++) begin
      holder_oldest[b] = holder_batches[b] && (holder_batches & bs_before[b]) == '0;
    end
    for (int w = 0; w < WALKS; w++) begin
      holder_eligible[w] = holder_open_seen[w] && holder_oldest_seen[w_batch[w]];
    end
  end

  always_ff @(posedge clk) begin
    holder_open_seen <= holder_open_walk;
    holder_oldest_seen <= holder_oldest;
    holder_seen <= holder_eligible;
    holder_seen_groups <= walk_groups(holder_eligible);
    holder_candidate_valid <= holder_seen_groups != '0;
    holder_candidate <= walk_index(first_walk(holder_seen, holder_seen_groups));
    holder_candidate_onehot <= first_walk(holder_seen, holder_seen_groups);
  end

  // The holder's state is read through the one-hot holder_pick, since a binary read on
  // holder reaches every walk's state through a wide tree on six bits.
  always_comb begin
    holder_state = '0;
    for (int w = 0; w < WALKS; w++) begin
      holder_state = holder_state | ({3{holder_pick[w]}} & w_state[w]);
    end
  end

  assign holder_following = holder_state == W_WAIT || holder_state == W_NEED || holder_state == W_ENGINE;

  always_ff @(posedge clk) begin
    if (rst) begin
      holder_valid <= 1'b0;
      holder <= '0;
      holder_onehot <= '0;
      holder_pick <= WALKS'(1);
    end else if (!holder_valid || !holder_following) begin
      holder_valid <= holder_candidate_valid;
      holder <= holder_candidate;
      holder_onehot <= holder_candidate_valid ? holder_candidate_onehot : '0;
      for (int w = 0; w < WALKS; w++) begin
        holder_pick[w] <= holder_candidate == WB'(w);
      end
    end
  end

  // A holder whose range line is not issued yet reads it alone, because the range may wait
  // for credits that only the holder's progress can return.
  logic holder_blocked;
  logic [WALKS-1:0] holder_stuck;        // registered holder_blocked, for the walk's state
  logic holder_fetched;                  // the holder's line was read for it alone
  logic f0_valid;
  logic [WALKS-1:0] f0_onehot;
  logic f0_advance;
  logic f0_move;
  logic [WALKS-1:0] fetch_move;

  always_ff @(posedge clk) begin
    holder_stuck <= holder_onehot & {WALKS{holder_blocked && !rst}};
  end

  // holder_batch and holder_line lag the record by a cycle. They are the holder's own
  // unless the holder changed or its record was written at the last edge. The range check
  // on them is registered again, so it needs two such cycles.
  logic holder_steady;
  logic holder_settled;
  logic holder_range_wait;               // the holder's line is ahead of its range issue

  always_ff @(posedge clk) begin
    holder_steady <= !rst && holder_valid && holder_following && (walk_write & holder_onehot) == '0;
    holder_settled <= holder_steady;
    holder_range_wait <= bs_issue[holder_batch]
                         && (bs_wrap[holder_batch] ? holder_line >= bs_next[holder_batch]
                                                     || holder_line <= bs_end[holder_batch]
                                                   : holder_line >= bs_next[holder_batch]
                                                     && (!bs_turned[holder_batch]
                                                         || holder_line <= bs_end[holder_batch]));
  end

  assign holder_blocked = holder_open && !holder_fetched && holder_steady && holder_settled
                          && holder_range_wait && bs_issue[holder_batch];

  always_ff @(posedge clk) begin
    if (rst) begin
      holder_fetched <= 1'b0;
    end else if (f0_move && (f0_onehot & holder_onehot) != '0) begin
      holder_fetched <= 1'b1;
    end else if (!holder_open || arrive_holder_line != holder_line) begin
      holder_fetched <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    holder_batch <= arrive_holder_batch;
    holder_line <= arrive_holder_line;
    holder_open <= holder_following && holder_state != W_ENGINE;
  end

  assign holder_new = (!holder_valid || !holder_following) ? holder_candidate : holder;

  // OWN LINE READS
  // A walk whose line is not coming reads it alone. With fewer than two free slots only the
  // holder may read, since a younger walk's line would be dropped. The walks that may read
  // are registered, those of the oldest batch among them are registered without the walk
  // in f0 and the one that f0 takes, and f0 takes the lowest of these. The pick is dropped
  // if the walk has meanwhile gone to the engine.
  logic [WALKS-1:0] need_state;
  logic [WALKS-1:0] need;
  logic [WALKS-1:0] need_eligible;
  logic [WALKS-1:0] need_holder;
  logic [BATCHES-1:0] need_batches;
  logic [BATCHES-1:0] need_oldest;
  logic [WALKS-1:0] fetch_choice;
  logic [WALKS-1:0] fetch_seen;
  logic [GROUPS-1:0] fetch_seen_groups;
  logic [WALKS-1:0] f0_next;
  logic f0_load;
  logic [WALKS-1:0] fetch_free_walks;    // not in f0 and not taken by it
  logic f1_valid;
  logic [BB-1:0] f1_batch;
  logic [WB-1:0] f1_walk;
  logic [13:0] f1_line;
  logic [57:0] f1_table_line;
  logic f1_settled;                      // the address sums are registered
  split_t f1_split;
  logic f1_issue;
  descuser_t f1_user;

  logic [WALKS-1:0] need_seen;
  logic [WALKS-1:0] need_holder_seen;
  logic need_holder_any;
  logic [BATCHES-1:0] need_batches_seen;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      need_state[w] = w_state[w] == W_NEED;
      need[w] = need_state[w] && !last_pick[w] && !(f0_valid && f0_onehot[w])
                && (slot_credit >= 8'sd2 || holder_onehot[w]);
    end
    need_batches = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (need[w]) begin
        need_batches[w_batch[w]] = 1'b1;
      end
    end
  end

  // The batches of the walks are gathered before the walks are registered, so that the
  // registered walks only look up their own batch.
  always_ff @(posedge clk) begin
    need_seen <= need;
    need_holder_seen <= need & holder_onehot;
    need_holder_any <= (need & holder_onehot) != '0;
    need_batches_seen <= need_batches;
  end

  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      need_oldest[b] = need_batches_seen[b] && (need_batches_seen & bs_before[b]) == '0;
    end
  end

  // A holder that f0 holds or takes leaves the choice empty for the cycle.
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      need_eligible[w] = need_seen[w] && need_oldest[w_batch[w]];
    end
    for (int w = 0; w < WALKS; w++) begin
      fetch_free_walks[w] = !(f0_valid && f0_onehot[w]) && !(f0_load && f0_next[w]);
    end
    need_holder = need_holder_seen & fetch_free_walks;
    fetch_choice = need_holder_any ? need_holder : need_eligible & fetch_free_walks;
  end

  assign f0_next = first_walk(fetch_seen, fetch_seen_groups);
  assign f0_load = (!f0_valid || f0_advance) && fetch_seen_groups != '0;

  assign f0_advance = f0_valid && (!f1_valid || f1_issue);
  assign f0_move = f0_advance && (f0_onehot & need_state) != '0;
  assign fetch_move = f0_onehot & need_state & {WALKS{f0_advance}};
  assign f1_issue = f1_valid && f1_settled && fetch_free;

  // A walk that moves on from f0 is marked until the line of that read arrives. A read is
  // never lost, so every mark is cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_reading <= '0;
    end else begin
      w_reading <= fetch_move | (w_reading & ~own_arrive);
    end
  end

  always_ff @(posedge clk) begin
    fetch_seen <= fetch_choice;
    fetch_seen_groups <= walk_groups(fetch_choice);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f0_valid <= 1'b0;
      f0_onehot <= '0;
    end else if (!f0_valid || f0_advance) begin
      f0_valid <= fetch_seen_groups != '0;
      f0_onehot <= f0_next;
    end
  end

  always_comb begin
    f1_user = '0;
    f1_user.walk = f1_walk;
    f1_user.line = f1_line;
    f1_user.batch = f1_batch;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      fetch_req_valid <= 1'b0;
    end else begin
      if (grant_fetch) begin
        fetch_req_valid <= 1'b0;
      end
      if (f1_issue) begin
        fetch_req_valid <= 1'b1;
      end
      if (f0_move) begin
        f1_valid <= 1'b1;
      end else if (f1_issue) begin
        f1_valid <= 1'b0;
      end
    end
  end

  logic [BB-1:0] f0_batch;
  logic [13:0] f0_line;

  always_comb begin
    f0_batch = '0;
    f0_line = '0;
    for (int w = 0; w < WALKS; w++) begin
      f0_batch = f0_batch | ({BB{f0_onehot[w]}} & w_batch[w]);
      f0_line = f0_line | ({14{f0_onehot[w]}} & w_line[w]);
    end
  end

  always_ff @(posedge clk) begin
    f1_settled <= f1_valid && !f0_move;
    f1_split <= split_add({6'd0, f1_table_line}, {50'd0, f1_line});
    if (f0_move) begin
      f1_batch <= f0_batch;
      f1_walk <= walk_index(f0_onehot);
      f1_line <= f0_line;
      f1_table_line <= bs_desc[f0_batch][63:6];
    end
    if (f1_issue) begin
      fetch_req.id <= bs_queue[f1_batch];
      fetch_req.addr <= {carry_select(f1_split, 1'b0)[57:0], 6'd0};
      fetch_req.len <= 8'd0;
      fetch_req.kind <= RD_DESC;
      fetch_req.user <= f1_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_inflight <= '0;
    end else begin
      lines_inflight <= rq_issue ? lines_inflight + 7'(rq_n) + 7'(f1_issue) - 7'(d_beat)
                                 : lines_inflight + 7'(f1_issue) - 7'(d_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overbook <= 5'(OVERBOOK);
      overbook_quiet <= '0;
    end else if (d_drop) begin
      overbook <= (overbook == 5'd0) ? 5'd0 : overbook - 5'd1;
      overbook_quiet <= '0;
    end else begin
      overbook_quiet <= overbook_quiet + 5'd1;
      if (overbook_quiet == 5'd31 && overbook != 5'(OVERBOOK)) begin
        overbook <= overbook + 5'd1;
      end
    end
  end

  // HEADER READ ISSUE
  // The next walk to issue is picked one-hot into hp, and its record is read into h1 a
  // cycle later, so that the request is built from registers.
  logic h1_valid;
  logic [WB-1:0] h1_walk;
  logic [WALKS-1:0] h1_onehot;
  logic hp_valid;
  logic [WALKS-1:0] hp_onehot;
  logic h0_take;
  localparam int CW = $clog2(REQ_FIFO + 1);
  logic [CW-1:0] credits;
  logic multi_busy;                      // a multi-piece header uses the second window
  logic multi_active;                    // its pieces are still being issued
  logic claim;                           // stream reader claimed for a multi-piece header
  logic h1_bad;
  logic h1_single;
  logic h1_empty;
  logic h1_multi;
  logic [63:0] h1_addr;
  logic [BB-1:0] h1_batch;
  logic [5:0] h1_queue;
  logic h1_ready;
  logic h1_commit;
  logic sm_busy;
  logic sm_loading;
  hdruser_t h1_user;
  logic [57:0] h1_base_line;             // avail ring for a dummy beat, else the table
  logic [15:0] h1_head_place;
  logic h1_succ_valid;
  logic [WB-1:0] h1_succ;
  logic [15:0] h1_head;
  logic [1:0] h1_settled;                // the head place, then the head line sum, are registered
  split_t h1_split;

  logic [WALKS-1:0] hp_eligible;
  logic [WALKS-1:0] hp_seen;
  logic [GROUPS-1:0] hp_seen_groups;
  logic [WALKS-1:0] hp_next;
  logic hp_load;
  logic [BATCHES-1:0] hp_desc_pick;      // batch of the walk in hp, one-hot, when its record is good
  logic [BATCHES-1:0] hp_avail_pick;     // and when it is bad

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      hp_eligible[w] = w_is_head[w] && w_state[w] == W_DONE && !(hp_valid && hp_onehot[w])
                       && !(h1_valid && h1_onehot[w]) && !(hp_load && hp_next[w]);
    end
  end

  // The walks ready to issue are registered every cycle, without those in hp and h1 and the
  // one that hp takes, and hp takes the lowest of them.
  assign h0_take = hp_valid && !h1_valid && !multi_active;
  assign hp_next = first_walk(hp_seen, hp_seen_groups);
  assign hp_load = (!hp_valid || h0_take) && hp_seen_groups != '0;

  always_ff @(posedge clk) begin
    hp_seen <= hp_eligible;
    hp_seen_groups <= walk_groups(hp_eligible);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hp_valid <= 1'b0;
      hp_onehot <= '0;
    end else if (!hp_valid || h0_take) begin
      hp_valid <= hp_seen_groups != '0;
      hp_onehot <= hp_next;
    end
  end

  // The base line's batch select is decoded as the walk enters hp, since the batch and the
  // bad flag of a walk that waits to issue no longer change.
  always_ff @(posedge clk) begin
    if (!hp_valid || h0_take) begin
      logic [BB-1:0] batch;
      logic bad;
      batch = '0;
      bad = 1'b0;
      for (int w = 0; w < WALKS; w++) begin
        batch = batch | ({BB{hp_next[w]}} & w_batch[w]);
        bad = bad | (hp_next[w] & w_bad[w]);
      end
      for (int b = 0; b < BATCHES; b++) begin
        hp_desc_pick[b] <= batch == BB'(b) && !bad;
        hp_avail_pick[b] <= batch == BB'(b) && bad;
      end
    end
  end

  // Record of the picked walk
  logic hp_bad;
  logic hp_one_piece;
  logic hp_readable_any;
  logic [63:0] hp_addr;
  logic [BB-1:0] hp_batch;
  logic [5:0] hp_queue;
  logic [15:0] hp_head;

  always_comb begin
    hp_bad = 1'b0;
    hp_one_piece = 1'b0;
    hp_readable_any = 1'b0;
    hp_addr = '0;
    hp_batch = '0;
    hp_queue = '0;
    hp_head = '0;
    for (int w = 0; w < WALKS; w++) begin
      hp_bad = hp_bad | (hp_onehot[w] & w_bad[w]);
      hp_one_piece = hp_one_piece | (hp_onehot[w] & w_one_piece[w]);
      hp_readable_any = hp_readable_any | (hp_onehot[w] & w_readable_any[w]);
      hp_addr = hp_addr | ({64{hp_onehot[w]}} & w_header_addr[w]);
      hp_batch = hp_batch | ({BB{hp_onehot[w]}} & w_batch[w]);
      hp_queue = hp_queue | ({6{hp_onehot[w]}} & w_queue[w]);
      hp_head = hp_head | ({16{hp_onehot[w]}} & w_head[w]);
    end
  end

  // An empty readable stream reads its head descriptor's line, which is known to be good.
  always_ff @(posedge clk) begin
    if (h0_take) begin
      h1_walk <= walk_index(hp_onehot);
      h1_onehot <= hp_onehot;
      h1_bad <= hp_bad;
      h1_single <= !hp_bad && hp_one_piece;
      h1_empty <= !hp_bad && !hp_one_piece && !hp_readable_any;
      h1_multi <= !hp_bad && !hp_one_piece && hp_readable_any;
      h1_addr <= hp_addr;
      h1_batch <= hp_batch;
      h1_queue <= hp_queue;
      h1_head <= hp_head;
    end
  end

  always_ff @(posedge clk) begin
    if (h0_take) begin
      logic [57:0] line;
      line = '0;
      for (int b = 0; b < BATCHES; b++) begin
        line = line | ({58{hp_desc_pick[b]}} & bs_desc[b][63:6]) | ({58{hp_avail_pick[b]}} & bs_avail[b][63:6]);
      end
      h1_base_line <= line;
    end
  end

  always_ff @(posedge clk) begin
    h1_settled <= h0_take ? 2'b00 : {h1_settled[0], h1_valid};
    h1_head_place <= {1'b0, h1_head[14:0]} + {14'd0, bs_desc[h1_batch][5:4]};
    h1_split <= split_add({6'd0, h1_base_line}, {50'd0, h1_head_place[15:2]});
  end

  always_comb begin
    h1_succ_valid = 1'b0;
    h1_succ = '0;
    for (int w = 0; w < WALKS; w++) begin
      h1_succ_valid = h1_succ_valid | (h1_onehot[w] & w_succ_valid[w]);
      h1_succ = h1_succ | ({WB{h1_onehot[w]}} & w_succ[w]);
    end
  end

  assign h1_ready = credits != '0 && header_free && (!h1_empty || h1_settled[1]) && ((!h1_empty && !h1_multi) || !multi_busy)
                    && (!h1_multi || (claim && !sm_busy));
  assign h1_commit = h1_valid && h1_ready;

  always_comb begin
    h1_user = '0;
    h1_user.walk = h1_walk;
    h1_user.last_piece = 1'b1;
    h1_user.dummy = h1_bad;
    h1_user.multi = h1_empty;
    if (h1_single) begin
      h1_user.offset = h1_addr[5:0];
      h1_user.length = 7'd72;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid <= 1'b0;
      credits <= CW'(REQ_FIFO);
      claim <= 1'b0;
    end else begin
      if (h0_take) begin
        h1_valid <= 1'b1;
      end else if (h1_commit) begin
        h1_valid <= 1'b0;
      end
      credits <= credits - CW'(h1_commit) + CW'(credit_return);
      // The reader is claimed only while a header credit is free. A claimed reader holds back
      // the dispatcher's streams, and only a dispatch returns a credit.
      claim <= h1_valid && h1_multi && !h1_commit && !multi_busy && credits != '0;
    end
  end


  // Multi-piece header requests come from the stream reader below. A header read that
  // finds the port register free and no other request waiting is written into the port
  // register at once, a cycle earlier than through its own register.
  logic piece_valid;
  rdreq_t piece_req;

  always_comb begin
    h1_req.id = h1_queue;
    h1_req.kind = RD_HEADER;
    h1_req.user = h1_user;
    if (h1_single) begin
      h1_req.addr = {h1_addr[63:6], 6'd0};
      h1_req.len = 8'(({1'b0, h1_addr[5:0]} + 7'd71) >> 6);
    end else if (h1_bad) begin
      h1_req.addr = {h1_base_line, 6'd0};
      h1_req.len = 8'd0;
    end else begin
      h1_req.addr = {carry_select(h1_split, 1'b0)[57:0], 6'd0};
      h1_req.len = 8'd0;
    end
  end

  assign header_direct = h1_commit && !h1_multi && !piece_valid && rdreq_take && !header_req_valid
                         && !fetch_req_valid && !range_req_valid && !ring_req_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_req_valid <= 1'b0;
    end else begin
      if (grant_header) begin
        header_req_valid <= 1'b0;
      end
      if ((h1_commit && !h1_multi && !header_direct) || piece_valid) begin
        header_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      header_req <= piece_req;
    end else if (h1_commit && !h1_multi) begin
      header_req <= h1_req;
    end
  end

  // STREAM READER
  // It streams a walk's descriptors to the dispatcher, two per beat when they share a line,
  // or walks a header's readable descriptors one per step and turns them into piece reads.
  logic sm_header;
  logic sm_first;
  logic [3:0] sm_pos;                    // descriptors passed
  logic [3:0] sm_left;                   // descriptors still to stream
  ref_t sm_refs [MAX_CHAIN];             // from the current descriptor on
  ref_t sm_refs_next [MAX_CHAIN];
  logic [1:0] sm_bank;                   // bank of the current descriptor
  logic [1:0] sm_bank_next;
  logic [WALKS-1:0] sm_onehot;
  walk_t sm_info;                        // read from the record through sm_onehot
  logic [2:0] sm_readable_last;
  logic sm_pair;
  logic [3:0] sm_step;
  logic sm_last;
  logic sm_advance;
  logic dsc_accept;
  logic [WB-1:0] load_walk;
  logic [WALKS-1:0] load_onehot;
  out_t read_line [4];
  out_t read_a;
  out_t read_b;

  // STREAM ORDER
  // The dispatcher asks for streams in the order in which the headers end at the read port,
  // so the walker keeps that order with the walk it expects next registered one-hot. A
  // request for that walk loads the reader at once when it is free. Any other request, or
  // one that finds the reader busy, waits in the request register.
  localparam int ORDER_DEPTH = 32;
  localparam int OB = $clog2(ORDER_DEPTH);
  hdruser_t order_user;
  logic [WB-1:0] order [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] order_long;    // the walk has three descriptors or more
  ref_t order_refs [ORDER_DEPTH][2];     // the walk's first two references
  logic push_long;
  logic [OB-1:0] order_write;
  logic [OB-1:0] order_read;
  logic [OB:0] order_count;
  logic order_push;
  logic order_pop;
  logic expect_valid;
  logic [WB-1:0] expect_walk;
  logic [WB-1:0] expect_next;
  logic [WALKS-1:0] expect_onehot;
  logic expect_long;
  logic expect_long_next;
  logic direct;
  logic primed;                          // the expected walk is loaded and waits for its request
  logic prime_load;
  logic stream_beat;

  assign order_user = rbeat.user;
  assign order_push = rbeat_valid && rbeat.kind == RD_HEADER && rbeat.last && order_user.last_piece;
  assign order_pop = dsc_accept && order_count != '0;
  // The late pop is the last select of the next expected walk. The selects are written
  // as AND-OR terms, since synthesis would otherwise share one read of the order queue
  // between the pop and its absence, with the pop on its address.
  logic expect_push;                     // the next expected walk is the one pushed now
  logic expect_after;                    // it is the one after the queue head
  logic expect_head;                     // it is the queue head
  logic [WB-1:0] order_head;
  logic [WB-1:0] order_after;

  assign order_head = order[order_read];
  assign order_after = order[order_read + OB'(1)];
  assign expect_push = (order_pop && order_count == (OB+1)'(1)) || (!order_pop && order_count == '0);
  assign expect_after = order_pop && order_count != (OB+1)'(1);
  assign expect_head = !order_pop && order_count != '0;
  assign expect_next = ({WB{expect_push}} & order_user.walk) | ({WB{expect_after}} & order_after)
                       | ({WB{expect_head}} & order_head);
  assign expect_long_next = (expect_push && push_long) || (expect_after && order_long[order_read + OB'(1)])
                            || (expect_head && order_long[order_read]);

  always_comb begin
    push_long = 1'b0;
    for (int w = 0; w < WALKS; w++) begin
      push_long = push_long | (order_user.walk == WB'(w) && w_count[w] >= 4'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= order_user.walk;
      order_long[order_write] <= push_long;
      for (int i = 0; i < 2; i++) begin
        order_refs[order_write][i] <= w_refs[order_user.walk][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      expect_valid <= 1'b0;
    end else begin
      order_write <= order_write + OB'(order_push);
      order_read <= order_read + OB'(order_pop);
      order_count <= order_count + (OB+1)'(order_push) - (OB+1)'(order_pop);
      expect_valid <= order_push || (order_count != '0 && !(order_count == (OB+1)'(1) && order_pop));
    end
  end

  // The one-hot forms of the three candidates are decoded ahead of the late pop.
  (* keep *) always_ff @(posedge clk) begin
    expect_walk <= expect_next;
    expect_long <= expect_long_next;
    for (int w = 0; w < WALKS; w++) begin
      logic push_hit;
      logic head_hit;
      logic after_hit;
      push_hit = order_user.walk == WB'(w);
      head_hit = order_head == WB'(w);
      after_hit = order_after == WB'(w);
      expect_onehot[w] <= (expect_push && push_hit) || (expect_after && after_hit) || (expect_head && head_hit);
    end
  end

  // STREAM REQUEST REGISTER
  // The dispatcher's walk number is registered one-hot before the record is read, and a
  // request waits there while the reader finishes the previous walk. An idle reader loads
  // the expected walk ahead of its request, and the request then starts the stream in its
  // own cycle. Only a walk of three descriptors or more is loaded so, so that its first
  // beat is never its last and the request does not reach the walk's release.
  logic take_valid;
  logic [WB-1:0] take_walk;
  logic [WALKS-1:0] take_onehot;
  logic take_move;
  logic stream_load;
  logic reader_free;
  logic direct_ready;
  logic go_ready;
  logic load_early;                      // a load without a request
  logic [WALKS-1:0] ask_onehot;

  // The dispatcher's request comes late in the cycle, so direct and go are formed from it
  // and from flags of registers alone, and they are the last select wherever they act.
  assign reader_free = !sm_busy || sm_end;
  assign take_move = take_valid && reader_free && !claim;
  assign dsc_req_ready = !take_valid || take_move;
  assign dsc_accept = dsc_req_valid && dsc_req_ready;
  assign direct_ready = reader_free && !take_valid && !claim && !primed && expect_valid;
  assign go_ready = primed && !take_valid && !claim;
  assign direct = dsc_req_valid && direct_ready && dsc_req_walk == expect_walk;
  assign go = dsc_req_valid && go_ready && dsc_req_walk == sm_walk;
  assign prime_load = direct_ready && expect_long;
  assign load_early = take_move || (h1_commit && h1_multi) || prime_load;
  assign beat_early = sm_busy && !sm_header;
  assign stream_load = take_move || direct;
  assign stream_beat = beat_early || go;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      ask_onehot[w] = dsc_req_walk == WB'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else if (dsc_accept && !direct && !go) begin
      take_valid <= 1'b1;
    end else if (take_move) begin
      take_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dsc_accept) begin
      take_walk <= dsc_req_walk;
      take_onehot <= ask_onehot;
    end
  end

  // Every beat but the last carries two descriptors, because the dispatcher counts a
  // stream in pairs. Neighbours in a chain lie in different banks, so a pair is read at once.
  assign sm_pair = sm_left > 4'd1;
  assign sm_step = sm_pair ? 4'd2 : 4'd1;
  assign sm_last = sm_left <= 4'd2;
  assign sm_end = sm_busy && !sm_header && sm_last;
  assign sm_loading = load_early || direct;

  // LOAD SOURCES
  // A multi-piece header claims the reader a cycle ahead, and no request moves to the
  // reader while it is claimed, so the claim alone selects the walk to load. A waiting
  // request goes before the expected walk.
  logic [WB-1:0] stream_walk;
  logic [WALKS-1:0] stream_onehot;
  logic [3:0] stream_count;
  logic [2:0] stream_readable_last;
  ref_t stream_refs [MAX_CHAIN];
  logic [3:0] h1_count;
  logic [2:0] h1_readable_last;
  ref_t h1_refs [MAX_CHAIN];
  ref_t take_refs [2];                   // first two references of the waiting request
  ref_t expect_refs [2];                 // and of the expected walk, registered
  logic [3:0] load_count;
  logic [2:0] load_readable_last;
  ref_t load_refs [MAX_CHAIN];

  assign stream_walk = take_valid ? take_walk : expect_walk;
  assign stream_onehot = take_valid ? take_onehot : expect_onehot;
  assign load_walk = claim ? h1_walk : stream_walk;
  assign load_onehot = claim ? h1_onehot : stream_onehot;

  always_comb begin
    stream_count = '0;
    stream_readable_last = '0;
    h1_count = '0;
    h1_readable_last = '0;
    for (int i = 0; i < MAX_CHAIN; i++) begin
      stream_refs[i] = '0;
      h1_refs[i] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      take_refs[i] = '0;
    end
    for (int w = 0; w < WALKS; w++) begin
      for (int i = 0; i < 2; i++) begin
        take_refs[i] = take_refs[i] | ({$bits(ref_t){take_onehot[w]}} & w_refs[w][i]);
      end
      stream_count = stream_count | ({4{stream_onehot[w]}} & w_count[w]);
      stream_readable_last = stream_readable_last | ({3{stream_onehot[w]}} & w_readable_last[w]);
      h1_count = h1_count | ({4{h1_onehot[w]}} & w_count[w]);
      h1_readable_last = h1_readable_last | ({3{h1_onehot[w]}} & w_readable_last[w]);
      for (int i = 0; i < MAX_CHAIN; i++) begin
        stream_refs[i] = stream_refs[i] | ({$bits(ref_t){stream_onehot[w]}} & w_refs[w][i]);
        h1_refs[i] = h1_refs[i] | ({$bits(ref_t){h1_onehot[w]}} & w_refs[w][i]);
      end
    end
  end

  // The streamed walk's record stays as it is until the walk is freed.
  always_comb begin
    logic bad;
    bad = 1'b0;
    sm_info = '0;
    for (int w = 0; w < WALKS; w++) begin
      bad = bad | (sm_onehot[w] & w_bad[w]);
      sm_info.queue = sm_info.queue | ({6{sm_onehot[w]}} & w_queue[w]);
      sm_info.head = sm_info.head | ({16{sm_onehot[w]}} & w_head[w]);
      sm_info.read_total[25:0] = sm_info.read_total[25:0] | ({26{sm_onehot[w]}} & w_read_total[w]);
      sm_info.write_total[25:0] = sm_info.write_total[25:0] | ({26{sm_onehot[w]}} & w_write_total[w]);
      sm_info.status_addr = sm_info.status_addr | ({64{sm_onehot[w]}} & w_status_addr[w]);
      sm_info.count = sm_info.count | ({4{sm_onehot[w]}} & w_count[w]);
    end
    sm_info.status = bad ? ST_ERR : ST_OK;
  end

  // POOL READ PORT
  // The references are kept as a queue from the current descriptor on, and the entries of
  // its first two are registered one-hot in their banks, so the pool read is an AND-OR tree
  // on flops.
  logic [BANKS-1:0] sm_pick_a;           // bank of the current descriptor
  logic [BANKS-1:0] sm_pick_b;           // bank of the next one

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      read_line[j] = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        read_line[j] = read_line[j] | ({$bits(out_t){sm_lane_pick[j][k]}} & pool[j][k]);
      end
    end
    read_a = '0;
    read_b = '0;
    for (int j = 0; j < BANKS; j++) begin
      read_a = read_a | ({$bits(out_t){sm_pick_a[j]}} & read_line[j]);
      read_b = read_b | ({$bits(out_t){sm_pick_b[j]}} & read_line[j]);
    end
  end

  // Header pieces: the part of each readable descriptor within bytes 0 to 71 of the
  // readable stream, split again at a 4 KB boundary. Each piece is sized in a cycle of its
  // own (H_SIZE).
  typedef enum logic [1:0] {H_READ, H_SIZE, H_PIECE, H_SPLIT} piece_t;
  piece_t hm_state;
  logic [6:0] hm_pos;
  logic [63:0] hm_addr;
  logic [25:0] hm_len;
  logic [6:0] hm_rest;
  logic [6:0] hm_take;
  logic [12:0] hm_room;
  logic hm_cross;
  logic [6:0] hm_first_len;
  logic hm_final;
  logic [63:0] piece_addr;
  logic [6:0] piece_dest;
  logic [6:0] piece_length;
  logic piece_last;
  hdruser_t piece_user;
  hdruser_t beat_user;

  assign beat_user = rbeat.user;

  logic [6:0] size_take;
  logic size_cross;
  split_t hm_split;
  logic [51:0] hm_next_page;

  assign hm_rest = 7'd72 - hm_pos;
  assign hm_room = 13'd4096 - {1'b0, hm_addr[11:0]};
  assign size_take = (hm_len < 26'(hm_rest)) ? hm_len[6:0] : hm_rest;
  assign size_cross = 13'(size_take) > hm_room;

  always_ff @(posedge clk) begin
    hm_split <= split_add({12'd0, hm_addr[63:12]}, 64'd1);
    if (hm_state == H_PIECE) begin
      hm_next_page <= carry_select(hm_split, 1'b0)[51:0];
    end
    if (hm_state == H_SIZE) begin
      hm_take <= size_take;
      hm_cross <= size_cross;
      hm_first_len <= size_cross ? hm_room[6:0] : size_take;
      hm_final <= hm_pos + size_take == 7'd72 || sm_pos[2:0] == sm_readable_last;
    end
  end

  always_comb begin
    if (hm_state == H_SPLIT) begin
      piece_addr = {hm_next_page, 12'd0};
      piece_dest = hm_pos + hm_first_len;
      piece_length = hm_take - hm_first_len;
      piece_last = hm_final;
    end else begin
      piece_addr = hm_addr;
      piece_dest = hm_pos;
      piece_length = hm_first_len;
      piece_last = hm_final && !hm_cross;
    end
    piece_user = '0;
    piece_user.walk = sm_walk;
    piece_user.multi = 1'b1;
    piece_user.offset = piece_addr[5:0];
    piece_user.dest = piece_dest;
    piece_user.length = piece_length;
    piece_user.last_piece = piece_last;
    piece_req.id = sm_info.queue;
    piece_req.addr = {piece_addr[63:6], 6'd0};
    piece_req.len = 8'(({1'b0, piece_addr[5:0]} + piece_length - 7'd1) >> 6);
    piece_req.kind = RD_HEADER;
    piece_req.user = piece_user;
  end

  assign piece_valid = sm_busy && sm_header && header_free
                       && ((hm_state == H_PIECE && hm_take != 7'd0) || hm_state == H_SPLIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      sm_busy <= 1'b0;
      sm_header <= 1'b0;
      primed <= 1'b0;
      dsc_valid <= 1'b0;
      multi_active <= 1'b0;
      multi_busy <= 1'b0;
      hm_state <= H_READ;
    end else begin
      dsc_valid <= stream_beat;
      if (h1_commit && (h1_multi || h1_empty)) begin
        multi_busy <= 1'b1;
      end else if (rbeat_valid && rbeat.kind == RD_HEADER && rbeat.last
                   && beat_user.multi && beat_user.last_piece) begin
        multi_busy <= 1'b0;
      end
      if (sm_loading) begin
        sm_busy <= stream_load || claim;
        sm_header <= !stream_load && claim;
        multi_active <= !stream_load && claim;
        primed <= !stream_load && !claim;
        hm_state <= H_READ;
      end else if (go) begin
        sm_busy <= 1'b1;
        primed <= 1'b0;
      end else if (sm_end) begin
        sm_busy <= 1'b0;
      end else if (sm_busy && sm_header) begin
        case (hm_state)
          H_READ: begin
            hm_state <= H_SIZE;
          end
          H_SIZE: begin
            hm_state <= H_PIECE;
          end
          H_PIECE: begin
            if (hm_take == 7'd0) begin
              hm_state <= H_READ;
            end else if (header_free) begin
              if (hm_cross) begin
                hm_state <= H_SPLIT;
              end else if (hm_final) begin
                sm_busy <= 1'b0;
                multi_active <= 1'b0;
              end else begin
                hm_state <= H_READ;
              end
            end
          end
          default: begin
            if (header_free) begin
              if (hm_final) begin
                sm_busy <= 1'b0;
                multi_active <= 1'b0;
              end else begin
                hm_state <= H_READ;
              end
            end
          end
        endcase
      end
    end
  end

  // A header step passes one descriptor, a stream beat one or two.
  assign sm_advance = sm_busy && sm_header
                      && ((hm_state == H_PIECE && (hm_take == 7'd0 || (header_free && !hm_cross)))
                          || (hm_state == H_SPLIT && header_free));

  // The picks for a load, a step of one and a step of two are all decoded from registers,
  // and the step only selects among them.
  typedef struct packed {
    logic [BANKS-1:0][ENTRIES-1:0] lane;
    logic [BANKS-1:0] a;
    logic [BANKS-1:0] b;
  } picks_t;

  function automatic picks_t decode_picks(input ref_t first, input ref_t second, input logic [1:0] bank);
    picks_t p;
    for (int j = 0; j < BANKS; j++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        p.lane[j][k] = (bank == 2'(j) && first == EB'(k)) || (bank + 2'd1 == 2'(j) && second == EB'(k));
      end
    end
    p.a = 4'b0001 << bank;
    p.b = 4'b0001 << (bank + 2'd1);
    return p;
  endfunction

  // The claimed walk's record is read through h1_onehot a cycle ahead. h1 holds its walk
  // through the cycle before the claim, and that walk is done, so its record is steady.
  logic [3:0] claim_count;
  logic [2:0] claim_readable_last;
  ref_t claim_refs [MAX_CHAIN];
  picks_t claim_picks;
  picks_t take_picks;
  picks_t expect_picks;
  picks_t stream_picks;
  picks_t load_picks;

  always_ff @(posedge clk) begin
    claim_count <= h1_count;
    claim_readable_last <= h1_readable_last;
    claim_refs <= h1_refs;
    claim_picks <= decode_picks(h1_refs[0], h1_refs[1], h1_walk[1:0]);
  end

  // The picks of both stream sources are decoded before take_valid selects.
  assign take_picks = decode_picks(take_refs[0], take_refs[1], take_walk[1:0]);
  assign expect_picks = decode_picks(expect_refs[0], expect_refs[1], expect_walk[1:0]);
  assign stream_picks = take_valid ? take_picks : expect_picks;
  assign load_picks = claim ? claim_picks : stream_picks;
  assign load_count = claim ? claim_count : stream_count;
  assign load_readable_last = claim ? claim_readable_last : stream_readable_last;

  always_comb begin
    for (int i = 0; i < MAX_CHAIN; i++) begin
      load_refs[i] = claim ? claim_refs[i] : stream_refs[i];
    end
  end

  // The expected walk's first two references are registered from the three candidates,
  // and the late pop only selects. A walk in the order queue has issued its header, so its
  // references no longer change, and the queue keeps them from the push on.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      expect_refs[i] <= ({$bits(ref_t){expect_push}} & w_refs[order_user.walk][i])
                        | ({$bits(ref_t){expect_after}} & order_refs[order_read + OB'(1)][i])
                        | ({$bits(ref_t){expect_head}} & order_refs[order_read][i]);
    end
  end

  // LANE PICK SELECTS
  // The late direct and go are formed again in each bank from copies of expect_walk and
  // sm_walk, so that each select drives one bank's entry picks and is the last mux there.
  logic [BANKS-1:0] direct_bank;
  logic [BANKS-1:0] go_bank;

  for (genvar j = 0; j < BANKS; j++) begin : g_select
    logic [WB-1:0] expect_copy;
    logic [WB-1:0] sm_copy;

    (* keep *) always_ff @(posedge clk) begin
      expect_copy <= expect_next;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (direct) begin
        sm_copy <= stream_walk;
      end else if (!go && load_early) begin
        sm_copy <= load_walk;
      end
    end

    assign direct_bank[j] = dsc_req_valid && direct_ready && dsc_req_walk == expect_copy;
    assign go_bank[j] = dsc_req_valid && go_ready && dsc_req_walk == sm_copy;
  end

  // NEXT REFERENCES AND PICKS
  // A requested walk is the expected one, since a claim or a waiting request excludes a
  // direct load. A primed walk has three descriptors or more, so its requested first beat
  // is a pair.
  picks_t picks_now;
  picks_t picks_one;
  picks_t picks_two;
  picks_t picks_rest;                    // picks without a request in this cycle
  picks_t picks_next;
  ref_t refs_one [MAX_CHAIN];
  ref_t refs_two [MAX_CHAIN];

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      picks_now.lane[j] = sm_lane_pick[j];
    end
    picks_now.a = sm_pick_a;
    picks_now.b = sm_pick_b;
    picks_one = decode_picks(sm_refs[1], sm_refs[2], sm_bank + 2'd1);
    picks_two = decode_picks(sm_refs[2], sm_refs[3], sm_bank + 2'd2);
    refs_one = sm_refs;
    refs_two = sm_refs;
    for (int i = 0; i < MAX_CHAIN - 1; i++) begin
      refs_one[i] = sm_refs[i + 1];
    end
    for (int i = 0; i < MAX_CHAIN - 2; i++) begin
      refs_two[i] = sm_refs[i + 2];
    end

    if (direct) begin
      sm_refs_next = stream_refs;
      sm_bank_next = stream_walk[1:0];
    end else if (go) begin
      sm_refs_next = refs_two;
      sm_bank_next = sm_bank + 2'd2;
    end else if (load_early) begin
      sm_refs_next = load_refs;
      sm_bank_next = load_walk[1:0];
    end else if (beat_early && sm_pair) begin
      sm_refs_next = refs_two;
      sm_bank_next = sm_bank + 2'd2;
    end else if (beat_early || sm_advance) begin
      sm_refs_next = refs_one;
      sm_bank_next = sm_bank + 2'd1;
    end else begin
      sm_refs_next = sm_refs;
      sm_bank_next = sm_bank;
    end

    if (load_early) begin
      picks_rest = load_picks;
    end else if (beat_early && sm_pair) begin
      picks_rest = picks_two;
    end else if (beat_early || sm_advance) begin
      picks_rest = picks_one;
    end else begin
      picks_rest = picks_now;
    end

    picks_next.a = direct ? expect_picks.a : go ? picks_two.a : picks_rest.a;
    picks_next.b = direct ? expect_picks.b : go ? picks_two.b : picks_rest.b;
    for (int j = 0; j < BANKS; j++) begin
      picks_next.lane[j] = direct_bank[j] ? expect_picks.lane[j] : go_bank[j] ? picks_two.lane[j]
                                                                             : picks_rest.lane[j];
    end
  end

  always_ff @(posedge clk) begin
    sm_refs <= sm_refs_next;
    sm_bank <= sm_bank_next;
    sm_pick_a <= picks_next.a;
    sm_pick_b <= picks_next.b;
    for (int j = 0; j < BANKS; j++) begin
      sm_lane_pick[j] <= picks_next.lane[j];
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      sm_walk <= stream_walk;
      sm_onehot <= stream_onehot;
      sm_first <= 1'b1;
      sm_pos <= '0;
      sm_left <= stream_count;
      sm_readable_last <= stream_readable_last;
      hm_pos <= '0;
    end else if (go) begin
      sm_first <= 1'b0;
      sm_pos <= sm_pos + sm_step;
      sm_left <= sm_left - sm_step;
    end else if (load_early) begin
      sm_walk <= load_walk;
      sm_onehot <= load_onehot;
      sm_first <= 1'b1;
      sm_pos <= '0;
      sm_left <= load_count;
      sm_readable_last <= load_readable_last;
      hm_pos <= '0;
    end else if (beat_early) begin
      sm_first <= 1'b0;
      sm_pos <= sm_pos + sm_step;
      sm_left <= sm_left - sm_step;
    end else if (sm_busy && sm_header) begin
      if (hm_state == H_READ) begin
        hm_addr <= read_a.addr;
        hm_len <= read_a.write ? 26'd0 : read_a.len;
      end
      if (sm_advance) begin
        sm_pos <= sm_pos + 4'd1;
      end
      if (sm_advance && hm_take != 7'd0) begin
        hm_pos <= hm_pos + hm_take;
      end
    end
  end

  // The beat register also takes the primed walk's first beat while it waits for its
  // request, which the dispatcher never reads without dsc_valid. This keeps the late
  // request off the enable of the whole register.
  always_ff @(posedge clk) begin
    if (beat_early || go_ready) begin
      dsc.info <= sm_info;
      dsc.first <= sm_first;
      dsc.last <= sm_last;
      dsc.valid1 <= sm_pair;
      dsc.desc0.write <= read_a.write;
      dsc.desc0.len <= {6'd0, read_a.len};
      dsc.desc0.addr <= read_a.addr;
      dsc.desc1.write <= read_b.write;
      dsc.desc1.len <= {6'd0, read_b.len};
      dsc.desc1.addr <= read_b.addr;
    end
  end

  // Each streamed descriptor frees its pool entry at the edge at which the beat register
  // takes it.
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      logic read;
      read = sm_left != 4'd0 && (sm_pick_a[j] || (sm_pair && sm_pick_b[j])) && sm_lane_pick[j] != '0;
      pool_read_go[j] = read;
      pool_read_early[j] = read && beat_early;
    end
  end

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_release[w] = sm_end && sm_walk == WB'(w);
    end
  end

  // BATCH RESOLUTION
  logic resolve_valid;
  logic [BB-1:0] resolve_batch;
  logic resolved;
  logic [BB-1:0] resolved_batch;

  always_comb begin
    resolve_valid = 1'b0;
    resolve_batch = '0;
    for (int s = BATCHES - 1; s >= 0; s--) begin
      if (bs_state[s] == B_ACTIVE && bs_alloc_done[s] && bs_unissued[s] == '0) begin
        resolve_valid = 1'b1;
        resolve_batch = BB'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_done_valid <= 1'b0;
      resolved <= 1'b0;
    end else begin
      batch_done_valid <= resolve_valid;
      resolved <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    batch_done_queue <= bs_queue[resolve_batch];
    resolved_batch <= resolve_batch;
  end

  // FAULTS
  logic fault_any;
  logic [BB-1:0] fault_batch;

  always_comb begin
    fault_any = 1'b0;
    fault_batch = '0;
    for (int s = BATCHES - 1; s >= 0; s--) begin
      if (bs_fault_desc[s]) begin
        fault_any = 1'b1;
        fault_batch = BB'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= fault_any;
    end
  end

  always_ff @(posedge clk) begin
    fault_queue <= bs_queue[fault_batch];
  end

  assign fault_lost = '0;

  // The batch's head-line bounds are kept without an add in their enables. The high bound
  // compares the head's line before the table offset, with the offset's carry choosing >=
  // or >. The low bound keeps that line itself and the offset's carry of its lowest head
  // apart, and the decision adds them.
  logic a1_carry;
  logic a1_above_high;
  logic [BATCHES-1:0] a1_below_low;      // the head's line is below the batch's low bound
  logic [BATCHES-1:0] a1_at_low;

  // The low bound is compared in every batch ahead of the batch select.
  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      a1_below_low[b] = !bs_any[b] || {1'b0, a1_head[14:2]} < bs_low[b];
      a1_at_low[b] = {1'b0, a1_head[14:2]} == bs_low[b];
    end
  end

  assign a1_carry = ({1'b0, a1_head[1:0]} + {1'b0, a1_offset}) >= 3'd4;
  assign a1_above_high = a1_carry ? {1'b0, a1_head[14:2]} >= bs_high[a1_batch]
                                  : {1'b0, a1_head[14:2]} > bs_high[a1_batch];

  // Bounds on the ring turned by half
  logic [14:0] a1_turn_head;
  logic [15:0] a1_turn_place;
  logic a1_turn_carry;
  logic a1_turn_above_high;
  logic [BATCHES-1:0] a1_turn_below_low;
  logic [BATCHES-1:0] a1_turn_at_low;

  assign a1_turn_head = a1_head[14:0] ^ a1_half;
  assign a1_turn_place = {1'b0, a1_turn_head} + {14'd0, a1_offset};

  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      a1_turn_below_low[b] = !bs_any[b] || {1'b0, a1_turn_head[14:2]} < bs_turn_low[b];
      a1_turn_at_low[b] = {1'b0, a1_turn_head[14:2]} == bs_turn_low[b];
    end
  end

  assign a1_turn_carry = ({1'b0, a1_turn_head[1:0]} + {1'b0, a1_offset}) >= 3'd4;
  assign a1_turn_above_high = a1_turn_carry ? {1'b0, a1_turn_head[14:2]} >= bs_turn_high[a1_batch]
                                            : {1'b0, a1_turn_head[14:2]} > bs_turn_high[a1_batch];

  // BATCH SLOT STATE
  // The batch counters take their decrements a cycle late, which can only hold a batch a
  // cycle longer.
  logic [BATCHES-1:0] ring_done;
  logic [BATCHES-1:0] read_dropped;
  logic [BATCHES-1:0] read_done;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BATCHES; b++) begin
      ring_done[b] <= !rst && rf_pop && a0_batch == BB'(b);
      read_dropped[b] <= !rst && d_drop && d_batch == BB'(b);
      read_done[b] <= !rst && line_pop && line_batch == BB'(b);
    end
  end

  logic append_direct;
  logic a1_idle;                         // no walk of a1's batch waits to issue
  logic h1_last_of_batch;

  assign h1_last_of_batch = h1_commit && !h1_succ_valid;
  assign a1_idle = (a1_batch_onehot & bs_idle) != '0;
  assign append_direct = a1_idle || (h1_last_of_batch && h1_batch == a1_batch);

  always_ff @(posedge clk) begin
    logic [6:0] reads_rest;
    logic unissued_add;
    logic unissued_sub;
    if (rst) begin
      for (int s = 0; s < BATCHES; s++) begin
        bs_state[s] <= B_FREE;
        bs_ring_out[s] <= '0;
        bs_reads[s] <= '0;
        bs_unissued[s] <= '0;
      end
      bs_idle <= '1;
      bs_alloc_done <= '0;
      bs_fault_desc <= '0;
      bs_issue <= '0;
      bs_range <= '0;
      bs_wrap <= '0;
      bs_turned <= '0;
      bs_arrive_wrap <= '0;
      bs_any <= '0;
    end else begin
      for (int s = 0; s < BATCHES; s++) begin
        bs_ring_out[s] <= bs_ring_out[s]
                          + 3'(ring_issue && f_batch == BB'(s))
                          - 3'(ring_done[s]);
        unissued_add = a1_commit && a1_batch == BB'(s);
        unissued_sub = h1_commit && h1_batch == BB'(s);
        // The late burst issue only selects between two sums.
        reads_rest = bs_reads[s] + 7'(f1_issue && f1_batch == BB'(s)) - 7'(read_dropped[s])
                     - 7'(read_done[s]);
        bs_reads[s] <= (rq_issue && rq_batch == BB'(s)) ? reads_rest + 7'(rq_n) : reads_rest;
        bs_unissued[s] <= bs_unissued[s] + 6'(unissued_add) - 6'(unissued_sub);
        bs_idle[s] <= (bs_unissued[s] == '0 && unissued_add == unissued_sub)
                      || (bs_unissued[s] == 6'd1 && unissued_sub && !unissued_add);
        if (bs_state[s] == B_DRAIN && bs_ring_out[s] == '0 && bs_reads[s] == '0
            && !bs_fault_desc[s] && !(resolved && resolved_batch == BB'(s))
            && !((rq_valid || rq_select) && rq_batch == BB'(s))) begin
          bs_state[s] <= B_FREE;
        end
        if (d_beat && d_range && d_batch == BB'(s) && d_line == bs_end[s]) begin
          bs_range[s] <= 1'b0;
        end
        if (d_beat && d_range && d_batch == BB'(s) && d_line == bs_table_last[s]) begin
          bs_arrive_wrap[s] <= 1'b0;
        end
      end
      if (batch_accept) begin
        bs_state[free_batch] <= B_ACTIVE;
        bs_alloc_done[free_batch] <= 1'b0;
        bs_any[free_batch] <= 1'b0;
        bs_range[free_batch] <= 1'b0;
      end
      // A finished batch has no walk left for the rest of its range.
      if (resolve_valid) begin
        bs_state[resolve_batch] <= B_DRAIN;
        bs_issue[resolve_batch] <= 1'b0;
      end
      if (fault_any) begin
        bs_fault_desc[fault_batch] <= 1'b0;
      end
      if (b1_valid && line_error) begin
        bs_fault_desc[line_batch] <= 1'b1;
      end
      if (a1_commit && a1_ring_error) begin
        bs_fault_desc[a1_batch] <= 1'b1;
      end
      if (a1_commit) begin
        if (a1_last) begin
          bs_alloc_done[a1_batch] <= 1'b1;
        end
        if (a1_ok) begin
          bs_any[a1_batch] <= 1'b1;
        end
      end
      if (rq_issue && rq_final) begin
        bs_issue[rq_batch] <= 1'b0;
      end
      if (rq_issue && rq_turn) begin
        bs_wrap[rq_batch] <= 1'b0;
        bs_turned[rq_batch] <= 1'b1;
      end
      if (decide_second) begin
        bs_any[decide_target] <= 1'b0;
        if (bs_any[decide_target] && !decide_scatter) begin
          bs_issue[decide_target] <= 1'b1;
          bs_range[decide_target] <= 1'b1;
          bs_wrap[decide_target] <= decide_turn || decide_tail;
          bs_turned[decide_target] <= 1'b0;
          bs_arrive_wrap[decide_target] <= decide_turn || decide_tail;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_accept) begin
      for (int s = 0; s < BATCHES; s++) begin
        bs_before[s][free_batch] <= 1'b0;
        bs_before[free_batch][s] <= (bs_state[s] != B_FREE) && s != int'(free_batch);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_accept) begin
      bs_queue[free_batch] <= batch.queue;
      bs_count[free_batch] <= batch.count;
    end
    if (f_state == F_BASE) begin
      bs_table_last[f_batch] <= table_end[15:2];
    end
    if (f_state == F_QWAIT && qrsp_valid) begin
      bs_desc[f_batch] <= qrsp.desc_addr;
      bs_avail[f_batch] <= qrsp.avail_addr;
      bs_size_log2[f_batch] <= qrsp.size_log2;
    end
    if (a1_commit) begin
      bs_tail[a1_batch] <= walk_pick;
    end
    if (a1_commit && a1_ok) begin
      if ((a1_batch_onehot & a1_below_low) != '0) begin
        bs_low[a1_batch] <= {1'b0, a1_head[14:2]};
        bs_low_carry[a1_batch] <= a1_carry;
      end else if ((a1_batch_onehot & a1_at_low) != '0 && !a1_carry) begin
        bs_low_carry[a1_batch] <= 1'b0;
      end
      if (!bs_any[a1_batch] || a1_above_high) begin
        bs_high[a1_batch] <= a1_place[15:2];
        bs_high_early[a1_batch] <= a1_place[1:0] != 2'd3;
      end else if (a1_place[1:0] == 2'd3) begin
        bs_high_early[a1_batch] <= 1'b0;
      end
      if ((a1_batch_onehot & a1_turn_below_low) != '0) begin
        bs_turn_low[a1_batch] <= {1'b0, a1_turn_head[14:2]};
        bs_turn_low_carry[a1_batch] <= a1_turn_carry;
      end else if ((a1_batch_onehot & a1_turn_at_low) != '0 && !a1_turn_carry) begin
        bs_turn_low_carry[a1_batch] <= 1'b0;
      end
      if (!bs_any[a1_batch] || a1_turn_above_high) begin
        bs_turn_high[a1_batch] <= a1_turn_place[15:2];
        bs_turn_end[a1_batch] <= a1_place[15:2];
        bs_turn_end_early[a1_batch] <= a1_place[1:0] != 2'd3;
      end else if (a1_place[1:0] == 2'd3) begin
        bs_turn_end_early[a1_batch] <= 1'b0;
      end
    end
    if (decide_second && !decide_scatter) begin
      bs_next[decide_target] <= decide_turn ? decide_turn_start : decide_low;
      bs_end[decide_target] <= decide_end;
      bs_arrive[decide_target] <= decide_turn ? decide_turn_start : decide_low;
    end
    if (rq_issue) begin
      bs_next[rq_batch] <= rq_turn ? 14'd0 : carry_select(rq_after_split, 1'b0)[13:0];
    end
    if (d_beat && d_range) begin
      bs_arrive[d_batch] <= (d_line == bs_table_last[d_batch]) ? 14'd0 : d_line + 14'd1;
    end
  end

  // WALK STATE
  logic [WALKS-1:0] walk_alloc;
  logic [WALKS-1:0] walk_refuse;         // refused by the pool at stage B2
  logic [WALKS-1:0] left_behind;
  logic [WALKS-1:0] stream_start;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      left_behind[w] <= (w_state[w] == W_WAIT && d_drop && w_batch[w] == d_batch && w_line[w] == d_line
                         && (!w_reading[w] || own_arrive[w]))
                        || (w_state[w] == W_WAIT && line_pop && wants_line[w])
                        || (d_drop && b2_arriving && walk_write[w]);
    end
  end

  // ALLOCATION AND WRITE-BACK ENABLES
  // walk_alloc and the clock-gate enables of the records are formed a cycle ahead from the
  // next state of a1, the range decision, the walk pick, stage B2 and the pool picks. The
  // enable of a clock gate is checked at the gate's own clock pin, early in the tree, so it
  // must come from a flop of its own. The late go only selects between the two pool
  // outcomes, through a copy of sm_walk that serves these enables alone. Each copy is a
  // register of its own with the keep attribute, since synthesis merges equal flops, and
  // equal bits of one register, into one.
  logic a1_valid_next;
  logic decide_valid_next;
  logic [WALKS-1:0] walk_pick_next;
  logic [WALKS-1:0] alloc_next;
  logic b2_holder_next;
  logic admit_go;
  logic admit_stay;
  logic go_copy;
  logic admit_next;
  logic [WALKS-1:0] write_next;
  logic [WB-1:0] sm_walk_copy;           // equal to sm_walk
  logic [WALKS-1:0] alloc_gate;          // walk_alloc for the allocation gates
  logic [WALKS-1:0] step_gate;           // walk_alloc or walk_write for the step gates
  logic [WALKS-1:0] write_gate;          // walk_write for the reference gates
  logic [MAX_CHAIN-1:0] taken_gate [GROUPS]; // chain positions that B2 writes, per group of eight walks

  assign a1_valid_next = !rst && (a0_take || (a1_valid && !a1_commit));
  assign decide_valid_next = !rst && ((a1_commit && a1_last) || decide_stall);
  assign walk_pick_next = rst ? '0 : walk_refill ? walk_candidate_onehot : walk_pick_onehot;
  assign alloc_next = walk_pick_next & {WALKS{a1_valid_next && !decide_valid_next && !decide_valid}};

  assign b2_holder_next = b1_walk == holder;
  assign go_copy = dsc_req_valid && go_ready && dsc_req_walk == sm_walk_copy;

  always_comb begin
    logic [BANKS-1:0] room_go;
    logic [BANKS-1:0] room_stay;
    for (int j = 0; j < BANKS; j++) begin
      room_go[j] = (pool_read_early[j] || pool_read_go[j]) ? pool_room_freed[j] : pool_room_kept[j];
      room_stay[j] = pool_read_early[j] ? pool_room_freed[j] : pool_room_kept[j];
    end
    admit_go = b2_holder_next ? (bank_need & ~pool_pick_valid_next) == '0 : (bank_need & ~room_go) == '0;
    admit_stay = b2_holder_next ? (bank_need & ~pool_pick_valid_next) == '0 : (bank_need & ~room_stay) == '0;
  end

  assign admit_next = !rst && b1_valid && (go_copy ? admit_go : admit_stay);
  assign write_next = last_pick & {WALKS{admit_next}};

  (* keep *) always_ff @(posedge clk) begin
    if (direct) begin
      sm_walk_copy <= stream_walk;
    end else if (!go && load_early) begin
      sm_walk_copy <= load_walk;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    walk_alloc <= alloc_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    alloc_gate <= alloc_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    step_gate <= alloc_next | write_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    write_gate <= write_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_taken
    logic [MAX_CHAIN-1:0] taken;

    (* keep *) always_ff @(posedge clk) begin
      if (b1_valid) begin
        for (int i = 0; i < MAX_CHAIN; i++) begin
          logic [2:0] lane_index;
          lane_index = 3'(i) - b1_count[2:0];
          taken[i] <= 4'(i) >= b1_count && lane_index <= b1_lanes_last;
        end
      end
    end

    assign taken_gate[g] = taken;
  end

  for (genvar g = 0; g < ENTRIES / 8; g++) begin : g_take
    logic [BANKS-1:0] take;

    (* keep *) always_ff @(posedge clk) begin
      take <= bank_need & {BANKS{admit_next}};
    end

    assign take_gate[g] = take;
  end

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_write[w] = b2_admit && b2_onehot[w];
      walk_refuse[w] = b2_valid && !b2_admit && b2_onehot[w];
      stream_start[w] = (take_move && take_onehot[w])
                        || (dsc_req_valid && ask_onehot[w]
                            && ((direct_ready && expect_onehot[w]) || (go_ready && sm_onehot[w])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WALKS; w++) begin
        w_state[w] <= W_FREE;
      end
      w_is_head <= '0;
      w_succ_valid <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (w_state[w] == W_WAIT && b3_valid && b3_onehot[w] && b3_unfed) begin
          w_state[w] <= W_NEED;
        end
        // A dropped line, or a bypass line that leaves, sends the walks that waited for it to
        // read it themselves, a cycle later. This includes a walk that leaves the engine for
        // a line dropped in the same cycle. A walk whose own read is in flight goes only when
        // the line of that read is dropped.
        if (w_state[w] == W_WAIT && left_behind[w]) begin
          w_state[w] <= W_NEED;
        end
        if (w_state[w] == W_WAIT && holder_stuck[w] && !holder_fetched && !w_reading[w]) begin
          w_state[w] <= W_NEED;
        end
        if (w_state[w] == W_NEW && decide_second && w_batch[w] == decide_target) begin
          w_state[w] <= decide_scatter ? W_NEED : W_WAIT;
        end
        if (fetch_move[w]) begin
          w_state[w] <= W_WAIT;
        end
        if (walk_write[w]) begin
          w_state[w] <= b2_state;
        end
        if (walk_refuse[w]) begin
          w_state[w] <= W_NEED;
        end
        if (h1_commit && h1_onehot[w]) begin
          w_state[w] <= W_ISSUED;
          w_is_head[w] <= 1'b0;
          w_succ_valid[w] <= 1'b0;
        end
        if (h1_commit && h1_succ_valid && h1_succ == WB'(w)) begin
          w_is_head[w] <= 1'b1;
        end
        if (walk_release[w]) begin
          w_state[w] <= W_FREE;
        end
        if (a1_commit && !append_direct && a1_tail_onehot[w]) begin
          w_succ_valid[w] <= 1'b1;
        end
        if (walk_alloc[w]) begin
          w_state[w] <= a1_ok ? W_NEW : W_DONE;
          w_is_head[w] <= append_direct;
          w_succ_valid[w] <= 1'b0;
        end
        // A walk starts its stream only once its header is issued, and a picked walk waits
        // for a line, so none of the cases above applies to either. The late request and
        // the late pick are tested last to keep them at the end of the select chain.
        if (stream_start[w]) begin
          w_state[w] <= W_STREAM;
        end
        if (pick_onehot[w]) begin
          w_state[w] <= W_ENGINE;
        end
      end
    end
  end

  // w_succ is read only while w_succ_valid is set. It is also written when the new walk
  // becomes a head only because the batch's last header issues in the same cycle. The
  // tail then gets no successor and its w_succ is never read, so h1_commit stays off
  // these enables.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (a1_commit && !a1_idle && a1_tail_onehot[w]) begin
        w_succ[w] <= walk_pick;
      end
    end
  end

  // WALK RECORD FIELDS
  // Each group of fields has its own clock gate: allocation, the engine's write-back, the
  // totals, the header start, the status address, and one per chain position for the
  // references.
  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    logic gclk_alloc;
    logic gclk_step;
    logic gclk_total;
    logic gclk_header;
    logic gclk_status;
    logic [5:0] queue;
    logic [15:0] head;
    logic [BB-1:0] batch_slot;
    logic [13:0] line;
    logic [1:0] pos;
    logic [3:0] count;
    logic bad;
    logic seen_write;
    logic [25:0] read_total;
    logic [25:0] write_total;
    logic write_any;
    logic readable_any;
    logic [2:0] readable_last;
    logic [63:0] header_addr;
    logic one_piece;
    logic [63:0] status_addr;

    vce_clock_gate u_gate_alloc (
      .clk     (clk),
      .enable  (alloc_gate[w]),
      .test_en (scan_en),
      .gclk    (gclk_alloc)
    );

    vce_clock_gate u_gate_step (
      .clk     (clk),
      .enable  (step_gate[w]),
      .test_en (scan_en),
      .gclk    (gclk_step)
    );

    vce_clock_gate u_gate_total (
      .clk     (clk),
      .enable  (b3_valid && b3_onehot[w]),
      .test_en (scan_en),
      .gclk    (gclk_total)
    );

    vce_clock_gate u_gate_header (
      .clk     (clk),
      .enable  (b1_valid && last_pick[w] && b1_first),
      .test_en (scan_en),
      .gclk    (gclk_header)
    );

    vce_clock_gate u_gate_status (
      .clk     (clk),
      .enable  (b3_valid && b3_onehot[w] && b3_status_valid),
      .test_en (scan_en),
      .gclk    (gclk_status)
    );

    always_ff @(posedge gclk_alloc) begin
      queue <= bs_queue[a1_batch];
      head <= a1_head;
      batch_slot <= a1_batch;
    end

    always_ff @(posedge gclk_step) begin
      if (walk_alloc[w]) begin
        line <= a1_place[15:2];
        pos <= a1_place[1:0];
        count <= '0;
        bad <= !a1_ok;
        write_any <= 1'b0;
      end else begin
        line <= b2_line;
        pos <= b2_pos;
        count <= b2_count;
        bad <= b2_bad;
        write_any <= b2_write_any;
      end
      seen_write <= b2_seen_write;
      readable_any <= b2_readable_any;
      readable_last <= b2_readable_last;
    end

    always_ff @(posedge gclk_total) begin
      read_total <= saturate(b3_read_sum[28:0]);
      write_total <= saturate(b3_write_sum[28:0]);
    end

    always_ff @(posedge gclk_header) begin
      header_addr <= b1_header_addr;
      one_piece <= b1_one_piece;
    end

    always_ff @(posedge gclk_status) begin
      status_addr <= b3_status_addr;
    end

    for (genvar i = 0; i < MAX_CHAIN; i++) begin : g_ref
      logic gclk_ref;

      vce_clock_gate u_gate_ref (
        .clk     (clk),
        .enable  (write_gate[w] && taken_gate[w / 8][i]),
        .test_en (scan_en),
        .gclk    (gclk_ref)
      );

      ref_t value;

      always_ff @(posedge gclk_ref) begin
        value <= b2_ref_value[i];
      end

      assign w_refs[w][i] = value;
    end

    assign w_queue[w] = queue;
    assign w_head[w] = head;
    assign w_batch[w] = batch_slot;
    assign w_line[w] = line;
    assign w_pos[w] = pos;
    assign w_count[w] = count;
    assign w_bad[w] = bad;
    assign w_seen_write[w] = seen_write;
    assign w_read_total[w] = read_total;
    assign w_write_total[w] = write_total;
    assign w_write_any[w] = write_any;
    assign w_readable_any[w] = readable_any;
    assign w_readable_last[w] = readable_last;
    assign w_header_addr[w] = header_addr;
    assign w_one_piece[w] = one_piece;
    assign w_status_addr[w] = status_addr;
  end

endmodule
