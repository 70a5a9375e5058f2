// March C- memory BIST controller shared by every SRAM collar.
module vce_mbist
  import vce_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              trst_n,
  input  logic              tap_start,
  input  logic              tap_select,
  output bist_t             bist,
  input  logic [MACROS-1:0] fail,
  output logic              done,
  output logic              busy
);

  // MARCH ELEMENTS
  localparam logic [2:0] ELEMENT_W0 = 3'd0;        // up: w0
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;  // up: r0, w1
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;  // up: r1, w0
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;// down: r0, w1
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;// down: r1, w0
  localparam logic [2:0] ELEMENT_R0 = 3'd5;        // up: r0

  // TCK CROSSING
  // The TAP bits are also gated with the synchronized trst_n, so that a held
  // trst_n releases the macros within three clk cycles while tck is stopped.
  // The select leaves here through flops and one gate, and every collar
  // registers it next to its macro.
  logic trst_released;
  logic [1:0] tap_bits;
  logic [1:0] tap_previous;
  logic tap_agree;
  logic [1:0] tap_value;                 // start and select from one TAP update
  logic start_level;
  logic select_level;
  logic select;

  vce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_trst_sync (
    .clk (clk),
    .rst (rst),
    .d   (trst_n),
    .q   (trst_released)
  );

  vce_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_tap_sync (
    .clk (clk),
    .rst (rst),
    .d   ({tap_select, tap_start}),
    .q   (tap_bits)
  );

  // The two bits are synchronized apart, so one update that changes both can show a mix of
  // old and new for a clk cycle. A pair is taken only once two samples in a row agree.
  assign tap_agree = (tap_bits == tap_previous);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_previous <= 2'b00;
      tap_value <= 2'b00;
    end else begin
      tap_previous <= tap_bits;
      if (tap_agree) begin
        tap_value <= tap_bits;
      end
    end
  end

  assign start_level = tap_value[0] && trst_released;
  assign select_level = tap_value[1] && trst_released;

  // The mode constraints hold the output of this buffer at 0 in function and 1 in mbist.
  BUFx2_ASAP7_75t_R u_select_hold (
    .A (select_level),
    .Y (select)
  );

  // START EDGE
  // A run starts once start and select are both set, and only if start has been seen low
  // since the last start or the core reset. The synchronizers leave reset at 0 together
  // with trst_released, so only a low taken while trst_released is set is the TAP's own,
  // and a start that the TAP held through a core reset starts nothing.
  logic start_armed;
  logic start_seen_low;
  logic start_pulse;

  assign start_armed = start_level && select;
  assign start_pulse = start_armed && start_seen_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen_low <= 1'b0;
    end else if (start_pulse) begin
      start_seen_low <= 1'b0;
    end else if (trst_released && tap_agree && !tap_bits[0]) begin
      start_seen_low <= 1'b1;
    end
  end

  // SEQUENCER
  logic running;
  logic [2:0] element;
  logic [7:0] address;
  logic second;                          // second operation of a two-operation element
  logic two_operations;
  logic descending;
  logic last_address;
  logic operation_write;
  logic operation_data;

  assign two_operations = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign descending = (element == ELEMENT_R0_W1_DOWN) || (element == ELEMENT_R1_W0_DOWN);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // Every element starts with its read, except the first, which only writes 0.
  always_comb begin
    operation_write = 1'b0;
    operation_data = 1'b0;
    case (element)
      ELEMENT_W0: begin
        operation_write = 1'b1;
        operation_data = 1'b0;
      end
      ELEMENT_R0_W1_UP,
      ELEMENT_R0_W1_DOWN: begin
        operation_write = second;
        operation_data = second;
      end
      ELEMENT_R1_W0_UP,
      ELEMENT_R1_W0_DOWN: begin
        operation_write = second;
        operation_data = !second;
      end
      default: begin
        operation_write = 1'b0;
        operation_data = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= ELEMENT_W0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (start_pulse) begin
      running <= 1'b1;
      element <= ELEMENT_W0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (!select) begin
      running <= 1'b0;
    end else if (running) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else if (!last_address) begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == ELEMENT_R0) begin
        second <= 1'b0;
        running <= 1'b0;
      end else begin
        second <= 1'b0;
        element <= element + 3'd1;
        address <= (element == ELEMENT_R1_W0_UP || element == ELEMENT_R0_W1_DOWN) ? 8'd255 : 8'd0;
      end
    end
  end

  // BROADCAST REGISTERS
  // The collars compare a read two cycles after it was issued. Those cycles never
  // carry a write, so the data field then holds the expected value of that read.
  logic access_enable;
  logic access_write;
  logic access_data;
  logic access_expected;                 // value the read on the bus should return
  logic [7:0] access_address;
  logic clear_pulse;
  logic check_pending;                   // a read was on the bus last cycle
  logic check_data;
  logic compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pulse <= 1'b0;
      access_enable <= 1'b0;
      access_write <= 1'b0;
      access_data <= 1'b0;
      access_expected <= 1'b0;
      access_address <= 8'd0;
      check_pending <= 1'b0;
      check_data <= 1'b0;
      compare <= 1'b0;
    end else begin
      clear_pulse <= start_pulse;
      access_enable <= running && select && !start_pulse;
      access_write <= operation_write;
      access_data <= check_pending ? check_data : operation_data;
      access_expected <= operation_data;
      access_address <= address;
      check_pending <= access_enable && !access_write && select;
      check_data <= access_expected;
      compare <= check_pending && select;
    end
  end

  assign bist.clear = clear_pulse;
  assign bist.active = select;
  assign bist.enable = access_enable;
  assign bist.write = access_write;
  assign bist.compare = compare;
  assign bist.data = access_data;
  assign bist.addr = access_address;

  // STATUS
  // Done rises once the last compare has reached the fail flags. The collars
  // register the bus, so a compare reaches its flag a cycle after it leaves here.
  // A run stopped by clearing select leaves done low.
  logic compare_in_collar;
  logic pipeline_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_in_collar <= 1'b0;
    end else begin
      compare_in_collar <= compare;
    end
  end

  assign pipeline_busy = running || access_enable || check_pending || compare || compare_in_collar;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start_pulse) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !select) begin
      busy <= 1'b0;
    end else if (busy && !pipeline_busy) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
