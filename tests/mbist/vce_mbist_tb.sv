// March C- testbench that starts the memory BIST through the TAP and reads its result twice.
`timescale 1ns / 1ps

module vce_mbist_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15CE_0001;
  localparam logic [15:0] BIST_RESULT = 16'h0008;
  localparam int POLLS = 200;

  integer failures = 0;
  logic [9:0] expected_fail = 0;

  // CLOCKS
  // ctrl_clk rises with every other clk edge, and tck runs at 20 ns with its own phase.
  logic clk = 0;
  logic ctrl_clk = 0;
  logic tck = 0;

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
    forever #10.0 tck = ~tck;
  end

  // INPUTS
  logic rst_n = 0;
  logic ctrl_rst_n = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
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
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .trst_n           (trst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (24'd0),
    .scan_out         (scan_out)
  );


  // TAP ACCESS
  // TMS and TDI change on the falling edge of tck, and TDO is read at the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic ignored;
    repeat (6) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // From Run-Test/Idle through a scan of the given length back to Run-Test/Idle.
  task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic ignored;
    data_out = 0;
    tap_step(1, 0, ignored);
    if (instruction) tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0101) begin
      $display("FAIL instruction register captured %b, not 0101", captured[3:0]);
      failures = failures + 1;
    end
  endtask

  // CONTROL-PORT READ
  task automatic csr_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    integer waited;
    waited = 0;
    data = 'x;
    response = 'x;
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
    response = csr_rresp;
    @(posedge ctrl_clk);
    if (waited >= 5000) begin
      $display("FAIL control-port read of %h timed out", address);
      failures = failures + 1;
    end
  endtask

  // SEQUENCE
  initial begin
    string fault;
    logic [31:0] captured;
    logic [31:0] result;
    logic [1:0] response;
    int polls;
    int expected_bit;
    realtime started;

    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if ($value$plusargs("expect=%d", expected_bit)) expected_fail[expected_bit] = 1'b1;

    // Every reset at its minimum length or longer.
    #5.5;
    trst_n = 1;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1;
    ctrl_rst_n = 1;
    repeat (20) @(posedge clk);

    tap_reset();
    tap_scan(0, 32, 32'd0, captured);
    if (captured !== IDCODE_VALUE) begin
      $display("FAIL IDCODE read %h, not %h", captured, IDCODE_VALUE);
      failures = failures + 1;
    end

    // Select first, then start, so that start rises while select is set.
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(0, 2, 32'b10, captured);
    tap_scan(0, 2, 32'b11, captured);
    if (captured[1:0] !== 2'b10) begin
      $display("FAIL MBIST_CTRL read back %b before start, not 10", captured[1:0]);
      failures = failures + 1;
    end
    started = $realtime;

    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    captured = 0;
    while (captured[10] !== 1'b1 && polls < POLLS) begin
      repeat (10) @(posedge tck);
      tap_scan(0, 12, 32'd0, captured);
      polls = polls + 1;
    end
    if (captured[10] !== 1'b1) begin
      $display("FAIL done not set after %0d polls", polls);
      failures = failures + 1;
    end else begin
      $display("done after %0d polls, %0.0f ns from start", polls, $realtime - started);
    end

    // Results through the TAP
    $display("MBIST_STATUS %b: done %b, busy %b, fail %b", captured[11:0], captured[10], captured[11], captured[9:0]);
    if (captured[9:0] !== expected_fail || captured[11] !== 1'b0) begin
      $display("FAIL TAP fail bits %b, busy %b; expected fail %b, busy 0", captured[9:0], captured[11], expected_fail);
      failures = failures + 1;
    end

    // Results over the control port
    csr_read(BIST_RESULT, result, response);
    $display("BIST_RESULT %h: done %b, busy %b, fail %b, response %b", result, result[16], result[17], result[9:0], response);
    if (response !== 2'b00 || result[9:0] !== expected_fail || result[16] !== 1'b1 || result[17] !== 1'b0) begin
      $display("FAIL BIST_RESULT %h, response %b; expected fail %b, done 1, busy 0", result, response, expected_fail);
      failures = failures + 1;
    end

    if (failures == 0) $display("MBIST-SIM PASS %s: fail bits %b at %0.0f ns", fault, expected_fail, $realtime);
    else $display("MBIST-SIM FAIL %s: %0d findings", fault, failures);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("MBIST-SIM FAIL: time-out at 2 ms");
    $finish;
  end

endmodule
