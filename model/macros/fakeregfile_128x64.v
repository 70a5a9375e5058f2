// Behavioural model of the fakeregfile_128x64 macro with an optional stuck-at cell.
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;
  parameter FAULT_ADDR = -1;             // faulty word, -1 for none
  parameter FAULT_BIT = 0;
  parameter FAULT_VALUE = 1'b0;          // value the faulty cell reads

  output reg [BITS-1:0] rdata_out;
  input [ADDR_WIDTH-1:0] raddr_in;
  input ren_in;
  input rclk;
  input [BITS-1:0] wdata_in;
  input [ADDR_WIDTH-1:0] waddr_in;
  input wen_in;
  input [BITS-1:0] wmask_in;
  input wclk;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  wire [BITS-1:0] fault_bit;
  wire [BITS-1:0] fault_value;
  wire [BITS-1:0] read_word;
  integer i;

  // Stuck-at cell, seen on every read of its word
  assign fault_bit = (raddr_in == FAULT_ADDR) ? ({{(BITS-1){1'b0}},1'b1} << FAULT_BIT) : {BITS{1'b0}};
  assign fault_value = FAULT_VALUE ? fault_bit : {BITS{1'b0}};
  assign read_word = (mem[raddr_in] & ~fault_bit) | fault_value;

  // Masked write. An unknown enable or address makes the words it may hit unknown.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < WORD_DEPTH; i = i + 1) begin
        mem[i] <= {BITS{1'bx}};
      end
    end
  end

  // Registered read. A read of the word written on the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= read_word;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {BITS{1'bx}};
    end
  end

endmodule
