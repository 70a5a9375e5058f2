// Ring writer: status bytes, used elements and used indices over the AXI4 write port, and used-buffer events.
module vce_wr
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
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

  // PER-QUEUE STATE
  logic [15:0] used_index [QUEUES];      // next used-ring position
  logic [8:0] pend_count [QUEUES];       // elements written since the last used-index write
  logic [8:0] idx_count [QUEUES];        // elements that the used-index write in flight covers
  logic [9:0] data_out [QUEUES];         // status and element writes awaiting B
  logic [QUEUES-1:0] idx_out;            // used-index write awaiting B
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
      idx_ready[q] = (pend_count[q] != 9'd0) && (data_out[q] == 10'd0) && !idx_out[q];
      idx_candidate[q] = idx_ready[q] && !idx_in_pipe[q];
    end
  end

  // The mask of queues after the last pick is registered from j0_queue, a cycle behind the
  // pick, so that the search does not wait on the compares. The queue picked last is in the
  // pipe by then, so the late mask only delays the rotation.
  always_ff @(posedge clk) begin
    if (rst) begin
      idx_above <= '0;
    end else if (idx_fresh) begin
      for (int q = 0; q < QUEUES; q++) begin
        idx_above[q] <= (q[5:0] > j0_queue);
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
  logic j0_valid;
  logic j0_idx;                          // used-index job, else a retire
  retire_t j0_retire;
  logic [2:0] jobs_ahead;
  logic credit;
  logic j0_sent;
  logic j0_load;
  logic take_idx;
  logic take_retire;
  logic fifo_pop;
  logic s_idx;                           // sequencer holds a used-index job
  logic [5:0] s_queue;

  assign credit = (jobs_ahead < 3'(JOBS));
  assign qreq_valid = j0_valid && credit;
  assign qreq_queue = j0_queue;
  assign j0_sent = qreq_valid && qreq_ready;
  assign j0_load = !j0_valid || j0_sent;
  assign take_idx = j0_load && idx_any;
  assign take_retire = j0_load && !idx_any && retire_valid && !queue_full[retire.queue];
  assign retire_ready = take_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_fresh <= 1'b0;
    end else begin
      idx_fresh <= take_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      j0_valid <= 1'b0;
    end else if (j0_load) begin
      j0_valid <= take_idx || take_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (take_idx) begin
      j0_idx <= 1'b1;
      j0_queue <= idx_pick;
    end else if (take_retire) begin
      j0_idx <= 1'b0;
      j0_queue <= retire.queue;
      j0_retire <= retire;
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
        if (take_idx && idx_pick_hot[q]) begin
          idx_in_pipe[q] <= 1'b1;
        end else if (fifo_pop && s_idx && (s_queue == q[5:0])) begin
          idx_in_pipe[q] <= 1'b0;
        end
      end
    end
  end

  // RESPONSE WAIT
  // The queue context answers exactly two cycles after it takes a request.
  logic j1_valid;
  logic j2_valid;
  logic j1_idx;
  logic j2_idx;
  logic [5:0] j1_queue;
  logic [5:0] j2_queue;
  retire_t j1_retire;
  retire_t j2_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      j1_valid <= 1'b0;
      j2_valid <= 1'b0;
    end else begin
      j1_valid <= j0_sent;
      j2_valid <= j1_valid;
    end
  end

  always_ff @(posedge clk) begin
    j1_idx <= j0_idx;
    j1_queue <= j0_queue;
    j1_retire <= j0_retire;
    j2_idx <= j1_idx;
    j2_queue <= j1_queue;
    j2_retire <= j1_retire;
  end

  // POSITION
  logic x_valid;
  logic x_idx;
  logic [5:0] x_queue;
  retire_t x_retire;
  logic [63:0] x_used_addr;
  logic [21:0] x_middle_next;            // used_addr[40:19] + 1
  logic x_middle_full;
  logic [22:0] x_top_next;               // used_addr[63:41] + 1
  logic [3:0] x_size_log2;
  logic [15:0] x_used;
  logic [15:0] x_size_mask;
  logic [14:0] x_position;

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
    x_retire <= j2_retire;
    x_used_addr <= qrsp.used_addr;
    x_middle_next <= qrsp.used_addr[40:19] + 22'd1;
    x_middle_full <= &qrsp.used_addr[40:19];
    x_top_next <= qrsp.used_addr[63:41] + 23'd1;
    x_size_log2 <= qrsp.size_log2;
  end

  assign x_size_mask = 16'((17'd1 << x_size_log2) - 17'd1);

  // ADDRESSES
  logic y_valid;
  logic y_idx;
  logic [5:0] y_queue;
  retire_t y_retire;
  logic [63:0] y_used_addr;
  logic [44:0] y_used_high_next;         // used_addr[63:19] + 1
  logic [19:0] y_used_low_after;         // used_addr[18:0] + 8, with its carry
  logic [14:0] y_position;
  logic [19:0] y_elem_low;
  logic [19:0] y_end_low;
  logic [15:0] y_value;                  // used index that a used-index job writes
  logic [63:0] y_elem_addr;
  logic [63:0] y_elem_end;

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
    y_retire <= x_retire;
    y_used_addr <= x_used_addr;
    y_used_high_next <= {x_middle_full ? x_top_next : x_used_addr[63:41], x_middle_next};
    y_used_low_after <= {1'b0, x_used_addr[18:0]} + 20'd8;
    y_position <= x_position;
    y_value <= x_used;
  end

  assign x_position = x_used[14:0] & x_size_mask[14:0];

  // USED INDEX
  // Every queue's used index loads from one incremented bus, so that each word needs only
  // its load enable and no incrementer of its own. The increment lands from stage y, and
  // a job of the same queue right behind it takes the new value through the bypass.
  logic [15:0] used_after;
  logic used_bypass;

  assign used_after = y_value + 16'd1;
  assign used_bypass = y_valid && !y_idx && (y_queue == x_queue);
  assign x_used = used_bypass ? used_after : used_index[x_queue];

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst || (clear_valid && (clear_queue == q[5:0]))) begin
        used_index[q] <= 16'd0;
      end else if (y_valid && !y_idx && (y_queue == q[5:0])) begin
        used_index[q] <= used_after;
      end
    end
  end

  // Both sums are split at bit 19, with the upper part incremented a stage earlier. The
  // byte after the element is summed too, so that a write split at a 4 KB page finds its
  // second page without an increment behind the job FIFO. Used_addr + 8 and the element
  // offset never both carry out of bit 18.
  assign y_elem_low = {1'b0, y_used_addr[18:0]} + {2'd0, y_position, 3'b100};
  assign y_end_low = {1'b0, y_used_low_after[18:0]} + {2'd0, y_position, 3'b000};
  assign y_elem_addr = {y_elem_low[19] ? y_used_high_next : y_used_addr[63:19], y_elem_low[18:0]};
  assign y_elem_end = {(y_end_low[19] || y_used_low_after[19]) ? y_used_high_next : y_used_addr[63:19],
                       y_end_low[18:0]};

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
  job_t y_job;
  job_t s_job;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [1:0] fifo_count;
  logic s_valid;
  logic head_load;
  logic head_from_fifo;
  logic fifo_push;

  always_comb begin
    y_job.idx = y_idx;
    y_job.queue = y_queue;
    y_job.has_status = y_retire.has_status;
    y_job.status = y_retire.status;
    y_job.status_addr = y_retire.status_addr;
    y_job.addr = y_idx ? {y_used_addr[63:6], y_used_addr[5:0] + 6'd2} : y_elem_addr;
    y_job.next_page = y_elem_end[63:12];
    y_job.used_id = y_idx ? y_value : y_retire.used_id;
    y_job.used_len = y_retire.used_len;
  end

  assign head_load = !s_valid || fifo_pop;
  assign head_from_fifo = (fifo_count != 2'd0);
  assign fifo_push = y_valid && !(head_load && !head_from_fifo);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 2'd0;
      s_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, head_load && head_from_fifo};
      if (fifo_push) begin
        fifo_write <= (fifo_write == 2'(ENTRIES - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (head_load && head_from_fifo) begin
        fifo_read <= (fifo_read == 2'(ENTRIES - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
      if (head_load) begin
        s_valid <= head_from_fifo || y_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      job_entry[fifo_write] <= y_job;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      s_job <= head_from_fifo ? job_entry[fifo_read] : y_job;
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
  logic s_idx_allowed;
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
  logic aw_free;
  logic wq_free;

  assign s_step = (step == STEP_STATUS && !s_job.has_status) ? STEP_ELEMENT : step;
  assign s_line_cross = (s_job.addr[5:0] == 6'd60);
  assign s_page_cross = s_line_cross && (s_job.addr[11:6] == 6'h3F);
  assign s_idx_allowed = idx_ready[s_queue];
  assign s_drop = s_valid && s_idx && !s_idx_allowed;
  assign s_emit = s_valid && aw_free && wq_free && !s_drop;
  assign s_last_step = s_idx || (s_step == STEP_SECOND) || (s_step == STEP_ELEMENT && !s_page_cross);
  assign fifo_pop = s_drop || (s_emit && s_last_step);
  assign s_data_write = s_valid && aw_free && wq_free && !s_idx;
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

  // AW REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_awvalid <= 1'b0;
    end else if (aw_free) begin
      wr_awvalid <= s_emit;
    end
  end

  assign aw_free = !wr_awvalid || wr_awready;

  always_ff @(posedge clk) begin
    if (aw_free && s_emit) begin
      wr_awid <= s_queue;
      wr_awaddr <= {s_line, 6'd0};
      wr_awlen <= {7'd0, s_beats == 2'd2};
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
  logic [127:0] w_mask;
  logic [7:0] w_bytes;

  assign w_free = !wr_wvalid || wr_wready;
  assign w_load_second = w_free && w_second;
  assign w_load_first = w_free && !w_second && (wq_count != 3'd0) && (aw_ahead != 3'd0);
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

  always_ff @(posedge clk) begin
    if (w_load_first) begin
      wr_wdata <= {8{wq_head.pattern}};
      wr_wstrb <= w_mask[63:0];
      w_second_strb <= w_mask[127:64];
    end else if (w_load_second) begin
      wr_wstrb <= w_second_strb;
    end
  end

  // B BOUNDARY REGISTER
  logic b_valid;
  logic [5:0] b_id;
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
    b_error <= wr_bresp[1];
  end

  // Responses of one ID return in order and a used-index write is sent only when its
  // queue has no other write open, so the first B after it is its own. The counts of
  // each queue read that queue's own idx_out bit rather than the lookup by b_id.
  logic [QUEUES-1:0] b_select;

  assign b_is_idx = idx_out[b_id];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      b_select[q] = b_valid && (b_id == q[5:0]);
    end
  end

  // COUNTS PER QUEUE
  logic s_idx_emit;

  assign s_idx_emit = s_emit && s_idx;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        data_out[q] <= 10'd0;
      end else begin
        data_out[q] <= data_out[q] + {9'd0, s_data_write && (s_queue == q[5:0])}
                                   - {9'd0, b_select[q] && !idx_out[q]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst || (clear_valid && (clear_queue == q[5:0]))) begin
        pend_count[q] <= 9'd0;
        idx_count[q] <= 9'd0;
      end else if (s_idx_emit && (s_queue == q[5:0])) begin
        pend_count[q] <= 9'd0;
        idx_count[q] <= pend_count[q];
      end else if (s_element_done && (s_queue == q[5:0])) begin
        pend_count[q] <= pend_count[q] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_out <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (s_idx_emit && (s_queue == q[5:0])) begin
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

  always_ff @(posedge clk) begin
    done_queue <= b_id;
    done_count <= idx_count[b_id];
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
        if (event_now && (b_id == q[5:0]) && !(irq_valid && !irq_ready && (irq_queue == q[5:0]))) begin
          irq_pending[q] <= 1'b1;
        end else if (irq_free && irq_pick_hot[q]) begin
          irq_pending[q] <= 1'b0;
        end
      end
    end
  end

endmodule
