// Behavioural model of the fakeram7_64x256 macro with an optional stuck-at cell.
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 256;
  parameter WORD_DEPTH = 64;
  parameter ADDR_WIDTH = 6;
  parameter FAULT_ADDR = -1;             // faulty word, -1 for none
  parameter FAULT_BIT = 0;
  parameter FAULT_VALUE = 1'b0;          // value the faulty cell reads

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  wire [BITS-1:0] fault_bit;
  wire [BITS-1:0] fault_value;
  wire [BITS-1:0] read_word;
  integer i;

  // Stuck-at cell, seen on every read of its word
  assign fault_bit = (addr_in == FAULT_ADDR) ? ({{(BITS-1){1'b0}},1'b1} << FAULT_BIT) : {BITS{1'b0}};
  assign fault_value = FAULT_VALUE ? fault_bit : {BITS{1'b0}};
  assign read_word = (mem[addr_in] & ~fault_bit) | fault_value;

  // A write stores wd_in and returns the old word. Without ce_in the output holds.
  // An unknown control or address makes the output and the words it may hit unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= read_word;
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= {BITS{1'bx}};
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        for (i = 0; i < WORD_DEPTH; i = i + 1) begin
          mem[i] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule
