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
    logic [1:0] buffer;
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
    logic [25:0] read_span;              // IV + AAD + source, from stage 2 on
    logic [25:0] dst_end;                // destination bytes
    logic [25:0] write_end;              // destination, result and status bytes
    logic [25:0] result_end;             // destination plus result bytes, from stage 2 on
    logic [6:0] result_bytes;
  } job_t;

  localparam int STORE = REQ_FIFO - 1;   // the head register is the last entry
  localparam int BUFFERS = 3;            // stream buffers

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

  // Stream positions are 27 bits. Bit 26 marks a position at or beyond 2^26, past
  // every region, and the bits below it are then meaningless. This replaces a
  // saturating add, so that no position sum needs a multiplexer after its carry.
  function automatic logic [26:0] clamp(input logic [31:0] value);
    return {|value[31:26], value[25:0]};
  endfunction

  function automatic logic [26:0] stream_add(input logic [26:0] a, input logic [26:0] b);
    logic [26:0] sum;
    sum = {1'b0, a[25:0]} + {1'b0, b[25:0]};
    return {a[26] | b[26] | sum[26], sum[25:0]};
  endfunction

  function automatic logic uses_cipher(input logic [2:0] service);
    return (service == SVC_CIPHER) || (service == SVC_AEAD) || (service == SVC_CHAIN);
  endfunction

  function automatic logic uses_digest(input logic [2:0] service);
    return (service == SVC_HASH) || (service == SVC_MAC) || (service == SVC_CHAIN);
  endfunction

  // AND of every 8-bit chunk below each chunk, for an increment without a long carry.
  function automatic logic [7:0] chunk_prefix(input logic [63:0] value);
    logic [7:0] prefix;
    prefix[0] = 1'b1;
    for (int j = 1; j < 8; j++) begin
      prefix[j] = prefix[j - 1] & (&value[8 * (j - 1) +: 8]);
    end
    return prefix;
  endfunction

  function automatic logic [63:0] bump(input logic [63:0] value, input logic carry,
                                       input logic [7:0] prefix);
    logic [63:0] result;
    logic run;
    run = 1'b0;
    for (int k = 0; k < 64; k++) begin
      if (k % 8 == 0) begin
        run = carry & prefix[k / 8];
      end
      result[k] = value[k] ^ run;
      run = run & value[k];
    end
    return result;
  endfunction

  // ======================================================================
  // REQUEST STORE
  // ======================================================================
  // The head register holds the oldest request. A dispatched request stays in it
  // for the launch cycle that follows, and the next request moves up at that edge.
  request_t store [STORE];
  request_t head;
  request_t arriving;
  logic head_valid;
  logic launching;                       // the head request was dispatched last cycle
  logic fast;                            // the head request is dispatched and launched now
  logic head_leaves;
  logic [4:0] store_count;
  logic [4:0] store_write;
  logic [STORE-1:0] read_pick;           // one-hot read pointer
  request_t store_front;
  logic dispatch;
  logic store_push;
  logic store_pop;
  logic head_load;
  logic head_from_store;
  request_t head_next;
  logic head_cipher_service;             // the head request has a cipher half
  logic head_digest_service;             // the head request has a digest half

  assign arriving = keep_fields(req);

  always_comb begin
    store_push = 1'b0;
    store_pop = 1'b0;
    head_load = 1'b0;
    head_from_store = 1'b0;
    if (head_valid) begin
      if (head_leaves) begin
        head_load = 1'b1;
        if (store_count != 5'd0) begin
          store_pop = 1'b1;
          head_from_store = 1'b1;
          store_push = req_valid;
        end
      end else begin
        store_push = req_valid;
      end
    end else begin
      head_load = req_valid;
    end
  end

  // The count for both outcomes of the late head_leaves is formed ahead of it.
  logic [4:0] count_stay;
  logic [4:0] count_leave;

  assign count_stay = store_count + 5'(head_valid && req_valid);
  assign count_leave = (store_count == 5'd0) ? store_count : store_count - 5'd1 + 5'(req_valid);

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

  // The read pointer is one-hot, so the read is one AND-OR per bit, which maps to
  // far fewer cells than a multiplexer tree on a binary pointer.
  always_comb begin
    store_front = '0;
    for (int i = 0; i < STORE; i++) begin
      store_front = store_front | ({$bits(request_t){read_pick[i]}} & store[i]);
    end
  end

  // The head's services are decoded on the way into the head register, because they
  // gate the port requests, which drive the clock gates of the port head queues.
  assign head_next = head_from_store ? store_front : arriving;

  always_ff @(posedge head_clk) begin
    head <= head_next;
    head_cipher_service <= uses_cipher(head_next.service);
    head_digest_service <= uses_digest(head_next.service);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      launching <= 1'b0;
      store_count <= '0;
      store_write <= '0;
      read_pick <= STORE'(1);
    end else begin
      if (head_load) begin
        head_valid <= head_from_store || req_valid;
      end
      launching <= dispatch && !fast;
      store_count <= head_leaves ? count_leave : count_stay;
      if (store_push) begin
        store_write <= (store_write == 5'(STORE - 1)) ? 5'd0 : store_write + 5'd1;
      end
      if (store_pop) begin
        read_pick <= {read_pick[STORE-2:0], read_pick[STORE-1]};
      end
    end
  end

  request_t current;
  logic current_valid;

  assign current = head_valid ? head : arriving;
  assign current_valid = (head_valid && !launching) || (!head_valid && req_valid);
  assign head_leaves = launching || fast;
  assign credit_return = head_leaves;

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
  // each of the three steps keeps its own pointer over the buffers. A third buffer
  // lets the next stream arrive while one request is read by its mapping job and
  // the following one waits for a slot.
  walk_t info [BUFFERS];
  pair_t pairs [BUFFERS][4];
  logic [BUFFERS-1:0] buffer_open;       // stream asked for, buffer not yet free
  logic [BUFFERS-1:0] info_seen;
  logic [BUFFERS-1:0] stream_done;       // last beat received
  logic [BUFFERS-1:0] reading_done;      // no more pair reads
  logic [BUFFERS-1:0] dispatched;        // its request has been dispatched
  logic [BUFFERS-1:0] malformed;
  logic [2:0] arrived [BUFFERS];
  logic [1:0] ask_select;
  logic [1:0] fill_select;
  logic [1:0] dispatch_select;
  logic [BUFFERS-1:0] release_now;       // set by dispatch or by the last pair read

  function automatic logic [1:0] buffer_after(input logic [1:0] buffer);
    return (buffer == 2'(BUFFERS - 1)) ? 2'd0 : buffer + 2'd1;
  endfunction

  // The room flag is a register of its own, loaded from the next buffer_open and
  // ask_select, because the walker uses dsc_req_valid as a late select. The ask is
  // the last select in front of it.
  logic [BUFFERS-1:0] stays_open;

  assign stays_open = buffer_open & ~(stream_done & reading_done & dispatched);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_room <= 1'b1;
    end else if (stream_ask) begin
      stream_room <= !stays_open[buffer_after(ask_select)];
    end else begin
      stream_room <= !stays_open[ask_select];
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic info_clk;
    logic fill_here;
    walk_t info_word;
    logic malformed_word;

    assign fill_here = dsc_valid && (fill_select == 2'(b));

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
      end else if (stream_ask && ask_select == 2'(b)) begin
        buffer_open[b] <= 1'b1;
        info_seen[b] <= 1'b0;
        stream_done[b] <= 1'b0;
        reading_done[b] <= 1'b0;
        dispatched[b] <= 1'b0;
        arrived[b] <= '0;
      end else begin
        if (dispatch && dispatch_select == 2'(b)) begin
          dispatched[b] <= 1'b1;
        end
        if (buffer_open[b] && stream_done[b] && reading_done[b] && dispatched[b]) begin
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
      ask_select <= 2'd0;
      fill_select <= 2'd0;
      dispatch_select <= 2'd0;
    end else begin
      if (stream_ask) begin
        ask_select <= buffer_after(ask_select);
      end
      if (dsc_valid && dsc.last) begin
        fill_select <= buffer_after(fill_select);
      end
      if (dispatch) begin
        dispatch_select <= buffer_after(dispatch_select);
      end
    end
  end

  // ======================================================================
  // DISPATCH DECISION
  // ======================================================================
  // A request is dispatched in one cycle and launched in the next. The dispatch
  // takes the walk, starts the mapping job and registers the length check, and
  // the launch takes the slot and sends the context and the head beats from the
  // head register. A head request that has waited a cycle with its walk has the
  // length check registered already, and it is launched in its dispatch cycle. A
  // job whose request fails the length check is started all the same and gives
  // no pieces, so that the stream buffer is never held for the check.
  walk_t walk_totals;
  logic walk_ready;
  logic service_cipher;
  logic service_digest;
  logic job_next_valid;
  logic [1:0] head_count_cipher;
  logic [1:0] head_count_digest;
  logic flush_cipher;
  logic flush_digest;
  logic short_head;
  logic short_arriving;
  logic job_start;
  logic job_mapped;                      // the request gives pieces to map
  logic job_room;
  logic prestart;
  logic prestarted;                      // the head request's job started ahead of its slot

  assign walk_totals = info[dispatch_select];
  assign walk_ready = buffer_open[dispatch_select] && info_seen[dispatch_select] && !dispatched[dispatch_select];
  assign service_cipher = uses_cipher(current.service);
  assign service_digest = uses_digest(current.service);

  // The length check is made for both candidates so that the head select does
  // not sit in front of the compare.
  assign short_head = (walk_totals.read_total < {6'd0, head.need_read}) ||
                      (walk_totals.write_total < {6'd0, head.need_write});
  assign short_arriving = (walk_totals.read_total < {6'd0, arriving.need_read}) ||
                          (walk_totals.write_total < {6'd0, arriving.need_write});

  // No request is dispatched in a launch cycle, so the head counts and the
  // offered slot seen at dispatch still hold at launch. The slot is taken at
  // launch, together with the context write, as the merge unit expects. An error
  // request may wait for head room it does not use.
  assign dispatch = current_valid && walk_ready && slot_valid && !quiet &&
                    !flush_cipher && !flush_digest && job_room &&
                    !(service_cipher && head_count_cipher == 2'd2) &&
                    !(service_digest && head_count_digest == 2'd2);

  // EARLY LENGTH CHECK
  // The head did not change in the last cycle and its walk was there or arrived
  // then, so the check made in that cycle still holds. A launch cycle reloads the
  // head and never leaves it set.
  logic checked_early;
  logic short_early;
  logic walk_arrives;
  logic short_arriving_walk;

  assign walk_arrives = dsc_valid && dsc.first && (fill_select == dispatch_select);
  assign short_arriving_walk = (dsc.info.read_total < {6'd0, head.need_read}) ||
                               (dsc.info.write_total < {6'd0, head.need_write});

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_early <= 1'b0;
    end else begin
      checked_early <= head_valid && !head_load && !dispatch && (walk_ready || walk_arrives);
    end
  end

  always_ff @(posedge clk) begin
    short_early <= walk_arrives ? short_arriving_walk : short_head;
  end

  // This is dispatch while checked_early is set, written on the head register
  // so that the head select is not on the path to the ports. The walk is ready
  // whenever checked_early is set, because no dispatch or launch took place since
  // it was seen, so the walk flags are left out.
  logic fast_room;

  assign fast_room = slot_valid && !quiet && !flush_cipher && !flush_digest && job_room &&
                     !(head_cipher_service && head_count_cipher == 2'd2) &&
                     !(head_digest_service && head_count_digest == 2'd2);
  assign fast = checked_early && fast_room;

  // EARLY JOB START
  // A checked head request that waits only for its slot starts its mapping job at once,
  // so that its segment beats are ready when its head beat leaves. The slot is then
  // taken close to the head beat, and the port carries head and segments back to back.
  // Its buffer stays open until the dispatch, because the launch still reads the record.
  assign job_room = prestarted || !job_next_valid;
  assign prestart = checked_early && !prestarted && !job_next_valid && !quiet &&
                    !flush_cipher && !flush_digest && job_mapped;

  always_ff @(posedge clk) begin
    if (rst || head_load) begin
      prestarted <= 1'b0;
    end else if (prestart) begin
      prestarted <= 1'b1;
    end
  end

  assign slot_take = launching || fast;

  // LAUNCH REGISTERS
  logic [1:0] launch_buffer;
  logic launch_job;                      // a mapping job was started
  logic launch_short;

  always_ff @(posedge clk) begin
    if (dispatch) begin
      launch_buffer <= dispatch_select;
      launch_job <= job_start || prestarted;
      launch_short <= head_valid ? short_head : short_arriving;
    end
  end

  // The launch selects follow checked_early, which is low in every launch cycle.
  logic launch_now;
  logic [1:0] launch_from;
  logic launch_fails;
  logic launch_has_job;

  assign launch_now = launching || fast;
  assign launch_from = checked_early ? dispatch_select : launch_buffer;
  assign launch_fails = checked_early ? short_early : launch_short;
  assign launch_has_job = checked_early ? job_start || prestarted : launch_job;

  // LAUNCH
  walk_t walk;
  logic walk_malformed;
  logic use_cipher;
  logic use_digest;
  logic [1:0] job_buffer;
  logic pair_release;

  assign walk = info[launch_from];
  assign walk_malformed = malformed[launch_from];

  // PORT REQUESTS
  // The port requests feed the clock gates of the head queues, so both launch cases
  // are resolved ahead and checked_early selects between them last.
  logic early_ok;
  logic late_ok;
  logic early_go;
  logic late_go;

  assign early_ok = !malformed[dispatch_select] && !short_early;
  assign late_ok = !malformed[launch_buffer] && !launch_short;
  assign early_go = (launching || fast_room) && early_ok && !head.bad;
  assign late_go = launching && late_ok && !head.bad;
  assign use_cipher = head_cipher_service && (checked_early ? early_go : late_go);
  assign use_digest = head_digest_service && (checked_early ? early_go : late_go);

  assign launch_valid = launch_now;
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      release_now[b] = (launch_now && launch_from == 2'(b) && !launch_has_job) ||
                       (pair_release && job_buffer == 2'(b));
    end
  end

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
    end else if (head.bad) begin
      launch.ctx.has_status = 1'b1;
      launch.ctx.pre_status = head.status;
      launch.ctx.used_len = 32'd1;
    end else if (launch_fails) begin
      launch.ctx.has_status = 1'b1;
      launch.ctx.pre_status = ST_ERR[2:0];
      launch.ctx.used_len = 32'd1;
    end else begin
      launch.ctx.has_status = 1'b1;
      launch.ctx.used_len = {6'd0, head.need_write};
    end
  end

  // HEAD BEATS
  // The stream totals never overflow, so an empty readable region and an empty
  // result region are seen on the fields themselves.
  head_t head_cipher;
  head_t head_digest;
  logic chained;
  logic digest_source;
  logic read_any;
  logic [6:0] result_bytes;
  logic result_any;

  assign chained = (head.service == SVC_CHAIN);
  assign digest_source = (head.service == SVC_HASH) || (head.service == SVC_MAC);
  assign read_any = (head.iv_len != 8'd0) || (head.aad_len != 24'd0) || (head.src_len != 24'd0);
  assign result_bytes = (head.service == SVC_AEAD) ? 7'd0 : head.result_len[6:0];
  assign result_any = (head.service != SVC_AEAD) && (head.result_len != 8'd0);

  always_comb begin
    head_cipher = '0;
    head_cipher.fields[7:0] = slot_id;
    head_cipher.fields[14:8] = slot_gen;
    head_cipher.fields[15] = 1'b0;
    head_cipher.fields[18:16] = head.service;
    head_cipher.fields[19] = head.decrypt;
    head_cipher.fields[20] = chained;
    head_cipher.fields[31:24] = head.cipher_algo;
    head_cipher.fields[47:32] = head.cipher_key;
    head_cipher.fields[55:48] = head.iv_len;
    head_cipher.fields[63:56] = head.result_len;
    head_cipher.fields[87:64] = head.src_len;
    head_cipher.fields[111:88] = head.dst_len;
    head_cipher.fields[135:112] = head.aad_len;
    head_cipher.fields[159:136] = head.cipher_start;
    head_cipher.fields[183:160] = head.cipher_len;
    head_cipher.last = !read_any && (head.dst_len == 24'd0);

    head_digest = '0;
    head_digest.fields[7:0] = slot_id;
    head_digest.fields[14:8] = slot_gen;
    head_digest.fields[15] = 1'b1;
    head_digest.fields[18:16] = head.service;
    head_digest.fields[19] = head.decrypt;
    head_digest.fields[21] = chained && head.cipher_first;
    head_digest.fields[22] = chained && !head.cipher_first;
    head_digest.fields[31:24] = head.hash_algo;
    head_digest.fields[47:32] = head.mac_key;
    head_digest.fields[63:56] = head.result_len;
    head_digest.fields[87:64] = head.src_len;
    head_digest.fields[111:88] = head.dst_len;
    head_digest.fields[135:112] = head.aad_len;
    head_digest.fields[159:136] = head.hash_start;
    head_digest.fields[183:160] = head.hash_len;
    head_digest.last = !result_any && (!digest_source || !read_any);
  end

  // ======================================================================
  // MAPPING JOBS
  // ======================================================================
  job_t job_new;
  job_t job_next;
  job_t job;
  logic job_valid;
  logic [1:0] job_pair;
  logic [4*BUFFERS-1:0] pick;            // one-hot buffer and pair of the next pair read
  logic pair_issue;
  logic advance_job;                     // copies of the stage enable, one per consumer group
  logic advance_s1;
  logic advance_s2;
  logic advance_s3;
  logic advance_s4;
  logic advance_s5;
  pair_t pair_read;

  logic current_read_any;
  logic current_result_any;
  logic job_fresh;                       // job and job_next: loaded from the dispatch last cycle
  logic job_next_fresh;
  logic job_kill;
  job_t job_view;

  assign current_read_any = (current.iv_len != 8'd0) || (current.aad_len != 24'd0) ||
                            (current.src_len != 24'd0);
  assign current_result_any = (current.service != SVC_AEAD) && (current.result_len != 8'd0);
  assign job_mapped = !malformed[dispatch_select] && !current.bad && (service_cipher || service_digest);
  assign job_start = (dispatch && !prestarted && job_mapped) || prestart;

  always_comb begin
    job_new = '0;
    job_new.buffer = dispatch_select;
    job_new.pairs = 3'((walk_totals.count + 4'd1) >> 1);
    job_new.cipher = service_cipher && !(checked_early && short_early);
    job_new.digest = service_digest && !(checked_early && short_early);
    job_new.digest_source = (current.service == SVC_HASH) || (current.service == SVC_MAC);
    job_new.cipher_ends_in_source = (current.dst_len == 24'd0);
    job_new.digest_ends_in_source = !current_result_any;
    job_new.read_any = current_read_any;
    job_new.dst_any = (current.dst_len != 24'd0);
    job_new.result_any = current_result_any;
    job_new.read_end = current.need_read;
    job_new.dst_end = {2'd0, current.dst_len};
    job_new.write_end = current.need_write;
    job_new.result_bytes = (current.service == SVC_AEAD) ? 7'd0 : current.result_len[6:0];
  end

  // A job of a request that fails the length check loses its ports at launch.
  assign job_kill = launching && launch_job && launch_short;

  always_comb begin
    job_view = job;
    if (job_kill && job_fresh) begin
      job_view.cipher = 1'b0;
      job_view.digest = 1'b0;
    end
  end

  assign job_buffer = job.buffer;
  assign pair_issue = job_valid && advance_job && (arrived[job.buffer] > {1'b0, job_pair});
  assign pair_release = pair_issue && ({1'b0, job_pair} == job.pairs - 3'd1);

  always_comb begin
    pair_read = '0;
    for (int k = 0; k < 4 * BUFFERS; k++) begin
      pair_read = pair_read | ({$bits(pair_t){pick[k]}} & pairs[k / 4][k % 4]);
    end
  end

  logic job_free;
  logic [1:0] next_buffer;

  assign job_free = !job_valid || pair_release;
  assign next_buffer = job_next_valid ? job_next.buffer : job_new.buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_next_valid <= 1'b0;
      job_fresh <= 1'b0;
      job_next_fresh <= 1'b0;
      job_pair <= '0;
      pick <= (4*BUFFERS)'(1);
    end else if (job_free) begin
      job_fresh <= job_start;
      job_next_fresh <= 1'b0;
      job_valid <= job_next_valid || job_start;
      job_next_valid <= 1'b0;
      job_pair <= '0;
      pick <= (4*BUFFERS)'(1) << {next_buffer, 2'b00};
    end else begin
      job_fresh <= 1'b0;
      job_next_fresh <= job_start;
      if (job_start) begin
        job_next_valid <= 1'b1;
      end
      if (pair_issue) begin
        job_pair <= job_pair + 2'd1;
        pick <= pick << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_free) begin
      job <= job_next_valid ? job_next : job_new;
      if (job_next_valid && job_kill && job_next_fresh) begin
        job.cipher <= 1'b0;
        job.digest <= 1'b0;
      end
    end else if (job_kill && job_fresh) begin
      job.cipher <= 1'b0;
      job.digest <= 1'b0;
    end
    if (!job_free && job_start) begin
      job_next <= job_new;
    end else if (job_kill && job_next_fresh) begin
      job_next.cipher <= 1'b0;
      job_next.digest <= 1'b0;
    end
  end

  // ======================================================================
  // STAGE 1: PAIR READ
  // ======================================================================
  logic s1_valid;
  logic s1_last;                         // last pair of its job
  job_t s1_job;
  logic [63:0] s1_addr [2];
  logic [26:0] s1_len [2];
  logic [1:0] s1_write;
  logic s1_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance_s1) begin
      s1_valid <= pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_s1) begin
      s1_last <= ({1'b0, job_pair} == job.pairs - 3'd1);
      s1_job <= job_view;
      s1_addr[0] <= pair_read.desc0.addr;
      s1_addr[1] <= pair_read.desc1.addr;
      s1_len[0] <= clamp(pair_read.desc0.len);
      s1_len[1] <= pair_read.valid1 ? clamp(pair_read.desc1.len) : 27'd0;
      s1_write <= {pair_read.desc1.write, pair_read.desc0.write};
      s1_two <= pair_read.valid1;
    end
  end

  // ======================================================================
  // STAGE 2: PAIR SUMS
  // ======================================================================
  logic s2_valid;
  logic s2_last;
  job_t s2_job;
  logic [63:0] s2_addr [2];
  logic [26:0] s2_len [2];
  logic [1:0] s2_write;
  logic s2_two;
  logic [26:0] s2_read_sum;
  logic [26:0] s2_write_sum;
  logic [26:0] s2_before;                // bytes of the first descriptor in the second's stream
  logic [26:0] s2_through;
  logic [13:0] s2_result_low [2];        // low half of the result base, with its carry

  // One sum of both lengths serves every case. The second length is zero when
  // the second descriptor is absent.
  logic [26:0] pair_total;
  logic [26:0] before_second;
  logic [26:0] read_sum;
  logic [26:0] write_sum;

  assign pair_total = stream_add(s1_len[0], s1_len[1]);
  assign before_second = (s1_write[0] == s1_write[1]) ? s1_len[0] : 27'd0;

  always_comb begin
    case (s1_write)
      2'b00: begin
        read_sum = pair_total;
        write_sum = 27'd0;
      end
      2'b01: begin
        read_sum = s1_len[1];
        write_sum = s1_len[0];
      end
      2'b10: begin
        read_sum = s1_len[0];
        write_sum = s1_len[1];
      end
      default: begin
        read_sum = 27'd0;
        write_sum = pair_total;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance_s2) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_s2) begin
      s2_last <= s1_last;
      s2_job <= s1_job;
      s2_job.read_span <= s1_job.read_end - 26'(HEADER_BYTES);
      s2_job.result_end <= s1_job.write_end - 26'd1;
      s2_addr <= s1_addr;
      s2_len <= s1_len;
      s2_write <= s1_write;
      s2_two <= s1_two;
      s2_before <= before_second;
      s2_through <= (s1_write[0] == s1_write[1]) ? pair_total : s1_len[1];
      s2_read_sum <= read_sum;
      s2_write_sum <= write_sum;
      s2_result_low[0] <= {1'b0, s1_addr[0][12:0]} + {1'b0, s1_job.dst_end[12:0]};
      s2_result_low[1] <= {1'b0, s1_addr[1][12:0]} + {1'b0, s1_job.dst_end[12:0]};
    end
  end

  // ======================================================================
  // STAGE 3: STREAM POSITIONS
  // ======================================================================
  // The offsets hold the stream position at the current pair. They return to zero
  // behind the last pair of a job rather than being selected at the first pair.
  logic [26:0] read_offset;
  logic [26:0] write_offset;

  logic s3_valid;
  job_t s3_job;
  logic [63:0] s3_addr [2];
  logic [26:0] s3_len [2];
  logic [26:0] s3_start [2];
  logic [26:0] s3_end [2];
  logic [26:0] s3_result_base [2];       // address bits 25:0 plus the destination bytes
  logic [1:0] s3_write;
  logic s3_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      read_offset <= '0;
      write_offset <= '0;
    end else if (advance_s3) begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        read_offset <= s2_last ? 27'd0 : stream_add(read_offset, s2_read_sum);
        write_offset <= s2_last ? 27'd0 : stream_add(write_offset, s2_write_sum);
      end
    end
  end

  // Each position is summed on both offsets and chosen after the carry, so that
  // the direction select does not lengthen the sums.
  logic [26:0] read_end0;
  logic [26:0] write_end0;
  logic [26:0] read_start1;
  logic [26:0] write_start1;
  logic [26:0] read_end1;
  logic [26:0] write_end1;

  assign read_end0 = stream_add(read_offset, s2_len[0]);
  assign write_end0 = stream_add(write_offset, s2_len[0]);
  assign read_start1 = stream_add(read_offset, s2_before);
  assign write_start1 = stream_add(write_offset, s2_before);
  assign read_end1 = stream_add(read_offset, s2_through);
  assign write_end1 = stream_add(write_offset, s2_through);

  always_ff @(posedge clk) begin
    if (advance_s3) begin
      s3_job <= s2_job;
      s3_addr <= s2_addr;
      s3_len <= s2_len;
      s3_write <= s2_write;
      s3_two <= s2_two;
      s3_start[0] <= s2_write[0] ? write_offset : read_offset;
      s3_end[0] <= s2_write[0] ? write_end0 : read_end0;
      s3_start[1] <= s2_write[1] ? write_start1 : read_start1;
      s3_end[1] <= s2_write[1] ? write_end1 : read_end1;
      for (int i = 0; i < 2; i++) begin
        s3_result_base[i][26:13] <= {1'b0, s2_addr[i][25:13]} + {1'b0, s2_job.dst_end[25:13]} +
                                    14'(s2_result_low[i][13]);
        s3_result_base[i][12:0] <= s2_result_low[i][12:0];
      end
    end
  end

  // ======================================================================
  // STAGE 4: OVERLAP WITH THE REGIONS
  // ======================================================================
  // Readable descriptors meet [72, read_end), writable ones [0, dst_end) for the
  // destination and [dst_end, result_end) for the result. The piece lengths are
  // chosen in stage 5 from the differences registered here, and the piece
  // addresses are summed here below the increment that stage 5 finishes.
  logic s4_valid;
  job_t s4_job;
  logic [63:0] s4_addr [2];
  logic [1:0] s4_write;
  logic [26:0] s4_len [2];
  logic [1:0] s4_a_has;
  logic [1:0] s4_a_final;
  logic [1:0] s4_a_case [2];             // {starts before, ends after}
  logic [26:0] s4_a_to_high [2];
  logic [26:0] s4_a_from_low [2];
  logic [6:0] s4_a_low [2];
  logic [1:0] s4_a_carry;
  logic [7:0] s4_a_prefix [2];
  logic [1:0] s4_b_has;
  logic [1:0] s4_b_final;
  logic [1:0] s4_b_case [2];
  logic [6:0] s4_b_to_high [2];
  logic [6:0] s4_b_from_low [2];
  logic [25:0] s4_b_low [2];
  logic [1:0] s4_b_carry;
  logic [7:0] s4_b_prefix [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance_s4) begin
      s4_valid <= s3_valid;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_overlap
    logic present;
    logic written;
    logic [26:0] start;
    logic [26:0] stop;
    logic [26:0] a_high;
    logic a_starts_before;
    logic [7:0] a_sum;
    logic [26:0] b_low;
    logic [26:0] b_high;
    logic [26:0] b_sum;

    assign present = (i == 0) || s3_two;
    assign written = s3_write[i];
    assign start = s3_start[i];
    assign stop = s3_end[i];
    assign a_high = written ? {1'b0, s3_job.dst_end} : {1'b0, s3_job.read_end};
    assign a_starts_before = !written && (start < 27'(HEADER_BYTES));
    assign a_sum = {1'b0, s3_addr[i][6:0]} + {1'b0, 7'(HEADER_BYTES) - start[6:0]};
    assign b_low = {1'b0, s3_job.dst_end};
    assign b_high = {1'b0, s3_job.result_end};
    assign b_sum = s3_result_base[i] - start;

    always_ff @(posedge clk) begin
      if (advance_s4) begin
        s4_a_has[i] <= present && (written ? s3_job.dst_any : s3_job.read_any) && (s3_len[i] != 27'd0) &&
                       (stop > (written ? 27'd0 : 27'(HEADER_BYTES))) && (start < a_high);
        s4_a_final[i] <= (stop >= a_high);
        s4_a_case[i] <= {a_starts_before, stop > a_high};
        s4_a_to_high[i] <= a_high - start;
        s4_a_from_low[i] <= written ? stop : stop - 27'(HEADER_BYTES);
        s4_a_low[i] <= a_starts_before ? a_sum[6:0] : s3_addr[i][6:0];
        s4_a_carry[i] <= a_starts_before && a_sum[7];
        s4_a_prefix[i] <= chunk_prefix({7'd0, s3_addr[i][63:7]});
        s4_b_has[i] <= present && written && s3_job.result_any && (s3_len[i] != 27'd0) &&
                       (stop > b_low) && (start < b_high);
        s4_b_final[i] <= (stop >= b_high);
        s4_b_case[i] <= {start < b_low, stop > b_high};
        s4_b_to_high[i] <= 7'(b_high - start);
        s4_b_from_low[i] <= 7'(stop - b_low);
        s4_b_low[i] <= b_sum[25:0];
        s4_b_carry[i] <= b_sum[26];
        s4_b_prefix[i] <= chunk_prefix({26'd0, s3_addr[i][63:26]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_s4) begin
      s4_job <= s3_job;
      s4_addr <= s3_addr;
      s4_write <= s3_write;
      s4_len <= s3_len;
    end
  end

  // ======================================================================
  // STAGE 5: PIECES PER PORT
  // ======================================================================
  logic s5_valid;
  logic [1:0] s5_count_cipher;
  logic [1:0] s5_count_digest;
  piece_t s5_cipher [2];
  piece_t s5_digest [2];

  piece_t a_piece [2];
  piece_t b_piece [2];
  logic [1:0] to_cipher;
  logic [1:0] to_digest;
  piece_t digest_choice [2];

  for (genvar i = 0; i < 2; i++) begin : g_piece
    logic [26:0] a_len;
    logic [6:0] b_len;
    logic [63:0] a_high_bits;
    logic [63:0] b_high_bits;

    assign a_high_bits = bump({7'd0, s4_addr[i][63:7]}, s4_a_carry[i], s4_a_prefix[i]);
    assign b_high_bits = bump({26'd0, s4_addr[i][63:26]}, s4_b_carry[i], s4_b_prefix[i]);

    always_comb begin
      case (s4_a_case[i])
        2'b00: a_len = s4_len[i];
        2'b01: a_len = s4_a_to_high[i];
        2'b10: a_len = s4_a_from_low[i];
        default: a_len = s4_write[i] ? {1'b0, s4_job.dst_end} : {1'b0, s4_job.read_span};
      endcase
      case (s4_b_case[i])
        2'b00: b_len = s4_len[i][6:0];
        2'b01: b_len = s4_b_to_high[i];
        2'b10: b_len = s4_b_from_low[i];
        default: b_len = s4_job.result_bytes;
      endcase
    end

    assign a_piece[i].addr = {a_high_bits[56:0], s4_a_low[i]};
    assign a_piece[i].len = {5'd0, a_len};
    assign a_piece[i].dst = s4_write[i];
    assign a_piece[i].last = s4_a_final[i] &&
                             (s4_write[i] ? !s4_job.digest_source : s4_job.cipher_ends_in_source);
    assign b_piece[i].addr = s4_b_case[i][1] ? {b_high_bits[37:0], s4_b_low[i]} : s4_addr[i];
    assign b_piece[i].len = {25'd0, b_len};
    assign b_piece[i].dst = 1'b1;
    assign b_piece[i].last = s4_b_final[i];

    assign to_cipher[i] = s4_job.cipher && s4_a_has[i];
    assign to_digest[i] = s4_job.digest &&
                          (s4_write[i] ? s4_b_has[i] : (s4_job.digest_source && s4_a_has[i]));

    // A readable piece of a digest command is last only when the command has no result bytes.
    always_comb begin
      digest_choice[i] = s4_write[i] ? b_piece[i] : a_piece[i];
      if (!s4_write[i]) begin
        digest_choice[i].last = s4_a_final[i] && s4_job.digest_ends_in_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (advance_s5) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_s5) begin
      s5_count_cipher <= s4_valid ? (2'(to_cipher[0]) + 2'(to_cipher[1])) : 2'd0;
      s5_count_digest <= s4_valid ? (2'(to_digest[0]) + 2'(to_digest[1])) : 2'd0;
      s5_cipher[0] <= to_cipher[0] ? a_piece[0] : a_piece[1];
      s5_cipher[1] <= a_piece[1];
      s5_digest[0] <= to_digest[0] ? digest_choice[0] : digest_choice[1];
      s5_digest[1] <= digest_choice[1];
    end
  end

  // ======================================================================
  // STAGE 5 SKID
  // ======================================================================
  // Stage 5 pieces that the ports leave are parked here, and the pipeline moves
  // whenever the skid is empty. The ports' ready, which comes from the command
  // buffers, then reaches only the skid and not the enables of every stage.
  logic take_cipher;                     // the ports can take the front pieces
  logic take_digest;
  logic skid_valid;
  logic [1:0] skid_count_cipher;
  logic [1:0] skid_count_digest;
  piece_t skid_cipher [2];
  piece_t skid_digest [2];
  logic front_taken;
  logic skid_valid_next;
  logic skid_load;                       // copies of !skid_valid and skid_valid by consumer
  logic skid_front_cipher;
  logic skid_front_digest;
  logic [1:0] front_count_cipher;
  logic [1:0] front_count_digest;
  piece_t front_cipher [2];
  piece_t front_digest [2];

  assign front_taken = take_cipher && take_digest;
  assign skid_valid_next = !front_taken && (skid_valid || s5_valid);
  assign front_count_cipher = skid_valid ? skid_count_cipher : (s5_valid ? s5_count_cipher : 2'd0);
  assign front_count_digest = skid_valid ? skid_count_digest : (s5_valid ? s5_count_digest : 2'd0);
  assign front_cipher[0] = skid_front_cipher ? skid_cipher[0] : s5_cipher[0];
  assign front_cipher[1] = skid_front_cipher ? skid_cipher[1] : s5_cipher[1];
  assign front_digest[0] = skid_front_digest ? skid_digest[0] : s5_digest[0];
  assign front_digest[1] = skid_front_digest ? skid_digest[1] : s5_digest[1];

  // The skid state is registered once per consumer group, because a single flop drives
  // every stage enable and piece select, and its buffer tree took most of the cycle. The
  // keep attribute stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      advance_job <= 1'b1;
      advance_s1 <= 1'b1;
      advance_s2 <= 1'b1;
      advance_s3 <= 1'b1;
      advance_s4 <= 1'b1;
      advance_s5 <= 1'b1;
      skid_load <= 1'b1;
      skid_front_cipher <= 1'b0;
      skid_front_digest <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      advance_job <= !skid_valid_next;
      advance_s1 <= !skid_valid_next;
      advance_s2 <= !skid_valid_next;
      advance_s3 <= !skid_valid_next;
      advance_s4 <= !skid_valid_next;
      advance_s5 <= !skid_valid_next;
      skid_load <= !skid_valid_next;
      skid_front_cipher <= skid_valid_next;
      skid_front_digest <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_count_cipher <= s5_count_cipher;
      skid_count_digest <= s5_count_digest;
      skid_cipher <= s5_cipher;
      skid_digest <= s5_digest;
    end
  end

  // ======================================================================
  // PORT SEQUENCERS
  // ======================================================================
  vce_dispatch_port u_cipher_port (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .direct       (use_cipher),
    .direct_head  (head_cipher),
    .flush        (flush_cipher),
    .head_count   (head_count_cipher),
    .piece_count  (front_count_cipher),
    .piece0       (front_cipher[0]),
    .piece1       (front_cipher[1]),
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
    .direct       (use_digest),
    .direct_head  (head_digest),
    .flush        (flush_digest),
    .head_count   (head_count_digest),
    .piece_count  (front_count_digest),
    .piece0       (front_digest[0]),
    .piece1       (front_digest[1]),
    .other_take   (take_cipher),
    .take         (take_digest),
    .out_valid    (digest_valid),
    .out_ready    (digest_ready),
    .out_beat     (digest_beat)
  );

endmodule
