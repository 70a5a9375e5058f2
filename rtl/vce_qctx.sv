// Queue context table with per-queue enable, error and in-flight count.
module vce_qctx
  import vce_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  bist_t             bist,
  output logic              bist_fail,

  input  logic              tbl_req_valid,
  input  tblreq_t           tbl_req,
  output logic              tbl_ready,
  output logic              tbl_rsp_valid,
  output tblrsp_t           tbl_rsp,

  input  logic              walk_req_valid,
  output logic              walk_req_ready,
  input  logic [5:0]        walk_req_queue,
  output logic              walk_rsp_valid,
  output qctx_t             walk_rsp,

  input  logic              wr_req_valid,
  output logic              wr_req_ready,
  input  logic [5:0]        wr_req_queue,
  output logic              wr_rsp_valid,
  output qctx_t             wr_rsp,

  input  logic              issue_valid,
  input  logic [5:0]        issue_queue,
  input  logic [5:0]        issue_count,
  input  logic              done_valid,
  input  logic [5:0]        done_queue,
  input  logic [8:0]        done_count,
  input  logic              walk_fault_valid,
  input  logic [5:0]        walk_fault_queue,
  input  logic [5:0]        walk_fault_lost,
  input  logic              wr_fault_valid,
  input  logic [5:0]        wr_fault_queue,

  output logic              clear_valid,
  output logic [5:0]        clear_queue,
  output logic [QUEUES-1:0] q_enable,
  output logic [QUEUES-1:0] q_busy,
  output logic [QUEUES-1:0] q_error
);

  // TABLE OPERATION DECODE
  logic [5:0] tbl_queue;
  logic tbl_mine;
  logic tbl_is_write;
  logic tbl_is_read;
  logic tbl_refused;
  logic tbl_needs_ram;
  logic tbl_open;                        // accepted, response not yet given
  logic tbl_urgent;                      // lost the SRAM to a client last cycle

  assign tbl_queue = tbl_req.index[5:0];
  assign tbl_is_write = (tbl_req.op == TBL_QCTX_WRITE);
  assign tbl_is_read = (tbl_req.op == TBL_QCTX_READ);
  assign tbl_mine = tbl_is_write || tbl_is_read || (tbl_req.op == TBL_QUEUE_ENABLE) ||
                    (tbl_req.op == TBL_QUEUE_DISABLE) || (tbl_req.op == TBL_QUEUE_CLEAR_ERROR);
  assign tbl_refused = tbl_is_write && (q_enable[tbl_queue] || q_busy[tbl_queue]);

  // A refused write still takes its SRAM cycle and only loses the write enable, so that the
  // refusal does not reach the grants and the SRAM address.
  assign tbl_needs_ram = tbl_is_read || tbl_is_write;

  // SRAM ARBITRATION
  // The table operation takes the SRAM when no client asks, and after one lost
  // cycle it takes the next one, so it waits at most a cycle behind the clients.
  logic tbl_pending;
  logic tbl_ram_grant;
  logic walk_grant;
  logic wr_grant;
  logic favour_writer;
  logic tbl_accept;

  assign tbl_pending = tbl_req_valid && tbl_mine && !tbl_open;
  assign tbl_ram_grant = tbl_pending && tbl_needs_ram && (tbl_urgent || (!walk_req_valid && !wr_req_valid));
  assign walk_grant = walk_req_valid && !tbl_ram_grant && (!wr_req_valid || !favour_writer);
  assign wr_grant = wr_req_valid && !tbl_ram_grant && (!walk_req_valid || favour_writer);
  assign tbl_accept = tbl_pending && (!tbl_needs_ram || tbl_ram_grant);

  assign walk_req_ready = walk_grant;
  assign wr_req_ready = wr_grant;
  assign tbl_ready = tbl_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      favour_writer <= 1'b0;
      tbl_urgent <= 1'b0;
      tbl_open <= 1'b0;
    end else begin
      if (walk_grant && wr_req_valid) begin
        favour_writer <= 1'b1;
      end else if (wr_grant && walk_req_valid) begin
        favour_writer <= 1'b0;
      end
      tbl_urgent <= tbl_pending && tbl_needs_ram && !tbl_ram_grant;
      if (tbl_accept) begin
        tbl_open <= 1'b1;
      end else if (tbl_rsp_valid) begin
        tbl_open <= 1'b0;
      end
    end
  end

  // SRAM
  logic [5:0] ram_addr;
  logic [255:0] ram_rdata;

  always_comb begin
    ram_addr = tbl_queue;
    if (walk_grant) begin
      ram_addr = walk_req_queue;
    end else if (wr_grant) begin
      ram_addr = wr_req_queue;
    end
  end

  vce_sram_64x256 ram (
    .clk       (clk),
    .rst       (rst),
    .bist      (bist),
    .bist_fail (bist_fail),
    .ce        (walk_grant || wr_grant || tbl_ram_grant),
    .we        (tbl_ram_grant && tbl_is_write && !tbl_refused),
    .addr      (ram_addr),
    .wdata     (tbl_req.wdata),
    .rdata     (ram_rdata)
  );

  // RESPONSES
  logic walk_read1;
  logic wr_read1;
  logic tbl_step1;
  logic tbl_error1;
  logic tbl_read1;
  logic tbl_error2;
  logic [255:0] rsp_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_read1 <= 1'b0;
      wr_read1 <= 1'b0;
      tbl_step1 <= 1'b0;
      walk_rsp_valid <= 1'b0;
      wr_rsp_valid <= 1'b0;
      tbl_rsp_valid <= 1'b0;
    end else begin
      walk_read1 <= walk_grant;
      wr_read1 <= wr_grant;
      tbl_step1 <= tbl_accept;
      walk_rsp_valid <= walk_read1;
      wr_rsp_valid <= wr_read1;
      tbl_rsp_valid <= tbl_step1;
    end
  end

  always_ff @(posedge clk) begin
    tbl_error1 <= tbl_refused;
    tbl_read1 <= tbl_accept && tbl_is_read;
    tbl_error2 <= tbl_error1;
    if (walk_read1 || wr_read1 || tbl_read1) begin
      rsp_word <= ram_rdata;
    end
  end

  assign walk_rsp = qctx_t'(rsp_word);
  assign wr_rsp = qctx_t'(rsp_word);
  assign tbl_rsp.error = tbl_error2;
  assign tbl_rsp.rdata = rsp_word;

  // CONTEXT CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= tbl_accept && tbl_is_write && !tbl_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_accept) begin
      clear_queue <= tbl_queue;
    end
  end

  // ENABLE AND ERROR BITS
  // A fault in the same cycle as a clear of the error bit wins, because it is the newer event.
  always_ff @(posedge clk) begin
    if (rst) begin
      q_enable <= '0;
      q_error <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (tbl_accept && tbl_queue == 6'(q)) begin
          if (tbl_req.op == TBL_QUEUE_ENABLE) begin
            q_enable[q] <= 1'b1;
          end
          if (tbl_req.op == TBL_QUEUE_DISABLE) begin
            q_enable[q] <= 1'b0;
          end
          if (tbl_req.op == TBL_QUEUE_CLEAR_ERROR || (tbl_is_write && !tbl_refused)) begin
            q_error[q] <= 1'b0;
          end
        end
        if ((walk_fault_valid && walk_fault_queue == 6'(q)) || (wr_fault_valid && wr_fault_queue == 6'(q))) begin
          q_error[q] <= 1'b1;
        end
      end
    end
  end

  // IN-FLIGHT COUNTERS
  // Events are registered once, with their queue decoded, so that each queue's three-way sum
  // has a whole cycle. A registered issue already counts as busy, to close the window before
  // the sum lands.
  logic [QUEUES-1:0] issue_select;
  logic [QUEUES-1:0] done_select;
  logic [QUEUES-1:0] fault_select;
  logic [5:0] issue_count_hold;
  logic [8:0] done_count_hold;
  logic [5:0] fault_lost_hold;
  logic [9:0] in_flight [QUEUES];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_select <= '0;
      done_select <= '0;
      fault_select <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        issue_select[q] <= issue_valid && (issue_queue == 6'(q));
        done_select[q] <= done_valid && (done_queue == 6'(q));
        fault_select[q] <= walk_fault_valid && (walk_fault_lost != 6'd0) && (walk_fault_queue == 6'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_count_hold <= issue_count;
    done_count_hold <= done_count;
    fault_lost_hold <= walk_fault_lost;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (rst) begin
        in_flight[q] <= '0;
      end else begin
        in_flight[q] <= in_flight[q]
                      + (issue_select[q] ? 10'(issue_count_hold) : 10'd0)
                      - (done_select[q] ? 10'(done_count_hold) : 10'd0)
                      - (fault_select[q] ? 10'(fault_lost_hold) : 10'd0);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      q_busy[q] = (in_flight[q] != 10'd0) || issue_select[q];
    end
  end

endmodule
