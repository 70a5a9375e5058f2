// Ring writer: status bytes, used elements and used indices over the AXI4 write port, and used-buffer events.
module vce_wr
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // RETIRES FROM THE MERGE UNIT
  input  logic         retire_valid,
  output logic         retire_ready,
  input  retire_t      retire,

  // QUEUE CONTEXT
  output logic         qreq_valid,
  input  logic         qreq_ready,
  output logic [5:0]   qreq_queue,
  input  logic         qrsp_valid,
  input  qctx_t        qrsp,
  output logic         done_valid,
  output logic [5:0]   done_queue,
  output logic [8:0]   done_count,
  output logic         fault_valid,
  output logic [5:0]   fault_queue,
  input  logic         clear_valid,
  input  logic [5:0]   clear_queue,

  // AXI4 WRITE MASTER
  output logic [5:0]   wr_awid,
  output logic [63:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic [2:0]   wr_awsize,
  output logic [1:0]   wr_awburst,
  output logic         wr_awlock,
  output logic [3:0]   wr_awcache,
  output logic [2:0]   wr_awprot,
  output logic [3:0]   wr_awqos,
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [511:0] wr_wdata,
  output logic [63:0]  wr_wstrb,
  output logic         wr_wlast,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  input  logic [5:0]   wr_bid,
  input  logic [1:0]   wr_bresp,
  input  logic         wr_bvalid,
  output logic         wr_bready,

  // USED-BUFFER EVENTS
  output logic         irq_valid,
  input  logic         irq_ready,
  output logic [5:0]   irq_queue
);

  localparam int JOBS = 4;               // jobs between the context read and the sequencer
  localparam int RECORDS = 6;            // retires taken in and not yet past stage z
  localparam int RW = $clog2(RECORDS + 1);

  // PER-QUEUE STATE
  logic [15:0] used_index [QUEUES];      // next used-ring position
  logic [8:0] pend_count [QUEUES];       // elements written since the last used-index write
  logic [8:0] idx_count [QUEUES];        // elements that the used-index write in flight covers
  logic [9:0] data_out [QUEUES];         // status and element writes awaiting B
  logic [QUEUES-1:0] idx_out;            // used-index write awaiting B
  logic [QUEUES-1:0] pend_nonzero;       // pend_count is not zero
  logic [QUEUES-1:0] data_idle;          // data_out is zero
  logic [QUEUES-1:0] idx_in_pipe;
  logic [QUEUES-1:0] irq_pending;
  logic [QUEUES-1:0] queue_full;

  // Retires of a queue wait once 256 elements are uncovered, so that the queue
  // goes quiet and its used-index write is not put off without bound.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_full[q] = pend_count[q][8];
    end
  end

  // RETIRE RECORDS
  // A retire waits here, and its record stays here until its job leaves stage z, so that only
  // the queue and the used position travel with the context read. The ready to the merge unit
  // comes from the count alone.
  retire_t record [RECORDS];
  logic [RECORDS-1:0] record_write;      // one-hot pointers
  logic [RECORDS-1:0] record_take;
  logic [RECORDS-1:0] record_use;
  logic [RW-1:0] records_held;           // written and not yet used
  logic [RW-1:0] records_waiting;        // written and not yet taken
  logic record_push;
  logic record_pop;
  logic [5:0] take_queue;
  logic [$bits(retire_t)-1:0] use_bits;
  retire_t use_record;
  logic take_retire;

  assign retire_ready = (records_held != RW'(RECORDS));
  assign record_push = retire_valid && retire_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= RECORDS'(1);
      record_take <= RECORDS'(1);
      record_use <= RECORDS'(1);
      records_held <= '0;
      records_waiting <= '0;
    end else begin
      if (record_push) begin
        record_write <= {record_write[RECORDS-2:0], record_write[RECORDS-1]};
      end
      if (take_retire) begin
        record_take <= {record_take[RECORDS-2:0], record_take[RECORDS-1]};
      end
      if (record_pop) begin
        record_use <= {record_use[RECORDS-2:0], record_use[RECORDS-1]};
      end
      records_held <= records_held + RW'(record_push) - RW'(record_pop);
      records_waiting <= records_waiting + RW'(record_push) - RW'(take_retire);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORDS; e++) begin
      if (record_push && record_write[e]) begin
        record[e] <= retire;
      end
    end
  end

  always_comb begin
    take_queue = '0;
    use_bits = '0;
    for (int e = 0; e < RECORDS; e++) begin
      take_queue = take_queue | (record[e].queue & {6{record_take[e]}});
      use_bits = use_bits | (record[e] & {$bits(retire_t){record_use[e]}});
    end
  end

  assign use_record = retire_t'(use_bits);

  // USED-INDEX CANDIDATES
  logic [QUEUES-1:0] idx_candidate;
  logic [QUEUES-1:0] idx_above;
  logic idx_fresh;                       // j0 took a used-index job in the last cycle
  logic [5:0] j0_queue;
  logic idx_any;
  logic idx_any_above;
  logic [5:0] idx_first;
  logic [5:0] idx_first_above;
  logic [QUEUES-1:0] idx_first_hot;
  logic [QUEUES-1:0] idx_above_hot;
  logic [5:0] idx_pick;
  logic [QUEUES-1:0] idx_pick_hot;

  logic [QUEUES-1:0] idx_ready;          // elements uncovered and no write open

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      idx_ready[q] = pend_nonzero[q] && data_idle[q] && !idx_out[q];
      idx_candidate[q] = idx_ready[q] && !idx_in_pipe[q];
    end
  end

  // The mask of queues after the last pick is registered from the picked queue, a cycle
  // behind the pick, so that the search does not wait on the compares. The queue picked last
  // is in the pipe by then, so the late mask only delays the rotation.
  logic [5:0] idx_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_above <= '0;
    end else if (idx_fresh) begin
      for (int q = 0; q < QUEUES; q++) begin
        idx_above[q] <= (q[5:0] > idx_last);
      end
    end
  end

  vce_wr_first u_idx_first (
    .request (idx_candidate),
    .any     (idx_any),
    .hot     (idx_first_hot),
    .index   (idx_first)
  );

  vce_wr_first u_idx_first_above (
    .request (idx_candidate & idx_above),
    .any     (idx_any_above),
    .hot     (idx_above_hot),
    .index   (idx_first_above)
  );

  assign idx_pick = idx_any_above ? idx_first_above : idx_first;
  assign idx_pick_hot = idx_any_above ? idx_above_hot : idx_first_hot;

  // JOB REGISTER AND CONTEXT READ
  // A job is taken into a skid register when the request register is held, so that taking a
  // job never waits on the queue context's grant.
  logic j0_valid;
  logic j0_idx;                          // used-index job, else a retire
  logic skid_valid;
  logic skid_idx;
  logic [5:0] skid_queue;
  logic [5:0] take_queue_any;
  logic [2:0] jobs_ahead;
  logic credit;
  logic j0_sent;
  logic j0_load;
  logic take_idx;
  logic take;
  logic fifo_pop;
  logic s_idx;                           // sequencer holds a used-index job
  logic [5:0] s_queue;
  logic [QUEUES-1:0] s_queue_hot;        // s_queue as a one-hot word

  assign credit = (jobs_ahead < 3'(JOBS));
  assign qreq_valid = j0_valid && credit;
  assign qreq_queue = j0_queue;
  assign j0_sent = qreq_valid && qreq_ready;
  assign j0_load = !j0_valid || j0_sent;
  assign take_idx = !skid_valid && idx_any;
  assign take_retire = !skid_valid && !idx_any && (records_waiting != '0) && !queue_full[take_queue];
  assign take = take_idx || take_retire;
  assign take_queue_any = idx_any ? idx_pick : take_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_fresh <= 1'b0;
    end else begin
      idx_fresh <= take_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (take_idx) begin
      idx_last <= idx_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      j0_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (j0_load) begin
      j0_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (j0_load) begin
      j0_idx <= skid_valid ? skid_idx : idx_any;
      j0_queue <= skid_valid ? skid_queue : take_queue_any;
    end
    if (!j0_load && take) begin
      skid_idx <= idx_any;
      skid_queue <= take_queue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_ahead <= 3'd0;
    end else begin
      jobs_ahead <= jobs_ahead + {2'd0, j0_sent} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_in_pipe <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (!skid_valid && idx_pick_hot[q]) begin
          idx_in_pipe[q] <= 1'b1;
        end else if (fifo_pop && s_idx && s_queue_hot[q]) begin
          idx_in_pipe[q] <= 1'b0;
        end
      end
    end
  end

  // RESPONSE WAIT AND USED INDEX
  // The queue context answers exactly two cycles after it takes a request. The used index
  // is read while the job waits, and a retire of the same queue one stage ahead passes its
  // incremented value back. Every queue's used index loads from one incremented bus, so that
  // each word needs only its load enable.
  logic j1_valid;
  logic j2_valid;
  logic j1_idx;
  logic j2_idx;
  logic [5:0] j1_queue;
  logic [5:0] j2_queue;
  logic [15:0] j1_used;
  logic [15:0] j2_used;
  logic [15:0] used_after;
  logic used_bypass;
  logic [QUEUES-1:0] j1_queue_hot;       // the queues again as one-hot words, for the table
  logic [QUEUES-1:0] j2_queue_hot;
  logic [15:0] j1_used_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      j1_valid <= 1'b0;
      j2_valid <= 1'b0;
    end else begin
      j1_valid <= j0_sent;
      j2_valid <= j1_valid;
    end
  end

  // The increment is cut at bit 8, with the carry flag registered beside j2_used.
  logic j2_low_full;

  assign used_after = {j2_low_full ? j2_used[15:8] + 8'd1 : j2_used[15:8], j2_used[7:0] + 8'd1};
  assign used_bypass = j2_valid && !j2_idx && (j2_queue == j1_queue);
  always_comb begin
    j1_used_table = '0;
    for (int q = 0; q < QUEUES; q++) begin
      j1_used_table = j1_used_table | (used_index[q] & {16{j1_queue_hot[q]}});
    end
  end

  assign j1_used = used_bypass ? used_after : j1_used_table;

  always_ff @(posedge clk) begin
    j1_idx <= j0_idx;
    j1_queue <= j0_queue;
    for (int q = 0; q < QUEUES; q++) begin
      j1_queue_hot[q] <= (j0_queue == q[5:0]);
    end
    j2_queue_hot <= j1_queue_hot;
    j2_idx <= j1_idx;
    j2_queue <= j1_queue;
    j2_used <= j1_used;
    j2_low_full <= &j1_used[7:0];
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst || (clear_valid && (clear_queue == q[5:0]))) begin
        used_index[q] <= 16'd0;
      end else if (j2_valid && !j2_idx && j2_queue_hot[q]) begin
        used_index[q] <= used_after;
      end
    end
  end

  // CONTEXT BOUNDARY REGISTER
  logic x_valid;
  logic x_idx;
  logic [5:0] x_queue;
  logic [15:0] x_used;
  logic [63:0] x_used_addr;
  logic [3:0] x_size_log2;
  logic [15:0] x_size_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= j2_valid && qrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_idx <= j2_idx;
    x_queue <= j2_queue;
    x_used <= j2_used;
    x_used_addr <= qrsp.used_addr;
    x_size_log2 <= qrsp.size_log2;
  end

  assign x_size_mask = 16'((17'd1 << x_size_log2) - 17'd1);

  // POSITION AND PARTIAL SUMS
  // The element address is used_addr + 4 + 8 * position. The sum is cut at bits 10 and 19,
  // with the upper part summed for both carries and the address above bit 19 incremented in
  // three pieces, so that stage z only selects. A used-index job takes the same path with
  // position 0 and offset 2.
  logic y_valid;
  logic y_idx;
  logic [5:0] y_queue;
  logic [15:0] y_value;                  // used index that a used-index job writes
  logic [14:0] x_position;
  logic [9:0] x_offset;
  logic [10:0] y_low;                    // bits 9:0 of the sum and its carry
  logic [9:0] y_upper;                   // bits 18:10 and the carry out of bit 18
  logic [9:0] y_upper_carry;             // the same with a carry into bit 10
  logic [14:0] y_high [3];               // used_addr[63:19] in three pieces
  logic [14:0] y_high_next [3];
  logic [1:0] y_high_full;

  assign x_position = x_idx ? 15'd0 : (x_used[14:0] & x_size_mask[14:0]);
  assign x_offset = x_idx ? 10'd2 : {x_position[6:0], 3'b100};

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    y_idx <= x_idx;
    y_queue <= x_queue;
    y_value <= x_used;
    y_low <= {1'b0, x_used_addr[9:0]} + {1'b0, x_offset};
    y_upper <= {1'b0, x_used_addr[18:10]} + {2'd0, x_position[14:7]};
    y_upper_carry <= {1'b0, x_used_addr[18:10]} + {2'd0, x_position[14:7]} + 10'd1;
    for (int n = 0; n < 3; n++) begin
      y_high[n] <= x_used_addr[19 + 15*n +: 15];
      y_high_next[n] <= x_used_addr[19 + 15*n +: 15] + 15'd1;
    end
    y_high_full <= {&x_used_addr[48:34], &x_used_addr[33:19]};
  end

  // ADDRESSES
  // The page after a page-crossing element is the element's page plus one. Its bits 18:12
  // are all ones only when the sum did not carry out of bit 18, so one carry flag selects
  // the incremented upper pieces for it.
  logic [18:0] y_sum;
  logic y_carry;
  logic [6:0] y_page_low_next;
  logic y_page_carry;
  logic [44:0] y_upper_address;
  logic [44:0] y_upper_page;
  logic z_valid;
  logic z_idx;
  logic [5:0] z_queue;
  logic [15:0] z_value;
  logic [63:0] z_addr;                   // element, or the used index for a used-index job
  logic [51:0] z_next_page;

  assign y_sum = {y_low[10] ? y_upper_carry[8:0] : y_upper[8:0], y_low[9:0]};
  assign y_carry = y_low[10] ? y_upper_carry[9] : y_upper[9];
  assign y_page_low_next = y_sum[18:12] + 7'd1;
  assign y_page_carry = y_carry || (&y_sum[18:12]);

  assign y_upper_address = {(y_carry && y_high_full[0] && y_high_full[1]) ? y_high_next[2] : y_high[2],
                            (y_carry && y_high_full[0]) ? y_high_next[1] : y_high[1],
                            y_carry ? y_high_next[0] : y_high[0]};
  assign y_upper_page = {(y_page_carry && y_high_full[0] && y_high_full[1]) ? y_high_next[2] : y_high[2],
                         (y_page_carry && y_high_full[0]) ? y_high_next[1] : y_high[1],
                         y_page_carry ? y_high_next[0] : y_high[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    z_idx <= y_idx;
    z_queue <= y_queue;
    z_value <= y_value;
    z_addr <= {y_upper_address, y_sum};
    z_next_page <= {y_upper_page, y_page_low_next};
  end

  assign record_pop = z_valid && !z_idx;

  // JOB FIFO
  typedef struct packed {
    logic idx;
    logic [5:0] queue;
    logic has_status;
    logic [7:0] status;
    logic [63:0] status_addr;
    logic [63:0] addr;                   // element, or the used index for a used-index job
    logic [51:0] next_page;              // page after a page-crossing element
    logic [15:0] used_id;                // or the used index value
    logic [31:0] used_len;
  } job_t;

  // The job at the head of the FIFO is held in a register of its own, so that the
  // sequencer's queue lookups start from a flop. Head and entries hold JOBS jobs in all.
  localparam int ENTRIES = JOBS - 1;

  job_t job_entry [ENTRIES];
  job_t z_job;
  job_t s_job;
  logic [ENTRIES-1:0] fifo_write;        // one-hot pointers
  logic [ENTRIES-1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [$bits(job_t)-1:0] fifo_head;
  logic s_valid;
  logic head_load;
  logic head_from_fifo;
  logic fifo_push;

  always_comb begin
    z_job.idx = z_idx;
    z_job.queue = z_queue;
    z_job.has_status = use_record.has_status;
    z_job.status = use_record.status;
    z_job.status_addr = use_record.status_addr;
    z_job.addr = z_addr;
    z_job.next_page = z_next_page;
    z_job.used_id = z_idx ? z_value : use_record.used_id;
    z_job.used_len = use_record.used_len;
  end

  assign head_load = !s_valid || fifo_pop;
  assign head_from_fifo = (fifo_count != 3'd0);
  assign fifo_push = z_valid && !(head_load && !head_from_fifo);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= ENTRIES'(1);
      fifo_read <= ENTRIES'(1);
      fifo_count <= 3'd0;
      s_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, head_load && head_from_fifo};
      if (fifo_push) begin
        fifo_write <= {fifo_write[ENTRIES-2:0], fifo_write[ENTRIES-1]};
      end
      if (head_load && head_from_fifo) begin
        fifo_read <= {fifo_read[ENTRIES-2:0], fifo_read[ENTRIES-1]};
      end
      if (head_load) begin
        s_valid <= head_from_fifo || z_valid;
      end
    end
  end

  // Every new job is written at the write position, also one that goes straight to the
  // head, so that the entry enables do not wait on the sequencer's pop. Such a job finds
  // the FIFO empty, so the entry that it overwrites is free.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (z_valid && fifo_write[e]) begin
        job_entry[e] <= z_job;
      end
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fifo_head = fifo_head | (job_entry[e] & {$bits(job_t){fifo_read[e]}});
    end
  end

  // The head job's queue is also registered as a one-hot word, for the per-queue counts and
  // flags that the sequencer steps.
  job_t s_next;

  assign s_next = head_from_fifo ? job_t'(fifo_head) : z_job;

  always_ff @(posedge clk) begin
    if (head_load) begin
      s_job <= s_next;
      for (int q = 0; q < QUEUES; q++) begin
        s_queue_hot[q] <= (s_next.queue == q[5:0]);
      end
    end
  end

  assign s_idx = s_job.idx;
  assign s_queue = s_job.queue;

  // SEQUENCER
  // A retire job sends the status byte, then the element, which is a burst of
  // two beats across a line or two writes across a 4 KB page.
  localparam logic [1:0] STEP_STATUS = 2'd0;
  localparam logic [1:0] STEP_ELEMENT = 2'd1;
  localparam logic [1:0] STEP_SECOND = 2'd2;

  logic [1:0] step;
  logic [1:0] s_step;
  logic s_line_cross;
  logic s_page_cross;
  logic s_seen;                          // the job was at the head in the last cycle
  logic s_idx_allowed;                   // its queue's used-index check, a cycle old
  logic s_room;
  logic s_drop;
  logic s_emit;
  logic s_last_step;
  logic [57:0] s_line;
  logic [1:0] s_beats;
  logic [5:0] s_lane;
  logic [1:0] s_width;                   // 1, 2, 4 or 8 bytes
  logic [63:0] s_pattern;
  logic s_data_write;
  logic s_element_done;
  logic aw_hold_valid;
  logic wq_free;

  // A used-index job acts only on a check made while it was already at the head. Meanwhile
  // only responses reach its queue's counts, and they can only make the check pass, so a
  // check that is a cycle old never lets the write out early.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_seen <= 1'b0;
    end else begin
      s_seen <= s_valid && !head_load;
    end
  end

  always_ff @(posedge clk) begin
    s_idx_allowed <= |(idx_ready & s_queue_hot);
  end

  assign s_step = (step == STEP_STATUS && !s_job.has_status) ? STEP_ELEMENT : step;
  assign s_line_cross = (s_job.addr[5:0] == 6'd60);
  assign s_page_cross = s_line_cross && (s_job.addr[11:6] == 6'h3F);
  assign s_room = !aw_hold_valid && wq_free;
  assign s_drop = s_valid && s_idx && s_seen && !s_idx_allowed;
  assign s_emit = s_valid && s_room && (!s_idx || (s_seen && s_idx_allowed));
  assign s_last_step = s_idx || (s_step == STEP_SECOND) || (s_step == STEP_ELEMENT && !s_page_cross);
  assign fifo_pop = s_drop || (s_emit && s_last_step);
  assign s_data_write = s_emit && !s_idx;
  assign s_element_done = s_emit && !s_idx && s_last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_STATUS;
    end else if (fifo_pop) begin
      step <= STEP_STATUS;
    end else if (s_emit) begin
      step <= s_step + 2'd1;
    end
  end

  always_comb begin
    s_line = s_job.addr[63:6];
    s_beats = 2'd1;
    s_lane = s_job.addr[5:0];
    s_width = 2'd3;
    s_pattern = s_job.addr[2] ? {16'd0, s_job.used_id, s_job.used_len} : {s_job.used_len, 16'd0, s_job.used_id};
    if (s_idx) begin
      s_width = 2'd1;
      s_pattern = {4{s_job.used_id}};
    end else if (s_step == STEP_STATUS) begin
      s_line = s_job.status_addr[63:6];
      s_lane = s_job.status_addr[5:0];
      s_width = 2'd0;
      s_pattern = {8{s_job.status}};
    end else if (s_step == STEP_SECOND) begin
      s_line = {s_job.next_page, 6'd0};
      s_lane = 6'd0;
      s_width = 2'd2;
    end else if (s_page_cross) begin
      s_width = 2'd2;
    end else if (s_line_cross) begin
      s_beats = 2'd2;
    end
  end

  // AW REGISTER AND SKID
  // The sequencer fills a skid register when the AW register is held, so that its emit does
  // not wait on wr_awready.
  logic aw_free;
  logic [5:0] aw_hold_id;
  logic [57:0] aw_hold_line;
  logic aw_hold_two;

  assign aw_free = !wr_awvalid || wr_awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_awvalid <= 1'b0;
      aw_hold_valid <= 1'b0;
    end else begin
      if (aw_free) begin
        wr_awvalid <= aw_hold_valid || s_emit;
        aw_hold_valid <= 1'b0;
      end else if (s_emit) begin
        aw_hold_valid <= 1'b1;
      end
    end

    // AWVALID and WVALID drop at the first edge of a core reset, two edges before rst arrives,
    // because AXI requires a master in reset to drive them low.
    if (rst_early) begin
      wr_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free && aw_hold_valid) begin
      wr_awid <= aw_hold_id;
      wr_awaddr <= {aw_hold_line, 6'd0};
      wr_awlen <= {7'd0, aw_hold_two};
    end else if (aw_free && s_emit) begin
      wr_awid <= s_queue;
      wr_awaddr <= {s_line, 6'd0};
      wr_awlen <= {7'd0, s_beats == 2'd2};
    end
    if (!aw_free && s_emit) begin
      aw_hold_id <= s_queue;
      aw_hold_line <= s_line;
      aw_hold_two <= (s_beats == 2'd2);
    end
  end

  assign wr_awsize = 3'd6;
  assign wr_awburst = 2'b01;
  assign wr_awlock = 1'b0;
  assign wr_awcache = 4'b0010;
  assign wr_awprot = 3'b010;
  assign wr_awqos = 4'd0;

  // W DESCRIPTORS
  typedef struct packed {
    logic two_beats;
    logic [5:0] lane;
    logic [1:0] width;
    logic [63:0] pattern;
  } wdesc_t;

  wdesc_t wq_entry [4];
  wdesc_t wq_head;
  logic [1:0] wq_write;
  logic [1:0] wq_read;
  logic [2:0] wq_count;
  logic wq_pop;
  logic [2:0] aw_ahead;                  // addresses accepted ahead of their data
  logic aw_done;

  assign wq_free = (wq_count != 3'd4);
  assign wq_head = wq_entry[wq_read];
  assign aw_done = wr_awvalid && wr_awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_write <= 2'd0;
      wq_read <= 2'd0;
      wq_count <= 3'd0;
      aw_ahead <= 3'd0;
    end else begin
      wq_count <= wq_count + {2'd0, s_emit} - {2'd0, wq_pop};
      aw_ahead <= aw_ahead + {2'd0, aw_done} - {2'd0, wq_pop};
      if (s_emit) begin
        wq_write <= wq_write + 2'd1;
      end
      if (wq_pop) begin
        wq_read <= wq_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_emit) begin
      wq_entry[wq_write] <= '{two_beats: (s_beats == 2'd2), lane: s_lane, width: s_width, pattern: s_pattern};
    end
  end

  // W REGISTER
  // The first beat of a write is loaded only after its AW was accepted, so W
  // never leads its address.
  logic w_free;
  logic w_second;                        // second beat of a burst is next
  logic w_load_first;
  logic w_load_second;
  logic w_first_due;                     // a first beat loads if W is free
  logic [127:0] w_mask;
  logic [7:0] w_bytes;

  assign w_free = !wr_wvalid || wr_wready;
  assign w_first_due = !w_second && (wq_count != 3'd0) && (aw_ahead != 3'd0);
  assign w_load_second = w_free && w_second;
  assign w_load_first = w_free && w_first_due;
  assign wq_pop = w_load_first;

  always_comb begin
    case (wq_head.width)
      2'd0: w_bytes = 8'h01;
      2'd1: w_bytes = 8'h03;
      2'd2: w_bytes = 8'h0F;
      default: w_bytes = 8'hFF;
    endcase
  end

  assign w_mask = {120'd0, w_bytes} << wq_head.lane;

  logic [63:0] w_second_strb;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_wvalid <= 1'b0;
      w_second <= 1'b0;
    end else if (w_free) begin
      wr_wvalid <= w_load_first || w_load_second;
      w_second <= w_load_first && wq_head.two_beats;
    end
    if (rst_early) begin
      wr_wvalid <= 1'b0;
    end
  end

  // WLAST is a control pin of the W channel, so it is reset although it only counts with WVALID.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_wlast <= 1'b0;
    end else if (w_load_first) begin
      wr_wlast <= !wq_head.two_beats;
    end else if (w_load_second) begin
      wr_wlast <= 1'b1;
    end
  end

  // W DATA AND STROBES
  // The data and strobe registers drive the pins. Each group of 64 pins has its own copy of
  // wvalid, so wr_wready reaches them only as the load enable of one group, and the next
  // beat is chosen from registers alone. Each copy loads under its own group's enable, which
  // gives it a loop of its own, and with the keep attribute synthesis leaves the copies apart.
  localparam int GROUPS = 9;             // eight data groups and the strobes

  logic [GROUPS-1:0] w_valid_copy;
  logic [GROUPS-1:0] w_load;
  logic [63:0] w_strb_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      w_load[g] = !w_valid_copy[g] || wr_wready;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst || rst_early) begin
        w_valid_copy[g] <= 1'b0;
      end else if (w_load[g]) begin
        w_valid_copy[g] <= w_first_due || w_second;
      end
    end
  end

  // The second strobe word is only read while w_second is set, and no first beat is due
  // then, so it can load whenever a first beat is due.
  always_ff @(posedge clk) begin
    if (w_first_due) begin
      w_second_strb <= w_mask[127:64];
    end
  end

  always_comb begin
    if (w_first_due) begin
      w_strb_next = w_mask[63:0];
    end else if (w_second) begin
      w_strb_next = w_second_strb;
    end else begin
      w_strb_next = wr_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS - 1; g++) begin
      if (w_load[g] && w_first_due) begin
        wr_wdata[g*64 +: 64] <= wq_head.pattern;
      end
    end
    if (w_load[GROUPS-1]) begin
      wr_wstrb <= w_strb_next;
    end
  end

  // B BOUNDARY REGISTER
  logic b_valid;
  logic [5:0] b_id;
  logic [QUEUES-1:0] b_hot;              // one-hot b_id
  logic b_error;
  logic b_is_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      wr_bready <= 1'b1;
      b_valid <= wr_bvalid && wr_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= wr_bid;
    b_hot <= QUEUES'(1) << wr_bid;
    b_error <= wr_bresp[1];
  end

  // Responses of one ID return in order and a used-index write is sent only when its
  // queue has no other write open, so the first B after it is its own. The counts of
  // each queue read that queue's own idx_out bit rather than the lookup by b_id.
  logic [QUEUES-1:0] b_select;

  assign b_is_idx = |(idx_out & b_hot);
  assign b_select = b_hot & {QUEUES{b_valid}};

  // COUNTS PER QUEUE
  // The counts step a cycle after the emit, from registered events, so that the emit does
  // not fan out to every count. The flags that the used-index check reads are kept exact
  // instead: the open-write flag of a queue drops at once on its emit and rises when its
  // late count returns to zero, and idx_out holds the queue while its pending count is late.
  logic s_idx_emit;
  logic event_idx;
  logic event_element;
  logic event_data;
  logic [QUEUES-1:0] event_hot;
  logic [QUEUES-1:0] data_up;
  logic [QUEUES-1:0] data_down;

  assign s_idx_emit = s_emit && s_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_idx <= 1'b0;
      event_element <= 1'b0;
      event_data <= 1'b0;
    end else begin
      event_idx <= s_idx_emit;
      event_element <= s_element_done;
      event_data <= s_data_write;
    end
  end

  always_ff @(posedge clk) begin
    event_hot <= s_queue_hot;
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      data_up[q] = event_data && event_hot[q];
      data_down[q] = b_select[q] && !idx_out[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        data_out[q] <= 10'd0;
        data_idle[q] <= 1'b1;
      end else begin
        data_out[q] <= data_out[q] + {9'd0, data_up[q]} - {9'd0, data_down[q]};
        if (s_data_write && s_queue_hot[q]) begin
          data_idle[q] <= 1'b0;
        end else if (data_down[q] && !data_up[q] && (data_out[q] == 10'd1)) begin
          data_idle[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst || (clear_valid && (clear_queue == q[5:0]))) begin
        pend_count[q] <= 9'd0;
        pend_nonzero[q] <= 1'b0;
        idx_count[q] <= 9'd0;
      end else if (event_idx && event_hot[q]) begin
        pend_count[q] <= 9'd0;
        pend_nonzero[q] <= 1'b0;
        idx_count[q] <= pend_count[q];
      end else if (event_element && event_hot[q]) begin
        pend_count[q] <= pend_count[q] + 9'd1;
        pend_nonzero[q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_out <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (s_idx_emit && s_queue_hot[q]) begin
          idx_out[q] <= 1'b1;
        end else if (b_select[q] && idx_out[q]) begin
          idx_out[q] <= 1'b0;
        end
      end
    end
  end

  // DONE AND FAULT
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      done_valid <= b_valid && b_is_idx;
      fault_valid <= b_valid && b_error;
    end
  end

  // The count is selected with the one-hot copy of the ID, one wide OR per bit.
  logic [QUEUES-1:0] count_column [9];
  logic [8:0] b_count;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      for (int q = 0; q < QUEUES; q++) begin
        count_column[k][q] = idx_count[q][k];
      end
      b_count[k] = |(count_column[k] & b_hot);
    end
  end

  always_ff @(posedge clk) begin
    done_queue <= b_id;
    done_count <= b_count;
    fault_queue <= b_id;
  end

  // EVENTS
  logic event_now;
  logic [QUEUES-1:0] irq_above;
  logic irq_any;
  logic irq_any_above;
  logic [5:0] irq_first;
  logic [5:0] irq_first_above;
  logic [QUEUES-1:0] irq_first_hot;
  logic [QUEUES-1:0] irq_above_hot;
  logic [5:0] irq_pick;
  logic [QUEUES-1:0] irq_pick_hot;
  logic irq_free;

  assign event_now = b_valid && b_is_idx;
  assign irq_free = !irq_valid || irq_ready;

  // The mask follows irq_queue a cycle behind, which only delays the rotation, since the
  // queue sent last has already left irq_pending.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_above <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        irq_above[q] <= (q[5:0] > irq_queue);
      end
    end
  end

  vce_wr_first u_irq_first (
    .request (irq_pending),
    .any     (irq_any),
    .hot     (irq_first_hot),
    .index   (irq_first)
  );

  vce_wr_first u_irq_first_above (
    .request (irq_pending & irq_above),
    .any     (irq_any_above),
    .hot     (irq_above_hot),
    .index   (irq_first_above)
  );

  assign irq_pick = irq_any_above ? irq_first_above : irq_first;
  assign irq_pick_hot = irq_any_above ? irq_above_hot : irq_first_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_valid <= 1'b0;
      irq_queue <= 6'd63;
    end else if (irq_free) begin
      irq_valid <= irq_any;
      if (irq_any) begin
        irq_queue <= irq_pick;
      end
    end
  end

  // An event for the queue that waits at the port merges with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_pending <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (event_now && b_hot[q] && !(irq_valid && !irq_ready && (irq_queue == q[5:0]))) begin
          irq_pending[q] <= 1'b1;
        end else if (irq_free && irq_pick_hot[q]) begin
          irq_pending[q] <= 1'b0;
        end
      end
    end
  end

endmodule
