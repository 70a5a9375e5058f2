`timescale 1ns / 1ps

module vce_tb;

  import vce_ref::*;
  import vce_tb_pkg::*;

  // CLOCKS
  real period_ns = 1.0;
  logic clk = 0;
  logic ctrl_clk = 0;
  logic tck = 0;
  bit tck_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    #3.37;
    forever begin
      #10.0;
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  always @(negedge clk)
    cycle++;

  // DUT PORTS
  logic rst_n = 0;
  logic ctrl_rst_n = 0;
  logic trst_n = 0;
  logic ntf_valid = 0;
  logic ntf_ready;
  logic [5:0] ntf_queue = 0;
  logic [15:0] ntf_avail_idx = 0;
  logic irq_valid;
  logic irq_ready = 0;
  logic [5:0] irq_queue;
  logic [5:0] rd_arid;
  logic [63:0] rd_araddr;
  logic [7:0] rd_arlen;
  logic [2:0] rd_arsize;
  logic [1:0] rd_arburst;
  logic rd_arlock;
  logic [3:0] rd_arcache;
  logic [2:0] rd_arprot;
  logic [3:0] rd_arqos;
  logic rd_arvalid;
  logic rd_arready;
  logic [5:0] rd_rid;
  logic [511:0] rd_rdata;
  logic [1:0] rd_rresp;
  logic rd_rlast;
  logic rd_rvalid;
  logic rd_rready;
  logic [255:0] eng_cipher_data;
  logic eng_cipher_valid;
  logic eng_cipher_ready;
  logic [255:0] eng_digest_data;
  logic eng_digest_valid;
  logic eng_digest_ready;
  logic [63:0] eng_cpl_data;
  logic eng_cpl_valid;
  logic eng_cpl_ready;
  logic [5:0] wr_awid;
  logic [63:0] wr_awaddr;
  logic [7:0] wr_awlen;
  logic [2:0] wr_awsize;
  logic [1:0] wr_awburst;
  logic wr_awlock;
  logic [3:0] wr_awcache;
  logic [2:0] wr_awprot;
  logic [3:0] wr_awqos;
  logic wr_awvalid;
  logic wr_awready;
  logic [511:0] wr_wdata;
  logic [63:0] wr_wstrb;
  logic wr_wlast;
  logic wr_wvalid;
  logic wr_wready;
  logic [5:0] wr_bid;
  logic [1:0] wr_bresp;
  logic wr_bvalid;
  logic wr_bready;
  logic [15:0] csr_awaddr = 0;
  logic csr_awvalid = 0;
  logic csr_awready;
  logic [31:0] csr_wdata = 0;
  logic [3:0] csr_wstrb = 0;
  logic csr_wvalid = 0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 0;
  logic [15:0] csr_araddr = 0;
  logic csr_arvalid = 0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  vce dut (.*);

  // MODELS
  bit model_active = 1;                  // models out of the random start phase
  bit port_checks = 1;
  wire model_rst_n = rst_n && model_active;

  vce_tb_axi_read u_read (.*, .rst_n(model_rst_n));
  vce_tb_axi_write u_write (.*, .rst_n(model_rst_n));

  // HANDSHAKE RULES
  int core_up;                           // clk edges since rst_n rose, 0 in reset
  int core_down;                         // clk edges since rst_n fell
  int ctrl_up;
  int ctrl_down;

  always @(posedge clk) begin
    core_up <= rst_n ? core_up + 1 : 0;
    core_down <= rst_n ? 0 : core_down + 1;
  end

  always @(posedge ctrl_clk) begin
    ctrl_up <= ctrl_rst_n ? ctrl_up + 1 : 0;
    ctrl_down <= ctrl_rst_n ? 0 : ctrl_down + 1;
  end

  // From a random start, the engine ports carry garbage until the core reset has acted; the model
  // reads them once rst_n is high or it has been low for more than four edges.
  wire engine_active = model_active && (rst_n || core_down > 4);
  vce_tb_engine u_engine (.*, .active(engine_active));

  wire core_active = core_up > 3 && port_checks;
  wire ctrl_active = ctrl_up > 3 && port_checks;

  vce_tb_hold #(.WIDTH(97), .NAME("rd AR")) u_hold_ar (
    .clk(clk), .active(core_active), .valid(rd_arvalid), .ready(rd_arready),
    .data({rd_arid, rd_araddr, rd_arlen, rd_arsize, rd_arburst, rd_arlock, rd_arcache, rd_arprot, rd_arqos}));
  vce_tb_hold #(.WIDTH(97), .NAME("wr AW")) u_hold_aw (
    .clk(clk), .active(core_active), .valid(wr_awvalid), .ready(wr_awready),
    .data({wr_awid, wr_awaddr, wr_awlen, wr_awsize, wr_awburst, wr_awlock, wr_awcache, wr_awprot, wr_awqos}));
  vce_tb_hold #(.WIDTH(577), .NAME("wr W")) u_hold_w (
    .clk(clk), .active(core_active), .valid(wr_wvalid), .ready(wr_wready), .data({wr_wdata, wr_wstrb, wr_wlast}));
  vce_tb_hold #(.WIDTH(256), .NAME("cipher command")) u_hold_cipher (
    .clk(clk), .active(core_active), .valid(eng_cipher_valid), .ready(eng_cipher_ready), .data(eng_cipher_data));
  vce_tb_hold #(.WIDTH(256), .NAME("digest command")) u_hold_digest (
    .clk(clk), .active(core_active), .valid(eng_digest_valid), .ready(eng_digest_ready), .data(eng_digest_data));
  vce_tb_hold #(.WIDTH(6), .NAME("irq")) u_hold_irq (
    .clk(clk), .active(core_active), .valid(irq_valid), .ready(irq_ready), .data(irq_queue));
  vce_tb_hold #(.WIDTH(2), .NAME("csr B")) u_hold_csr_b (
    .clk(ctrl_clk), .active(ctrl_active), .valid(csr_bvalid), .ready(csr_bready), .data(csr_bresp));
  vce_tb_hold #(.WIDTH(34), .NAME("csr R")) u_hold_csr_r (
    .clk(ctrl_clk), .active(ctrl_active), .valid(csr_rvalid), .ready(csr_rready), .data({csr_rdata, csr_rresp}));

  // Ports behind a reset stay silent, and the always-ready inputs are ready once it ends.
  always @(posedge clk) begin
    if (!port_checks) begin
    end else if (core_down > 4) begin
      if (ntf_ready || irq_valid || rd_arvalid || rd_rready || eng_cipher_valid || eng_digest_valid ||
          eng_cpl_ready || wr_awvalid || wr_wvalid || wr_bready)
        fail($sformatf("core port active in reset: ntf_ready %0d irq %0d ar %0d rready %0d cipher %0d digest %0d cpl_ready %0d aw %0d w %0d bready %0d",
                       ntf_ready, irq_valid, rd_arvalid, rd_rready, eng_cipher_valid, eng_digest_valid,
                       eng_cpl_ready, wr_awvalid, wr_wvalid, wr_bready));
    end
    // scan_out reads 0 in the RTL only: on a netlist it is the last flop of each chain, so the
    // bench does not judge it.
    if (port_checks && core_up > 3 && !(ntf_ready && rd_rready && eng_cpl_ready && wr_bready))
      fail($sformatf("always-ready output low out of reset: ntf_ready %0d rready %0d cpl_ready %0d bready %0d",
                     ntf_ready, rd_rready, eng_cpl_ready, wr_bready));
  end

  always @(posedge ctrl_clk) begin
    if (port_checks && ctrl_down > 4 && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid))
      fail("control port active in reset");
  end

  // USED-BUFFER EVENTS
  int irq_stall;
  int irq_count;

  always @(posedge clk) begin
    if (core_active && irq_valid && irq_ready) begin
      irq_count++;
      checks++;
      if (!irq_allowed[irq_queue])
        fail($sformatf("used-buffer event for queue %0d without a used-index write", irq_queue));
      irq_allowed[irq_queue] = 0;
      irq_owed[irq_queue] = 0;
    end
    irq_ready <= ready_pattern(irq_ready_mode, irq_stall);
  end

  // NOTIFICATIONS
  typedef struct {
    int queue;
    int index;
  } notice_t;

  notice_t notices[$];

  always @(posedge clk) begin
    if (ntf_valid && ntf_ready)
      ntf_valid <= 0;
    if (!(ntf_valid && !ntf_ready) && notices.size() != 0 && (rst_n || !ntf_valid)) begin
      automatic notice_t n = notices.pop_front();
      ntf_valid <= 1;
      ntf_queue <= 6'(n.queue);
      ntf_avail_idx <= 16'(n.index);
    end
  end

  task automatic notify(int queue);
    notice_t n;
    n.queue = queue;
    n.index = avail_position[queue];
    notices.push_back(n);
  endtask

  // CONTROL PORT
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0004;
  localparam bit [15:0] BIST_RESULT = 16'h0008;
  localparam bit [15:0] CPL_DROPPED = 16'h000C;
  localparam bit [15:0] RETIRED = 16'h0010;
  localparam bit [15:0] TBL_DATA = 16'h0020;
  localparam bit [15:0] TBL_CMD = 16'h0040;
  localparam bit [15:0] Q_ENABLE = 16'h0050;
  localparam bit [15:0] Q_BUSY = 16'h0058;
  localparam bit [15:0] Q_ERROR = 16'h0060;

  int csr_stall;

  function automatic bit csr_ready_now();
    return ready_pattern(csr_ready_mode, csr_stall);
  endfunction

  // One process owns the control port; tasks hand it a request and wait.
  bit csr_request;
  bit csr_is_write;
  bit [15:0] csr_address;
  bit [31:0] csr_write_data;
  bit [3:0] csr_write_strobe;
  bit [31:0] csr_read_data;
  bit [1:0] csr_response;

  bit csr_busy;
  bit csr_address_done;
  bit csr_data_done;
  int csr_wait_cycles;
  int csr_data_delay;

  // A request is taken at a falling clk edge, so that one posted at the edge that ended the last
  // transfer is seen at the next rising ctrl_clk edge and the port does not idle a cycle.
  always @(negedge clk) begin
    if (!csr_busy && csr_request) begin
      csr_busy = 1;
      csr_address_done = 0;
      csr_data_done = !csr_is_write;
      csr_wait_cycles = 0;
      csr_data_delay = (csr_ready_mode != 0) ? int'($urandom % 3) : 0;
      if (csr_is_write) begin
        csr_awaddr <= csr_address;
        csr_awvalid <= 1;
        csr_wdata <= csr_write_data;
        csr_wstrb <= csr_write_strobe;
        csr_wvalid <= csr_data_delay == 0;
        csr_bready <= csr_ready_now();
      end else begin
        csr_araddr <= csr_address;
        csr_arvalid <= 1;
        csr_rready <= csr_ready_now();
      end
    end
  end

  event csr_write_taken;                 // the edge at which a write's AW and W have both been taken

  // Handshakes are sampled here, at the clock edge, and never in a task.
  always @(posedge ctrl_clk) begin
    if (csr_busy) begin
      automatic bit finished = 0;
      automatic bit taken_before = csr_address_done && csr_data_done;
      csr_wait_cycles++;
      if (csr_awvalid && csr_awready)
        csr_address_done = 1;
      if (csr_arvalid && csr_arready)
        csr_address_done = 1;
      if (csr_wvalid && csr_wready)
        csr_data_done = 1;
      if (csr_is_write && !taken_before && csr_address_done && csr_data_done)
        -> csr_write_taken;
      if (!ctrl_rst_n) begin
        csr_response = 2'b11;
        csr_read_data = 0;
        finished = 1;
      end else if (csr_is_write && csr_bvalid && csr_bready) begin
        check(csr_address_done && csr_data_done, "csr B before AW and W were taken");
        csr_response = csr_bresp;
        finished = 1;
      end else if (!csr_is_write && csr_rvalid && csr_rready) begin
        check(csr_address_done, "csr R before AR was taken");
        csr_read_data = csr_rdata;
        csr_response = csr_rresp;
        finished = 1;
      end else if (csr_wait_cycles > 20000) begin
        fail($sformatf("control port %s of %0h gets no response", csr_is_write ? "write" : "read", csr_address));
        csr_response = 2'b11;
        finished = 1;
      end
      if (finished) begin
        csr_awvalid <= 0;
        csr_wvalid <= 0;
        csr_bready <= 0;
        csr_arvalid <= 0;
        csr_rready <= 0;
        csr_busy = 0;
        csr_request = 0;
      end else if (csr_is_write) begin
        csr_awvalid <= !csr_address_done;
        csr_wvalid <= !csr_data_done && csr_wait_cycles >= csr_data_delay;
        csr_bready <= csr_ready_now();
      end else begin
        csr_arvalid <= !csr_address_done;
        csr_rready <= csr_ready_now();
      end
    end
  end

  // Copy of the table data registers, so that unchanged words are not written again
  bit [31:0] table_shadow[8];
  bit [7:0] table_shadow_valid;

  always @(posedge clk)
    if (!ctrl_rst_n || !rst_n)
      table_shadow_valid = 0;

  task automatic csr_write(bit [15:0] address, bit [31:0] data, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hF);
    if (address >= TBL_DATA && address < TBL_DATA + 32)
      table_shadow_valid[(address - TBL_DATA) / 4] = 0;
    csr_address = address;
    csr_write_data = data;
    csr_write_strobe = strobe;
    csr_is_write = 1;
    csr_request = 1;
    wait (!csr_request);
    response = csr_response;
  endtask

  task automatic csr_read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    csr_address = address;
    csr_is_write = 0;
    csr_request = 1;
    wait (!csr_request);
    data = csr_read_data;
    response = csr_response;
  endtask

  task automatic csr_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    bit [1:0] response;
    csr_read(address, data, response);
    check(response == 0 && data == expected,
          $sformatf("%s: read %0h gives %0h response %0d, expected %0h", what, address, data, response, expected));
  endtask

  task automatic csr_write_ok(bit [15:0] address, bit [31:0] data, string what);
    bit [1:0] response;
    csr_write(address, data, response);
    check(response == 0, $sformatf("%s: write %0h to %0h gives response %0d", what, data, address, response));
  endtask

  task automatic table_command(int operation, int index, output bit [1:0] response);
    if (operation == 1 || operation == 3)
      table_shadow_valid = 0;
    csr_write(TBL_CMD, {6'd0, 10'(index), 13'd0, 3'(operation)}, response);
  endtask

  task automatic table_data(bit [255:0] word, int words);
    for (int i = 0; i < words; i++)
      if (!table_shadow_valid[i] || table_shadow[i] != word[32 * i +: 32]) begin
        csr_write_ok(TBL_DATA + 16'(4 * i), word[32 * i +: 32], "table data");
        table_shadow[i] = word[32 * i +: 32];
        table_shadow_valid[i] = 1;
      end
  endtask

  task automatic write_session(int index, bit [127:0] word);
    bit [1:0] response;
    table_data({128'd0, word}, 4);
    table_command(0, index, response);
    check(response == 0, $sformatf("session write %0d: response %0d", index, response));
    sessions[index] = word;
  endtask

  task automatic write_queue(int queue, bit expect_ok = 1);
    bit [1:0] response;
    table_data(queue_contexts[queue], 8);
    table_command(2, queue, response);
    if (expect_ok)
      check(response == 0, $sformatf("queue %0d context write: response %0d", queue, response));
    if (response == 0)
      restart_queue(queue);
  endtask

  task automatic queue_operation(int operation, int queue);
    bit [1:0] response;
    table_command(operation, queue, response);
    check(response == 0, $sformatf("table operation %0d on queue %0d: response %0d", operation, queue, response));
    if (operation == 4)
      queue_enabled[queue] = 1;
    if (operation == 5)
      queue_enabled[queue] = 0;
  endtask

  task automatic read_table(int operation, int index, output bit [255:0] word);
    bit [1:0] response;
    bit [31:0] data;
    table_command(operation, index, response);
    check(response == 0, $sformatf("table read %0d of %0d: response %0d", operation, index, response));
    for (int i = 0; i < 8; i++) begin
      csr_read(TBL_DATA + 16'(4 * i), data, response);
      word[32 * i +: 32] = data;
    end
  endtask

  task automatic read_pair(bit [15:0] address, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    bit [1:0] response;
    csr_read(address, low, response);
    csr_read(address + 4, high, response);
    value = {high, low};
  endtask

  // TAP
  // One process drives the TAP: kind 0 resets it, 1 scans the IR, 2 scans a DR, all from Run-Test/Idle,
  // and kind 3 plays the TMS and TDI lists of tap_walk, sampling TDO at every step.
  bit tap_request;
  int tap_kind;
  int tap_length;
  bit [63:0] tap_in;
  bit [63:0] tap_out;
  bit tap_walk_tms[$];
  bit tap_walk_tdi[$];
  bit tap_walk_tdo[$];

  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    out = tdo;
  endtask

  initial forever begin
    bit out;
    wait (tap_request);
    tap_out = 0;
    if (tap_kind == 0) begin
      for (int i = 0; i < 6; i++)
        tap_step(1, 0, out);
      tap_step(0, 0, out);
    end else if (tap_kind == 3) begin
      tap_walk_tdo.delete();
      foreach (tap_walk_tms[i]) begin
        tap_step(tap_walk_tms[i], tap_walk_tdi[i], out);
        tap_walk_tdo.push_back(out);
      end
    end else begin
      tap_step(1, 0, out);
      if (tap_kind == 1)
        tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (int i = 0; i < tap_length; i++) begin
        tap_step(i == tap_length - 1, tap_in[i], out);
        tap_out[i] = out;
      end
      tap_step(1, 0, out);
      tap_step(0, 0, out);
    end
    tap_request = 0;
  end

  task automatic tap_run(int kind, int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_kind = kind;
    tap_length = length;
    tap_in = data_in;
    tap_request = 1;
    wait (!tap_request);
    data_out = tap_out;
  endtask

  task automatic tap_reset();
    bit [63:0] out;
    tap_run(0, 0, 0, out);
  endtask

  task automatic tap_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit [63:0] out;
    tap_run(1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_run(2, length, data_in, data_out);
  endtask

  // A walk through the TAP states from Run-Test/Idle back to it. Each step is a TMS value, or S for a
  // step in Shift that moves the next bit of data_in and leaves TMS low, or L for the last such step.
  task automatic tap_path(string steps, bit [63:0] data_in, output bit [63:0] data_out);
    bit [63:0] out;
    int shifted = 0;
    tap_walk_tms.delete();
    tap_walk_tdi.delete();
    for (int i = 0; i < steps.len(); i++) begin
      tap_walk_tms.push_back(steps[i] == "1" || steps[i] == "L");
      tap_walk_tdi.push_back((steps[i] == "S" || steps[i] == "L") ? data_in[shifted] : 1'b0);
      if (steps[i] == "S" || steps[i] == "L")
        shifted++;
    end
    tap_run(3, 0, 0, out);
    data_out = 0;
    shifted = 0;
    for (int i = 0; i < steps.len(); i++)
      if (steps[i] == "S" || steps[i] == "L") begin
        data_out[shifted] = tap_walk_tdo[i];
        shifted++;
      end
  endtask


  task automatic setup_sessions();
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_session[kind] = 3 + 101 * kind;
      kind_id_high[kind] = {22'($urandom), 32'($urandom)};
      write_session(kind_session[kind], kind_session_word(kind));
    end
  endtask

  task automatic setup_queues(int count, int size_log2, int used_offset = 0);
    for (int q = 0; q < count; q++) begin
      queue_layout(q, size_log2, (q % 2 == 0) ? used_offset : used_offset + 4);
      write_queue(q);
      queue_operation(4, q);
    end
  endtask

  // WAITING
  function automatic bit all_retired();
    for (int q = 0; q < 64; q++)
      if (elements_written[q] != order[q].size() || used_index[q] != elements_written[q])
        return 0;
    return notices.size() == 0;
  endfunction

  function automatic bit irq_pending();
    for (int q = 0; q < 64; q++)
      if (irq_owed[q])
        return 1;
    return 0;
  endfunction

  task automatic note(string what);
    $display("cycle %0d: %s", cycle, what);
  endtask

  function automatic int elements_total();
    int total = 0;
    for (int q = 0; q < 64; q++)
      total += elements_written[q];
    return total;
  endfunction

  // With a stall limit the wait also ends, and fails, once no used element has been written for that long.
  task automatic wait_retired(int limit, string what, input int stall_limit = 0);
    int waited = 0;
    int quiet = 0;
    int seen = elements_total();
    while (!all_retired() && waited < limit && (stall_limit == 0 || quiet < stall_limit)) begin
      @(posedge clk);
      waited++;
      quiet++;
      if (elements_total() != seen) begin
        seen = elements_total();
        quiet = 0;
      end
    end
    if (stall_limit != 0 && quiet >= stall_limit)
      fail($sformatf("%s: no used element written for %0d cycles", what, stall_limit));
    if (!all_retired()) begin
      for (int q = 0; q < 64; q++)
        if (elements_written[q] != order[q].size() || used_index[q] != elements_written[q]) begin
          automatic int stuck = (elements_written[q] < order[q].size()) ? order[q][elements_written[q]] : -1;
          fail($sformatf("%s: queue %0d has %0d used elements and used index %0d of %0d requests after %0d cycles%s",
                         what, q, elements_written[q], used_index[q], order[q].size(), limit,
                         stuck < 0 ? "" : $sformatf("; next is %s, %s", request_name(stuck), progress(stuck))));
        end
    end
    waited = 0;
    while (irq_pending() && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    for (int q = 0; q < 64; q++)
      if (irq_owed[q])
        fail($sformatf("%s: queue %0d has no used-buffer event after its last used-index write", what, q));
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // RESETS
  // The engine model expects the flush only from the release, because beats and completions still pass
  // while the assertion crosses the block's reset synchronizer.
  task automatic core_reset(int length, bit at_once = 0);
    @(posedge clk);
    rst_n <= 0;
    repeat (length) begin
      @(posedge clk);
      // In test mode the pin resets the core at the first edge that sees it low.
      if (at_once) begin
        #(period_ns / 4.0);
        at_once = 0;
        check(!ntf_ready && !rd_rready && !eng_cpl_ready && !wr_bready,
              $sformatf("test mode: ntf_ready %0d rready %0d cpl_ready %0d bready %0d after the first edge of rst_n low",
                        ntf_ready, rd_rready, eng_cpl_ready, wr_bready));
      end
    end
    u_engine.quiet = 1;
    u_engine.ack_taken[0] = 0;
    u_engine.ack_taken[1] = 0;
    u_engine.expect_flush[0] = 1;
    u_engine.expect_flush[1] = 1;
    reset_scoreboard();
    for (int q = 0; q < 64; q++)
      queue_enabled[q] = 0;
    rst_n <= 1;
    @(posedge clk);
    dropped_expected = 0;
  endtask

  task automatic wait_flushed(int limit = 5000);
    int waited = 0;
    while ((u_engine.quiet || u_engine.expect_flush[0] || u_engine.expect_flush[1]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(!u_engine.quiet, "engines never flushed and acknowledged after a core reset");
  endtask

  task automatic start_block();
    bit [31:0] data;
    bit [1:0] response;
    rst_n <= 0;
    ctrl_rst_n <= 0;
    trst_n <= 0;
    u_engine.quiet = 1;
    u_engine.expect_flush[0] = 1;
    u_engine.expect_flush[1] = 1;
    reset_scoreboard();
    #7.0;
    trst_n <= 1;
    repeat (20) @(posedge clk);
    rst_n <= 1;
    ctrl_rst_n <= 1;
    @(posedge clk);
    dropped_expected = 0;
    wait_flushed();
    csr_expect(ID, 32'h5643_0100, "ID register");
  endtask

  task automatic final_checks();
    bit [31:0] data;
    bit [1:0] response;
    int retired = 0;
    foreach (requests[i])
      if (requests[i].epoch == epoch && requests[i].element_written)
        retired++;
    csr_expect(RETIRED, 32'(retired), "RETIRED count");
    csr_expect(CPL_DROPPED, 32'(dropped_expected > 16'hFFFF ? 16'hFFFF : dropped_expected), "CPL_DROPPED count");
    check(u_engine.beat_count[0] == 0 && u_engine.beat_count[1] == 0, "engine port left inside a command");
    for (int q = 0; q < 64; q++)
      for (int p = 0; p < 2; p++)
        for (int i = command_pointer[q][p]; i < order[q].size(); i++)
          if (expects_command(order[q][i], p[0]) &&
              !(p == 0 ? requests[order[q][i]].cipher_taken : requests[order[q][i]].digest_taken))
            fail($sformatf("%s: %s command never sent", request_name(order[q][i]), p ? "digest" : "cipher"));
    check(u_read.rready_low == 0, "R stalled by rd_rready");
    check(u_write.bready_low == 0, "B stalled by wr_bready");
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("cycles %0d, checks %0d, requests %0d, commands %0d cipher %0d digest, read bursts %0d, writes %0d, events %0d",
               cycle, checks, requests.size(), u_engine.commands[0], u_engine.commands[1], u_read.bursts_issued,
               u_write.writes_done, irq_count);
      $display("BENCH PASS");
    end else begin
      $display("cycles %0d, checks %0d", cycle, checks);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // WORKLOAD
  localparam int WORKLOAD_KINDS[4] = '{KIND_CIPHER_ENCRYPT, KIND_HASH, KIND_AEAD_ENCRYPT,
                                       KIND_CHAIN_CIPHER_FIRST_ENCRYPT};

  int groups_posted[64];
  int queue_requests[64];

  task automatic post_group(int queue, int group_size);
    for (int j = 0; j < group_size; j++) begin
      int k = queue_requests[queue]++;
      void'(post_linux(queue, linux_header(WORKLOAD_KINDS[(k + queue) % 4]), 8 * (k % 8)));
    end
    ring_watch[queue] = longint'(avail_base[queue] + 4 + 64'(2 * ((avail_position[queue] - 1) % queue_size[queue])));
    ring_watch_hit[queue] = 0;
    groups_posted[queue]++;
    notify(queue);
  endtask

  // Posts `groups` groups of 8 on `queues` queues, each group once the ring entries of the previous one are read.
  task automatic run_groups(int queues, int groups, int group_size = 8);
    bit more = 1;
    for (int q = 0; q < queues; q++) begin
      groups_posted[q] = 0;
      post_group(q, group_size);
    end
    while (more) begin
      @(posedge clk);
      more = 0;
      for (int q = 0; q < queues; q++)
        if (groups_posted[q] < groups) begin
          more = 1;
          if (ring_watch_hit[q])
            post_group(q, group_size);
        end
    end
    for (int q = 0; q < queues; q++)
      ring_watch[q] = -1;
  endtask


  // Queue q's table starts 16 * (q % 4) bytes into its 4 KB page. Its available ring starts
  // 4 * (q / 4) + 2 * (q % 2) bytes past the boundary 8 KB above, and its used ring 4 * ((q + q / 4) % 16)
  // bytes past the boundary 16 KB above. Each table offset thus meets 16 offsets of each ring.
  // +placement=T,A,U gives every queue the same offsets instead: the table T bytes into its page,
  // the available ring A bytes past the boundary 8 KB above and the used ring U bytes past the one 16 KB above.
  task automatic setup_workload_queues(int count, int size_log2);
    string placement;
    int table_offset = -1;
    int avail_offset = 0;
    int used_offset = 0;
    if ($value$plusargs("placement=%s", placement)) begin
      if ($sscanf(placement, "%d,%d,%d", table_offset, avail_offset, used_offset) != 3 ||
          table_offset < 0 || table_offset > 4080 || table_offset % 16 != 0 ||
          avail_offset < 0 || avail_offset > 4094 || avail_offset % 2 != 0 ||
          used_offset < 0 || used_offset > 4092 || used_offset % 4 != 0)
        fail($sformatf("placement %s: not a legal table, available ring and used ring offset", placement));
      note($sformatf("placement %0d, %0d, %0d", table_offset, avail_offset, used_offset));
    end
    for (int q = 0; q < count; q++) begin
      longint unsigned page = queue_region(q);
      queue_layout(q, size_log2, 0);
      desc_base[q] = page + 64'(16 * (q % 4));
      avail_base[q] = page + 64'h2000 + 64'(4 * (q / 4) + 2 * (q % 2));
      used_base[q] = page + 64'h4000 + 64'(4 * ((q + q / 4) % 16));
      if (table_offset >= 0) begin
        desc_base[q] = page + 64'(table_offset);
        avail_base[q] = page + 64'h2000 + 64'(avail_offset);
        used_base[q] = page + 64'h4000 + 64'(used_offset);
      end
      queue_contexts[q] = queue_word(desc_base[q], avail_base[q], used_base[q], size_log2);
      write_queue(q);
      queue_operation(4, q);
    end
  endtask

  // The second 2,048 requests follow without a reset, so each queue's ring positions go on from 32
  // and its descriptors from index 168, and the chains wrap past entry 255 inside the second window.
  task automatic test_workload();
    real first_window;
    real second_window;
    start_block();
    setup_sessions();
    setup_workload_queues(64, 8);
    write_latency_from_address = 1;
    note("workload starts");
    command_requests = 0;
    run_groups(64, 4);
    note("workload posted");
    wait_retired(40000, "workload");
    check(command_requests == 2048, $sformatf("workload: %0d requests reached the engines", command_requests));
    first_window = rate(512, 1536);

    note("workload continues");
    run_groups(64, 4);
    wait_retired(40000, "workload continued");
    check(command_requests == 4096, $sformatf("workload continued: %0d requests reached the engines",
                                              command_requests));
    second_window = rate(2048 + 512, 2048 + 1536);
    $display("cycles per request: %0.3f in the first window, %0.3f in the continued one", first_window,
             second_window);
    $display("FIGURE cycles_per_request %0.3f", first_window > second_window ? first_window : second_window);
    check(first_window > 0 && first_window <= 4.0,
          $sformatf("workload: %0.3f cycles per request, over 4.0", first_window));
    check(second_window > 0 && second_window <= 4.0,
          $sformatf("workload continued past descriptor 255: %0.3f cycles per request, over 4.0", second_window));
    expect_quiet("workload");
    final_checks();
  endtask

  // LATENCY
  task automatic test_latency();
    int largest = 0;
    start_block();
    setup_sessions();
    setup_queues(2, 8);
    engine_latency = 12;
    read_latency = 24;
    write_latency = 8;
    for (int kind = 0; kind < KINDS; kind++)
      for (int offset = 8 * (kind % 4); offset < 64; offset += 32) begin
        int id = post_linux(kind % 2, linux_header(kind), offset);
        int latency;
        notify(kind % 2);
        wait_retired(1000, "latency");
        if (!burst_end_cycle.exists(requests[id].header_end_line)) begin
          fail($sformatf("latency: header line of kind %0d never read", kind));
          continue;
        end
        latency = int'(requests[id].head_valid_cycle - burst_end_cycle[requests[id].header_end_line]);
        $display("kind %0d header offset %0d: %0d cycles from the last header beat to the head beat", kind, offset,
                 latency);
        check(latency > 0, "latency: head beat before the header was read");
        if (latency > largest)
          largest = latency;
      end
    $display("FIGURE header_to_command_cycles %0d", largest);

    // Heads spread over more than 24 lines make every walk read its own lines, so at a read latency
    // of 400 cycles the walks and their reads pile up to the limits of the walker. The case follows a
    // core reset, so most walk contexts are first taken here. The tables of queues 8 to 11 start at each
    // 16-byte offset of a line, and their ring entries reach allocation while it waits for a free walk
    // context. Each first batch has a head in line 0.
    note("scattered batches at a read latency of 400 after a core reset");
    core_reset(16);
    wait_flushed();
    read_latency = 400;
    engine_latency = 100;
    for (int q = 0; q < 16; q++) begin
      queue_layout(q, 8, (q % 2 == 0) ? 0 : 4);
      if (q >= 8 && q < 12)
        desc_base[q] += 64'(16 * (q % 4));
      queue_contexts[q] = queue_word(desc_base[q], avail_base[q], used_base[q], 8);
      write_queue(q);
      queue_operation(4, q);
    end
    u_read.outstanding_peak = 0;
    for (int q = 0; q < 16; q++) begin
      for (int j = 0; j < 8; j++) begin
        desc_next[q] = (j == 0) ? 4 * (q % 2) : 32 * j + 8 + 4 * (q % 2);
        void'(post_linux(q, linux_header(WORKLOAD_KINDS[(j + q) % 4]), 8 * j));
      end
      notify(q);
    end
    wait_retired(12000, "scattered batches", 3000);
    $display("scattered batches: %0d read bursts in flight at the peak, %0d reads of one descriptor line",
             u_read.outstanding_peak, u_read.line_flight_peak);
    check(u_read.outstanding_peak <= 64,
          $sformatf("scattered batches: %0d read bursts in flight, over the 64 of the read master",
                    u_read.outstanding_peak));
    final_checks();
  endtask

  // SERVICES
  localparam int SERVICE_KINDS[5][2] = '{'{KIND_CIPHER_ENCRYPT, KIND_CIPHER_DECRYPT}, '{KIND_HASH, KIND_HASH},
                                         '{KIND_MAC, KIND_MAC}, '{KIND_AEAD_ENCRYPT, KIND_AEAD_DECRYPT},
                                         '{KIND_CHAIN_CIPHER_FIRST_ENCRYPT, KIND_CHAIN_HASH_FIRST_DECRYPT}};

  // Writable descriptors just below 0x5A00_4000_0000, above every queue's region
  localparam longint unsigned RESULT_CARRY_BASE[3] = '{64'h5A00_3FFF_FF80, 64'h5A00_3FFF_FFB0, 64'h5A00_3FFF_FFF0};

  // The second status address carries into bit 32.
  localparam longint unsigned LONG_WRITABLE_BASE[2] = '{64'h6C00_0000_0040, 64'h6C00_8000_1040};
  localparam bit [31:0] LONG_WRITABLE_LENGTH[2] = '{32'h0400_0000, 32'h91E3_D257};

  task automatic test_services();
    layout_t l;
    int id;
    int combination = 0;
    start_block();
    setup_sessions();
    setup_queues(48, 8);
    queue_layout(48, 8, 12'hFE0);
    write_queue(48);
    queue_operation(4, 48);
    engine_latency = 150;

    // Every service and op_type at every line offset of the header, on queues 0 to 31
    for (int offset = 0; offset < 64; offset++)
      for (int service = 0; service < 5; service++) begin
        int kind = SERVICE_KINDS[service][(offset / 5) % 2];
        if (service == 4 && offset % 4 >= 2)
          kind = (offset % 4 == 2) ? KIND_CHAIN_HASH_FIRST_ENCRYPT : KIND_CHAIN_CIPHER_FIRST_DECRYPT;
        void'(post_linux((offset * 5 + service) % 32, linux_header(kind), offset));
      end

    // Headers across a 4 KB boundary, in one piece and split, on queues 32 to 35
    for (int kind = 0; kind < KINDS; kind++)
      for (int trial = 0; trial < 2; trial++) begin
        l = plain_layout(1 + (kind + trial) % 3, 1 + $urandom % 3, 0);
        l.header_cross = (kind == 0) ? 1 + 70 * trial : 1 + (kind * 7 + trial * 31) % 71;
        l.split_anywhere = trial == 1;
        void'(post_layout(32 + (2 * kind + trial) % 4, linux_header(kind), l));
      end

    // Headers split over two and three descriptors, on queues 36 to 39
    for (int kind = 0; kind < KINDS; kind++)
      for (int split = 0; split < 2; split++) begin
        l = plain_layout(2 + split, 2, $urandom % 64);
        l.header_first = (kind == 0) ? 1 : (kind == 1) ? 71 : (kind == 2) ? 64 : 1 + $urandom % 71;
        if (split == 1)
          l.header_second = 1 + $urandom % (72 - l.header_first);
        void'(post_layout(36 + (2 * kind + split) % 4, linux_header(kind), l));
      end

    // Headers over six and seven descriptors, some of them empty, on queues 36 to 39
    for (int kind = 0; kind < KINDS; kind++) begin
      header_t h = linux_header(kind);
      bit [7:0] bytes[72];
      int pieces[$];
      int queue = 36 + kind % 4;
      int header_left = 72;
      int rest;
      if (kind % 2 == 0)
        pieces = '{8, 12, 10, 9, 15, 11};
      else
        pieces = '{20, 0, 17, 1, 30};
      header_bytes(h, bytes);
      build_start();
      foreach (pieces[i]) begin
        build_add(allocate(queue, pieces[i], $urandom % 64), pieces[i], 0);
        header_left -= pieces[i];
      end
      rest = header_left + header_iv(h) + header_aad(h) + h.src_len;
      build_add(allocate(queue, rest, $urandom % 64), rest, 0);
      rest = header_dst(h) + header_result(h) + 1;
      build_add(allocate(queue, rest, $urandom % 64), rest, 1);
      void'(add_request(queue, build_finish(queue, bytes), 0, 0));
    end

    // 1 to 8 descriptors with every split between readable and writable ones, on queues 40 to 43
    for (int reads = 1; reads < 8; reads++)
      for (int writes = 1; reads + writes <= 8; writes++) begin
        int kind = combination % KINDS;
        header_t h = kind_header(kind, 16 * ($urandom % 3), (kind_service(kind) == SERVICE_AEAD ||
                                 kind_service(kind) == SERVICE_CHAINED) ? $urandom % 40 : 0,
                                 200 + $urandom % 2000, 200 + $urandom % 2000, 1 + $urandom % 64);
        if (kind_service(kind) == SERVICE_AEAD)
          h.tag_len = $urandom % 17;
        l = plain_layout(reads, writes, $urandom % 64);
        l.read_slack = combination % 2 == 0 ? 0 : $urandom % 100;
        l.write_slack = combination % 3 == 0 ? 0 : $urandom % 100;
        l.allow_empty = combination % 4 == 3;
        l.split_anywhere = combination % 4 == 1;
        void'(post_layout(40 + combination % 4, h, l));
        combination++;
      end

    // Zero-length fields, on queue 44
    for (int kind = 0; kind < KINDS; kind++) begin
      header_t h = kind_header(kind, 0, 0, 0, 0, 1);
      void'(post_layout(44, h, plain_layout(1, 1, 8)));
    end

    // In place, with a slow digest engine, on queues 45 to 47
    for (int trial = 0; trial < 12; trial++) begin
      l = plain_layout(2, 2, 8 * trial % 64);
      l.in_place = 1;
      id = post_layout(45 + trial % 3, linux_header(KIND_CHAIN_CIPHER_FIRST_ENCRYPT + trial % 4), l);
      requests[id].digest_latency = 1600;
    end

    // Used elements across a line and a 4 KB boundary, on queue 48
    for (int i = 0; i < 8; i++)
      void'(post_layout(48, linux_header(KIND_HASH), plain_layout(1, 1, 0)));
    for (int q = 0; q < 49; q++)
      notify(q);
    wait_retired(12000, "services");
    for (int i = 0; i < 8; i++)
      void'(post_layout(48, linux_header(KIND_HASH), plain_layout(1, 1, 0)));
    notify(48);
    wait_retired(2000, "services used ring");

    // Result pieces whose address carries across a 64 MiB boundary, on queue 49
    queue_layout(49, 8, 0);
    write_queue(49);
    queue_operation(4, 49);
    for (int trial = 0; trial < 3; trial++) begin
      header_t h = linux_header(trial == 2 ? KIND_CHAIN_HASH_FIRST_ENCRYPT : KIND_CHAIN_CIPHER_FIRST_ENCRYPT);
      bit [7:0] bytes[72];
      int first = (trial == 1) ? 100 : 0;
      header_bytes(h, bytes);
      build_start();
      build_add(allocate(49, 72, 8), 72, 0);
      build_add(allocate(49, 16, 0), 16, 0);
      build_add(allocate(49, 256, 0), 256, 0);
      if (first != 0)
        build_add(allocate(49, first, 0), first, 1);
      build_add(RESULT_CARRY_BASE[trial], 289 - first, 1);
      void'(add_request(49, build_finish(49, bytes), 0, 0));
    end
    notify(49);
    wait_retired(2000, "result pieces across 64 MiB");

    // Chains that leave the batch's head lines, so each later descriptor line is read alone, on queue 50
    queue_layout(50, 10, 0);
    write_queue(50);
    queue_operation(4, 50);
    for (int i = 0; i < 4; i++) begin
      bit [7:0] bytes[72];
      header_bytes(linux_header(KIND_HASH), bytes);
      build_start();
      build_add(allocate(50, 72, 8 * i), 72, 0);
      build_add(allocate(50, 512, 0), 512, 0);
      build_add(allocate(50, 32, 0), 32, 1);
      build_add(allocate(50, 1, 0), 1, 1);
      build[1].index = 200 + 100 * i;
      build[2].index = 263 + 100 * i;
      build[3].index = 900 + 8 * i;
      void'(add_request(50, build_finish(50, bytes), 0, 0));
    end
    notify(50);
    wait_retired(3000, "chains far from their head lines");

    // A writable descriptor of 2^26 bytes or more holds the result and, at its last byte, the status
    queue_layout(51, 8, 0);
    write_queue(51);
    queue_operation(4, 51);
    foreach (LONG_WRITABLE_LENGTH[i]) begin
      bit [7:0] bytes[72];
      header_bytes(linux_header(KIND_HASH), bytes);
      build_start();
      build_add(allocate(51, 72 + 512, 8), 72 + 512, 0);
      build_add(LONG_WRITABLE_BASE[i], int'(LONG_WRITABLE_LENGTH[i]), 1);
      id = add_request(51, build_finish(51, bytes), 0, 0);
      check(requests[id].expected.status_addr == LONG_WRITABLE_BASE[i] + 64'(LONG_WRITABLE_LENGTH[i]) - 1,
            $sformatf("reference model: status of a writable descriptor of %0h bytes at %0h", LONG_WRITABLE_LENGTH[i],
                      requests[id].expected.status_addr));
    end
    notify(51);
    wait_retired(2000, "writable descriptors of 2^26 bytes and more");
    final_checks();
  endtask

  // ERRORS
  task automatic align_descriptors(int queue);
    desc_next[queue] = ((desc_next[queue] + 3) / 4 * 4) % queue_size[queue];
  endtask


  task automatic expect_error_bit(int queue, bit value, string what);
    bit [63:0] bits;
    int tries = 0;
    // The bit follows the error response by up to 4 cycles, and the response trails the write
    // that the driver sees, so a set bit is polled for a bounded time.
    wait_clk(4);
    read_pair(Q_ERROR, bits);
    while (value && !bits[queue] && tries < 8) begin
      wait_clk(20);
      read_pair(Q_ERROR, bits);
      tries++;
    end
    check(bits[queue] == value, $sformatf("%s: queue %0d error bit %0d, expected %0d", what, queue, bits[queue], value));
  endtask

  // Busy follows the last used-index response by a few cycles, so it is polled for a bounded time.
  task automatic expect_quiet(string what);
    bit [63:0] bits;
    int tries = 0;
    read_pair(Q_BUSY, bits);
    while (bits != 0 && tries < 8) begin
      wait_clk(20);
      read_pair(Q_BUSY, bits);
      tries++;
    end
    check(bits == 0, $sformatf("%s: Q_BUSY %016h with every request retired", what, bits));
  endtask

  task automatic expect_outcome(int id, bit malformed, bit [7:0] status, string what);
    check(requests[id].expected.malformed == malformed && (malformed || final_status(id) == status),
          $sformatf("reference model: %s gives malformed %0d status %0d (%s)", what,
                    requests[id].expected.malformed, final_status(id), requests[id].expected.reason));
  endtask

  task automatic test_errors();
    header_t h;
    layout_t l;
    int id;
    int lengths[$];
    int flags[$];
    int nexts[$];
    bit [53:0] other_high;
    start_block();
    setup_sessions();
    setup_queues(4, 8);
    engine_latency = 40;
    read_latency = 24;
    write_latency = 12;

    // header checks, in priority order
    h = linux_header(KIND_CIPHER_ENCRYPT);
    h.opcode = 32'h0400;
    id = post_linux(0, h, 0);
    expect_outcome(id, 0, STATUS_NOTSUPP, "bad opcode");
    h.opcode = 32'h0002;
    id = post_linux(0, h, 8);
    expect_outcome(id, 0, STATUS_NOTSUPP, "opcode 2");
    for (int op_type = 0; op_type < 4; op_type += 3) begin
      h = linux_header(KIND_CIPHER_DECRYPT);
      h.op_type = op_type;
      id = post_linux(0, h, 16);
      expect_outcome(id, 0, STATUS_NOTSUPP, "bad op_type");
    end
    write_session(900, session_word(0, SERVICE_CIPHER, 0, 0, 1, 2, 3, 4, 5, 54'h12345));
    h = linux_header(KIND_CIPHER_ENCRYPT);
    h.session_id = {54'h12345, 10'd900};
    id = post_linux(0, h, 24);
    expect_outcome(id, 0, STATUS_INVSESS, "invalid session");
    for (int kind = 0; kind < KINDS; kind++) begin
      h = linux_header(kind);
      h.session_id[63:10] = ~h.session_id[63:10];
      id = post_linux(1, h, 8 * kind % 64);
      expect_outcome(id, 0, STATUS_INVSESS, "id_high mismatch");
      h = linux_header(kind);
      h.session_id = {kind_id_high[(kind + 2) % KINDS], 10'(kind_session[(kind + 2) % KINDS])};
      id = post_linux(1, h, 0);
      expect_outcome(id, 0, STATUS_INVSESS, "wrong service or direction");
      h = linux_header(kind);
      h.session_id[9:0] = h.session_id[9:0] ^ 10'h200;
      void'(post_linux(1, h, 0));
    end
    h = linux_header(KIND_CIPHER_ENCRYPT);
    h.session_id = {kind_id_high[KIND_CIPHER_DECRYPT], 10'(kind_session[KIND_CIPHER_DECRYPT])};
    id = post_linux(2, h, 0);
    expect_outcome(id, 0, STATUS_INVSESS, "cipher direction");
    h = linux_header(KIND_AEAD_DECRYPT);
    h.session_id = {kind_id_high[KIND_AEAD_ENCRYPT], 10'(kind_session[KIND_AEAD_ENCRYPT])};
    id = post_linux(2, h, 0);
    expect_outcome(id, 0, STATUS_INVSESS, "AEAD direction");
    h = linux_header(KIND_CHAIN_CIPHER_FIRST_DECRYPT);
    h.session_id = {kind_id_high[KIND_CHAIN_CIPHER_FIRST_ENCRYPT], 10'(kind_session[KIND_CHAIN_CIPHER_FIRST_ENCRYPT])};
    id = post_linux(2, h, 0);
    expect_outcome(id, 0, STATUS_INVSESS, "chained direction");
    h = linux_header(KIND_HASH);
    h.opcode = 32'h0201;
    h.session_id[63:10] = 0;
    id = post_linux(2, h, 0);
    expect_outcome(id, 0, STATUS_NOTSUPP, "bad opcode before bad session");
    for (int q = 0; q < 3; q++)
      notify(q);
    wait_retired(3000, "errors opcode and session");

    // length checks
    h = linux_header(KIND_CIPHER_ENCRYPT);
    h.iv_len = 33;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "iv_len 33");
    h.iv_len = 32;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_OK, "iv_len 32");
    h = linux_header(KIND_HASH);
    h.result_len = 0;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "hash_result_len 0");
    h.result_len = 65;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "hash_result_len 65");
    h.result_len = 64;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_OK, "hash_result_len 64");
    h = linux_header(KIND_AEAD_ENCRYPT);
    h.tag_len = 17;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "tag_len 17");
    h = linux_header(KIND_CHAIN_HASH_FIRST_ENCRYPT);
    h.cipher_start = 100;
    h.cipher_len = h.src_len - 99;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "cipher range");
    h = linux_header(KIND_CHAIN_CIPHER_FIRST_ENCRYPT);
    h.hash_start = 1;
    h.hash_len = h.src_len;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "hash range");
    h = linux_header(KIND_CHAIN_CIPHER_FIRST_ENCRYPT);
    h.hash_start = 32'hFFFF_FFF0;
    h.hash_len = 32'h20;
    id = post_layout(0, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_ERR, "hash range wrapping 32 bits");
    for (int field = 0; field < 9; field++) begin
      h = linux_header(KIND_CHAIN_HASH_FIRST_DECRYPT);
      case (field)
        0: h.src_len = 1 << 24;
        1: h.dst_len = 1 << 24;
        2: h.aad_len = 1 << 24;
        3: h.cipher_len = 1 << 24;
        4: h.hash_len = 1 << 24;
        5: h.cipher_start = 1 << 24;
        6: h.hash_start = 1 << 24;
        7: h.result_len = 1 << 24;
        default: h.iv_len = 1 << 24;
      endcase
      id = post_chain(1, h, '{72, 16, 2, 2}, '{0, 0, FLAG_WRITE, FLAG_WRITE}, '{-1, -1, -1, -1});
      expect_outcome(id, 0, STATUS_ERR, "length of 2^24");
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      l = plain_layout(1 + kind % 3, 1 + kind % 2, 0);
      l.allow_empty = 1;
      l.read_slack = -1;
      id = post_layout(2, linux_header(kind), l);
      expect_outcome(id, 0, STATUS_ERR, "readable stream short");
      l = plain_layout(2, 1 + kind % 3, 0);
      l.allow_empty = 1;
      l.write_slack = -1;
      id = post_layout(2, linux_header(kind), l);
      expect_outcome(id, 0, STATUS_ERR, "writable stream short");
    end
    h = linux_header(KIND_HASH);
    h.session_id[63:10] = ~h.session_id[63:10];
    h.result_len = 0;
    id = post_layout(2, h, plain_layout(2, 2, 0));
    expect_outcome(id, 0, STATUS_INVSESS, "bad session before bad length");
    for (int q = 0; q < 3; q++)
      notify(q);
    wait_retired(3000, "errors lengths");

    // malformed chains
    h = linux_header(KIND_CIPHER_ENCRYPT);
    id = post_chain(0, h, '{72, 16, 256, 50, 50, 50, 50, 50, 1}, '{0, 0, 0, 2, 2, 2, 2, 2, 2},
                    '{-1, -1, -1, -1, -1, -1, -1, -1, -1});
    expect_outcome(id, 1, 0, "nine descriptors");
    id = post_chain(0, linux_header(KIND_HASH), '{72, 512, 32, 1, 1, 1, 1, 1}, '{0, 0, 2, 2, 2, 2, 2, 2},
                    '{-1, -1, -1, -1, -1, -1, -1, -1});
    expect_outcome(id, 0, STATUS_OK, "eight descriptors");
    id = post_chain(0, h, '{72, 16, 256, 256, 1}, '{0, 0, 0, 2, 2}, '{-1, -1, -1, -1, desc_next[0]});
    expect_outcome(id, 1, 0, "loop");
    id = post_chain(0, h, '{72, 16, 256, 256, 1}, '{0, 0, 0, 2, 2}, '{-1, -1, desc_next[0] + 1, -1, -1});
    expect_outcome(id, 1, 0, "index twice");
    id = post_chain(0, h, '{72, 16, 256, 256, 1}, '{0, FLAG_INDIRECT, 0, 2, 2}, '{-1, -1, -1, -1, -1});
    expect_outcome(id, 1, 0, "INDIRECT");
    id = post_chain(0, h, '{72, 16, 256, 1, 256}, '{0, 0, 0, 2, 0}, '{-1, -1, -1, -1, -1});
    expect_outcome(id, 1, 0, "readable after writable");
    id = post_chain(0, h, '{72, 16, 256, 0}, '{0, 0, 0, 2}, '{-1, -1, -1, -1});
    expect_outcome(id, 1, 0, "writable descriptor of length 0");
    id = post_chain(0, h, '{72, 16, 256}, '{0, 0, 0}, '{-1, -1, -1});
    expect_outcome(id, 1, 0, "no writable descriptor");
    id = post_chain(0, h, '{72, 16, 256, 1}, '{0, 0, 0, 2}, '{-1, 300, -1, -1});
    expect_outcome(id, 1, 0, "next beyond the ring");
    id = add_request(0, 256 + 17, 0, 0);
    expect_outcome(id, 1, 0, "head beyond the ring");
    id = post_chain(0, h, '{72, 16, 256, 0, 256, 1, 0}, '{0, 0, 0, 2, 2, 2, 2}, '{-1, -1, -1, -1, -1, -1, -1});
    expect_outcome(id, 0, STATUS_OK, "zero-length descriptors");
    id = post_chain(0, h, '{72, 16, 256, 1}, '{2, 2, 2, 2}, '{-1, -1, -1, -1});
    expect_outcome(id, 0, STATUS_NOTSUPP, "no readable descriptor");
    id = post_chain(0, h, '{0, 0, 256, 1}, '{0, 0, 2, 2}, '{-1, -1, -1, -1});
    expect_outcome(id, 0, STATUS_NOTSUPP, "readable descriptors of length 0");
    notify(0);
    wait_retired(3000, "errors chains");
    expect_error_bit(0, 0, "malformed chains");

    // descriptor line read error
    align_descriptors(1);
    id = post_linux(1, linux_header(KIND_CIPHER_ENCRYPT), 0);
    read_error[(desc_base[1] + 64'(16 * requests[id].head)) >> 6] = 2'b10;
    requests[id].expected = evaluate(1, requests[id].head);
    expect_outcome(id, 1, 0, "descriptor read error");
    align_descriptors(1);
    notify(1);
    wait_retired(3000, "errors descriptor read");
    read_error.delete();
    expect_error_bit(1, 1, "descriptor read error");
    void'(post_linux(1, linux_header(KIND_HASH), 0));
    notify(1);
    wait_clk(250);
    check(elements_written[1] == order[1].size() - 1, "a queue with its error bit set was served");
    queue_operation(6, 1);
    expect_error_bit(1, 0, "error bit cleared");
    wait_retired(3000, "errors after clearing");

    // header read error
    id = post_linux(2, linux_header(KIND_AEAD_ENCRYPT), 40);
    read_error[requests[id].header_end_line] = 2'b11;
    requests[id].expected = evaluate(2, requests[id].head);
    expect_outcome(id, 0, STATUS_ERR, "header read error");
    void'(post_linux(2, linux_header(KIND_AEAD_ENCRYPT), 0));
    notify(2);
    wait_retired(3000, "errors header read");
    read_error.delete();
    expect_error_bit(2, 0, "header read error");

    // ring read error
    wait_clk(100);
    for (int i = 0; i < 3; i++) begin
      id = post_linux(3, linux_header(KIND_HASH), 0);
      requests[id].expected.malformed = 1;
      requests[id].expected.reason = "ring read error";
    end
    read_error_once[(avail_base[3] + 4 + 64'(2 * (requests[id].position % queue_size[3]))) >> 6] = 2'b10;
    notify(3);
    wait_retired(3000, "errors ring read");
    expect_error_bit(3, 1, "ring read error");
    queue_operation(6, 3);
    void'(post_linux(3, linux_header(KIND_HASH), 0));
    notify(3);
    wait_retired(3000, "errors after ring error");

    // write errors
    id = post_linux(0, linux_header(KIND_CIPHER_ENCRYPT), 0);
    write_error[requests[id].expected.status_addr >> 6] = 2'b10;
    notify(0);
    wait_retired(3000, "errors status write");
    write_error.delete();
    expect_error_bit(0, 1, "status write error");
    queue_operation(6, 0);
    write_error[(used_base[0] + 2) >> 6] = 2'b11;
    void'(post_linux(0, linux_header(KIND_MAC), 8));
    void'(post_linux(0, linux_header(KIND_MAC), 16));
    notify(0);
    wait_retired(3000, "errors used ring write");
    write_error.delete();
    expect_error_bit(0, 1, "used ring write error");
    queue_operation(6, 0);
    expect_error_bit(0, 0, "error bit cleared");

    // unknown, stale and repeated completion tags
    id = post_linux(1, linux_header(KIND_CHAIN_HASH_FIRST_ENCRYPT), 0, 8'h00, 8'h00);
    requests[id].digest_latency = 300;
    requests[id].cipher_latency = 40;
    notify(1);
    while (!requests[id].cipher_done)
      @(posedge clk);
    begin
      int slot = requests[id].slot;
      int generation = requests[id].generation;
      u_engine.inject({40'd0, 8'h77, 1'b1, 7'(generation), 8'(slot + 1)}, cycle + 5);
      u_engine.inject({40'd0, 8'h66, 1'b0, 7'(generation + 1), 8'(slot)}, cycle + 7);
      u_engine.inject({40'd0, 8'h55, 1'b1, 7'(generation + 3), 8'(slot)}, cycle + 8);
      u_engine.inject({40'd0, 8'h44, 1'b0, 7'(generation), 8'(slot)}, cycle + 9);
      u_engine.inject({40'd0, 8'h33, 1'b0, 7'(generation), 8'(slot)}, cycle + 10);
    end
    wait_retired(3000, "errors completion tags");
    for (int i = 0; i < 8; i++)
      void'(post_linux(1, linux_header(KIND_CIPHER_ENCRYPT), 0, 8'(i)));
    notify(1);
    wait_retired(3000, "errors after bad tags");
    final_checks();
  endtask

  // CONTROL
  localparam bit [15:0] UNMAPPED[9] = '{16'h0014, 16'h001C, 16'h0044, 16'h0048, 16'h004C, 16'h0068, 16'h0100,
                                        16'h8000, 16'hFFFC};

  localparam int SESSION_SPREAD[4] = '{10'h005, 10'h10A, 10'h20F, 10'h3F0};

  task automatic test_control();
    bit [15:0] unmapped[9] = UNMAPPED;
    bit [31:0] data;
    bit [1:0] response;
    bit [255:0] word;
    bit [127:0] session;
    bit [63:0] bits;
    int id;
    start_block();
    csr_ready_mode = 1;

    // registers
    csr_expect(ID, 32'h5643_0100, "ID");
    csr_read(STATUS, data, response);
    check(response == 0 && data[2:0] == 3'b000, $sformatf("STATUS %0h after start", data));
    csr_expect(CPL_DROPPED, 0, "CPL_DROPPED after reset");
    csr_expect(RETIRED, 0, "RETIRED after reset");
    csr_read(BIST_RESULT, data, response);
    check(response == 0 && data[17] == 0 && data[9:0] == 0, $sformatf("BIST_RESULT %0h after reset", data));
    for (int a = 0; a < 6; a++) begin
      csr_read(Q_ENABLE + 16'(4 * a), data, response);
      check(response == 0 && data == 0, $sformatf("queue bits at %0h read %0h after reset", Q_ENABLE + 4 * a, data));
    end
    foreach (unmapped[i]) begin
      bit [15:0] address = unmapped[i];
      csr_read(address, data, response);
      check(response == 2'b10 && data == 0, $sformatf("unmapped read of %0h gives %0h response %0d", address, data,
                                                      response));
      csr_write(address, 32'hFFFF_FFFF, response);
      check(response == 2'b10, $sformatf("unmapped write to %0h gives response %0d", address, response));
    end
    csr_write(ID, 32'h1234_5678, response);
    check(response == 2'b10, $sformatf("write to ID gives response %0d", response));
    csr_expect(ID, 32'h5643_0100, "ID after a write");

    // data registers and strobes
    for (int i = 0; i < 8; i++)
      csr_write_ok(TBL_DATA + 16'(4 * i), 32'h1111_1111 * (i + 1), "table data");
    for (int i = 0; i < 8; i++)
      csr_expect(TBL_DATA + 16'(4 * i), 32'h1111_1111 * (i + 1), "table data");
    csr_write(TBL_DATA + 8, 32'hAABB_CCDD, response, 4'b0101);
    csr_expect(TBL_DATA + 8, 32'h33BB_33DD, "strobes");
    csr_write(TBL_DATA + 28, 32'hAABB_CCDD, response, 4'b1000);
    csr_expect(TBL_DATA + 28, 32'hAA88_8888, "strobes");

    // session write and read in every bank, whether the bank is chosen by the low or the high index bits
    for (int i = 0; i < 4; i++) begin
      int index = SESSION_SPREAD[i];
      session = {$urandom, $urandom, $urandom, $urandom};
      write_session(index, session);
    end
    for (int i = 0; i < 4; i++) begin
      int index = SESSION_SPREAD[i];
      read_table(1, index, word);
      check(word == {128'd0, sessions[index]}, $sformatf("session %0d reads %h, expected %h", index, word,
                                                          sessions[index]));
    end

    // queue context write, read, enable and disable
    for (int q = 0; q < 64; q += 9) begin
      queue_layout(q, q % 16, 4 * (q % 3));
      write_queue(q);
      read_table(3, q, word);
      check(word == queue_contexts[q], $sformatf("queue %0d context reads %h", q, word));
    end
    // The context SRAM is not reset, so queue 14 gets a known context before the refused write,
    // and the table data then holds another word.
    queue_layout(14, 6, 8);
    write_queue(14);
    for (int q = 0; q < 64; q += 7)
      queue_operation(4, q);
    read_pair(Q_ENABLE, bits);
    for (int q = 0; q < 64; q++)
      check(bits[q] == (q % 7 == 0), $sformatf("enable bit of queue %0d is %0d", q, bits[q]));
    table_data(~queue_contexts[14], 8);
    table_command(2, 14, response);
    check(response == 2'b10, $sformatf("context write of an enabled queue gives response %0d", response));
    read_table(3, 14, word);
    check(word == queue_contexts[14], "context of an enabled queue changed by a refused write");
    for (int q = 0; q < 64; q += 7)
      queue_operation(5, q);
    read_pair(Q_ENABLE, bits);
    check(bits == 0, $sformatf("enable bits %h after disabling", bits));
    table_command(7, 3, response);
    check(response == 2'b10, $sformatf("reserved table operation gives response %0d", response));
    queue_operation(6, 3);

    // traffic, then disable a busy queue, poll busy and rewrite it
    setup_sessions();
    setup_queues(4, 8);
    engine_latency = 300;
    for (int i = 0; i < 12; i++)
      void'(post_linux(2, linux_header(WORKLOAD_KINDS[i % 4]), 8 * i % 64));
    notify(2);
    wait_clk(200);
    read_pair(Q_BUSY, bits);
    check(bits[2] == 1 && bits[1] == 0, $sformatf("busy bits %h with queue 2 in flight", bits));
    queue_operation(5, 2);
    write_queue(2, 0);
    table_command(2, 2, response);
    check(response == 2'b10, $sformatf("context write of a busy queue gives response %0d", response));
    do begin
      wait_clk(50);
      read_pair(Q_BUSY, bits);
    end while (bits[2] && cycle < 200000);
    check(elements_written[2] == 12, $sformatf("busy cleared with %0d of 12 requests written", elements_written[2]));
    check(used_index[2] == 12, "busy cleared before the used index was written");

    // engines and memory answer quickly from here on
    engine_latency = 40;
    read_latency = 24;
    write_latency = 12;

    // a notification while disabled is recorded and served after enable
    queue_layout(2, 5, 8);
    write_queue(2);
    void'(post_linux(2, linux_header(KIND_HASH), 0));
    void'(post_linux(2, linux_header(KIND_AEAD_ENCRYPT), 0));
    notify(2);
    wait_clk(200);
    check(elements_written[2] == 0, "a disabled queue was served");
    queue_operation(4, 2);
    wait_retired(3000, "control rewritten queue");

    // the same queue rewritten again and enabled before its next notification, which counts from 0
    queue_operation(5, 2);
    do begin
      wait_clk(50);
      read_pair(Q_BUSY, bits);
    end while (bits[2] && cycle < 200000);
    queue_layout(2, 5, 0);
    write_queue(2);
    queue_operation(4, 2);
    wait_clk(100);
    void'(post_linux(2, linux_header(KIND_CIPHER_ENCRYPT), 8));
    void'(post_linux(2, linux_header(KIND_MAC), 16));
    notify(2);
    wait_retired(3000, "control queue enabled before its notification");

    // the same on queues that had one batch of their own just before the rewrite
    for (int q = 8; q < 12; q++) begin
      queue_layout(q, 5, 4);
      write_queue(q);
      queue_operation(4, q);
      void'(post_linux(q, linux_header(KIND_HASH), 8));
      void'(post_linux(q, linux_header(KIND_AEAD_DECRYPT), 24));
      notify(q);
      wait_retired(3000, "control queue before its rewrite");
      queue_operation(5, q);
      do begin
        wait_clk(20);
        read_pair(Q_BUSY, bits);
      end while (bits[q] && cycle < 200000);
      queue_layout(q, 5, 0);
      write_queue(q);
      queue_operation(4, q);
      wait_clk(60);
      void'(post_linux(q, linux_header(KIND_CIPHER_DECRYPT), 40));
      notify(q);
      wait_retired(3000, "control queue enabled before its notification");
    end

    // a session rewritten while requests read it: each sees the whole old or the whole new word
    begin
      int index = kind_session[KIND_CIPHER_ENCRYPT];
      bit [127:0] old_word = sessions[index];
      bit [127:0] new_word = kind_session_word(KIND_CIPHER_ENCRYPT);
      int ids[$];
      for (int i = 0; i < 24; i++)
        ids.push_back(post_linux(3, linux_header(KIND_CIPHER_ENCRYPT), 8 * i % 64));
      sessions[index] = new_word;
      foreach (ids[i]) begin
        expect_t other = evaluate(3, requests[ids[i]].head);
        requests[ids[i]].expected.cipher_alternate[47:24] = other.cipher_beats[0][47:24];
        requests[ids[i]].expected.cipher_alternate_mask[47:24] = '1;
      end
      sessions[index] = old_word;
      table_data({128'd0, new_word}, 4);
      notify(3);
      while (!requests[ids[0]].head_seen && cycle < 200000)
        @(posedge clk);
      table_command(0, index, response);
      check(response == 0, $sformatf("session write %0d in flight: response %0d", index, response));
      sessions[index] = new_word;
      wait_retired(3000, "control session rewritten in flight");
    end

    // session rewrite between requests
    id = post_linux(1, linux_header(KIND_CIPHER_ENCRYPT), 0);
    notify(1);
    wait_retired(3000, "control session before rewrite");
    write_session(kind_session[KIND_CIPHER_ENCRYPT], kind_session_word(KIND_CIPHER_ENCRYPT));
    id = post_linux(1, linux_header(KIND_CIPHER_ENCRYPT), 0);
    notify(1);
    wait_retired(3000, "control session after rewrite");
    sessions[kind_session[KIND_HASH]][0] = 0;
    write_session(kind_session[KIND_HASH], sessions[kind_session[KIND_HASH]]);
    id = post_linux(1, linux_header(KIND_HASH), 0);
    expect_outcome(id, 0, STATUS_INVSESS, "session invalidated");
    notify(1);
    wait_retired(3000, "control session invalidated");

    // two notifications of one queue in consecutive cycles, the later one naming more entries
    for (int i = 0; i < 3; i++)
      void'(post_linux(1, linux_header(KIND_MAC), 8 * i));
    begin
      notice_t n;
      n.queue = 1;
      n.index = avail_position[1] - 2;
      notices.push_back(n);
      n.index = avail_position[1];
      notices.push_back(n);
    end
    wait_retired(3000, "control consecutive notifications");

    // one notification of 40 entries, served as a batch of 32 and one of 8
    for (int i = 0; i < 40; i++)
      void'(post_linux(1, linux_header(i % 2 == 0 ? KIND_MAC : KIND_CIPHER_DECRYPT), 8 * (i % 8)));
    notify(1);
    wait_retired(4000, "control batch over 32 entries");

    // counters
    read_pair(Q_ERROR, bits);
    check(bits == 0, $sformatf("error bits %h", bits));
    csr_read(STATUS, data, response);
    check(data[2:0] == 0, $sformatf("STATUS %0h when idle", data));
    final_checks();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    real rate_old;
    real rate_new;
    int stall_at;
    start_block();
    setup_sessions();
    setup_queues(32, 8);

    // A 20-cycle stall of both engines in steady traffic
    command_requests = 0;
    fork
      run_groups(32, 3);
      begin
        while (command_requests < 320)
          @(posedge clk);
        engine_hold[0] = 1;
        engine_hold[1] = 1;
        wait_clk(20);
        engine_hold[0] = 0;
        engine_hold[1] = 0;
        stall_at = command_requests;
      end
    join
    wait_retired(12000, "backpressure stall");
    rate_old = rate(64, 304);
    rate_new = rate(stall_at + 64, stall_at + 304);
    $display("cycles per request %0.2f before and %0.2f after a 20-cycle engine stall", rate_old, rate_new);
    check(rate_new > 0 && rate_new <= rate_old * 1.1 + 0.2,
          $sformatf("rate after the engine stall %0.2f does not recover to %0.2f", rate_new, rate_old));

    // Random and long stalls everywhere
    engine_latency = 300;
    ar_ready_mode = 2;
    aw_ready_mode = 1;
    w_ready_mode = 2;
    engine_ready_mode[0] = 1;
    engine_ready_mode[1] = 2;
    irq_ready_mode = 2;
    csr_ready_mode = 2;
    r_gap_percent = 30;
    b_jitter = 200;
    for (int q = 0; q < 64; q++)
      queue_requests[q] = 0;
    run_groups(12, 2);
    for (int i = 0; i < 48; i++) begin
      layout_t l = plain_layout(1 + $urandom % 4, 1 + $urandom % 3, $urandom % 64);
      void'(post_layout(i % 6, linux_header(i % KINDS), l));
    end
    for (int q = 0; q < 6; q++)
      notify(q);
    wait_retired(12000, "backpressure random");
    final_checks();
  endtask

  // SINGLE ENTRIES
  task automatic test_single();
    int first;
    start_block();
    setup_sessions();
    setup_queues(64, 8);
    command_requests = 0;
    run_groups(64, 4, 1);
    wait_retired(12000, "single entries");
    $display("FIGURE single_entry_cycles_per_request %0.3f", rate(64, 224));
    first = command_requests;

    // engines answer quickly from here on
    engine_latency = 40;
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < 64; q++) begin
        desc_next[q] = (desc_next[q] + 5 + $urandom % 4) % queue_size[q];
        void'(post_linux(q, linux_header(KIND_CIPHER_ENCRYPT), 8 * ($urandom % 8)));
        notify(q);
      end
    wait_retired(12000, "isolated requests");
    $display("FIGURE isolated_cycles_per_request %0.3f", rate(first + 32, first + 160));

    // used-index picks that wrap past the last queue served, from the upper groups of eight, with
    // memory answering quickly
    read_latency = 24;
    write_latency = 12;
    for (int i = 0; i < 4; i++) begin
      void'(post_linux(i < 2 ? 33 : 41, linux_header(KIND_HASH), 0));
      notify(i < 2 ? 33 : 41);
      wait_retired(3000, "used-index picks after a wrap");
    end

    // notification picks that wrap to queues 40 and 43 together, behind sixteen higher queues
    read_latency = 200;
    for (int q = 48; q < 66; q++) begin
      int queue = q < 64 ? q : 40 + 3 * (q - 64);
      void'(post_linux(queue, linux_header(KIND_HASH), 0));
      notify(queue);
    end
    wait_retired(6000, "notification picks after a wrap");
    read_latency = 48;
    expect_quiet("single");
    final_checks();
  endtask

  // RANDOM
  int outstanding_descriptors[64];

  task automatic random_traffic(int queues, int total, bit with_errors);
    int posted = 0;
    int sizes[64];
    for (int q = 0; q < queues; q++)
      sizes[q] = 3 + $urandom % 6;
    for (int q = 0; q < queues; q++) begin
      queue_layout(q, sizes[q], 4 * ($urandom % 2));

      // descriptor tables off a line boundary in three queues of four
      desc_base[q] += 64'(16 * (q % 4));
      queue_contexts[q] = queue_word(desc_base[q], avail_base[q], used_base[q], sizes[q]);
      write_queue(q);
      queue_operation(4, q);
    end
    while (posted < total) begin
      int q = $urandom % queues;
      int batch = 1 + $urandom % 12;
      int limit = queue_size[q] / 8;
      for (int i = 0; i < batch && posted < total; i++) begin
        int kind = $urandom % KINDS;
        int reads = 1 + $urandom % 5;
        int writes = 1 + $urandom % (8 - reads);
        header_t h;
        layout_t l;
        int id;
        if (avail_position[q] - elements_written[q] >= limit)
          break;
        h = (($urandom % 3) == 0) ? linux_header(kind) :
            kind_header(kind, $urandom % 33, $urandom % 64, $urandom % 2000, $urandom % 2000, 1 + $urandom % 64);
        if (kind_service(kind) == SERVICE_AEAD)
          h.tag_len = $urandom % 17;
        if (with_errors && ($urandom % 12) == 0) begin
          case ($urandom % 6)
            0: h.opcode = 32'h0500;
            1: h.session_id[63:10] = ~h.session_id[63:10];
            2: h.iv_len = 40;
            3: h.result_len = 0;
            4: h.session_id[9:0] = 10'(kind_session[(kind + 1) % KINDS]);
            default: h.op_type = 7;
          endcase
        end
        l = plain_layout(reads, writes, $urandom % 64);
        // Headers in pieces pass the second window one at a time, so they are kept to about one in ten.
        if (($urandom % 32) == 0)
          l.header_cross = 1 + $urandom % 71;
        if (($urandom % 32) == 0)
          l.header_first = 1 + $urandom % 71;
        l.split_anywhere = ($urandom % 24) == 0;
        l.read_slack = ($urandom % 3 == 0) ? $urandom % 80 : 0;
        l.write_slack = ($urandom % 3 == 0) ? $urandom % 80 : 0;
        l.allow_empty = ($urandom % 5) == 0;
        l.in_place = ($urandom % 6) == 0;
        id = post_layout(q, h, l, ($urandom % 6 == 0) ? 8'($urandom) : 0, ($urandom % 6 == 0) ? 8'($urandom) : 0);
        if (($urandom % 4) == 0)
          requests[id].cipher_latency = 20 + $urandom % 1500;
        if (($urandom % 4) == 0)
          requests[id].digest_latency = 20 + $urandom % 1500;
        posted++;
      end
      notify(q);
      wait_clk($urandom % 40);
      if (($urandom % 50) == 0) begin
        ar_ready_mode = $urandom % 3;
        engine_ready_mode[0] = $urandom % 3;
        engine_ready_mode[1] = $urandom % 3;
        w_ready_mode = $urandom % 3;
        irq_ready_mode = $urandom % 3;
        r_gap_percent = ($urandom % 2) * 20;
      end
    end
  endtask

  task automatic test_random();
    start_block();
    setup_sessions();
    read_latency_per_id = $urandom % 2;
    read_order_random = read_latency_per_id;
    for (int q = 0; q < 64; q++)
      id_latency[q] = 20 + $urandom % 100;
    read_latency = 30 + $urandom % 60;
    write_latency = 10 + $urandom % 80;
    engine_latency = 50 + $urandom % 900;
    b_jitter = $urandom % 50;
    random_traffic(4 + $urandom % 12, 250, 1);
    wait_retired(12000, "random");
    final_checks();
  endtask

  // REVIEW CASES
  // Waits until a read of the line has been issued since `since`, or until `deadline`.
  task automatic wait_issued(longint unsigned line, longint since, longint deadline, string what);
    while (!(ar_cycle.exists(line) && ar_cycle[line] >= since) && cycle < deadline)
      @(posedge clk);
    check(ar_cycle.exists(line) && ar_cycle[line] >= since,
          $sformatf("%s: line %0h not read by cycle %0d", what, line << 6, deadline));
  endtask

  task automatic test_review();
    int id;
    int first_id;
    layout_t l;
    header_t h;
    int spacing_seen[int];
    int held[$];
    longint started;
    longint unsigned first_line;
    start_block();
    setup_sessions();
    setup_queues(16, 8);
    engine_latency = 200;

    // D-6: two walks wait for one line while the pool has only its reserve left, so the lower one
    // is refused and reads the line itself. Until that read's line arrives it must not be picked
    // again from the copy that the other walk keeps in the engine, which the read responder's bound
    // on reads of one line in flight checks. A slow memory lets such reads pile up.
    note("D-6 refused walk beside another walk of its line");
    engine_latency = 20;
    started = cycle;

    // The reserve holder is the oldest walk that still follows its chain. This one waits for lines
    // that are held, so neither walk of the pair becomes the holder.
    align_descriptors(14);
    id = post_layout(14, linux_header(KIND_HASH), plain_layout(4, 4, 0));
    first_line = (desc_base[14] + 64'(16 * requests[id].head)) >> 6;
    for (int i = 0; i < 3; i++)
      hold_until[first_line + longint'(i)] = cycle + 1000000;
    hold_until[requests[id].header_end_line] = cycle + 1000000;
    notify(14);
    wait_issued(first_line, started, started + 3000, "D-6 holder's line");

    // Nineteen chains of eight, whose headers are held, take 152 of the 160 pool entries.
    for (int q = 0; q < 10; q++) begin
      align_descriptors(q);
      for (int i = 0; i < (q < 9 ? 2 : 1); i++) begin
        id = post_layout(q, linux_header(WORKLOAD_KINDS[(q + i) % 4]), plain_layout(4, 4, 8 * i));
        hold_until[requests[id].header_end_line] = cycle + 1000000;
        held.push_back(id);
      end
      notify(q);
    end
    foreach (held[i])
      wait_issued(requests[held[i]].header_end_line, started, started + 3000, "D-6 held header");

    // The pair: two chains of two descriptors in one line
    read_latency = 150;
    align_descriptors(15);
    for (int i = 0; i < 2; i++)
      void'(post_layout(15, linux_header(KIND_MAC), plain_layout(1, 1, 8 * i)));
    notify(15);
    wait_clk(500);
    hold_until.delete();
    wait_retired(4000, "review D-6", 2000);
    read_latency = 48;
    engine_latency = 200;

    // DR-2: both halves of one slot in consecutive cycles, in both orders
    note("DR-2 halves back to back");
    for (int i = 0; i < 32; i++) begin
      int kind = (i % 2 == 0) ? KIND_CHAIN_CIPHER_FIRST_ENCRYPT + (i / 2) % 4 : KIND_CHAIN_HASH_FIRST_ENCRYPT;
      id = post_linux(i % 4, linux_header(kind), 8 * (i % 8), 8'(i % 3 == 0 ? 5 : 0), 8'(i % 4 == 0 ? 9 : 0));
      requests[id].cipher_latency = 200;
      requests[id].digest_latency = 200;
      u_engine.pair_order[id] = (kind == KIND_CHAIN_HASH_FIRST_ENCRYPT && i % 4 == 1) ? 2 : 1;
    end
    for (int q = 0; q < 4; q++)
      notify(q);
    wait_retired(4000, "review DR-2");
    check(u_engine.pairs_back_to_back >= 26, $sformatf("only %0d chained pairs completed back to back",
                                                       u_engine.pairs_back_to_back));

    // Model finding 4: the retire follows the last completion as closely as it can, with the pick idle
    note("retire right after the last completion");
    for (int i = 0; i < 10; i++) begin
      int kinds[10] = '{KIND_CHAIN_CIPHER_FIRST_ENCRYPT, KIND_CHAIN_HASH_FIRST_ENCRYPT, KIND_CHAIN_HASH_FIRST_DECRYPT,
                        KIND_CHAIN_CIPHER_FIRST_DECRYPT, KIND_CIPHER_ENCRYPT, KIND_HASH, KIND_AEAD_DECRYPT, KIND_MAC,
                        KIND_CHAIN_HASH_FIRST_ENCRYPT, KIND_CHAIN_CIPHER_FIRST_ENCRYPT};
      bit [7:0] cipher_status[10] = '{8'h00, 8'h12, 8'h00, 8'h78, 8'h9A, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00};
      bit [7:0] digest_status[10] = '{8'h21, 8'h34, 8'h56, 8'h00, 8'h00, 8'hBC, 8'h00, 8'h03, 8'h00, 8'h00};
      id = post_linux(4, linux_header(kinds[i]), 8 * i % 64, cipher_status[i], digest_status[i]);
      requests[id].cipher_latency = 80 + 60 * i;
      requests[id].digest_latency = 80 + 60 * i;
      if (requests[id].expected.chained)
        u_engine.pair_order[id] = (kinds[i] == KIND_CHAIN_HASH_FIRST_ENCRYPT ||
                                   kinds[i] == KIND_CHAIN_HASH_FIRST_DECRYPT) && i % 2 == 1 ? 2 : 1;
    end
    notify(4);
    wait_retired(3000, "review retire after the last completion");

    // Model finding 2: a completion repeated in the next cycle while the other half is open
    note("completion repeated in the next cycle");
    for (int i = 0; i < 8; i++) begin
      bit hash_first = i % 2;
      id = post_linux(5 + i % 2, linux_header(hash_first ? KIND_CHAIN_HASH_FIRST_ENCRYPT + 2 * (i / 4) :
                                                           KIND_CHAIN_CIPHER_FIRST_ENCRYPT + 2 * (i / 4)),
                      8 * i, 8'(i / 2 == 1 ? 7 : 0), 8'(i / 2 == 2 ? 6 : 0));
      requests[id].cipher_latency = hash_first ? 400 : 60;
      requests[id].digest_latency = hash_first ? 60 : 400;
      u_engine.repeat_next[id] = hash_first ? 2'b10 : 2'b01;
    end
    notify(5);
    notify(6);
    wait_retired(3000, "review repeated completion");
    check(u_engine.repeats == 8, $sformatf("%0d of 8 completions were repeated", u_engine.repeats));

    // Model finding 3: a launch into a queue whose last slot frees in that cycle
    note("launch into a queue whose last slot frees");
    // The first header of a pair is held until the second one's read has been issued, so that the R
    // beats, not the walker, set the distance between them.
    engine_latency = 20;
    for (int pair = 0; pair < 16; pair++) begin
      int gap = 2 + pair % 8;
      int queue = pair;
      h = linux_header(KIND_CIPHER_ENCRYPT);
      h.opcode = 32'h0500;
      id = post_linux(queue, h, 0);
      first_id = id;
      hold_until[requests[id].header_end_line] = cycle + 1000000;
      id = post_linux(queue, (pair < 8) ? h : linux_header(KIND_CIPHER_ENCRYPT), 0);
      hold_after[requests[id].header_end_line] = requests[first_id].header_end_line;
      hold_gap[requests[id].header_end_line] = gap;
      notify(queue);
    end
    for (int pair = 0; pair < 16; pair++) begin
      int second = order[pair][order[pair].size() - 1];
      int first = order[pair][order[pair].size() - 2];
      int waited = 0;
      while (!ar_cycle.exists(requests[second].header_end_line) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      wait_clk(4);
      hold_until[requests[first].header_end_line] = cycle;
      wait_clk(80);
    end
    wait_retired(3000, "review launch behind a freed slot");
    for (int pair = 0; pair < 16; pair++) begin
      int second = order[pair][order[pair].size() - 1];
      int first = order[pair][order[pair].size() - 2];
      if (beat_cycle.exists(requests[second].header_end_line) && beat_cycle.exists(requests[first].header_end_line))
        spacing_seen[int'(beat_cycle[requests[second].header_end_line] -
                          beat_cycle[requests[first].header_end_line])] = 1;
    end
    for (int gap = 2; gap < 10; gap++)
      if (!spacing_seen.exists(gap)) begin
        string seen = "";
        foreach (spacing_seen[g])
          seen = $sformatf("%s %0d", seen, g);
        fail($sformatf("no pair of headers ended %0d cycles apart; seen:%s", gap, seen));
      end
    hold_until.delete();
    hold_after.delete();
    hold_gap.delete();

    // DR-4: read latency drawn per ID, bursts of different IDs in random order
    note("DR-4 read latency per ID");
    engine_latency = 200;
    read_latency_per_id = 1;
    read_order_random = 1;
    for (int q = 0; q < 64; q++)
      id_latency[q] = 10 + $urandom % 150;
    for (int i = 0; i < 128; i++) begin
      l = plain_layout(1 + $urandom % 4, 1 + $urandom % 3, $urandom % 64);
      l.split_anywhere = i % 16 == 0;
      void'(post_layout(i % 16, linux_header($urandom % KINDS), l));
    end
    for (int q = 0; q < 16; q++)
      notify(q);
    wait_retired(6000, "review DR-4");
    read_latency_per_id = 0;
    read_order_random = 0;

    // DR-6 and model finding 1: eight-descriptor chains across lines at full rate, and every slot's old
    // completions presented again once the slot is reused
    note("DR-6 long chains, old completions on reused slots");
    u_engine.stale_on_reuse = 1;
    engine_latency = 300;
    for (int q = 0; q < 16; q++) begin
      desc_next[q] = (desc_next[q] + 1 + $urandom % 3) % queue_size[q];
      for (int i = 0; i < 24; i++) begin
        l = plain_layout(4, 4, 8 * (i % 8));
        void'(post_layout(q, linux_header((i % 3 == 2) ? KIND_CIPHER_ENCRYPT : WORKLOAD_KINDS[i % 4]), l));
      end
      notify(q);
    end
    first_id = requests.size() - 384;
    wait_retired(24000, "review DR-6", 2000);
    begin
      longint earliest = cycle;
      for (int i = first_id; i < requests.size(); i++)
        if (requests[i].head_seen && requests[i].head_valid_cycle < earliest)
          earliest = requests[i].head_valid_cycle;
      $display("DR-6: 384 requests of 8 descriptors took %0d cycles from the first head beat to the last used element",
               cycle - earliest);
    end
    u_engine.stale_on_reuse = 0;
    check(u_engine.stale_injected >= 64, $sformatf("only %0d old completions met a reused slot",
                                                   u_engine.stale_injected));

    // DR-10 and DR-11 are covered by the control, workload and single runs; DR-7 and DR-8 by the reset run.
    final_checks();

    review_pieces_without_credit();
    review_ring_beats_out_of_order();
  endtask

  // HANGS UNDER LEGAL TRAFFIC
  localparam int CREDIT_QUEUES[4] = '{3, 17, 40, 63};

  // Hash requests of two descriptors on four queues of 128 entries, reads answered 20 to 80 cycles
  // after the address in any order between IDs. The 24 headers of queues 3, 17 and 40 are held until
  // queue 63 has its descriptors, so every header credit is spent when queue 63's first header,
  // which starts 64 bytes short of a 4 KB boundary and is read in pieces, is next to issue.
  task automatic review_pieces_without_credit();
    int errors_before = errors;
    int held[$];
    int id;
    int first;
    longint started;
    longint unsigned line;
    note("hang: a header in pieces while every header credit is spent");
    core_reset(16);
    wait_flushed();
    engine_latency = 20;
    write_latency = 8;
    read_latency = 20;
    read_latency_spread = 61;
    read_order_random = 1;
    foreach (CREDIT_QUEUES[i]) begin
      queue_layout(CREDIT_QUEUES[i], 7, 0);
      write_queue(CREDIT_QUEUES[i]);
      queue_operation(4, CREDIT_QUEUES[i]);
    end

    started = cycle;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 8; j++) begin
        id = post_layout(CREDIT_QUEUES[i], linux_header(KIND_HASH), plain_layout(1, 1, 0));
        hold_until[requests[id].header_end_line] = cycle + 1000000;
        held.push_back(id);
      end
      notify(CREDIT_QUEUES[i]);
    end
    foreach (held[i])
      wait_issued(requests[held[i]].header_end_line, started, started + 2000, "review header credits spent");

    for (int j = 0; j < 8; j++) begin
      layout_t l = plain_layout(1, 1, 0);
      if (j % 4 == 0)
        l.header_cross = 64;
      id = post_layout(63, linux_header(KIND_HASH), l);
      if (j == 0)
        first = id;
    end
    notify(63);
    line = (desc_base[63] + 64'(16 * requests[first].head)) >> 6;
    while (!(beat_cycle.exists(line) && beat_cycle[line] >= started) && cycle < started + 3000)
      @(posedge clk);
    wait_clk(40);
    hold_until.delete();
    wait_retired(2000, "review header in pieces without a header credit", 600);
    read_latency = 48;
    read_latency_spread = 0;
    read_order_random = 0;
    write_latency = 48;
    if (errors == errors_before)
      final_checks();
  endtask

  // Batch A of 32 entries (queue 56) has its ring entries in two lines. Batch B of 20 entries
  // (queue 58, a ring of 64) starts 11 entries before the end of its ring, and its 9 entries at the
  // ring's start span two lines. B's ring beat is taken 38 cycles after its address and A's beats
  // 57 and 58 cycles after their own, so B's beat returns first although A's read was issued first.
  // A batch of 28 entries (queue 50), whose descriptor lines are held until A's beats have returned,
  // keeps 28 of the 48 walks busy meanwhile.
  localparam int RING_QUEUES[3] = '{50, 56, 58};

  task automatic review_ring_beats_out_of_order();
    int errors_before = errors;
    longint started;
    longint unsigned held[$];
    longint unsigned a_line;
    longint unsigned b_line;
    note("hang: a batch's first ring beat behind a later batch that returned first");
    core_reset(16);
    wait_flushed();
    engine_latency = 40;
    write_latency = 12;
    read_latency = 48;
    queue_layout(50, 8, 0);
    queue_layout(56, 7, 0);
    queue_layout(58, 6, 0);
    avail_base[58] = queue_region(58) + 64'h8_0000 + 64'd48;
    queue_contexts[58] = queue_word(desc_base[58], avail_base[58], used_base[58], 6);
    foreach (RING_QUEUES[i]) begin
      write_queue(RING_QUEUES[i]);
      queue_operation(4, RING_QUEUES[i]);
    end

    // Queue 58 serves its first 53 entries alone, so that B starts at position 53.
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < (round == 0 ? 32 : 21); j++)
        void'(post_layout(58, linux_header(KIND_HASH), plain_layout(1, 1, 8 * (j % 8))));
      notify(58);
      wait_retired(3000, "review ring beats, first entries of queue 58", 1000);
    end

    started = cycle;
    for (int j = 0; j < 28; j++) begin
      int id = post_layout(50, linux_header(KIND_MAC), plain_layout(1, 1, 8 * (j % 8)));
      for (int d = 0; d < 2; d++)
        held.push_back((desc_base[50] + 64'(16 * ((requests[id].head + d) % queue_size[50]))) >> 6);
    end
    foreach (held[i])
      hold_until[held[i]] = cycle + 1000000;
    notify(50);
    wait_issued(held[0], started, started + 2000, "review ring beats, held batch");

    for (int j = 0; j < 32; j++)
      void'(post_layout(56, linux_header(WORKLOAD_KINDS[j % 4]), plain_layout(1, 1, 8 * (j % 8))));
    for (int j = 0; j < 20; j++)
      void'(post_layout(58, linux_header(KIND_HASH), plain_layout(1, 1, 8 * (j % 8))));
    a_line = (avail_base[56] + 4) >> 6;
    b_line = (avail_base[58] + 4 + 2 * 53) >> 6;
    line_latency[a_line] = 56;
    line_latency[b_line] = 37;
    read_order_due = 1;
    started = cycle;
    notify(56);
    notify(58);

    // The held lines go once A's beats are in, or after 500 cycles in case A's ring read waits for them.
    while (!(beat_cycle.exists(a_line + 1) && beat_cycle[a_line + 1] >= started) && cycle < started + 500)
      @(posedge clk);
    if (ar_cycle.exists(a_line) && beat_cycle.exists(b_line) && beat_cycle.exists(a_line + 1))
      $display("ring reads: A issued at cycle %0d, B at A + %0d, B's beat at A + %0d, A's beats at A + %0d and A + %0d",
               ar_cycle[a_line], ar_cycle[b_line] - ar_cycle[a_line], beat_cycle[b_line] - ar_cycle[a_line],
               beat_cycle[a_line] - ar_cycle[a_line], beat_cycle[a_line + 1] - ar_cycle[a_line]);
    wait_clk(10);
    hold_until.delete();
    wait_retired(3000, "review ring beats out of order", 600);
    read_order_due = 0;
    line_latency.delete();
    read_latency = 48;
    write_latency = 48;
    if (errors == errors_before)
      final_checks();
  endtask

  // TAP AND MEMORY BIST
  task automatic bist_status(output bit [11:0] status);
    bit [3:0] captured;
    bit [63:0] out;
    tap_ir(4'b1001, captured);
    tap_dr(12, 0, out);
    status = out[11:0];
  endtask

  task automatic test_tap_mbist();
    bit [3:0] captured;
    bit [63:0] out;
    bit [11:0] status;
    bit [31:0] data;
    bit [1:0] response;
    int waited;
    longint released;
    start_block();

    // The TAP has no path into the request pipeline, so its checks run beside the setup and the
    // traffic, which they must not disturb.
    fork
      begin
        setup_sessions();
        setup_queues(4, 8);
        engine_latency = 100;
        for (int i = 0; i < 16; i++)
          void'(post_linux(i % 4, linux_header(i % KINDS), 8 * (i % 8)));
        for (int q = 0; q < 4; q++)
          notify(q);
        wait_retired(5000, "tap traffic before BIST");
      end
      begin
        // reset, IDCODE, IR capture, BYPASS
        tap_reset();
        check(tdo == 0, "TDO not 0 in Run-Test/Idle");
        tap_dr(32, 64'hFFFF_FFFF, out);
        check(out[31:0] == 32'h15CE_0001, $sformatf("IDCODE after reset %08h", out[31:0]));
        tap_ir(4'b1111, captured);
        check(captured == 4'b0101, $sformatf("IR captures %04b", captured));
        tap_dr(6, 64'b100101, out);
        check(out[5:0] == 6'b001010, $sformatf("BYPASS returns %06b for 100101", out[5:0]));
        tap_ir(4'b0011, captured);
        tap_dr(4, 64'hF, out);
        check(out[3:0] == 4'hE, $sformatf("unused instruction is not BYPASS: %01h", out[3:0]));
        tap_ir(4'b0001, captured);
        tap_dr(32, 0, out);
        check(out[31:0] == 32'h15CE_0001, $sformatf("IDCODE instruction %08h", out[31:0]));
        bist_status(status);
        check(status == 0, $sformatf("MBIST_STATUS %03h before a run", status));
      end
    join

    // a full run on good memories
    tap_ir(4'b1000, captured);
    tap_dr(2, 2'b10, out);
    tap_dr(2, 2'b11, out);
    bist_status(status);
    check(status[11] == 1 && status[10] == 0, $sformatf("MBIST_STATUS %03h just after start", status));
    csr_read(BIST_RESULT, data, response);
    check(data[17] == 1, $sformatf("BIST_RESULT %0h during the run", data));

    // Scans broken by Pause-DR and Pause-IR, and captures that skip Shift, are made during the run,
    // which lasts about 2,600 cycles. None of them updates MBIST_CTRL.
    tap_ir(4'b0001, captured);
    tap_path({"100", {15{"S"}}, "L", "00010", {15{"S"}}, "L", "10"}, 0, out);
    check(out[31:0] == 32'h15CE_0001, $sformatf("IDCODE read with a pause after bit 15: %08h", out[31:0]));
    tap_path({"1100", "SL", "0010", "SL", "0110"}, 64'hF, out);
    check(out[3:0] == 4'b0101, $sformatf("IR scan with two pauses captures %04b", out[3:0]));
    tap_dr(3, 64'b101, out);
    check(out[2:0] == 3'b010, $sformatf("BYPASS after a paused IR scan returns %03b for 101", out[2:0]));
    tap_path("110110", 0, out);
    tap_dr(3, 64'b011, out);
    check(out[2:0] == 3'b110, $sformatf("IR captured and updated without a shift: BYPASS returns %03b for 011",
                                        out[2:0]));
    tap_ir(4'b0001, captured);
    tap_path("1010110", 0, out);
    tap_dr(32, 0, out);
    check(out[31:0] == 32'h15CE_0001, $sformatf("IDCODE after a DR capture without shift %08h", out[31:0]));

    // Done is polled on the control port, which answers within a few cycles, and then read once
    // through the TAP.
    waited = 0;
    do begin
      csr_read(BIST_RESULT, data, response);
      if (data[16] == 0)
        wait_clk(50);
      waited++;
    end while (data[16] == 0 && waited < 100);
    bist_status(status);
    check(status == 12'h400, $sformatf("MBIST_STATUS %03h after the run", status));
    csr_read(BIST_RESULT, data, response);
    check(response == 0 && data == 32'h0001_0000, $sformatf("BIST_RESULT %0h after the run", data));

    // A core reset with MBIST_CTRL left at 0b11 clears the results and starts no run.
    core_reset(16);
    released = cycle;
    csr_read(BIST_RESULT, data, response);
    check(response == 0 && data == 0, $sformatf("BIST_RESULT %0h just after a core reset with start and select set",
                                                data));
    bist_status(status);
    check(status == 0, $sformatf("MBIST_STATUS %03h after a core reset with start and select set", status));
    csr_read(BIST_RESULT, data, response);
    check(response == 0 && data == 0, $sformatf("BIST_RESULT %0h %0d cycles after a core reset with start and select set",
                                                data, cycle - released));
    wait_flushed();

    // a second run stopped by trst_n with tck still
    tap_ir(4'b1000, captured);
    tap_dr(2, 2'b10, out);
    tap_dr(2, 2'b11, out);
    wait_clk(300);
    tck_run = 0;
    wait_clk(30);
    trst_n <= 0;
    #5.0;
    trst_n <= 1;
    wait_clk(20);
    csr_read(BIST_RESULT, data, response);
    check(data[17] == 0, $sformatf("BIST still busy after trst_n: BIST_RESULT %0h", data));
    tck_run = 1;

    // One update from 0b01 to 0b10 raises select as start falls, which is no start.
    tap_reset();
    tap_ir(4'b1000, captured);
    tap_dr(2, 2'b01, out);
    tap_dr(2, 2'b10, out);
    wait_clk(10);
    csr_read(BIST_RESULT, data, response);
    check(data[17:16] == 0, $sformatf("BIST_RESULT %0h after MBIST_CTRL went from 0b01 to 0b10", data));
    tap_dr(2, 2'b00, out);

    // tables rewritten, then traffic, beside the IDCODE read after trst_n
    fork
      begin
        tap_reset();
        tap_dr(32, 0, out);
        check(out[31:0] == 32'h15CE_0001, $sformatf("IDCODE after trst_n %08h", out[31:0]));
      end
      begin
        setup_sessions();
        for (int q = 0; q < 4; q++) begin
          queue_operation(5, q);
          write_queue(q);
          queue_operation(4, q);
        end
        for (int i = 0; i < 24; i++)
          void'(post_linux(i % 4, linux_header(i % KINDS), 8 * (i % 8)));
        for (int q = 0; q < 4; q++)
          notify(q);
        wait_retired(5000, "tap traffic after BIST");
      end
    join
    final_checks();
  endtask

  // RESETS

  task automatic traffic(int queues, int count);
    for (int i = 0; i < count; i++)
      void'(post_linux(i % queues, linux_header(WORKLOAD_KINDS[i % 4]), 8 * (i % 8)));
    for (int q = 0; q < queues; q++)
      notify(q);
  endtask

  task automatic enable_queues(int queues);
    for (int q = 0; q < queues; q++)
      queue_operation(4, q);
  endtask

  task automatic rewind_queues(int queues);
    for (int q = 0; q < queues; q++)
      for (int a = 0; a < 4; a++)
        write_byte(used_base[q] + 64'(a), 0);
  endtask

  task automatic read_session(int index, output bit [127:0] word);
    bit [1:0] response;
    bit [31:0] data;
    table_command(1, index, response);
    check(response == 0, $sformatf("session read of %0d: response %0d", index, response));
    for (int i = 0; i < 4; i++) begin
      csr_read(TBL_DATA + 16'(4 * i), data, response);
      word[32 * i +: 32] = data;
    end
  endtask

  // Each pass first checks that a plain session write after the previous reset takes effect. The
  // passes reach two cycles beyond the transfer, as it is measured here.
  task automatic table_transfer_resets(bit core);
    bit [127:0] old_word;
    bit [127:0] new_word;
    bit [127:0] word;
    bit [1:0] response;
    int index = 517;
    longint started = cycle;
    int span;
    table_command(0, index, response);
    span = int'(cycle - started) + 2;
    note($sformatf("a session write takes %0d cycles from the request to the response", cycle - started));
    for (int k = 0; k <= span; k += core ? 1 : 2) begin
      old_word = {$urandom, $urandom, $urandom, $urandom};
      write_session(index, old_word);
      read_session(index, word);
      check(word == old_word, $sformatf("%s reset %0d cycles into a session write: the next write leaves %h",
                                        core ? "core" : "control", k - (core ? 1 : 2), word));
      new_word = {$urandom, $urandom, $urandom, $urandom};
      table_data({128'd0, new_word}, 4);
      fork
        begin
          table_command(0, index, response);
        end
        begin
          wait_clk(k);
          if (core)
            core_reset(16);
          else begin
            @(posedge ctrl_clk);
            ctrl_rst_n <= 0;
            repeat (8) @(posedge ctrl_clk);
            ctrl_rst_n <= 1;
          end
        end
      join
      if (core)
        wait_flushed();
      wait_clk(4);
      read_session(index, word);
      check(word == old_word || word == new_word,
            $sformatf("%s reset %0d cycles into a session write leaves %h", core ? "core" : "control", k, word));
      if (!core && word == old_word)
        check(response != 0, "control reset: a session write answered OKAY did not happen");
      if (core && response == 0)
        check(word == new_word, $sformatf("core reset %0d cycles in: OKAY but the old word stays", k));
    end
    write_session(index, old_word);
    read_session(index, word);
    check(word == old_word, $sformatf("%s reset %0d cycles into a session write: the next write leaves %h",
                                      core ? "core" : "control", span, word));
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] response;
    bit [63:0] out;
    bit [3:0] captured;
    int id;
    int long_id;
    int stale;

    // random start state
    model_active = 0;
    port_checks = 0;
    rst_n <= 1;
    ctrl_rst_n <= 1;
    trst_n <= 1;
    for (int i = 0; i < 60; i++) begin
      @(negedge clk);
      ntf_valid <= $urandom;
      ntf_queue <= $urandom;
      ntf_avail_idx <= $urandom;
      csr_awvalid <= $urandom;
      csr_awaddr <= $urandom;
      csr_wvalid <= $urandom;
      csr_wdata <= $urandom;
      csr_arvalid <= $urandom;
      csr_araddr <= $urandom;
      csr_bready <= $urandom;
      csr_rready <= $urandom;
      tms <= $urandom;
      tdi <= $urandom;
      force rd_rvalid = $urandom;
      force rd_rdata = {16{$urandom}};
      force eng_cpl_valid = $urandom;
      force eng_cpl_data = {$urandom, $urandom};
      force wr_bvalid = $urandom;
      force wr_bid = $urandom;
    end
    release rd_rvalid;
    release rd_rdata;
    release eng_cpl_valid;
    release eng_cpl_data;
    release wr_bvalid;
    release wr_bid;
    ntf_valid <= 0;
    csr_awvalid <= 0;
    csr_wvalid <= 0;
    csr_arvalid <= 0;
    csr_bready <= 0;
    csr_rready <= 0;
    tms <= 1;

    // every reset together at its minimum length
    @(posedge clk);
    rst_n <= 0;
    ctrl_rst_n <= 0;
    trst_n <= 0;
    model_active = 1;
    u_engine.quiet = 1;
    u_engine.expect_flush[0] = 1;
    u_engine.expect_flush[1] = 1;
    reset_scoreboard();
    #5.0;
    trst_n <= 1;
    repeat (16) @(posedge clk);
    rst_n <= 1;
    ctrl_rst_n <= 1;
    port_checks = 1;
    @(posedge clk);
    dropped_expected = 0;
    wait_flushed();
    csr_expect(ID, 32'h5643_0100, "ID after the first reset");
    setup_sessions();
    setup_queues(8, 8);
    engine_latency = 400;

    // core reset alone in mid-traffic, beat 1 of 3 taken, a completion 1,500 cycles after the reset
    note("core reset in mid-traffic");
    traffic(8, 40);
    while (u_engine.commands[0] < 20)
      @(posedge clk);
    long_id = requests.size() - 1;
    u_engine.hold_after_head[0] = 1;
    while (!engine_hold[0])
      @(posedge clk);
    wait_clk(3);
    u_engine.stretch_latest(1500 + 20);
    fork
      core_reset(16);
      begin
        wait_clk(5);
        csr_read(RETIRED, data, response);
        check(response == 0 && data == 0, $sformatf("RETIRED read during a core reset gives %0h, %0d", data,
                                                      response));
      end
    join
    stale = 0;
    for (int i = 0; i < requests.size() && stale < 4; i++)
      if (requests[i].epoch == epoch - 1 && requests[i].slot_known && !engines_done(i)) begin
        u_engine.inject({40'd0, 8'h5A, 1'b0, 7'(requests[i].generation), 8'(requests[i].slot)}, cycle);
        stale++;
      end
    engine_hold[0] = 0;
    u_engine.hold_after_head[0] = 0;
    rewind_queues(8);
    void'(post_linux(0, linux_header(KIND_HASH), 0));
    notify(0);
    wait_clk(1000);
    csr_read(STATUS, data, response);
    check(data[1] == 1, $sformatf("STATUS %0h: not quiet with a pre-reset completion outstanding", data));
    wait_flushed(4000);
    csr_expect(CPL_DROPPED, 32'(dropped_expected), "completions dropped after a core reset");
    check(dropped_expected > 0, "no pre-reset completion arrived after the core reset");
    // Traffic that only shows the block at work after a reset gets quick engines. Traffic that a
    // reset meets keeps 400 cycles, so that commands are in the engines when it comes.
    enable_queues(8);
    engine_latency = 40;
    traffic(8, 24);
    wait_retired(4000, "resets after core reset");
    final_checks();

    // control reset alone in mid-traffic after a refused read, then a read in its first cycle
    note("control reset in mid-traffic");
    engine_latency = 400;
    traffic(8, 32);
    wait_clk(200);
    csr_read(16'h0014, data, response);
    check(response == 2'b10 && csr_rresp == 2'b10, $sformatf("unmapped read before a control reset gives %0d",
                                                              response));
    @(posedge ctrl_clk);
    ctrl_rst_n <= 0;
    repeat (8) @(posedge ctrl_clk);

    // The reset clears every flop of the port, so the response code of the refused read goes too
    check(csr_rresp == 2'b00 && !csr_rvalid, $sformatf("csr_rresp %0d at the end of a control reset", csr_rresp));
    ctrl_rst_n <= 1;
    @(posedge ctrl_clk);
    check(csr_rresp == 2'b00, $sformatf("csr_rresp %0d after a control reset", csr_rresp));
    csr_expect(ID, 32'h5643_0100, "ID read in the first cycle after a control reset");
    wait_retired(4000, "resets control reset");

    // TAP reset alone in mid-traffic, then a scan
    note("TAP reset in mid-traffic");
    traffic(8, 32);
    wait_clk(200);
    trst_n <= 0;
    #5.0;
    trst_n <= 1;
    tap_reset();
    tap_dr(32, 0, out);
    check(out[31:0] == 32'h15CE_0001, $sformatf("IDCODE right after trst_n %08h", out[31:0]));
    wait_retired(4000, "resets TAP reset");
    final_checks();

    // all three together in mid-traffic
    note("all resets in mid-traffic");
    traffic(8, 32);
    wait_clk(300);
    fork
      core_reset(16);
      begin
        @(posedge ctrl_clk);
        ctrl_rst_n <= 0;
        repeat (8) @(posedge ctrl_clk);
        ctrl_rst_n <= 1;
      end
      begin
        trst_n <= 0;
        #5.0;
        trst_n <= 1;
      end
    join
    rewind_queues(8);
    wait_flushed(4000);
    enable_queues(8);
    engine_latency = 40;
    traffic(8, 16);
    wait_retired(4000, "resets all together");

    // each reset in each cycle of a table transfer
    note("resets during table transfers");
    table_transfer_resets(1);
    table_transfer_resets(0);
    enable_queues(8);
    rewind_queues(8);
    traffic(8, 16);
    wait_retired(4000, "resets after table transfers");
    final_checks();

    // core reset in test mode, then traffic in test mode
    note("core reset in test mode");
    test_mode <= 1;
    engine_latency = 400;
    traffic(8, 16);
    wait_clk(300);
    core_reset(4, 1);
    rewind_queues(8);
    wait_flushed(4000);
    enable_queues(8);
    engine_latency = 40;
    traffic(8, 16);
    wait_retired(4000, "resets in test mode");
    final_checks();
    control_reset_in_test_mode();
    test_mode <= 0;

    port_outputs_at_reset();
    core_reset_after_table_write();
  endtask

  // A session write that the port has accepted, then rst_n asserted 2 to 7 clk cycles later. The
  // response must match the effect: OKAY with the new word, or SLVERR with the old one.
  task automatic core_reset_after_table_write();
    int index = 518;
    note("core reset 2 to 7 cycles after a session write is accepted");
    for (int delay = 2; delay <= 7; delay++) begin
      bit [127:0] old_word = {$urandom, $urandom, $urandom, $urandom};
      bit [127:0] new_word = {$urandom, $urandom, $urandom, $urandom};
      bit [127:0] word;
      bit [1:0] response;
      string held;
      write_session(index, old_word);
      table_data({128'd0, new_word}, 4);
      fork
        table_command(0, index, response);
        begin
          @(csr_write_taken);
          wait_clk(delay - 1);
          core_reset(16);
        end
      join
      wait_flushed();
      read_session(index, word);
      held = "neither";
      if (word == new_word)
        held = "the new";
      else if (word == old_word)
        held = "the old";
      check(response == 0 ? word == new_word : word == old_word,
            $sformatf("core reset %0d cycles after a session write was accepted: response %0d, the entry holds %s word",
                      delay, response, held));
    end
  endtask

  // Asserts ctrl_rst_n just after the ctrl_clk edge at which it is called, for 8 cycles. Every csr_*
  // output must read 0 after each edge in reset, and the responses also for 4 edges after the release.
  task automatic control_reset_from_edge(string what);
    ctrl_rst_n <= 0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge ctrl_clk);
      if (edge_number == 8)
        ctrl_rst_n <= 1;
      #(period_ns / 4.0);
      if (edge_number <= 8)
        check({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp} == '0,
              $sformatf("control reset %s: after edge %0d in reset awready %0d wready %0d bvalid %0d bresp %0d arready %0d rvalid %0d rdata %0h rresp %0d",
                        what, edge_number, csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid,
                        csr_rdata, csr_rresp));
      else
        check({csr_bvalid, csr_bresp, csr_rvalid, csr_rdata, csr_rresp} == '0,
              $sformatf("control reset %s: %0d edges after the release bvalid %0d bresp %0d rvalid %0d rdata %0h rresp %0d",
                        what, edge_number - 8, csr_bvalid, csr_bresp, csr_rvalid, csr_rdata, csr_rresp));
    end
  endtask

  // In test mode ctrl_rst follows the pin and nothing clears the port at the first edge ahead of it,
  // so only the port's own reset can clear the SLVERR codes left on csr_rresp and csr_bresp.
  task automatic control_reset_in_test_mode();
    bit [31:0] data;
    bit [1:0] response;
    note("control reset in test mode with SLVERR responses held");

    // refused read and write
    csr_read(UNMAPPED[0], data, response);
    check(response == 2'b10, $sformatf("test mode: unmapped read of %0h gives response %0d", UNMAPPED[0], response));
    csr_write(UNMAPPED[1], 32'hFFFF_FFFF, response);
    check(response == 2'b10, $sformatf("test mode: unmapped write to %0h gives response %0d", UNMAPPED[1],
                                       response));
    #(period_ns / 4.0);
    check(csr_rresp == 2'b10 && csr_bresp == 2'b10,
          $sformatf("test mode: rresp %0d and bresp %0d after the refused transfers, so the reset has no SLVERR to clear",
                    csr_rresp, csr_bresp));

    // reset and the port afterwards
    @(posedge ctrl_clk);
    control_reset_from_edge("in test mode with SLVERR responses held");
    csr_expect(ID, 32'h5643_0100, "ID after a control reset in test mode");
    csr_write_ok(TBL_DATA, 32'h5A5A_0F0F, "test mode: table data after a control reset");
    csr_expect(TBL_DATA, 32'h5A5A_0F0F, "test mode: table data after a control reset");
  endtask

  // Every csr_* output reads 0 from the first ctrl_clk edge in reset, and the AXI masters drop
  // ARVALID, AWVALID and WVALID from the first clk edge in reset.
  task automatic port_outputs_at_reset();
    bit [31:0] data;
    bit [1:0] response;
    longint deadline;
    note("port outputs at the first edge of each reset");

    // idle control port
    @(posedge ctrl_clk);
    check(csr_awready && csr_wready && csr_arready, "idle control port not ready before its reset");
    control_reset_from_edge("on an idle port");

    // responses held by bready and rready low
    csr_ready_mode = 3;
    deadline = cycle + 200;
    fork
      csr_write(TBL_DATA, 32'hA5A5_0001, response);
      begin
        do
          @(posedge ctrl_clk);
        while (!csr_bvalid && cycle < deadline);
        check(csr_bvalid, "control port gives no write response to hold");
        control_reset_from_edge("with a write response waiting");
      end
    join
    deadline = cycle + 200;
    fork
      csr_read(ID, data, response);
      begin
        do
          @(posedge ctrl_clk);
        while (!csr_rvalid && cycle < deadline);
        check(csr_rvalid, "control port gives no read response to hold");
        control_reset_from_edge("with a read response waiting");
      end
    join
    csr_ready_mode = 0;

    // A status write waits for AW ready, or with AW taken for W ready, and then a ring read waits
    // for AR ready when rst_n falls.
    engine_latency = 40;
    for (int variant = 0; variant < 2; variant++) begin
      string waiting = variant == 0 ? "address" : "data";
      if (variant == 1)
        enable_queues(2);
      aw_ready_mode = variant == 0 ? 3 : 0;
      w_ready_mode = 3;
      void'(post_linux(0, linux_header(KIND_HASH), 0));
      notify(0);
      deadline = cycle + 1000;
      while (!(variant == 0 ? wr_awvalid : wr_wvalid) && cycle < deadline)
        @(posedge clk);
      ar_ready_mode = 3;
      void'(post_linux(1, linux_header(KIND_HASH), 0));
      notify(1);
      while (!rd_arvalid && cycle < deadline)
        @(posedge clk);
      check(rd_arvalid && (variant == 0 ? wr_awvalid : wr_wvalid),
            $sformatf("no read address and write %s waiting: arvalid %0d awvalid %0d wvalid %0d", waiting, rd_arvalid,
                      wr_awvalid, wr_wvalid));
      fork
        core_reset(16);
        begin
          @(posedge clk);
          @(posedge clk);
          #(period_ns / 4.0);
          check(!rd_arvalid && !wr_awvalid && !wr_wvalid,
                $sformatf("core reset with a read address and write %s waiting: arvalid %0d awvalid %0d wvalid %0d after the first clk edge in reset",
                          waiting, rd_arvalid, wr_awvalid, wr_wvalid));
        end
      join
      ar_ready_mode = 0;
      aw_ready_mode = 0;
      w_ready_mode = 0;
      wait_flushed();
    end
  endtask

  // RUN
  // Each test gets about twice its passing length, so that a hang costs little.
  int watchdog_cycles = 30000;

  function automatic int test_length(string name);
    case (name)
      "latency": return 30000;
      "control": return 34000;
      "tap_mbist": return 28000;
      "random": return 20000;
      "services", "errors", "backpressure": return 24000;
      "workload": return 50000;
      "single": return 26000;
      "review": return 36000;
      default: return 30000;
    endcase
  endfunction

  initial begin
    int seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_cycles = test_length(test_name);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    for (int q = 0; q < 64; q++)
      ring_watch[q] = -1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "services": test_services();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "control": test_control();
      "tap_mbist": test_tap_mbist();
      "resets": test_resets();
      "review": test_review();
      "single": test_single();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles%s", test_name, watchdog_cycles,
                   command_requests < 2 ? "" :
                   $sformatf("; %0d requests had reached the engines, at %0.2f cycles per request after the first",
                             command_requests, rate(1, command_requests))));
    finish();
  end


endmodule
