// Request dispatcher: slot launch, head beats and descriptor-to-segment mapping.
module vce_dispatch
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  preq_t        req,
  input  logic         early_valid,
  input  logic [5:0]   early_walk,
  output logic         credit_return,

  output logic         dsc_req_valid,
  input  logic         dsc_req_ready,
  output logic [5:0]   dsc_req_walk,
  input  logic         dsc_valid,
  input  dscbeat_t     dsc,

  input  logic         slot_valid,
  input  logic [7:0]   slot_id,
  input  logic [6:0]   slot_gen,
  output logic         slot_take,
  output logic         launch_valid,
  output launch_t      launch,
  input  logic         quiet,

  output logic         cipher_valid,
  input  logic         cipher_ready,
  output logic [255:0] cipher_beat,
  output logic         digest_valid,
  input  logic         digest_ready,
  output logic [255:0] digest_beat
);

  // Fields of a parsed request that the dispatcher keeps.
  typedef struct packed {
    logic bad;                           // status not OK
    logic [2:0] status;
    logic [25:0] need_read;
    logic [25:0] need_write;
    logic [2:0] service;
    logic decrypt;
    logic cipher_first;
    logic [7:0] iv_len;
    logic [7:0] result_len;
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
  } request_t;

  typedef struct packed {
    logic valid1;
    desc_t desc1;
    desc_t desc0;
  } pair_t;

  // One segment: the payload bits of a segment-beat half plus its flags.
  typedef struct packed {
    logic [63:0] addr;
    logic [31:0] len;
    logic dst;
    logic last;                          // final piece of its command
  } piece_t;

  // Head beat bits 183:0 and the last flag.
  typedef struct packed {
    logic last;
    logic [183:0] fields;
  } head_t;

  // Work order of the mapping pipeline for one request.
  typedef struct packed {
    logic buffer;
    logic [2:0] pairs;                   // descriptor pairs, 1 to 4
    logic cipher;
    logic digest;
    logic digest_source;                 // hash and MAC: the digest takes the readable pieces
    logic cipher_ends_in_source;         // no destination bytes
    logic digest_ends_in_source;         // no result bytes
    logic read_any;                      // the regions are not empty
    logic dst_any;
    logic result_any;
    logic [25:0] read_end;               // 72 + IV + AAD + source
    logic [25:0] dst_end;                // destination bytes
    logic [25:0] result_end;             // destination plus result bytes
  } job_t;

  localparam int STORE = REQ_FIFO - 1;   // the head register is the last entry
  localparam logic [26:0] OFFSET_CAP = 27'h400_0000;

  function automatic request_t keep_fields(input preq_t p);
    request_t r;
    r.bad = (p.status != ST_OK);
    r.status = p.status[2:0];
    r.need_read = p.need_read;
    r.need_write = p.need_write;
    r.service = p.service;
    r.decrypt = p.decrypt;
    r.cipher_first = p.cipher_first;
    r.iv_len = p.iv_len;
    r.result_len = p.result_len;
    r.src_len = p.src_len;
    r.dst_len = p.dst_len;
    r.aad_len = p.aad_len;
    r.cipher_start = p.cipher_start;
    r.cipher_len = p.cipher_len;
    r.hash_start = p.hash_start;
    r.hash_len = p.hash_len;
    r.cipher_algo = p.cipher_algo;
    r.hash_algo = p.hash_algo;
    r.cipher_key = p.cipher_key;
    r.mac_key = p.mac_key;
    return r;
  endfunction

  function automatic logic [26:0] saturate(input logic [31:0] value);
    return (value[31:26] != 6'd0) ? OFFSET_CAP : {1'b0, value[25:0]};
  endfunction

  function automatic logic [26:0] cap_sum(input logic [27:0] value);
    return (value[27:26] != 2'd0) ? OFFSET_CAP : {1'b0, value[25:0]};
  endfunction

  // ======================================================================
  // REQUEST STORE
  // ======================================================================
  request_t store [STORE];
  request_t head;
  request_t arriving;
  logic head_valid;
  logic [4:0] store_count;
  logic [4:0] store_write;
  logic [4:0] store_read;
  logic dispatch;
  logic store_push;
  logic store_pop;
  logic head_load;
  logic head_from_store;

  assign arriving = keep_fields(req);

  always_comb begin
    store_push = 1'b0;
    store_pop = 1'b0;
    head_load = 1'b0;
    head_from_store = 1'b0;
    if (head_valid) begin
      if (dispatch) begin
        head_load = 1'b1;
        if (store_count != 5'd0) begin
          store_pop = 1'b1;
          head_from_store = 1'b1;
          store_push = req_valid;
        end
      end else begin
        store_push = req_valid;
      end
    end else if (!dispatch) begin
      head_load = req_valid;
    end
  end

  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic entry_clk;
    request_t entry;
    vce_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_push && store_write == 5'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end
    assign store[i] = entry;
  end

  logic head_clk;

  vce_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_store ? store[store_read] : arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      store_count <= '0;
      store_write <= '0;
      store_read <= '0;
    end else begin
      if (head_load) begin
        head_valid <= head_from_store || req_valid;
      end else if (dispatch) begin
        head_valid <= 1'b0;
      end
      store_count <= store_count + 5'(store_push) - 5'(store_pop);
      if (store_push) begin
        store_write <= (store_write == 5'(STORE - 1)) ? 5'd0 : store_write + 5'd1;
      end
      if (store_pop) begin
        store_read <= (store_read == 5'(STORE - 1)) ? 5'd0 : store_read + 5'd1;
      end
    end
  end

  request_t current;
  logic current_valid;

  assign current = head_valid ? head : arriving;
  assign current_valid = head_valid || req_valid;
  assign credit_return = dispatch;

  // ======================================================================
  // WALK ORDER AND STREAM REQUESTS
  // ======================================================================
  logic [5:0] walk_queue [REQ_FIFO];
  logic [4:0] walk_count;
  logic [4:0] walk_write;
  logic [4:0] walk_read;
  logic stream_room;
  logic stream_ask;
  logic walk_push;
  logic walk_pop;

  assign dsc_req_valid = ((walk_count != 5'd0) || early_valid) && stream_room;
  assign dsc_req_walk = (walk_count != 5'd0) ? walk_queue[walk_read] : early_walk;
  assign stream_ask = dsc_req_valid && dsc_req_ready;
  assign walk_pop = stream_ask && (walk_count != 5'd0);
  assign walk_push = early_valid && !(stream_ask && walk_count == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_count <= '0;
      walk_write <= '0;
      walk_read <= '0;
    end else begin
      walk_count <= walk_count + 5'(walk_push) - 5'(walk_pop);
      if (walk_push) begin
        walk_write <= (walk_write == 5'(REQ_FIFO - 1)) ? 5'd0 : walk_write + 5'd1;
      end
      if (walk_pop) begin
        walk_read <= (walk_read == 5'(REQ_FIFO - 1)) ? 5'd0 : walk_read + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      walk_queue[walk_write] <= early_walk;
    end
  end

  // ======================================================================
  // STREAM BUFFERS
  // ======================================================================
  // Streams are asked for, received, dispatched and read in the same order, so
  // each of the three steps keeps its own pointer over the two buffers.
  walk_t info [2];
  pair_t pairs [2][4];
  logic [1:0] buffer_open;               // stream asked for, buffer not yet free
  logic [1:0] info_seen;
  logic [1:0] stream_done;               // last beat received
  logic [1:0] reading_done;              // no more pair reads
  logic [1:0] dispatched;                // its request has been dispatched
  logic [1:0] malformed;
  logic [2:0] arrived [2];
  logic ask_select;
  logic fill_select;
  logic dispatch_select;
  logic [1:0] release_now;               // set by dispatch or by the last pair read

  assign stream_room = !buffer_open[ask_select];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic info_clk;
    logic fill_here;
    walk_t info_word;
    logic malformed_word;

    assign fill_here = dsc_valid && (fill_select == 1'(b));

    vce_clock_gate u_info_gate (
      .clk     (clk),
      .enable  (fill_here && dsc.first),
      .test_en (scan_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_word <= dsc.info;
      malformed_word <= (dsc.info.status != ST_OK) || (dsc.info.write_total == 32'd0);
    end

    assign info[b] = info_word;
    assign malformed[b] = malformed_word;

    for (genvar k = 0; k < 4; k++) begin : g_pair
      logic pair_clk;
      pair_t pair_word;
      vce_clock_gate u_pair_gate (
        .clk     (clk),
        .enable  (fill_here && arrived[b] == 3'(k)),
        .test_en (scan_en),
        .gclk    (pair_clk)
      );
      always_ff @(posedge pair_clk) begin
        pair_word <= '{valid1: dsc.valid1, desc1: dsc.desc1, desc0: dsc.desc0};
      end
      assign pairs[b][k] = pair_word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_open[b] <= 1'b0;
        info_seen[b] <= 1'b0;
        stream_done[b] <= 1'b0;
        reading_done[b] <= 1'b0;
        dispatched[b] <= 1'b0;
        arrived[b] <= '0;
      end else if (stream_ask && ask_select == 1'(b)) begin
        buffer_open[b] <= 1'b1;
        info_seen[b] <= 1'b0;
        stream_done[b] <= 1'b0;
        reading_done[b] <= 1'b0;
        dispatched[b] <= 1'b0;
        arrived[b] <= '0;
      end else begin
        if (dispatch && dispatch_select == 1'(b)) begin
          dispatched[b] <= 1'b1;
        end
        if (buffer_open[b] && stream_done[b] && reading_done[b]) begin
          buffer_open[b] <= 1'b0;
        end
        if (fill_here) begin
          info_seen[b] <= info_seen[b] || dsc.first;
          stream_done[b] <= dsc.last;
          arrived[b] <= arrived[b] + 3'd1;
        end
        if (release_now[b]) begin
          reading_done[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ask_select <= 1'b0;
      fill_select <= 1'b0;
      dispatch_select <= 1'b0;
    end else begin
      if (stream_ask) begin
        ask_select <= !ask_select;
      end
      if (dsc_valid && dsc.last) begin
        fill_select <= !fill_select;
      end
      if (dispatch) begin
        dispatch_select <= !dispatch_select;
      end
    end
  end

  // ======================================================================
  // DISPATCH DECISION
  // ======================================================================
  walk_t walk;
  logic walk_ready;
  logic walk_malformed;
  logic length_short;
  logic request_ok;
  logic service_cipher;
  logic service_digest;
  logic use_cipher;
  logic use_digest;
  logic job_next_valid;
  logic [1:0] head_count_cipher;
  logic [1:0] head_count_digest;
  logic flush_cipher;
  logic flush_digest;
  logic job_buffer;
  logic pair_release;

  assign walk = info[dispatch_select];
  assign walk_ready = buffer_open[dispatch_select] && info_seen[dispatch_select] && !dispatched[dispatch_select];
  assign walk_malformed = malformed[dispatch_select];
  assign length_short = (walk.read_total < {6'd0, current.need_read}) ||
                        (walk.write_total < {6'd0, current.need_write});
  assign request_ok = !walk_malformed && !current.bad && !length_short;
  assign service_cipher = (current.service == SVC_CIPHER) || (current.service == SVC_AEAD) ||
                          (current.service == SVC_CHAIN);
  assign service_digest = (current.service == SVC_HASH) || (current.service == SVC_MAC) ||
                          (current.service == SVC_CHAIN);
  assign use_cipher = request_ok && service_cipher;
  assign use_digest = request_ok && service_digest;

  // The conditions below leave out the outcome of the length check, which is the
  // late signal of this cycle. An error request may wait for head room it does not use.
  assign dispatch = current_valid && walk_ready && slot_valid && !quiet &&
                    !flush_cipher && !flush_digest && !job_next_valid &&
                    !(service_cipher && head_count_cipher == 2'd2) &&
                    !(service_digest && head_count_digest == 2'd2);

  assign slot_take = dispatch;
  assign launch_valid = dispatch;
  assign release_now[0] = (dispatch && dispatch_select == 1'b0 && !(use_cipher || use_digest)) ||
                          (pair_release && job_buffer == 1'b0);
  assign release_now[1] = (dispatch && dispatch_select == 1'b1 && !(use_cipher || use_digest)) ||
                          (pair_release && job_buffer == 1'b1);

  always_comb begin
    launch = '0;
    launch.slot = slot_id;
    launch.pend_cipher = use_cipher;
    launch.pend_digest = use_digest;
    launch.ctx.queue = walk.queue;
    launch.ctx.used_id = walk.head;
    launch.ctx.status_addr = walk.status_addr;
    if (walk_malformed) begin
      launch.ctx.has_status = 1'b0;
    end else if (current.bad) begin
      launch.ctx.has_status = 1'b1;
      launch.ctx.pre_status = current.status;
      launch.ctx.used_len = 32'd1;
    end else if (length_short) begin
      launch.ctx.has_status = 1'b1;
      launch.ctx.pre_status = ST_ERR[2:0];
      launch.ctx.used_len = 32'd1;
    end else begin
      launch.ctx.has_status = 1'b1;
      launch.ctx.used_len = {6'd0, current.need_write};
    end
  end

  // HEAD BEATS
  head_t head_cipher;
  head_t head_digest;
  logic chained;
  logic digest_source;

  assign chained = (current.service == SVC_CHAIN);
  assign digest_source = (current.service == SVC_HASH) || (current.service == SVC_MAC);

  always_comb begin
    head_cipher = '0;
    head_cipher.fields[7:0] = slot_id;
    head_cipher.fields[14:8] = slot_gen;
    head_cipher.fields[15] = 1'b0;
    head_cipher.fields[18:16] = current.service;
    head_cipher.fields[19] = current.decrypt;
    head_cipher.fields[20] = chained;
    head_cipher.fields[31:24] = current.cipher_algo;
    head_cipher.fields[47:32] = current.cipher_key;
    head_cipher.fields[55:48] = current.iv_len;
    head_cipher.fields[63:56] = current.result_len;
    head_cipher.fields[87:64] = current.src_len;
    head_cipher.fields[111:88] = current.dst_len;
    head_cipher.fields[135:112] = current.aad_len;
    head_cipher.fields[159:136] = current.cipher_start;
    head_cipher.fields[183:160] = current.cipher_len;
    head_cipher.last = (current.need_read == 26'(HEADER_BYTES)) && (current.dst_len == 24'd0);

    head_digest = '0;
    head_digest.fields[7:0] = slot_id;
    head_digest.fields[14:8] = slot_gen;
    head_digest.fields[15] = 1'b1;
    head_digest.fields[18:16] = current.service;
    head_digest.fields[19] = current.decrypt;
    head_digest.fields[21] = chained && current.cipher_first;
    head_digest.fields[22] = chained && !current.cipher_first;
    head_digest.fields[31:24] = current.hash_algo;
    head_digest.fields[47:32] = current.mac_key;
    head_digest.fields[63:56] = current.result_len;
    head_digest.fields[87:64] = current.src_len;
    head_digest.fields[111:88] = current.dst_len;
    head_digest.fields[135:112] = current.aad_len;
    head_digest.fields[159:136] = current.hash_start;
    head_digest.fields[183:160] = current.hash_len;
    head_digest.last = (current.need_write == {2'd0, current.dst_len} + 26'd1) &&
                       (!digest_source || current.need_read == 26'(HEADER_BYTES));
  end

  // ======================================================================
  // MAPPING JOBS
  // ======================================================================
  job_t job_new;
  job_t job_next;
  job_t job;
  logic job_valid;
  logic [1:0] job_pair;
  logic pair_issue;
  logic advance;
  pair_t pair_read;

  always_comb begin
    job_new.buffer = dispatch_select;
    job_new.pairs = 3'((walk.count + 4'd1) >> 1);
    job_new.cipher = use_cipher;
    job_new.digest = use_digest;
    job_new.digest_source = digest_source;
    job_new.cipher_ends_in_source = (current.dst_len == 24'd0);
    job_new.digest_ends_in_source = (current.need_write == {2'd0, current.dst_len} + 26'd1);
    job_new.read_any = (current.need_read != 26'(HEADER_BYTES));
    job_new.dst_any = (current.dst_len != 24'd0);
    job_new.result_any = !job_new.digest_ends_in_source;
    job_new.read_end = current.need_read;
    job_new.dst_end = {2'd0, current.dst_len};
    job_new.result_end = current.need_write - 26'd1;
  end

  assign job_buffer = job.buffer;
  assign pair_read = pairs[job.buffer][job_pair];
  assign pair_issue = job_valid && advance && (arrived[job.buffer] > {1'b0, job_pair});
  assign pair_release = pair_issue && ({1'b0, job_pair} == job.pairs - 3'd1);

  logic job_free;
  logic job_start;

  assign job_free = !job_valid || pair_release;
  assign job_start = dispatch && (use_cipher || use_digest);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_next_valid <= 1'b0;
      job_pair <= '0;
    end else if (job_free) begin
      job_valid <= job_next_valid || job_start;
      job_next_valid <= 1'b0;
      job_pair <= '0;
    end else begin
      if (job_start) begin
        job_next_valid <= 1'b1;
      end
      if (pair_issue) begin
        job_pair <= job_pair + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_free) begin
      job <= job_next_valid ? job_next : job_new;
    end
    if (!job_free && job_start) begin
      job_next <= job_new;
    end
  end

  // ======================================================================
  // STAGE 1: PAIR READ AND PARTIAL SUMS
  // ======================================================================
  logic s1_valid;
  logic s1_first;
  job_t s1_job;
  logic [63:0] s1_addr [2];
  logic [26:0] s1_len [2];
  logic [1:0] s1_write;
  logic s1_two;
  logic [26:0] s1_before_second;         // bytes of the first descriptor in the second's stream
  logic [27:0] s1_through_second;
  logic [27:0] s1_read_sum;
  logic [27:0] s1_write_sum;

  logic [26:0] len0;
  logic [26:0] len1;
  logic [26:0] before_second;

  assign len0 = saturate(pair_read.desc0.len);
  assign len1 = pair_read.valid1 ? saturate(pair_read.desc1.len) : 27'd0;
  assign before_second = (pair_read.desc0.write == pair_read.desc1.write) ? len0 : 27'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_first <= (job_pair == 2'd0);
      s1_job <= job;
      s1_addr[0] <= pair_read.desc0.addr;
      s1_addr[1] <= pair_read.desc1.addr;
      s1_len[0] <= len0;
      s1_len[1] <= len1;
      s1_write <= {pair_read.desc1.write, pair_read.desc0.write};
      s1_two <= pair_read.valid1;
      s1_before_second <= before_second;
      s1_through_second <= {1'b0, before_second} + {1'b0, len1};
      s1_read_sum <= (pair_read.desc0.write ? 28'd0 : {1'b0, len0}) +
                     ((pair_read.desc1.write || !pair_read.valid1) ? 28'd0 : {1'b0, len1});
      s1_write_sum <= (pair_read.desc0.write ? {1'b0, len0} : 28'd0) +
                      ((pair_read.desc1.write && pair_read.valid1) ? {1'b0, len1} : 28'd0);
    end
  end

  // ======================================================================
  // STAGE 2: STREAM OFFSETS
  // ======================================================================
  logic [26:0] read_offset;
  logic [26:0] write_offset;
  logic [26:0] read_base;
  logic [26:0] write_base;
  logic [26:0] base0;
  logic [26:0] base1;

  logic s2_valid;
  job_t s2_job;
  logic [63:0] s2_addr [2];
  logic [26:0] s2_len [2];
  logic [26:0] s2_start [2];
  logic [26:0] s2_end [2];
  logic [1:0] s2_write;
  logic s2_two;

  assign read_base = s1_first ? 27'd0 : read_offset;
  assign write_base = s1_first ? 27'd0 : write_offset;
  assign base0 = s1_write[0] ? write_base : read_base;
  assign base1 = s1_write[1] ? write_base : read_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      read_offset <= '0;
      write_offset <= '0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        read_offset <= cap_sum({1'b0, read_base} + s1_read_sum);
        write_offset <= cap_sum({1'b0, write_base} + s1_write_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_job <= s1_job;
      s2_addr <= s1_addr;
      s2_len <= s1_len;
      s2_write <= s1_write;
      s2_two <= s1_two;
      s2_start[0] <= base0;
      s2_end[0] <= cap_sum({1'b0, base0} + {1'b0, s1_len[0]});
      s2_start[1] <= cap_sum({1'b0, base1} + {1'b0, s1_before_second});
      s2_end[1] <= cap_sum({1'b0, base1} + s1_through_second);
    end
  end

  // ======================================================================
  // STAGE 3: OVERLAP WITH THE REGIONS
  // ======================================================================
  // Readable descriptors meet [72, read_end), writable ones [0, dst_end) for the
  // destination and [dst_end, result_end) for the result.
  logic s3_valid;
  job_t s3_job;
  logic [63:0] s3_addr [2];
  logic [1:0] s3_write;
  logic [1:0] s3_a_has;
  logic [26:0] s3_a_len [2];
  logic [6:0] s3_a_skip [2];
  logic [1:0] s3_a_final;
  logic [1:0] s3_b_has;
  logic [6:0] s3_b_len [2];
  logic [25:0] s3_b_skip [2];
  logic [1:0] s3_b_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_overlap
    logic present;
    logic a_any;
    logic [26:0] start;
    logic [26:0] stop;
    logic [26:0] a_low;
    logic [26:0] a_high;
    logic a_starts_before;
    logic a_ends_after;
    logic [26:0] a_len;
    logic [26:0] b_low;
    logic [26:0] b_high;
    logic b_starts_before;
    logic b_ends_after;
    logic [26:0] b_len;

    assign present = (i == 0) || s2_two;
    assign a_any = s2_write[i] ? s2_job.dst_any : s2_job.read_any;
    assign start = s2_start[i];
    assign stop = s2_end[i];
    assign a_low = s2_write[i] ? 27'd0 : 27'(HEADER_BYTES);
    assign a_high = s2_write[i] ? {1'b0, s2_job.dst_end} : {1'b0, s2_job.read_end};
    assign a_starts_before = (start < a_low);
    assign a_ends_after = (stop > a_high);
    assign b_low = {1'b0, s2_job.dst_end};
    assign b_high = {1'b0, s2_job.result_end};
    assign b_starts_before = (start < b_low);
    assign b_ends_after = (stop > b_high);

    always_comb begin
      case ({a_starts_before, a_ends_after})
        2'b00: a_len = s2_len[i];
        2'b01: a_len = a_high - start;
        2'b10: a_len = stop - a_low;
        default: a_len = a_high - a_low;
      endcase
      case ({b_starts_before, b_ends_after})
        2'b00: b_len = s2_len[i];
        2'b01: b_len = b_high - start;
        2'b10: b_len = stop - b_low;
        default: b_len = b_high - b_low;
      endcase
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        s3_a_has[i] <= present && a_any && (s2_len[i] != 27'd0) && (stop > a_low) && (start < a_high);
        s3_a_len[i] <= a_len;
        s3_a_skip[i] <= a_starts_before ? 7'(a_low - start) : 7'd0;
        s3_a_final[i] <= (stop >= a_high);
        s3_b_has[i] <= present && s2_write[i] && s2_job.result_any && (s2_len[i] != 27'd0) &&
                       (stop > b_low) && (start < b_high);
        s3_b_len[i] <= 7'(b_len);
        s3_b_skip[i] <= b_starts_before ? 26'(b_low - start) : 26'd0;
        s3_b_final[i] <= (stop >= b_high);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_job <= s2_job;
      s3_addr <= s2_addr;
      s3_write <= s2_write;
    end
  end

  // ======================================================================
  // STAGE 4: PIECES PER PORT
  // ======================================================================
  logic s4_valid;
  logic [1:0] s4_count_cipher;
  logic [1:0] s4_count_digest;
  piece_t s4_cipher [2];
  piece_t s4_digest [2];

  piece_t a_piece [2];
  piece_t b_piece [2];
  logic [1:0] to_cipher;
  logic [1:0] to_digest;
  piece_t digest_choice [2];

  for (genvar i = 0; i < 2; i++) begin : g_piece
    assign a_piece[i].addr = s3_addr[i] + {57'd0, s3_a_skip[i]};
    assign a_piece[i].len = {5'd0, s3_a_len[i]};
    assign a_piece[i].dst = s3_write[i];
    assign a_piece[i].last = s3_a_final[i] &&
                             (s3_write[i] ? !s3_job.digest_source : s3_job.cipher_ends_in_source);
    assign b_piece[i].addr = s3_addr[i] + {38'd0, s3_b_skip[i]};
    assign b_piece[i].len = {25'd0, s3_b_len[i]};
    assign b_piece[i].dst = 1'b1;
    assign b_piece[i].last = s3_b_final[i];

    assign to_cipher[i] = s3_job.cipher && s3_a_has[i];
    assign to_digest[i] = s3_job.digest &&
                          (s3_write[i] ? s3_b_has[i] : (s3_job.digest_source && s3_a_has[i]));

    // A readable piece of a digest command is last only when the command has no result bytes.
    always_comb begin
      digest_choice[i] = s3_write[i] ? b_piece[i] : a_piece[i];
      if (!s3_write[i]) begin
        digest_choice[i].last = s3_a_final[i] && s3_job.digest_ends_in_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_count_cipher <= s3_valid ? (2'(to_cipher[0]) + 2'(to_cipher[1])) : 2'd0;
      s4_count_digest <= s3_valid ? (2'(to_digest[0]) + 2'(to_digest[1])) : 2'd0;
      s4_cipher[0] <= to_cipher[0] ? a_piece[0] : a_piece[1];
      s4_cipher[1] <= a_piece[1];
      s4_digest[0] <= to_digest[0] ? digest_choice[0] : digest_choice[1];
      s4_digest[1] <= digest_choice[1];
    end
  end

  // ======================================================================
  // PORT SEQUENCERS
  // ======================================================================
  logic take_cipher;                     // stage 4 can give its cipher pieces
  logic take_digest;

  assign advance = !s4_valid || (take_cipher && take_digest);

  vce_dispatch_port u_cipher_port (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .direct       (dispatch && use_cipher),
    .direct_head  (head_cipher),
    .flush        (flush_cipher),
    .head_count   (head_count_cipher),
    .piece_count  (s4_valid ? s4_count_cipher : 2'd0),
    .piece0       (s4_cipher[0]),
    .piece1       (s4_cipher[1]),
    .other_take   (take_digest),
    .take         (take_cipher),
    .out_valid    (cipher_valid),
    .out_ready    (cipher_ready),
    .out_beat     (cipher_beat)
  );

  vce_dispatch_port u_digest_port (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .direct       (dispatch && use_digest),
    .direct_head  (head_digest),
    .flush        (flush_digest),
    .head_count   (head_count_digest),
    .piece_count  (s4_valid ? s4_count_digest : 2'd0),
    .piece0       (s4_digest[0]),
    .piece1       (s4_digest[1]),
    .other_take   (take_cipher),
    .take         (take_digest),
    .out_valid    (digest_valid),
    .out_ready    (digest_ready),
    .out_beat     (digest_beat)
  );

endmodule
