// Four-state check that every control output of the block is known after reset.
`timescale 1ns / 1ps

module vce_fourstate_tb;

  // CASE SELECTION
  // reset: every reset applied at its minimum length, then released
  // trst_held: trst_n held low and tck held at 0 throughout
  logic trst_held;
  integer failures = 0;
  integer reports = 0;

  // CLOCKS
  logic clk = 0;
  logic ctrl_clk = 0;
  logic tck = 0;
  logic tck_run = 0;

  initial begin
    forever begin
      #0.5;
      clk = 1;
      ctrl_clk = ~ctrl_clk;
      #0.5;
      clk = 0;
    end
  end

  initial begin
    #3.37;
    forever begin
      #10.0;
      if (tck_run || tck) begin
        tck = ~tck;
      end
    end
  end

  // INPUTS, ALL KNOWN
  logic rst_n;
  logic ctrl_rst_n;
  logic trst_n;
  logic [15:0] csr_awaddr = 0;
  logic csr_awvalid = 0;
  logic [31:0] csr_wdata = 0;
  logic [3:0] csr_wstrb = 0;
  logic csr_wvalid = 0;
  logic csr_bready = 1;
  logic [15:0] csr_araddr = 0;
  logic csr_arvalid = 0;
  logic csr_rready = 1;

  // OUTPUTS
  wire ntf_ready;
  wire irq_valid;
  wire [5:0] irq_queue;
  wire [5:0] rd_arid;
  wire [63:0] rd_araddr;
  wire [7:0] rd_arlen;
  wire [2:0] rd_arsize;
  wire [1:0] rd_arburst;
  wire rd_arlock;
  wire [3:0] rd_arcache;
  wire [2:0] rd_arprot;
  wire [3:0] rd_arqos;
  wire rd_arvalid;
  wire rd_rready;
  wire [255:0] eng_cipher_data;
  wire eng_cipher_valid;
  wire [255:0] eng_digest_data;
  wire eng_digest_valid;
  wire eng_cpl_ready;
  wire [5:0] wr_awid;
  wire [63:0] wr_awaddr;
  wire [7:0] wr_awlen;
  wire [2:0] wr_awsize;
  wire [1:0] wr_awburst;
  wire wr_awlock;
  wire [3:0] wr_awcache;
  wire [2:0] wr_awprot;
  wire [3:0] wr_awqos;
  wire wr_awvalid;
  wire [511:0] wr_wdata;
  wire [63:0] wr_wstrb;
  wire wr_wlast;
  wire wr_wvalid;
  wire wr_bready;
  wire csr_awready;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  wire tdo;
  wire [23:0] scan_out;

  vce dut (
    .clk              (clk),
    .ctrl_clk         (ctrl_clk),
    .rst_n            (rst_n),
    .ctrl_rst_n       (ctrl_rst_n),
    .ntf_valid        (1'b0),
    .ntf_ready        (ntf_ready),
    .ntf_queue        (6'd0),
    .ntf_avail_idx    (16'd0),
    .irq_valid        (irq_valid),
    .irq_ready        (1'b1),
    .irq_queue        (irq_queue),
    .rd_arid          (rd_arid),
    .rd_araddr        (rd_araddr),
    .rd_arlen         (rd_arlen),
    .rd_arsize        (rd_arsize),
    .rd_arburst       (rd_arburst),
    .rd_arlock        (rd_arlock),
    .rd_arcache       (rd_arcache),
    .rd_arprot        (rd_arprot),
    .rd_arqos         (rd_arqos),
    .rd_arvalid       (rd_arvalid),
    .rd_arready       (1'b1),
    .rd_rid           (6'd0),
    .rd_rdata         (512'd0),
    .rd_rresp         (2'd0),
    .rd_rlast         (1'b0),
    .rd_rvalid        (1'b0),
    .rd_rready        (rd_rready),
    .eng_cipher_data  (eng_cipher_data),
    .eng_cipher_valid (eng_cipher_valid),
    .eng_cipher_ready (1'b1),
    .eng_digest_data  (eng_digest_data),
    .eng_digest_valid (eng_digest_valid),
    .eng_digest_ready (1'b1),
    .eng_cpl_data     (64'd0),
    .eng_cpl_valid    (1'b0),
    .eng_cpl_ready    (eng_cpl_ready),
    .wr_awid          (wr_awid),
    .wr_awaddr        (wr_awaddr),
    .wr_awlen         (wr_awlen),
    .wr_awsize        (wr_awsize),
    .wr_awburst       (wr_awburst),
    .wr_awlock        (wr_awlock),
    .wr_awcache       (wr_awcache),
    .wr_awprot        (wr_awprot),
    .wr_awqos         (wr_awqos),
    .wr_awvalid       (wr_awvalid),
    .wr_awready       (1'b1),
    .wr_wdata         (wr_wdata),
    .wr_wstrb         (wr_wstrb),
    .wr_wlast         (wr_wlast),
    .wr_wvalid        (wr_wvalid),
    .wr_wready        (1'b1),
    .wr_bid           (6'd0),
    .wr_bresp         (2'd0),
    .wr_bvalid        (1'b0),
    .wr_bready        (wr_bready),
    .csr_awaddr       (csr_awaddr),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_bresp        (csr_bresp),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_araddr       (csr_araddr),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .tck              (tck),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (tdo),
    .trst_n           (trst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (24'd0),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  logic checking = 0;

  task automatic report(input string name, input logic value);
    failures = failures + 1;
    if (reports < 20) begin
      $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
    reports = reports + 1;
  endtask

  // Signature of the control outputs over the checked cycles. In a two-state simulation that starts
  // every flop at random, it must not depend on the seed.
  logic [63:0] signature = 64'd0;

  always @(negedge clk) begin
    if (checking) begin
      signature <= {signature[62:0], signature[63]} ^ {45'd0, ntf_ready, irq_valid, rd_arvalid, rd_rready,
                   eng_cipher_valid, eng_digest_valid, eng_cpl_ready, wr_awvalid, wr_wvalid, wr_wlast,
                   wr_bready, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, tdo,
                   csr_bvalid & csr_bresp[0], csr_rvalid & csr_rresp[0]};
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if (ntf_ready !== 1'b0 && ntf_ready !== 1'b1) report("ntf_ready", ntf_ready);
      if (irq_valid !== 1'b0 && irq_valid !== 1'b1) report("irq_valid", irq_valid);
      if (rd_arvalid !== 1'b0 && rd_arvalid !== 1'b1) report("rd_arvalid", rd_arvalid);
      if (rd_rready !== 1'b0 && rd_rready !== 1'b1) report("rd_rready", rd_rready);
      if (eng_cipher_valid !== 1'b0 && eng_cipher_valid !== 1'b1) report("eng_cipher_valid", eng_cipher_valid);
      if (eng_digest_valid !== 1'b0 && eng_digest_valid !== 1'b1) report("eng_digest_valid", eng_digest_valid);
      if (eng_cpl_ready !== 1'b0 && eng_cpl_ready !== 1'b1) report("eng_cpl_ready", eng_cpl_ready);
      if (wr_awvalid !== 1'b0 && wr_awvalid !== 1'b1) report("wr_awvalid", wr_awvalid);
      if (wr_wvalid !== 1'b0 && wr_wvalid !== 1'b1) report("wr_wvalid", wr_wvalid);
      if (wr_wlast !== 1'b0 && wr_wlast !== 1'b1) report("wr_wlast", wr_wlast);
      if (wr_bready !== 1'b0 && wr_bready !== 1'b1) report("wr_bready", wr_bready);
      if (csr_awready !== 1'b0 && csr_awready !== 1'b1) report("csr_awready", csr_awready);
      if (csr_wready !== 1'b0 && csr_wready !== 1'b1) report("csr_wready", csr_wready);
      if (csr_bvalid !== 1'b0 && csr_bvalid !== 1'b1) report("csr_bvalid", csr_bvalid);
      if (csr_arready !== 1'b0 && csr_arready !== 1'b1) report("csr_arready", csr_arready);
      if (csr_rvalid !== 1'b0 && csr_rvalid !== 1'b1) report("csr_rvalid", csr_rvalid);
      if (tdo !== 1'b0 && tdo !== 1'b1) report("tdo", tdo);
      if (csr_bvalid === 1'b1 && ^csr_bresp === 1'bx) report("csr_bresp", ^csr_bresp);
      if (csr_rvalid === 1'b1 && ^{csr_rdata, csr_rresp} === 1'bx) report("csr_rdata", ^csr_rdata);
    end
  end

  // CONTROL-PORT ACCESS
  // A table write and read back through the session and queue-context collars,
  // which returns known, correct data only while the BIST select is known to be 0.
  task automatic csr_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    integer waited;
    logic aw_done;
    logic w_done;
    waited = 0;
    aw_done = 0;
    w_done = 0;
    response = 2'bxx;
    @(posedge ctrl_clk);
    #0.1;
    csr_awaddr = address;
    csr_awvalid = 1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_wvalid = 1;
    while (!(aw_done && w_done) && waited < 5000) begin
      @(posedge ctrl_clk);
      if (csr_awready === 1'b1) aw_done = 1;
      if (csr_wready === 1'b1) w_done = 1;
      #0.1;
      if (aw_done) csr_awvalid = 0;
      if (w_done) csr_wvalid = 0;
      waited = waited + 1;
    end
    while (csr_bvalid !== 1'b1 && waited < 5000) begin
      @(posedge ctrl_clk);
      waited = waited + 1;
    end
    response = csr_bresp;
    @(posedge ctrl_clk);
    if (waited >= 5000) begin
      $display("control-port write to %h timed out", address);
      failures = failures + 1;
    end
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    integer waited;
    waited = 0;
    data = 'x;
    @(posedge ctrl_clk);
    #0.1;
    csr_araddr = address;
    csr_arvalid = 1;
    while (csr_arready !== 1'b1 && waited < 5000) begin
      @(posedge ctrl_clk);
      waited = waited + 1;
    end
    @(posedge ctrl_clk);
    #0.1;
    csr_arvalid = 0;
    while (csr_rvalid !== 1'b1 && waited < 5000) begin
      @(posedge ctrl_clk);
      waited = waited + 1;
    end
    data = csr_rdata;
    @(posedge ctrl_clk);
    if (waited >= 5000) begin
      $display("control-port read of %h timed out", address);
      failures = failures + 1;
    end
  endtask

  task automatic table_check(input logic [2:0] write_op, input logic [2:0] read_op, input logic [9:0] index, input integer words);
    logic [1:0] response;
    logic [31:0] data;
    for (int word = 0; word < 8; word++) begin
      csr_write(16'h0020 + 16'(4 * word), 32'hC0DE_0000 + 32'(word) + {22'd0, index}, response);
    end
    csr_write(16'h0040, {6'd0, index, 13'd0, write_op}, response);
    if (response !== 2'b00) begin
      $display("table write %0d of entry %0d answered %b", write_op, index, response);
      failures = failures + 1;
    end
    for (int word = 0; word < 8; word++) begin
      csr_write(16'h0020 + 16'(4 * word), 32'd0, response);
    end
    csr_write(16'h0040, {6'd0, index, 13'd0, read_op}, response);
    for (int word = 0; word < words; word++) begin
      csr_read(16'h0020 + 16'(4 * word), data);
      if (data !== 32'hC0DE_0000 + 32'(word) + {22'd0, index}) begin
        $display("table read %0d of entry %0d word %0d gave %h", read_op, index, word, data);
        failures = failures + 1;
      end
    end
  endtask

  // WAVEFORMS
  // +dump=NS writes the top-level nets of the block up to NS into vce_fourstate.vcd, to trace an
  // unknown to its source.
  initial begin
    integer dump_until;
    if ($value$plusargs("dump=%d", dump_until)) begin
      $dumpfile("vce_fourstate.vcd");
      $dumpvars(1, dut);
      #(dump_until);
      $dumpoff;
    end
  end

  // SEQUENCE
  initial begin
    trst_held = $test$plusargs("trst_held");
    tck_run = !trst_held;

    // Resets start unknown and are then asserted, as at power-up.
    rst_n = 1'bx;
    ctrl_rst_n = 1'bx;
    trst_n = 1'bx;
    #1.0;
    rst_n = 0;
    ctrl_rst_n = 0;
    trst_n = 0;

    // Minimum lengths: 16 clk cycles, 8 ctrl_clk cycles, 5 ns.
    fork
      begin
        repeat (16) @(posedge clk);
        #0.1;
        rst_n = 1;
      end
      begin
        repeat (8) @(posedge ctrl_clk);
        #0.1;
        ctrl_rst_n = 1;
      end
      begin
        #5.0;
        if (!trst_held) begin
          trst_n = 1;
        end
      end
    join

    // Synchronizers take two edges, and the first transfer may come in the third cycle.
    repeat (3) @(posedge clk);
    checking = 1;
    repeat (400) @(posedge clk);

    if (trst_held) begin
      table_check(3'd0, 3'd1, 10'd5, 4);
      table_check(3'd2, 3'd3, 10'd3, 8);
      repeat (20) @(posedge clk);
    end

    $display("SIGNATURE %s %h", trst_held ? "trst_held" : "reset", signature);
    if (failures == 0 && trst_held) begin
      $display("FOURSTATE PASS trst_held");
    end else if (failures == 0) begin
      $display("FOURSTATE PASS reset");
    end else if (trst_held) begin
      $display("FOURSTATE FAIL trst_held: %0d findings", failures);
    end else begin
      $display("FOURSTATE FAIL reset: %0d findings", failures);
    end
    $finish;
  end

endmodule
