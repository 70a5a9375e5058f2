// Chain walker: ring fetch, merged descriptor fetch, chain following, header reads and descriptor streams.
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
  localparam int BATCHES = 8;            // batches in flight
  localparam int BB = $clog2(BATCHES);
  localparam int FETCHES = 8;            // descriptor bursts in flight
  localparam int FB = $clog2(FETCHES);
  localparam int RING_DEPTH = 4;         // buffered ring beats
  localparam int RB = $clog2(RING_DEPTH);
  localparam int WB = $clog2(WALKS);
  localparam int ENTRY_BITS = 133;

  // walk states
  localparam logic [2:0] W_FREE = 3'd0;
  localparam logic [2:0] W_WAIT = 3'd1;
  localparam logic [2:0] W_READY = 3'd2;
  localparam logic [2:0] W_STEP = 3'd3;
  localparam logic [2:0] W_DONE = 3'd4;
  localparam logic [2:0] W_HEADER = 3'd5;
  localparam logic [2:0] W_ISSUED = 3'd6;
  localparam logic [2:0] W_STREAM = 3'd7;

  // batch slot states
  localparam logic [1:0] B_FREE = 2'd0;
  localparam logic [1:0] B_ACTIVE = 2'd1;
  localparam logic [1:0] B_DRAIN = 2'd2;

  // Pool entry as stored.
  typedef struct packed {
    logic error;
    logic [BB-1:0] slot;
    logic [13:0] index_high;
    logic indirect;
    logic write;
    logic chain;
    logic [15:0] next;
    logic [31:0] len;
    logic [63:0] addr;
  } entry_t;

  // Ring burst user field.
  typedef struct packed {
    logic [11:0] reserved;
    logic [6:0] kbase;                   // entry number at halfword 0 of the first beat
    logic [4:0] klast;
    logic [4:0] kfirst;
    logic [BB-1:0] slot;
  } ringuser_t;

  function automatic logic [31:0] add_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // BATCH SLOTS
  logic [1:0] bs_state [BATCHES];
  logic [5:0] bs_queue [BATCHES];
  logic [5:0] bs_count [BATCHES];
  logic [63:0] bs_desc [BATCHES];
  logic [63:0] bs_avail [BATCHES];
  logic [3:0] bs_size_log2 [BATCHES];
  logic [5:0] bs_next_k [BATCHES];
  logic [BATCHES-1:0] bs_alloc_done;
  logic [BATCHES-1:0] bs_list;           // walks of the batch wait for their header read
  logic [WB-1:0] bs_tail [BATCHES];
  logic [BATCHES-1:0] bs_ring_error;
  logic [2:0] bs_ring_out [BATCHES];
  logic [FB:0] bs_fetch_out [BATCHES];
  logic [BATCHES-1:0] bs_fault;
  logic [5:0] bs_lost [BATCHES];

  // WALK CONTEXTS
  logic [2:0] w_state [WALKS];
  logic [WALKS-1:0] w_fetch;
  logic [BB-1:0] w_slot [WALKS];
  logic [5:0] w_queue [WALKS];
  logic [15:0] w_head [WALKS];
  logic [14:0] w_want [WALKS];
  logic [13:0] w_want_line [WALKS];
  logic [3:0] w_count [WALKS];
  logic [6:0] w_refs [WALKS][MAX_CHAIN];
  logic [31:0] w_read_total [WALKS];
  logic [31:0] w_write_total [WALKS];
  logic [63:0] w_status_addr [WALKS];
  logic [WALKS-1:0] w_seen_write;
  logic [WALKS-1:0] w_bad;
  logic [63:0] w_header_addr [WALKS];
  logic [WALKS-1:0] w_header_single;
  logic [2:0] w_readable_last [WALKS];
  logic [WALKS-1:0] w_readable_any;
  logic [WB-1:0] w_succ [WALKS];
  logic [WALKS-1:0] w_succ_valid;
  logic [WALKS-1:0] w_is_head;

  // READ REQUEST SOURCES
  logic header_req_valid;
  rdreq_t header_req;
  logic fetch_req_valid;
  rdreq_t fetch_req;
  logic merge_req_valid;
  rdreq_t merge_req;
  logic ring_req_valid;
  rdreq_t ring_req;
  logic rdreq_take;
  logic grant_header;
  logic grant_fetch;
  logic grant_merge;
  logic grant_ring;
  logic header_free;
  logic fetch_free;
  logic merge_free;
  logic ring_free;

  assign rdreq_take = !rdreq_valid || rdreq_ready;
  assign grant_header = rdreq_take && header_req_valid;
  assign grant_fetch = rdreq_take && !header_req_valid && fetch_req_valid;
  assign grant_merge = rdreq_take && !header_req_valid && !fetch_req_valid && merge_req_valid;
  assign grant_ring = rdreq_take && !header_req_valid && !fetch_req_valid && !merge_req_valid
                      && ring_req_valid;
  assign header_free = !header_req_valid || grant_header;
  assign fetch_free = !fetch_req_valid || grant_fetch;
  assign merge_free = !merge_req_valid || grant_merge;
  assign ring_free = !ring_req_valid || grant_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdreq_valid <= 1'b0;
    end else if (rdreq_take) begin
      rdreq_valid <= header_req_valid || fetch_req_valid || merge_req_valid || ring_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_header) begin
      rdreq <= header_req;
    end else if (grant_fetch) begin
      rdreq <= fetch_req;
    end else if (grant_merge) begin
      rdreq <= merge_req;
    end else if (grant_ring) begin
      rdreq <= ring_req;
    end
  end

  // BATCH INTAKE AND RING READS
  typedef enum logic [2:0] {F_IDLE, F_QREQ, F_QWAIT, F_SPLIT, F_ISSUE} front_t;
  front_t f_state;
  logic [BB-1:0] f_slot;
  logic [15:0] f_start;
  logic [5:0] f_count;
  logic [63:0] f_avail;
  logic [3:0] f_size_log2;
  logic [63:0] seg_addr [2];
  logic [5:0] seg_n [2];
  logic [5:0] seg_k0 [2];
  logic f_seg;
  logic f_part;
  logic [BB-1:0] free_slot;
  logic free_slot_any;
  logic batch_accept;

  always_comb begin
    free_slot = '0;
    free_slot_any = 1'b0;
    for (int s = BATCHES - 1; s >= 0; s--) begin
      if (bs_state[s] == B_FREE) begin
        free_slot = BB'(s);
        free_slot_any = 1'b1;
      end
    end
  end

  assign batch_ready = f_state == F_IDLE && free_slot_any;
  assign batch_accept = batch_valid && batch_ready;
  assign qreq_valid = f_state == F_QREQ;
  assign qreq_queue = bs_queue[f_slot];

  // Segment split at the ring wrap.
  logic [16:0] ring_size;
  logic [15:0] ring_position;
  logic [16:0] ring_room;
  logic [5:0] count_a;

  assign ring_size = 17'd1 << f_size_log2;
  assign ring_position = f_start & (ring_size[15:0] - 16'd1);
  assign ring_room = ring_size - {1'b0, ring_position};
  assign count_a = (ring_room < 17'(f_count)) ? ring_room[5:0] : f_count;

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
  assign ring_issue = f_state == F_ISSUE && ring_free && ring_credit >= 3'(ring_beats);

  assign ring_user.reserved = '0;
  assign ring_user.kbase = cur_kbase;
  assign ring_user.klast = 5'(cur_k0 + cur_n - 6'd1);
  assign ring_user.kfirst = cur_k0[4:0];
  assign ring_user.slot = f_slot;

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
            f_state <= F_SPLIT;
          end
        end
        F_SPLIT: begin
          f_state <= F_ISSUE;
        end
        default: begin
          if (ring_issue) begin
            ring_req_valid <= 1'b1;
            if (cur_cross && !f_part) begin
              f_part <= 1'b1;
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
      f_slot <= free_slot;
      f_start <= batch.start;
      f_count <= batch.count;
    end
    if (f_state == F_QWAIT && qrsp_valid) begin
      f_avail <= qrsp.avail_addr;
      f_size_log2 <= qrsp.size_log2;
    end
    if (f_state == F_SPLIT) begin
      seg_addr[0] <= f_avail + 64'd4 + {47'd0, ring_position, 1'b0};
      seg_n[0] <= count_a;
      seg_k0[0] <= '0;
      seg_addr[1] <= f_avail + 64'd4;
      seg_n[1] <= f_count - count_a;
      seg_k0[1] <= count_a;
      f_seg <= 1'b0;
      f_part <= 1'b0;
    end
    if (ring_issue) begin
      ring_req.id <= bs_queue[f_slot];
      ring_req.addr <= {cur_addr[63:6] + ((cur_cross && f_part) ? 58'd1 : 58'd0), 6'd0};
      ring_req.len <= 8'(ring_beats - 2'd1);
      ring_req.kind <= RD_RING;
      ring_req.user <= ring_user;
    end
  end

  // RING BEAT BUFFER
  logic [511:0] rf_data [RING_DEPTH];
  logic [BB-1:0] rf_slot [RING_DEPTH];
  logic [4:0] rf_kfirst [RING_DEPTH];
  logic [4:0] rf_klast [RING_DEPTH];
  logic [6:0] rf_kbase [RING_DEPTH];
  logic [RING_DEPTH-1:0] rf_error;
  logic [RB-1:0] rf_write;
  logic [RB-1:0] rf_read;
  logic [RB:0] rf_level;
  logic rf_push;
  logic rf_pop;
  ringuser_t rbeat_ring;

  assign rbeat_ring = rbeat.user;
  assign rf_push = rbeat_valid && rbeat.kind == RD_RING;

  always_ff @(posedge clk) begin
    if (rf_push) begin
      rf_data[rf_write] <= rbeat.data;
      rf_slot[rf_write] <= rbeat_ring.slot;
      rf_kfirst[rf_write] <= rbeat_ring.kfirst;
      rf_klast[rf_write] <= rbeat_ring.klast;
      rf_kbase[rf_write] <= rbeat_ring.kbase + (rbeat.beat[0] ? 7'd32 : 7'd0);
      rf_error[rf_write] <= rbeat.error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_write <= '0;
      rf_read <= '0;
      rf_level <= '0;
      ring_credit <= 3'(RING_DEPTH);
    end else begin
      if (rf_push) begin
        rf_write <= rf_write + RB'(1);
      end
      if (rf_pop) begin
        rf_read <= rf_read + RB'(1);
      end
      rf_level <= rf_level + (RB+1)'(rf_push) - (RB+1)'(rf_pop);
      ring_credit <= ring_credit - (ring_issue ? 3'(ring_beats) : 3'd0) + 3'(rf_pop);
    end
  end

  // WALK ALLOCATION FROM RING ENTRIES
  logic a0_started;
  logic [5:0] a0_k;
  logic [BB-1:0] a0_slot;
  logic signed [7:0] a0_kbase;
  logic signed [7:0] a0_kfirst;
  logic signed [7:0] a0_klast;
  logic [5:0] a0_k_now;
  logic signed [7:0] a0_k_signed;
  logic [4:0] a0_half;
  logic a0_discard;
  logic a0_error;
  logic a0_offer;
  logic a0_take;

  logic a1_valid;
  logic [BB-1:0] a1_slot;
  logic [5:0] a1_k;
  logic [15:0] a1_head;
  logic a1_last;
  logic a1_commit;

  always_comb begin
    a0_slot = rf_slot[rf_read];
    a0_kbase = {rf_kbase[rf_read][6], rf_kbase[rf_read]};
    a0_kfirst = {3'b000, rf_kfirst[rf_read]};
    a0_klast = {3'b000, rf_klast[rf_read]};
    if (a0_kbase > a0_kfirst) begin
      a0_kfirst = a0_kbase;
    end
    if (a0_kbase + 8'sd31 < a0_klast) begin
      a0_klast = a0_kbase + 8'sd31;
    end
    a0_k_now = a0_started ? a0_k : a0_kfirst[5:0];
    a0_half = 5'(a0_k_now - a0_kbase[5:0]);
  end

  assign a0_discard = rf_level != '0 && bs_ring_error[a0_slot];
  assign a0_error = rf_level != '0 && !bs_ring_error[a0_slot] && rf_error[rf_read] && !a1_valid;
  // A ring beat starts only when its walks are free, so that its heads merge into one burst.
  logic [6:0] walk_free_count;
  logic a0_room;

  assign a0_room = a0_started || walk_free_count > 7'(a0_klast - a0_kfirst) + 7'd1;
  assign a0_offer = rf_level != '0 && !bs_ring_error[a0_slot] && !rf_error[rf_read] && a0_room;
  assign a0_take = a0_offer && (!a1_valid || a1_commit);
  assign a0_k_signed = {2'b00, a0_k_now};
  assign rf_pop = a0_discard || a0_error || (a0_take && a0_k_signed >= a0_klast);

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_started <= 1'b0;
      a1_valid <= 1'b0;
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
    end
  end

  always_ff @(posedge clk) begin
    if (a0_take) begin
      a0_k <= a0_k_now + 6'd1;
      a1_slot <= a0_slot;
      a1_k <= a0_k_now;
      a1_head <= rf_data[rf_read][{a0_half, 4'b0000} +: 16];
      a1_last <= a0_k_now == bs_count[a0_slot] - 6'd1;
    end
  end

  // Head check and the line of the head descriptor.
  logic a1_ok;
  logic [1:0] a1_offset;
  logic [13:0] a1_line;

  assign a1_offset = bs_desc[a1_slot][5:4];
  assign a1_ok = (a1_head >> bs_size_log2[a1_slot]) == 16'd0;
  assign a1_line = 14'(({1'b0, a1_head[14:0]} + 16'(a1_offset)) >> 2);

  // FREE WALK PICK
  logic [WALKS-1:0] walk_candidates;
  logic walk_pick_valid;
  logic [WB-1:0] walk_pick;
  logic walk_candidate_valid;
  logic [WB-1:0] walk_candidate;
  logic walk_refill;
  logic [WALKS-1:0] walk_release;

  always_comb begin
    walk_candidate_valid = 1'b0;
    walk_candidate = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      if (walk_candidates[w]) begin
        walk_candidate_valid = 1'b1;
        walk_candidate = WB'(w);
      end
    end
  end

  assign walk_refill = !walk_pick_valid || a1_commit;

  always_ff @(posedge clk) begin
    logic [6:0] count;
    count = 7'(walk_pick_valid);
    for (int w = 0; w < WALKS; w++) begin
      count = count + 7'(walk_candidates[w]);
    end
    walk_free_count <= count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_candidates <= '1;
      walk_pick_valid <= 1'b0;
      walk_pick <= '0;
    end else begin
      if (walk_refill) begin
        walk_pick_valid <= walk_candidate_valid;
        walk_pick <= walk_candidate;
      end
      for (int w = 0; w < WALKS; w++) begin
        if (walk_refill && walk_candidate_valid && walk_candidate == WB'(w)) begin
          walk_candidates[w] <= 1'b0;
        end
        if (walk_release[w]) begin
          walk_candidates[w] <= 1'b1;
        end
      end
    end
  end

  // DESCRIPTOR BURST TABLE
  logic [FETCHES-1:0] dt_valid;
  logic [BB-1:0] dt_slot [FETCHES];
  logic [13:0] dt_next [FETCHES];
  logic [13:0] dt_end [FETCHES];
  logic dt_free_any;
  logic [FB-1:0] dt_free;

  always_comb begin
    dt_free_any = 1'b0;
    dt_free = '0;
    for (int d = FETCHES - 1; d >= 0; d--) begin
      if (!dt_valid[d]) begin
        dt_free_any = 1'b1;
        dt_free = FB'(d);
      end
    end
  end

  logic [FETCHES-1:0] dt_reserved;
  logic res_valid;
  logic [WB-1:0] res_walk;
  logic [BB-1:0] res_slot;
  logic [13:0] res_line;
  logic [14:0] res_want;

  // POOL CREDITS
  // A burst takes two credits per bank for each of its lines before it is issued, and
  // a line that is stored or dropped gives them back. The credits are overbooked because
  // entries of a line are only taken at its arrival, so they throttle the fetches that the
  // pool could not hold while the free count and the reserve still decide every store.
  localparam int OVERBOOK = 8;
  localparam logic signed [7:0] CREDIT_START = 8'(POOL / 2 - POOL_RESERVE + OVERBOOK);
  logic signed [7:0] pool_credit [2];
  logic credit_line;                     // room for one line in both banks

  assign credit_line = pool_credit[0] >= 8'sd2 && pool_credit[1] >= 8'sd2;

  // A line is pending while a burst of its batch that covers it has not delivered it yet.
  function automatic logic line_pending(input logic [BB-1:0] slot, input logic [13:0] line,
                                        input logic [FETCHES-1:0] valid,
                                        input logic [BB-1:0] slots [FETCHES],
                                        input logic [13:0] nexts [FETCHES],
                                        input logic [13:0] ends [FETCHES]);
    logic hit;
    hit = 1'b0;
    for (int d = 0; d < FETCHES; d++) begin
      if (valid[d] && slots[d] == slot && nexts[d] <= line && line <= ends[d]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // MERGED BURST BUILDER
  logic ob_valid;
  logic ob_flush;
  logic [BB-1:0] ob_slot;
  logic [13:0] ob_start;
  logic [13:0] ob_end;
  logic [5:0] ob_low;                    // line within its 4 KB page
  logic [14:0] a1_distance;
  logic a1_merge;
  logic a1_replace;
  logic emit_ready;
  logic emit_now;
  logic [13:0] emit_end;
  logic [13:0] ob_extra;
  logic a1_flush_batch;
  logic ring_flush_batch;

  assign a1_distance = {1'b0, a1_line} - {1'b0, ob_start};
  assign a1_merge = ob_valid && !ob_flush && ob_slot == a1_slot && !a1_distance[14]
                    && {1'b0, a1_line} <= {1'b0, ob_end} + 15'd2 && a1_distance <= 15'd15
                    && {1'b0, ob_low} + 7'(a1_distance) <= 7'd63;
  assign a1_replace = a1_ok && ob_valid && !a1_merge;
  logic [4:0] emit_lines;
  logic emit_credit;
  logic emit_bypass;

  assign emit_lines = 5'(emit_end - ob_start) + 5'd1;
  assign emit_credit = pool_credit[0] >= 8'(signed'({2'b00, emit_lines, 1'b0}))
                       && pool_credit[1] >= 8'(signed'({2'b00, emit_lines, 1'b0}));
  assign emit_bypass = res_valid && res_slot == ob_slot;
  assign emit_ready = merge_free && dt_free_any && (emit_credit || emit_bypass);
  assign a1_commit = a1_valid && walk_pick_valid && (!a1_replace || emit_ready);
  // An open burst also leaves when allocation pauses, because its walks would wait for it.
  assign emit_now = ob_valid && emit_ready
                    && (ob_flush || !a1_valid || !walk_pick_valid || a1_replace);

  // Each burst takes one line beyond its last head, for the chain that starts there.
  assign ob_extra = ob_end + 14'd1;
  assign emit_end = (ob_extra - ob_start <= 14'd15 && {1'b0, ob_low} + 7'(ob_extra - ob_start) <= 7'd63)
                    ? ob_extra : ob_end;
  assign a1_flush_batch = a1_commit && !a1_ok && a1_last && ob_valid && ob_slot == a1_slot;
  assign ring_flush_batch = a0_error && ob_valid && ob_slot == a0_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ob_valid <= 1'b0;
      ob_flush <= 1'b0;
      merge_req_valid <= 1'b0;
    end else begin
      if (grant_merge) begin
        merge_req_valid <= 1'b0;
      end
      if (emit_now) begin
        merge_req_valid <= 1'b1;
      end
      if (a1_commit && a1_ok && !a1_merge) begin
        ob_valid <= 1'b1;
        ob_flush <= a1_last;
      end else if (a1_commit && a1_ok) begin
        ob_flush <= a1_last;
      end else if (emit_now) begin
        ob_valid <= 1'b0;
        ob_flush <= 1'b0;
      end else if (a1_flush_batch || ring_flush_batch) begin
        ob_flush <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a1_commit && a1_ok && !a1_merge) begin
      ob_slot <= a1_slot;
      ob_start <= a1_line;
      ob_end <= a1_line;
      ob_low <= 6'(bs_desc[a1_slot][11:6] + a1_line[5:0]);
    end else if (a1_commit && a1_ok && a1_line > ob_end) begin
      ob_end <= a1_line;
    end
    if (emit_now) begin
      merge_req.id <= bs_queue[ob_slot];
      merge_req.addr <= {bs_desc[ob_slot][63:6] + 58'(ob_start), 6'd0};
      merge_req.len <= 8'(emit_end - ob_start);
      merge_req.kind <= RD_DESC;
      merge_req.user <= 32'(dt_free);
    end
  end

  // RESERVE HOLDER
  // Only the walk chosen here may store into the last POOL_RESERVE entries of a bank. It
  // is the next walk of its batch to issue a header, so it never waits for a younger walk.
  logic res_candidate_valid;
  logic [WB-1:0] res_candidate;
  logic res_following;

  always_comb begin
    res_candidate_valid = 1'b0;
    res_candidate = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      if (w_is_head[w] && (w_state[w] == W_WAIT || w_state[w] == W_READY || w_state[w] == W_STEP)) begin
        res_candidate_valid = 1'b1;
        res_candidate = WB'(w);
      end
    end
  end

  assign res_following = w_state[res_walk] == W_WAIT || w_state[res_walk] == W_READY
                         || w_state[res_walk] == W_STEP;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_walk <= '0;
    end else if (!res_valid || !res_following) begin
      res_valid <= res_candidate_valid;
      res_walk <= res_candidate;
    end
  end

  always_ff @(posedge clk) begin
    res_slot <= w_slot[res_walk];
    res_line <= w_want_line[res_walk];
    res_want <= w_want[res_walk];
  end

  // DESCRIPTOR BEAT STORE
  logic d_beat;
  logic [FB-1:0] d_fetch;
  logic [BB-1:0] d_slot;
  logic [13:0] d_line;
  logic [1:0] d_offset;
  logic d_active;
  logic [1:0] room_line;
  logic [1:0] room_one;
  logic [6:0] freed_count [2];
  logic d_all;
  logic d_single;
  logic [1:0] d_single_pos;
  logic d_single_bank;
  entry_t d_entry [4];
  logic [3:0] d_exists;
  logic [1:0] store_low;
  logic [1:0] store_high;
  logic [ENTRY_BITS-1:0] store_low_data [2];
  logic [ENTRY_BITS-1:0] store_high_data [2];

  assign d_beat = rbeat_valid && rbeat.kind == RD_DESC;
  assign d_fetch = rbeat.user[FB-1:0];
  assign d_slot = dt_slot[d_fetch];
  assign d_line = dt_next[d_fetch];
  assign d_offset = bs_desc[d_slot][5:4];
  assign d_active = d_beat && bs_state[d_slot] == B_ACTIVE;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0] index;
      index = {d_line, 2'b00} + 16'(j) - 16'(d_offset);
      d_exists[j] = !(d_line == 14'd0 && 2'(j) < d_offset);
      d_entry[j].error = rbeat.error;
      d_entry[j].slot = d_slot;
      d_entry[j].index_high = index[14:1];
      d_entry[j].indirect = rbeat.data[128*j + 98];
      d_entry[j].write = rbeat.data[128*j + 97];
      d_entry[j].chain = rbeat.data[128*j + 96];
      d_entry[j].next = rbeat.data[128*j + 112 +: 16];
      d_entry[j].len = rbeat.data[128*j + 64 +: 32];
      d_entry[j].addr = rbeat.data[128*j +: 64];
    end
  end

  assign d_all = d_active && room_line == 2'b11;
  assign d_single = d_active && !d_all && res_valid && res_slot == d_slot && res_line == d_line
                    && room_one[res_want[0]];
  assign d_single_pos = 2'(res_want[1:0] + d_offset);
  assign d_single_bank = res_want[0];

  // Bank b takes the two positions whose index has parity b.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [1:0] low_pos;
      logic [1:0] high_pos;
      low_pos = {1'b0, 1'(b) ^ d_offset[0]};
      high_pos = {1'b1, 1'(b) ^ d_offset[0]};
      store_low[b] = (d_all && d_exists[low_pos]) || (d_single && d_single_bank == 1'(b));
      store_high[b] = d_all && d_exists[high_pos];
      store_low_data[b] = d_single ? d_entry[d_single_pos] : d_entry[low_pos];
      store_high_data[b] = d_entry[high_pos];
    end
  end

  // Arrival of a line wakes its waiting walks in the next cycle.
  logic arr_valid;
  logic [BB-1:0] arr_slot;
  logic [13:0] arr_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      arr_valid <= 1'b0;
    end else begin
      arr_valid <= d_active;
    end
  end

  always_ff @(posedge clk) begin
    arr_slot <= d_slot;
    arr_line <= d_line;
  end

  // STEP LANES
  // Lane n follows the walks whose next descriptor has an index of parity n, in bank n.
  logic [1:0] p1_valid;
  logic [WB-1:0] p1_walk [2];
  logic [1:0] p2_valid;
  logic [WB-1:0] p2_walk [2];
  logic [BB-1:0] p2_slot [2];
  logic [14:0] p2_want [2];
  logic [13:0] p2_line [2];
  logic [1:0] p3_valid;
  logic [WB-1:0] p3_walk [2];
  logic [BB-1:0] p3_slot [2];
  logic [13:0] p3_line [2];
  logic [1:0] p3_pending;
  logic [1:0] p4_valid;
  logic [WB-1:0] p4_walk [2];
  logic [BB-1:0] p4_slot [2];
  logic [13:0] p4_line [2];
  logic [1:0] p4_pending;
  logic [1:0] p4_seen;
  logic [1:0] p5_valid;
  logic [WB-1:0] p5_walk [2];
  logic [63:0] p5_addr [2];
  logic [31:0] p5_len [2];

  entry_t step_entry [2];
  logic [1:0] step_bad;
  logic [1:0] step_done;
  logic [1:0] step_wake;
  logic [1:0] step_fetch;
  logic [3:0] step_count [2];
  logic [3:0] step_size_log2 [2];
  logic [1:0] step_offset [2];
  logic [14:0] step_next [2];
  logic [13:0] step_line [2];
  logic [31:0] step_read_total [2];
  logic [31:0] step_write_total [2];
  logic [63:0] step_status_addr [2];

  logic [1:0] lane_pick_valid;
  logic [WB-1:0] lane_pick [2];
  logic [1:0] look_valid;
  logic [BB-1:0] look_slot [2];
  logic [13:0] look_index [2];
  logic [1:0] found;
  logic [5:0] found_entry [2];
  logic [ENTRY_BITS-1:0] found_data [2];
  logic [1:0] mark_valid;
  logic [5:0] mark_entry [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      lane_pick_valid[n] = 1'b0;
      lane_pick[n] = '0;
      for (int w = WALKS - 1; w >= 0; w--) begin
        if (w_state[w] == W_READY && w_want[w][0] == 1'(n)) begin
          lane_pick_valid[n] = 1'b1;
          lane_pick[n] = WB'(w);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= '0;
      p2_valid <= '0;
      p3_valid <= '0;
      p4_valid <= '0;
      p5_valid <= '0;
    end else begin
      p1_valid <= lane_pick_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      for (int n = 0; n < 2; n++) begin
        p5_valid[n] <= p4_valid[n] && found[n] && step_entry[n].write && step_entry[n].len != 32'd0;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [WB-1:0] w;
      w = p4_walk[n];
      step_entry[n] = found_data[n];
      step_count[n] = w_count[w];
      step_size_log2[n] = bs_size_log2[p4_slot[n]];
      step_offset[n] = bs_desc[p4_slot[n]][5:4];
      step_next[n] = step_entry[n].next[14:0];
      step_line[n] = 14'(({1'b0, step_next[n]} + 16'(step_offset[n])) >> 2);
      step_read_total[n] = add_saturate(w_read_total[w], step_entry[n].len);
      step_write_total[n] = add_saturate(w_write_total[w], step_entry[n].len);
      step_status_addr[n] = p5_addr[n] + {32'd0, p5_len[n]} - 64'd1;
      step_bad[n] = step_entry[n].error || step_entry[n].indirect
                    || (!step_entry[n].write && w_seen_write[w])
                    || (step_entry[n].chain && (step_count[n] == 4'd7
                        || (step_entry[n].next >> step_size_log2[n]) != 16'd0))
                    || (!step_entry[n].chain && w_write_total[w] == 32'd0
                        && !(step_entry[n].write && step_entry[n].len != 32'd0));
      step_done[n] = step_bad[n] || !step_entry[n].chain;
      step_wake[n] = p4_seen[n] || (arr_valid && arr_slot == p4_slot[n] && arr_line == p4_line[n]);
      step_fetch[n] = !p4_pending[n] && !step_wake[n];
      mark_valid[n] = p4_valid[n] && found[n];
      mark_entry[n] = found_entry[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      p1_walk[n] <= lane_pick[n];
      p2_walk[n] <= p1_walk[n];
      p2_slot[n] <= w_slot[p1_walk[n]];
      p2_want[n] <= w_want[p1_walk[n]];
      p2_line[n] <= w_want_line[p1_walk[n]];
      p3_walk[n] <= p2_walk[n];
      p3_slot[n] <= p2_slot[n];
      p3_line[n] <= p2_line[n];
      p3_pending[n] <= line_pending(p2_slot[n], p2_line[n], dt_valid, dt_slot, dt_next, dt_end);
      p4_walk[n] <= p3_walk[n];
      p4_slot[n] <= p3_slot[n];
      p4_line[n] <= p3_line[n];
      p4_pending[n] <= p3_pending[n];
      p4_seen[n] <= arr_valid && arr_slot == p3_slot[n] && arr_line == p3_line[n];
      p5_walk[n] <= p4_walk[n];
      p5_addr[n] <= step_entry[n].addr;
      p5_len[n] <= step_entry[n].len;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      look_valid[n] = p2_valid[n];
      look_slot[n] = p2_slot[n];
      look_index[n] = p2_want[n][14:1];
    end
  end


  // REFETCH OF A MISSING LINE
  logic r1_valid;
  logic [WB-1:0] r1_walk;
  logic [BB-1:0] r1_slot;
  logic [13:0] r1_line;
  logic r1_pending;
  logic r1_issue;
  logic r1_done;
  logic r1_return;
  logic [WALKS-1:0] refetch_allowed;
  logic refetch_pick_valid;
  logic [WB-1:0] refetch_pick;
  logic refetch_take;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      refetch_allowed[w] = w_fetch[w] && credit_line && room_line == 2'b11;
    end
    refetch_pick_valid = 1'b0;
    refetch_pick = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      if (refetch_allowed[w]) begin
        refetch_pick_valid = 1'b1;
        refetch_pick = WB'(w);
      end
    end
    if (res_valid && w_fetch[res_walk]) begin
      refetch_pick_valid = 1'b1;
      refetch_pick = res_walk;
    end
  end

  assign r1_pending = line_pending(r1_slot, r1_line, dt_valid, dt_slot, dt_next, dt_end);
  assign r1_issue = r1_valid && !r1_pending && !emit_now && dt_free_any && fetch_free
                    && ((credit_line && room_line == 2'b11) || (res_valid && res_walk == r1_walk));
  // A refetch that lost its credit goes back to its walk, so that the reserve holder is
  // never stuck behind it.
  assign r1_return = r1_valid && !r1_pending && !(credit_line && room_line == 2'b11)
                     && !(res_valid && res_walk == r1_walk);
  assign r1_done = r1_valid && (r1_pending || r1_issue || r1_return);
  assign refetch_take = refetch_pick_valid && (!r1_valid || r1_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      fetch_req_valid <= 1'b0;
    end else begin
      if (refetch_take) begin
        r1_valid <= 1'b1;
      end else if (r1_done) begin
        r1_valid <= 1'b0;
      end
      if (grant_fetch) begin
        fetch_req_valid <= 1'b0;
      end
      if (r1_issue) begin
        fetch_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_take) begin
      r1_walk <= refetch_pick;
      r1_slot <= w_slot[refetch_pick];
      r1_line <= w_want_line[refetch_pick];
    end
    if (r1_issue) begin
      fetch_req.id <= bs_queue[r1_slot];
      fetch_req.addr <= {bs_desc[r1_slot][63:6] + 58'(r1_line), 6'd0};
      fetch_req.len <= 8'd0;
      fetch_req.kind <= RD_DESC;
      fetch_req.user <= 32'(dt_free);
    end
  end

  // DESCRIPTOR BURST TABLE UPDATES
  logic dt_alloc;
  logic [BB-1:0] dt_alloc_slot;
  logic [13:0] dt_alloc_start;
  logic [13:0] dt_alloc_end;

  logic dt_alloc_reserved;
  logic [5:0] reserve_amount;

  assign dt_alloc = emit_now || r1_issue;
  assign dt_alloc_reserved = emit_now ? emit_credit : credit_line;
  assign reserve_amount = !dt_alloc || !dt_alloc_reserved ? 6'd0
                          : emit_now ? {emit_lines, 1'b0} : 6'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_credit[0] <= CREDIT_START;
      pool_credit[1] <= CREDIT_START;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pool_credit[b] <= pool_credit[b] + 8'(freed_count[b]) - 8'(reserve_amount)
                          + ((d_beat && dt_reserved[d_fetch]) ? 8'sd2 : 8'sd0)
                          - 8'(store_low[b]) - 8'(store_high[b]);
      end
    end
  end
  assign dt_alloc_slot = emit_now ? ob_slot : r1_slot;
  assign dt_alloc_start = emit_now ? ob_start : r1_line;
  assign dt_alloc_end = emit_now ? emit_end : r1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      dt_valid <= '0;
    end else begin
      if (d_beat && rbeat.last) begin
        dt_valid[d_fetch] <= 1'b0;
      end
      if (dt_alloc) begin
        dt_valid[dt_free] <= 1'b1;
        dt_reserved[dt_free] <= dt_alloc_reserved;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_beat) begin
      dt_next[d_fetch] <= dt_next[d_fetch] + 14'd1;
    end
    if (dt_alloc) begin
      dt_slot[dt_free] <= dt_alloc_slot;
      dt_next[dt_free] <= dt_alloc_start;
      dt_end[dt_free] <= dt_alloc_end;
    end
  end

  // HEADER READ ISSUE
  logic h1_valid;
  logic [WB-1:0] h1_walk;
  logic h0_pick_valid;
  logic [WB-1:0] h0_pick;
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
  logic [BB-1:0] h1_slot;
  logic [5:0] h1_queue;
  logic h1_ready;
  logic h1_commit;
  logic sm_busy;
  logic sm_loading;
  hdruser_t h1_user;
  logic [57:0] h1_head_line;

  // An empty readable stream reads its head descriptor's line, which is known to be good.
  assign h1_head_line = bs_desc[h1_slot][63:6]
                        + {44'd0, 14'(({1'b0, w_head[h1_walk][14:0]} + 16'(bs_desc[h1_slot][5:4])) >> 2)};

  always_comb begin
    h0_pick_valid = 1'b0;
    h0_pick = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      if (w_is_head[w] && w_state[w] == W_DONE) begin
        h0_pick_valid = 1'b1;
        h0_pick = WB'(w);
      end
    end
  end

  assign h0_take = h0_pick_valid && !h1_valid && !multi_active;

  assign h1_bad = w_bad[h1_walk];
  assign h1_single = !h1_bad && w_header_single[h1_walk];
  assign h1_empty = !h1_bad && !w_header_single[h1_walk] && !w_readable_any[h1_walk];
  assign h1_multi = !h1_bad && !w_header_single[h1_walk] && w_readable_any[h1_walk];
  assign h1_addr = w_header_addr[h1_walk];
  assign h1_slot = w_slot[h1_walk];
  assign h1_queue = w_queue[h1_walk];
  assign h1_ready = credits != '0 && header_free && ((!h1_empty && !h1_multi) || !multi_busy)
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
      claim <= h1_valid && h1_multi && !h1_commit && !multi_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (h0_take) begin
      h1_walk <= h0_pick;
    end
  end

  // Header-mode piece requests come from the stream reader below.
  logic piece_valid;
  rdreq_t piece_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_req_valid <= 1'b0;
    end else begin
      if (grant_header) begin
        header_req_valid <= 1'b0;
      end
      if ((h1_commit && !h1_multi) || piece_valid) begin
        header_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      header_req <= piece_req;
    end else if (h1_commit && !h1_multi) begin
      header_req.id <= h1_queue;
      header_req.kind <= RD_HEADER;
      header_req.user <= h1_user;
      if (h1_single) begin
        header_req.addr <= {h1_addr[63:6], 6'd0};
        header_req.len <= 8'(({1'b0, h1_addr[5:0]} + 7'd71) >> 6);
      end else if (h1_bad) begin
        header_req.addr <= {bs_avail[h1_slot][63:6], 6'd0};
        header_req.len <= 8'd0;
      end else begin
        header_req.addr <= {h1_head_line, 6'd0};
        header_req.len <= 8'd0;
      end
    end
  end

  // STREAM READER
  // It streams a walk's descriptors to the dispatcher, or walks a header's readable
  // descriptors and turns them into piece requests.
  logic sm_header;
  logic sm_first;
  logic [3:0] sm_pos;
  logic [3:0] sm_count;
  logic [6:0] sm_refs [MAX_CHAIN];
  walk_t sm_info;
  logic [2:0] sm_readable_last;
  logic [WB-1:0] sm_walk;
  logic [6:0] sm_ref_a;
  logic [6:0] sm_ref_b;
  logic sm_pair;
  logic [3:0] sm_step;
  logic sm_last;
  logic sm_end;
  logic dsc_accept;
  logic [WB-1:0] load_walk;
  logic [5:0] read_entry [2];
  logic [ENTRY_BITS-1:0] read_data [2];
  entry_t read_a;
  entry_t read_b;

  assign sm_ref_a = sm_refs[sm_pos[2:0]];
  assign sm_ref_b = sm_refs[3'(sm_pos[2:0] + 3'd1)];
  assign sm_pair = sm_pos + 4'd1 < sm_count && sm_ref_a[6] != sm_ref_b[6];
  assign sm_step = sm_pair ? 4'd2 : 4'd1;
  assign sm_last = sm_pos + sm_step >= sm_count;
  assign sm_end = sm_busy && !sm_header && sm_last;
  assign dsc_req_ready = (!sm_busy || sm_end) && !claim;
  assign dsc_accept = dsc_req_valid && dsc_req_ready;
  assign sm_loading = dsc_accept || (h1_commit && h1_multi);
  assign load_walk = dsc_accept ? dsc_req_walk : h1_walk;

  always_comb begin
    if (sm_ref_a[6]) begin
      read_entry[0] = sm_ref_b[5:0];
      read_entry[1] = sm_ref_a[5:0];
      read_a = read_data[1];
      read_b = read_data[0];
    end else begin
      read_entry[0] = sm_ref_a[5:0];
      read_entry[1] = sm_ref_b[5:0];
      read_a = read_data[0];
      read_b = read_data[1];
    end
  end

  // Header pieces: the part of each readable descriptor within bytes 0 to 71 of the
  // readable stream, split again at a 4 KB boundary.
  typedef enum logic [1:0] {H_READ, H_PIECE, H_SPLIT} piece_t;
  piece_t hm_state;
  logic [6:0] hm_pos;
  logic [63:0] hm_addr;
  logic [31:0] hm_len;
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

  assign hm_rest = 7'd72 - hm_pos;
  assign hm_take = (hm_len < 32'(hm_rest)) ? hm_len[6:0] : hm_rest;
  assign hm_room = 13'd4096 - {1'b0, hm_addr[11:0]};
  assign hm_cross = 13'(hm_take) > hm_room;
  assign hm_first_len = hm_cross ? hm_room[6:0] : hm_take;
  assign hm_final = hm_pos + hm_take == 7'd72 || sm_pos[2:0] == sm_readable_last;

  always_comb begin
    if (hm_state == H_SPLIT) begin
      piece_addr = {hm_addr[63:12] + 52'd1, 12'd0};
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
      dsc_valid <= 1'b0;
      multi_active <= 1'b0;
      multi_busy <= 1'b0;
      hm_state <= H_READ;
    end else begin
      dsc_valid <= sm_busy && !sm_header;
      if (h1_commit && (h1_multi || h1_empty)) begin
        multi_busy <= 1'b1;
      end else if (rbeat_valid && rbeat.kind == RD_HEADER && rbeat.last
                   && beat_user.multi && beat_user.last_piece) begin
        multi_busy <= 1'b0;
      end
      if (sm_loading) begin
        sm_busy <= 1'b1;
        sm_header <= !dsc_accept;
        multi_active <= !dsc_accept;
        hm_state <= H_READ;
      end else if (sm_end) begin
        sm_busy <= 1'b0;
      end else if (sm_busy && sm_header) begin
        case (hm_state)
          H_READ: begin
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

  always_ff @(posedge clk) begin
    if (sm_loading) begin
      sm_walk <= load_walk;
      sm_first <= 1'b1;
      sm_pos <= '0;
      sm_count <= w_count[load_walk];
      for (int i = 0; i < MAX_CHAIN; i++) begin
        sm_refs[i] <= w_refs[load_walk][i];
      end
      sm_info.queue <= w_queue[load_walk];
      sm_info.head <= w_head[load_walk];
      sm_info.status <= w_bad[load_walk] ? ST_ERR : ST_OK;
      sm_info.read_total <= w_read_total[load_walk];
      sm_info.write_total <= w_write_total[load_walk];
      sm_info.status_addr <= w_status_addr[load_walk];
      sm_info.count <= w_count[load_walk];
      sm_readable_last <= w_readable_last[load_walk];
      hm_pos <= '0;
    end else if (sm_busy && !sm_header) begin
      sm_first <= 1'b0;
      sm_pos <= sm_pos + sm_step;
    end else if (sm_busy && sm_header) begin
      if (hm_state == H_READ) begin
        hm_addr <= read_a.addr;
        hm_len <= read_a.len;
      end
      if (hm_state == H_PIECE && hm_take == 7'd0) begin
        sm_pos <= sm_pos + 4'd1;
      end
      if (hm_state == H_PIECE && hm_take != 7'd0 && header_free && !hm_cross) begin
        sm_pos <= sm_pos + 4'd1;
        hm_pos <= hm_pos + hm_take;
      end
      if (hm_state == H_SPLIT && header_free) begin
        sm_pos <= sm_pos + 4'd1;
        hm_pos <= hm_pos + hm_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sm_busy && !sm_header) begin
      dsc.info <= sm_info;
      dsc.first <= sm_first;
      dsc.last <= sm_last;
      dsc.valid1 <= sm_pair;
      dsc.desc0.write <= sm_count != 4'd0 && read_a.write;
      dsc.desc0.len <= sm_count != 4'd0 ? read_a.len : 32'd0;
      dsc.desc0.addr <= sm_count != 4'd0 ? read_a.addr : 64'd0;
      dsc.desc1.write <= sm_pair && read_b.write;
      dsc.desc1.len <= sm_pair ? read_b.len : 32'd0;
      dsc.desc1.addr <= sm_pair ? read_b.addr : 64'd0;
    end
  end

  // Release of a streamed walk's pool entries, one cycle after its last beat.
  logic [63:0] release_mask [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      release_mask[b] <= '0;
      if (sm_end) begin
        for (int i = 0; i < MAX_CHAIN; i++) begin
          if (4'(i) < sm_count && sm_refs[i][6] == 1'(b)) begin
            release_mask[b][sm_refs[i][5:0]] <= 1'b1;
          end
        end
      end
    end
  end

  // BATCH RESOLUTION
  logic resolve_valid;
  logic [BB-1:0] resolve_slot;
  logic drop_valid;
  logic [BB-1:0] drop_slot;

  always_comb begin
    resolve_valid = 1'b0;
    resolve_slot = '0;
    for (int s = BATCHES - 1; s >= 0; s--) begin
      if (bs_state[s] == B_ACTIVE && bs_alloc_done[s] && !bs_list[s]) begin
        resolve_valid = 1'b1;
        resolve_slot = BB'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_done_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      batch_done_valid <= resolve_valid;
      drop_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    batch_done_queue <= bs_queue[resolve_slot];
    drop_slot <= resolve_slot;
  end

  // FAULTS
  logic [QUEUES-1:0] queue_fault;
  logic slot_fault_any;
  logic [BB-1:0] slot_fault;
  logic queue_fault_any;
  logic [5:0] queue_fault_first;

  always_comb begin
    slot_fault_any = 1'b0;
    slot_fault = '0;
    for (int s = BATCHES - 1; s >= 0; s--) begin
      if (bs_fault[s]) begin
        slot_fault_any = 1'b1;
        slot_fault = BB'(s);
      end
    end
    queue_fault_any = 1'b0;
    queue_fault_first = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (queue_fault[q]) begin
        queue_fault_any = 1'b1;
        queue_fault_first = 6'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
      queue_fault <= '0;
    end else begin
      fault_valid <= slot_fault_any || queue_fault_any;
      if (!slot_fault_any && queue_fault_any) begin
        queue_fault[queue_fault_first] <= 1'b0;
      end
      for (int n = 0; n < 2; n++) begin
        if (p4_valid[n] && found[n] && step_entry[n].error) begin
          queue_fault[w_queue[p4_walk[n]]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fault_queue <= slot_fault_any ? bs_queue[slot_fault] : queue_fault_first;
    fault_lost <= slot_fault_any ? bs_lost[slot_fault] : 6'd0;
  end

  // BATCH SLOT STATE
  logic append_direct;

  assign append_direct = !bs_list[a1_slot]
                         || (h1_commit && h1_slot == a1_slot && !w_succ_valid[h1_walk]);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < BATCHES; s++) begin
        bs_state[s] <= B_FREE;
        bs_ring_out[s] <= '0;
        bs_fetch_out[s] <= '0;
      end
      bs_alloc_done <= '0;
      bs_list <= '0;
      bs_ring_error <= '0;
      bs_fault <= '0;
    end else begin
      for (int s = 0; s < BATCHES; s++) begin
        bs_ring_out[s] <= bs_ring_out[s]
                          + ((ring_issue && f_slot == BB'(s)) ? 3'(ring_beats) : 3'd0)
                          - 3'(rf_pop && a0_slot == BB'(s));
        bs_fetch_out[s] <= bs_fetch_out[s] + (FB+1)'(dt_alloc && dt_alloc_slot == BB'(s))
                           - (FB+1)'(d_beat && rbeat.last && d_slot == BB'(s));
        if (bs_state[s] == B_DRAIN && bs_ring_out[s] == '0 && bs_fetch_out[s] == '0 && !bs_fault[s]
            && !(drop_valid && drop_slot == BB'(s))) begin
          bs_state[s] <= B_FREE;
        end
      end
      if (batch_accept) begin
        bs_state[free_slot] <= B_ACTIVE;
        bs_alloc_done[free_slot] <= 1'b0;
        bs_list[free_slot] <= 1'b0;
        bs_ring_error[free_slot] <= 1'b0;
      end
      if (resolve_valid) begin
        bs_state[resolve_slot] <= B_DRAIN;
      end
      if (slot_fault_any) begin
        bs_fault[slot_fault] <= 1'b0;
      end
      if (a0_error) begin
        bs_ring_error[a0_slot] <= 1'b1;
        bs_alloc_done[a0_slot] <= 1'b1;
        bs_fault[a0_slot] <= 1'b1;
      end
      if (h1_commit && !w_succ_valid[h1_walk]) begin
        bs_list[h1_slot] <= 1'b0;
      end
      if (a1_commit) begin
        bs_list[a1_slot] <= 1'b1;
        if (a1_last) begin
          bs_alloc_done[a1_slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_accept) begin
      bs_queue[free_slot] <= batch.queue;
      bs_count[free_slot] <= batch.count;
      bs_next_k[free_slot] <= '0;
    end
    if (f_state == F_QWAIT && qrsp_valid) begin
      bs_desc[f_slot] <= qrsp.desc_addr;
      bs_avail[f_slot] <= qrsp.avail_addr;
      bs_size_log2[f_slot] <= qrsp.size_log2;
    end
    if (a0_error) begin
      bs_lost[a0_slot] <= bs_count[a0_slot] - bs_next_k[a0_slot];
    end
    if (a1_commit) begin
      bs_next_k[a1_slot] <= a1_k + 6'd1;
      bs_tail[a1_slot] <= walk_pick;
    end
  end

  // WALK CONTEXT UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WALKS; w++) begin
        w_state[w] <= W_FREE;
      end
      w_fetch <= '0;
      w_is_head <= '0;
      w_succ_valid <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (w_state[w] == W_WAIT && arr_valid && w_slot[w] == arr_slot && w_want_line[w] == arr_line) begin
          w_state[w] <= W_READY;
          w_fetch[w] <= 1'b0;
        end
        if (r1_return && r1_walk == WB'(w) && w_state[w] == W_WAIT) begin
          w_fetch[w] <= 1'b1;
        end
        if (refetch_take && refetch_pick == WB'(w)) begin
          w_fetch[w] <= 1'b0;
        end
        for (int n = 0; n < 2; n++) begin
          if (lane_pick_valid[n] && lane_pick[n] == WB'(w)) begin
            w_state[w] <= W_STEP;
          end
          if (p4_valid[n] && p4_walk[n] == WB'(w)) begin
            if (found[n]) begin
              w_state[w] <= step_done[n] ? W_DONE : W_READY;
            end else begin
              w_state[w] <= step_wake[n] ? W_READY : W_WAIT;
              w_fetch[w] <= step_fetch[n];
            end
          end
        end
        if (h0_take && h0_pick == WB'(w)) begin
          w_state[w] <= W_HEADER;
        end
        if (h1_commit && h1_walk == WB'(w)) begin
          w_state[w] <= W_ISSUED;
          w_is_head[w] <= 1'b0;
          w_succ_valid[w] <= 1'b0;
        end
        if (h1_commit && w_succ_valid[h1_walk] && w_succ[h1_walk] == WB'(w)) begin
          w_is_head[w] <= 1'b1;
        end
        if (dsc_accept && dsc_req_walk == WB'(w)) begin
          w_state[w] <= W_STREAM;
        end
        if (walk_release[w]) begin
          w_state[w] <= W_FREE;
        end
        if (a1_commit && !append_direct && bs_tail[a1_slot] == WB'(w)) begin
          w_succ_valid[w] <= 1'b1;
        end
        if (a1_commit && walk_pick == WB'(w)) begin
          w_state[w] <= a1_ok ? W_WAIT : W_DONE;
          w_fetch[w] <= 1'b0;
          w_is_head[w] <= append_direct;
          w_succ_valid[w] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_release[w] = sm_end && sm_walk == WB'(w);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (a1_commit && walk_pick == WB'(w)) begin
        w_slot[w] <= a1_slot;
        w_queue[w] <= bs_queue[a1_slot];
        w_head[w] <= a1_head;
        w_want[w] <= a1_head[14:0];
        w_want_line[w] <= a1_line;
        w_count[w] <= '0;
        w_read_total[w] <= '0;
        w_write_total[w] <= '0;
        w_status_addr[w] <= '0;
        w_seen_write[w] <= 1'b0;
        w_bad[w] <= !a1_ok;
        w_header_single[w] <= 1'b0;
        w_readable_any[w] <= 1'b0;
        w_readable_last[w] <= '0;
      end
      if (a1_commit && !append_direct && bs_tail[a1_slot] == WB'(w)) begin
        w_succ[w] <= walk_pick;
      end
      for (int n = 0; n < 2; n++) begin
        if (p4_valid[n] && found[n] && p4_walk[n] == WB'(w)) begin
          w_refs[w][step_count[n][2:0]] <= {1'(n), found_entry[n]};
          w_count[w] <= step_count[n] + 4'd1;
          w_bad[w] <= step_bad[n];
          w_want[w] <= step_next[n];
          w_want_line[w] <= step_line[n];
          if (step_entry[n].write) begin
            w_seen_write[w] <= 1'b1;
            w_write_total[w] <= step_write_total[n];
          end else begin
            w_read_total[w] <= step_read_total[n];
            if (step_entry[n].len != 32'd0) begin
              w_readable_any[w] <= 1'b1;
              w_readable_last[w] <= step_count[n][2:0];
            end
            if (step_count[n] == 4'd0) begin
              w_header_addr[w] <= step_entry[n].addr;
              w_header_single[w] <= step_entry[n].len >= 32'd72
                                    && step_entry[n].addr[11:0] <= 12'd4024;
            end
          end
        end
        if (p5_valid[n] && p5_walk[n] == WB'(w)) begin
          w_status_addr[w] <= step_status_addr[n];
        end
      end
    end
  end

  // DESCRIPTOR POOL
  vce_walker_pool #(
    .SLOT_BITS   (BB),
    .ENTRY_BITS  (ENTRY_BITS)
  ) u_pool (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .store_low       (store_low),
    .store_high      (store_high),
    .store_low_data  (store_low_data),
    .store_high_data (store_high_data),
    .room_line       (room_line),
    .room_one        (room_one),
    .freed_count     (freed_count),
    .look_valid      (look_valid),
    .look_slot       (look_slot),
    .look_index      (look_index),
    .found           (found),
    .found_entry     (found_entry),
    .found_data      (found_data),
    .mark_valid      (mark_valid),
    .mark_entry      (mark_entry),
    .read_entry      (read_entry),
    .read_data       (read_data),
    .release_mask    (release_mask),
    .drop_valid      (drop_valid),
    .drop_slot       (drop_slot)
  );

endmodule
