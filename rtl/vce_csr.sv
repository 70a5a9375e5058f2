// AXI4-Lite control port with its table-operation handshakes into the core domain.
module vce_csr
  import vce_pkg::*;
(
  input  logic              ctrl_clk,
  input  logic              ctrl_rst,
  input  logic              ctrl_rst_early,
  input  logic              clk,
  input  logic              rst,

  // AXI4-LITE SLAVE
  input  logic [15:0]       csr_awaddr,
  input  logic              csr_awvalid,
  output logic              csr_awready,
  input  logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_wstrb,
  input  logic              csr_wvalid,
  output logic              csr_wready,
  output logic [1:0]        csr_bresp,
  output logic              csr_bvalid,
  input  logic              csr_bready,
  input  logic [15:0]       csr_araddr,
  input  logic              csr_arvalid,
  output logic              csr_arready,
  output logic [31:0]       csr_rdata,
  output logic [1:0]        csr_rresp,
  output logic              csr_rvalid,
  input  logic              csr_rready,

  // TABLE OPERATIONS, CORE SIDE
  output logic              tbl_req_valid,
  output tblreq_t           tbl_req,
  input  logic              ses_ready,
  input  logic              ses_rsp_valid,
  input  tblrsp_t           ses_rsp,
  input  logic              q_ready,
  input  logic              q_rsp_valid,
  input  tblrsp_t           q_rsp,

  // CORE REGISTERS
  input  logic [QUEUES-1:0] q_enable,
  input  logic [QUEUES-1:0] q_busy,
  input  logic [QUEUES-1:0] q_error,
  input  logic              quiet,
  input  logic [15:0]       cpl_dropped,
  input  logic [31:0]       retired_count,
  input  logic              bist_done,
  input  logic              bist_busy,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5643_0100;

  // WORD ADDRESSES (byte address bits 15:2)
  localparam logic [13:0] WORD_ID = 14'd0;
  localparam logic [13:0] WORD_STATUS = 14'd1;
  localparam logic [13:0] WORD_BIST_RESULT = 14'd2;
  localparam logic [13:0] WORD_CPL_DROPPED = 14'd3;
  localparam logic [13:0] WORD_RETIRED = 14'd4;
  localparam logic [13:0] WORD_TBL_CMD = 14'd16;
  localparam logic [13:0] WORD_Q_ENABLE_LO = 14'd20;
  localparam logic [13:0] WORD_Q_ERROR_HI = 14'd25;

  // RESETS ACROSS THE DOMAINS
  // Each reset is registered into the other domain, where it clears that side's
  // half of every toggle pair. Detection also looks at the other reset directly,
  // because the two clears land up to one clk cycle apart and a toggle pair must
  // not be compared in between.
  logic core_rst_seen;                   // ctrl_clk flop
  logic quiet_seen;                      // ctrl_clk flop
  logic ctrl_rst_seen;                   // clk flop
  logic core_in_reset;
  logic ctrl_in_reset;

  always_ff @(posedge ctrl_clk) begin
    core_rst_seen <= rst;
    quiet_seen <= quiet;
  end

  always_ff @(posedge clk) begin
    ctrl_rst_seen <= ctrl_rst;
  end

  assign core_in_reset = rst || core_rst_seen;
  assign ctrl_in_reset = ctrl_rst || ctrl_rst_seen;

  // HANDSHAKES
  // A table operation is a toggle that the core copies when it takes the operation. The
  // core's copy and its record of the operation are cleared by the control reset alone, so
  // that the control side can still tell after a core reset whether the operation was done.
  logic op_request;                      // ctrl_clk
  logic op_taken;                        // clk, copy of op_request
  logic op_applied;                      // clk, the operation changed a table or a register
  logic op_finished;                     // clk, the response is in op_response
  logic read_request;                    // ctrl_clk
  logic read_acknowledge;                // clk

  // CONTROL DOMAIN

  // WRITE CHANNEL
  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_DECODE,
    WRITE_WAIT_CORE,
    WRITE_SENT,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic aw_held;
  logic w_held;
  logic [255:0] table_data;
  logic [31:0] table_word [8];
  logic [2:0] op_code;
  logic [9:0] op_index;
  logic op_is_read;                      // session or queue context read
  logic op_done;

  tblrsp_t op_response;                  // clk flops, held until the next operation

  assign op_done = (op_request == op_taken) && op_finished;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      write_state <= WRITE_IDLE;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_bresp <= RESP_OKAY;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_word <= 14'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      table_data <= 256'd0;
      op_code <= 3'd0;
      op_index <= 10'd0;
      op_is_read <= 1'b0;
      op_request <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          csr_awready <= !aw_held && !(csr_awvalid && csr_awready);
          csr_wready <= !w_held && !(csr_wvalid && csr_wready);
          if (csr_awvalid && csr_awready) begin
            aw_held <= 1'b1;
            write_word <= csr_awaddr[15:2];
          end
          if (csr_wvalid && csr_wready) begin
            w_held <= 1'b1;
            write_data <= csr_wdata;
            write_strobe <= csr_wstrb;
          end
          if ((aw_held || (csr_awvalid && csr_awready)) && (w_held || (csr_wvalid && csr_wready))) begin
            write_state <= WRITE_DECODE;
            csr_awready <= 1'b0;
            csr_wready <= 1'b0;
          end
        end

        WRITE_DECODE: begin
          aw_held <= 1'b0;
          w_held <= 1'b0;
          if (write_word[13:3] == 11'd1) begin
            // Constant slices only: a computed part-select base was read as a narrow product
            // by Yosys's own front end, which the mutant check uses.
            for (int word = 0; word < 8; word++) begin
              for (int lane = 0; lane < 4; lane++) begin
                if (write_word[2:0] == 3'(word) && write_strobe[lane]) begin
                  table_data[word * 32 + lane * 8 +: 8] <= write_data[lane * 8 +: 8];
                end
              end
            end
            csr_bresp <= RESP_OKAY;
            csr_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end else if (write_word == WORD_TBL_CMD && write_data[2:0] != 3'd7) begin
            op_code <= write_data[2:0];
            op_index <= write_data[25:16];
            op_is_read <= (write_data[2:0] == TBL_SESSION_READ) || (write_data[2:0] == TBL_QCTX_READ);
            write_state <= WRITE_WAIT_CORE;
          end else begin
            csr_bresp <= RESP_SLVERR;
            csr_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end
        end

        // The operation goes to the core only while the core is out of reset.
        WRITE_WAIT_CORE: begin
          if (!core_in_reset) begin
            op_request <= !op_request;
            write_state <= WRITE_SENT;
          end
        end

        // When a core reset comes first, the answer follows the core's record: OKAY if the
        // operation changed its table or register, else SLVERR. An operation that the core
        // never took is withdrawn, so that it is not taken after the reset.
        WRITE_SENT: begin
          if (!op_done && core_in_reset) begin
            op_request <= op_taken;
            csr_bresp <= (op_request == op_taken && op_applied) ? RESP_OKAY : RESP_SLVERR;
            csr_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end else if (op_done) begin
            if (op_is_read) begin
              table_data <= op_response.rdata;
            end
            if (op_is_read && op_code == TBL_SESSION_READ) begin
              table_data[255:128] <= 128'd0;
            end
            csr_bresp <= op_response.error ? RESP_SLVERR : RESP_OKAY;
            csr_bvalid <= 1'b1;
            write_state <= WRITE_RESPOND;
          end
        end

        WRITE_RESPOND: begin
          if (csr_bready) begin
            csr_bvalid <= 1'b0;
            csr_awready <= 1'b1;
            csr_wready <= 1'b1;
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end

    // The port's outputs drop at the first edge of a control reset, ahead of ctrl_rst.
    if (ctrl_rst_early) begin
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_bresp <= RESP_OKAY;
    end
  end

  // READ CHANNEL
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DECODE,
    READ_CORE,
    READ_RESPOND
  } read_state_t;

  read_state_t read_state;
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      table_word[word] = table_data[word * 32 +: 32];
    end
  end

  logic [13:0] read_word;
  logic read_sent;
  logic read_done;
  logic [31:0] status_value;
  logic [31:0] core_read_data;           // clk flops

  assign read_done = read_sent && (read_request == read_acknowledge) && !core_in_reset;
  assign status_value = {29'd0, write_state == WRITE_WAIT_CORE || write_state == WRITE_SENT, quiet_seen, core_rst_seen};

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      read_state <= READ_IDLE;
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
      csr_rdata <= 32'd0;
      csr_rresp <= RESP_OKAY;
      read_word <= 14'd0;
      read_sent <= 1'b0;
      read_request <= 1'b0;
    end else begin
      if (core_rst_seen) begin
        read_request <= 1'b0;
      end

      case (read_state)
        READ_IDLE: begin
          csr_arready <= !(csr_arvalid && csr_arready);
          if (csr_arvalid && csr_arready) begin
            read_word <= csr_araddr[15:2];
            read_state <= READ_DECODE;
          end
        end

        READ_DECODE: begin
          if (read_word == WORD_ID) begin
            csr_rdata <= ID_VALUE;
            csr_rresp <= RESP_OKAY;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end else if (read_word == WORD_STATUS) begin
            csr_rdata <= status_value;
            csr_rresp <= RESP_OKAY;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end else if (read_word[13:3] == 11'd1) begin
            csr_rdata <= table_word[read_word[2:0]];
            csr_rresp <= RESP_OKAY;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end else if ((read_word >= WORD_BIST_RESULT && read_word <= WORD_RETIRED) || (read_word >= WORD_Q_ENABLE_LO && read_word <= WORD_Q_ERROR_HI)) begin
            read_state <= READ_CORE;
          end else begin
            csr_rdata <= 32'd0;
            csr_rresp <= RESP_SLVERR;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end
        end

        // A core read that a core reset interrupts is sent again after the reset.
        READ_CORE: begin
          if (core_in_reset) begin
            read_sent <= 1'b0;
            read_request <= 1'b0;
          end else if (!read_sent) begin
            read_sent <= 1'b1;
            read_request <= !read_request;
          end else if (read_done) begin
            read_sent <= 1'b0;
            csr_rdata <= core_read_data;
            csr_rresp <= RESP_OKAY;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPOND;
          end
        end

        READ_RESPOND: begin
          if (csr_rready) begin
            csr_rvalid <= 1'b0;
            csr_arready <= 1'b1;
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end

    if (ctrl_rst_early) begin
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
      csr_rdata <= 32'd0;
      csr_rresp <= RESP_OKAY;
    end
  end

  // CORE DOMAIN

  // TABLE OPERATION
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_WAIT
  } core_state_t;

  core_state_t core_state;
  logic op_for_session;
  logic op_discard;                      // response unwanted after a control reset
  logic op_new;
  logic op_accepted;
  logic op_changes;
  logic op_rsp_valid;
  tblrsp_t op_rsp;
  logic op_finish;

  assign op_new = (core_state == CORE_IDLE) && (op_request != op_taken) && !ctrl_in_reset;
  assign op_accepted = tbl_req_valid && (op_for_session ? ses_ready : q_ready);

  // An accepted operation takes effect in the cycle of its acceptance, except a read and a
  // queue-context write that the queue context refuses because the queue is enabled or busy.
  always_comb begin
    case (tbl_req.op)
      TBL_SESSION_READ,
      TBL_QCTX_READ:  op_changes = 1'b0;
      TBL_QCTX_WRITE: op_changes = !(q_enable[tbl_req.index[5:0]] || q_busy[tbl_req.index[5:0]]);
      default:        op_changes = 1'b1;
    endcase
  end
  assign op_rsp_valid = op_for_session ? ses_rsp_valid : q_rsp_valid;
  assign op_rsp = op_for_session ? ses_rsp : q_rsp;
  assign op_finish = op_rsp_valid && (core_state == CORE_WAIT || op_accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      tbl_req_valid <= 1'b0;
      op_discard <= 1'b0;
    end else begin
      if (ctrl_in_reset && core_state != CORE_IDLE) begin
        op_discard <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (op_new) begin
            tbl_req_valid <= 1'b1;
            core_state <= CORE_ISSUE;
          end
        end

        CORE_ISSUE: begin
          if (op_accepted) begin
            tbl_req_valid <= 1'b0;
            core_state <= CORE_WAIT;
          end
        end

        default: begin
        end
      endcase

      if (op_finish) begin
        core_state <= CORE_IDLE;
        op_discard <= 1'b0;
      end
    end
  end

  // OPERATION RECORD
  // Kept through a core reset, which holds it unchanged.
  always_ff @(posedge clk) begin
    if (ctrl_in_reset) begin
      op_taken <= 1'b0;
      op_applied <= 1'b0;
      op_finished <= 1'b0;
    end else if (!rst) begin
      if (op_new) begin
        op_taken <= op_request;
        op_applied <= 1'b0;
        op_finished <= 1'b0;
      end
      if (op_accepted && op_changes && !op_discard) begin
        op_applied <= 1'b1;
      end
      if (op_finish && !op_discard) begin
        op_finished <= 1'b1;
      end
    end
  end

  // The request is copied so that a control reset cannot change an operation in progress.
  always_ff @(posedge clk) begin
    if (op_new) begin
      tbl_req.op <= op_code;
      tbl_req.index <= op_index;
      tbl_req.wdata <= table_data;
      op_for_session <= (op_code == TBL_SESSION_WRITE) || (op_code == TBL_SESSION_READ);
    end
    if (op_finish) begin
      op_response <= op_rsp;
    end
  end

  // CORE REGISTER READ
  logic read_new;
  logic [31:0] core_register;

  assign read_new = (read_request != read_acknowledge) && !ctrl_in_reset;

  always_comb begin
    case (read_word[4:0])
      5'd2:    core_register = {14'd0, bist_busy, bist_done, 6'd0, bist_fail & {MACROS{bist_done}}};
      5'd3:    core_register = {16'd0, cpl_dropped};
      5'd4:    core_register = retired_count;
      5'd20:   core_register = q_enable[31:0];
      5'd21:   core_register = q_enable[63:32];
      5'd22:   core_register = q_busy[31:0];
      5'd23:   core_register = q_busy[63:32];
      5'd24:   core_register = q_error[31:0];
      5'd25:   core_register = q_error[63:32];
      default: core_register = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_acknowledge <= 1'b0;
    end else if (ctrl_in_reset) begin
      read_acknowledge <= 1'b0;
    end else if (read_new) begin
      read_acknowledge <= !read_acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (read_new) begin
      core_read_data <= core_register;
    end
  end

endmodule
