// Unit testbench of the TAP, the BIST controller and one faulty collar around core resets and skewed TAP bits.
`timescale 1ns / 1ps

module vce_bist_unit_tb;
  import vce_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15CE_0001;
  localparam int FAULT_MACRO = 9;                      // result bit of the faulty collar
  localparam logic [11:0] STATUS_FAILED = 12'h400 | (12'd1 << FAULT_MACRO);
  localparam int QUIET_CYCLES = 6000;                  // more than two whole runs
  localparam int POLLS = 40;

  // CLOCKS
  logic clk = 0;
  logic tck = 0;

  initial forever #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #10.0 tck = ~tck;
  end

  // CORE RESET
  logic rst_n = 0;
  logic rst;

  vce_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  // TAP, CONTROLLER AND FAULTY COLLAR
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic tap_start;
  logic tap_select;
  logic done;
  logic busy;
  logic collar_fail;
  logic [MACROS-1:0] fail;
  logic [255:0] rdata;
  bist_t bist;

  assign fail = MACROS'(collar_fail) << FAULT_MACRO;

  vce_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_start  (tap_start),
    .bist_select (tap_select),
    .bist_done   (done),
    .bist_busy   (busy),
    .bist_fail   (fail)
  );

  vce_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .trst_n     (trst_n),
    .tap_start  (tap_start),
    .tap_select (tap_select),
    .bist       (bist),
    .fail       (fail),
    .done       (done),
    .busy       (busy)
  );

  vce_sram_64x256 u_collar (
    .clk       (clk),
    .rst       (rst),
    .bist      (bist),
    .bist_fail (collar_fail),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (6'd0),
    .wdata     ('0),
    .rdata     (rdata)
  );

  // CONTROLLER WITH SKEWED TAP BITS
  // Its start and select inputs are driven directly, as a crossing with skew between the two
  // bits presents them to the clk side.
  logic skew_start = 0;
  logic skew_select = 0;
  logic skew_done;
  logic skew_busy;
  bist_t skew_bist;

  vce_mbist u_skew (
    .clk        (clk),
    .rst        (rst),
    .trst_n     (1'b1),
    .tap_start  (skew_start),
    .tap_select (skew_select),
    .bist       (skew_bist),
    .fail       ('0),
    .done       (skew_done),
    .busy       (skew_busy)
  );

  // RUN MONITORS
  int runs = 0;
  int busy_cycles = 0;
  int done_cycles = 0;
  int skew_runs = 0;
  int skew_busy_cycles = 0;

  always @(posedge clk) begin
    if (bist.clear) runs++;
    if (busy) busy_cycles++;
    if (done) done_cycles++;
    if (skew_bist.clear) skew_runs++;
    if (skew_busy) skew_busy_cycles++;
  end

  // TAP DRIVER
  // TMS and TDI change on the falling edge, and TDO is read on the rising edge.
  task automatic tap_step(input logic mode, input logic data = 1'b0);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic load_ir(input logic [3:0] code);
    tap_step(1);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i]);
    tap_step(1);
    tap_step(0);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i]);
      @(posedge tck);
      captured[i] = tdo;
    end
    tap_step(1);
    tap_step(0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    shift_dr(length, value, captured);
  endtask

  task automatic write_ctrl(input logic [1:0] value);
    logic [31:0] captured;
    load_ir(IR_MBIST_CTRL);
    scan_dr(2, 32'(value), captured);
  endtask

  task automatic read_status(output logic [11:0] status);
    logic [31:0] captured;
    load_ir(IR_MBIST_STATUS);
    scan_dr(12, '0, captured);
    status = captured[11:0];
  endtask

  // One run by the test procedure: select, then select and start, then MBIST_STATUS polled until
  // done. MBIST_CTRL is left at 0b11.
  task automatic bist_run(output logic [11:0] status, output logic finished);
    logic [31:0] captured;
    write_ctrl(2'b10);
    write_ctrl(2'b11);
    load_ir(IR_MBIST_STATUS);
    finished = 1'b0;
    status = '0;
    for (int poll = 0; poll < POLLS && !finished; poll++) begin
      scan_dr(12, '0, captured);
      status = captured[11:0];
      finished = status[10] && !status[11];
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.3;
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #0.6;
    rst_n = 1;
  endtask

  // CASES
  int failures = 0;

  task automatic report(input string name, input logic passed, input string detail);
    if (passed) begin
      $display("PASS %s: %s", name, detail);
    end else begin
      $display("FAIL %s: %s", name, detail);
      failures++;
    end
  endtask

  // A finished run leaves MBIST_CTRL at 0b11, and a core reset with the TAP left alone must start
  // nothing. Several reset lengths move the release against the synchronizers.
  task automatic case_held_start();
    logic [11:0] status;
    logic finished;
    int lengths[3] = '{16, 19, 40};
    int bad = 0;
    string detail = "";

    foreach (lengths[trial]) begin
      int runs_before;
      bist_run(status, finished);
      if (!finished || status != STATUS_FAILED) begin
        $display("case 1 trial %0d: the run before the reset read MBIST_STATUS %03h", trial, status);
        bad++;
        continue;
      end
      runs_before = runs;
      core_reset(lengths[trial]);
      busy_cycles = 0;
      done_cycles = 0;
      repeat (QUIET_CYCLES) @(posedge clk);
      read_status(status);
      $display("case 1 trial %0d: reset %0d cycles, then %0d cycles: runs started %0d, busy %0d cycles, done %0d cycles, MBIST_STATUS %03h",
               trial, lengths[trial], QUIET_CYCLES, runs - runs_before, busy_cycles, done_cycles, status);
      if (runs != runs_before || busy_cycles != 0 || done_cycles != 0 || status != 12'h000) bad++;
    end
    $sformat(detail, "%0d of %0d core resets with MBIST_CTRL held at 0b11 started a run or left a result", bad, $size(lengths));
    report("case 1", bad == 0, detail);
  endtask

  // MBIST_CTRL goes from 0b01 to 0b10 with the two bits reaching the clk side a cycle apart, in
  // both orders and at several phases of clk. Neither order may start a run. A run from 0b10 to
  // 0b11 must still start afterwards.
  task automatic case_skewed_update();
    real phases[5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    int bad = 0;
    int trials = 0;
    int control_runs;
    string detail = "";

    foreach (phases[index]) begin
      for (int select_first = 0; select_first < 2; select_first++) begin
        int runs_before = skew_runs;
        int busy_before = skew_busy_cycles;

        @(posedge clk);
        #(phases[index]);
        skew_start = 1;
        skew_select = 0;
        repeat (20) @(posedge clk);
        #(phases[index]);
        if (select_first == 1) skew_select = 1;
        else skew_start = 0;
        @(posedge clk);
        #(phases[index]);
        skew_start = 0;
        skew_select = 1;
        repeat (40) @(posedge clk);
        if (skew_runs != runs_before || skew_busy_cycles != busy_before) begin
          $display("case 2: phase %.1f ns, %s first: run started", phases[index], select_first ? "select" : "start");
          bad++;
        end
        trials++;

        skew_select = 0;
        repeat (20) @(posedge clk);
      end
    end

    control_runs = skew_runs;
    @(posedge clk);
    #0.4;
    skew_select = 1;
    repeat (20) @(posedge clk);
    #0.4;
    skew_start = 1;
    repeat (20) @(posedge clk);
    control_runs = skew_runs - control_runs;
    skew_start = 0;
    skew_select = 0;
    repeat (20) @(posedge clk);

    $sformat(detail, "%0d of %0d updates from 0b01 to 0b10 with skewed bits started a run, a run from 0b10 to 0b11 started %0d",
             bad, trials, control_runs);
    report("case 2", bad == 0 && control_runs == 1, detail);
  endtask

  // A core reset lands at offsets of 0.5 to 60 ns before the Capture-DR edge of MBIST_STATUS, after
  // a run that set the faulty macro's bit. Every capture must hold either the whole result or done
  // 0 with nothing else, and both must be seen, or the offsets missed the crossing.
  task automatic case_status_capture();
    logic [11:0] status;
    logic [31:0] captured;
    logic finished;
    int whole = 0;
    int cleared = 0;
    int broken = 0;
    int unfinished = 0;
    real first_broken = 0.0;
    real last_broken = 0.0;
    string detail = "";

    for (int step = 1; step <= 120; step++) begin
      real offset = step * 0.5;

      bist_run(status, finished);
      if (!finished || status != STATUS_FAILED) begin
        unfinished++;
        continue;
      end

      // From Run-Test/Idle the third rising edge is the capture edge.
      @(posedge tck);
      fork
        begin
          #(60.0 - offset);
          rst_n = 0;
        end
      join_none
      tap_step(1);
      tap_step(0);
      tap_step(0);
      shift_dr(12, '0, captured);
      status = captured[11:0];
      if (status == STATUS_FAILED) whole++;
      else if (status == 12'h000) cleared++;
      else begin
        if (broken < 3) $display("case 3: reset %.1f ns before the capture edge: MBIST_STATUS %03h", offset, status);
        if (broken == 0) first_broken = offset;
        last_broken = offset;
        broken++;
      end

      wait (rst == 1'b1);
      repeat (16) @(posedge clk);
      #0.6;
      rst_n = 1;
      repeat (8) @(posedge clk);
    end

    if (broken > 0) $display("case 3: broken captures with the reset %.1f to %.1f ns before the capture edge", first_broken, last_broken);
    $sformat(detail, "120 captures: %0d whole result, %0d done 0, %0d broken, %0d runs without the expected result",
             whole, cleared, broken, unfinished);
    report("case 3", broken == 0 && unfinished == 0 && whole > 0 && cleared > 0, detail);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] captured;

    repeat (20) @(posedge clk);
    #0.6;
    rst_n = 1;
    trst_n = 1;
    repeat (5) tap_step(1);
    tap_step(0);
    load_ir(IR_IDCODE);
    scan_dr(32, '0, captured);
    if (captured != IDCODE_VALUE) begin
      $display("FAIL setup: IDCODE read %08h", captured);
      failures++;
    end

    case_held_start();
    case_status_capture();
    case_skewed_update();

    $display("%s", failures == 0 ? "BIST-UNIT PASS" : "BIST-UNIT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #3000000;
    $display("FAIL watchdog: no end after 3 ms");
    $display("BIST-UNIT FAIL");
    $finish;
  end

endmodule
