// Macro shims that run a good and a faulty copy of each macro model side by side.

// FAULT SELECTION
// Each shim keeps both copies in step and returns the faulty copy's read data only when its
// instance path contains the +fault= argument, where a slash also matches a hierarchy dot. One
// build then serves every fault case, since the models take their stuck-at cell as a parameter.
`define VCE_FAULT_MATCH \
  reg fault_here; \
  initial begin : match \
    reg [8*200-1:0] want; \
    reg [8*200-1:0] path; \
    integer want_length; \
    integer path_length; \
    integer start; \
    integer index; \
    reg same; \
    fault_here = 1'b0; \
    if ($value$plusargs("fault=%s", want)) begin \
      $sformat(path, "%m"); \
      want_length = 0; \
      while (want_length < 200 && want[8*want_length +: 8] != 8'd0) want_length = want_length + 1; \
      path_length = 0; \
      while (path_length < 200 && path[8*path_length +: 8] != 8'd0) path_length = path_length + 1; \
      for (start = 0; start + want_length <= path_length; start = start + 1) begin \
        same = 1'b1; \
        for (index = 0; index < want_length; index = index + 1) \
          if (path[8*(start + index) +: 8] != want[8*index +: 8] && \
              !(path[8*(start + index) +: 8] == "." && want[8*index +: 8] == "/")) same = 1'b0; \
        if (same && want_length > 0) fault_here = 1'b1; \
      end \
      if (fault_here) $display("fault: %m reads bit %0d of word %0d as %0d", FAULT_BIT, FAULT_ADDR, FAULT_VALUE); \
    end \
  end

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter FAULT_ADDR = 201;
  parameter FAULT_BIT = 93;
  parameter FAULT_VALUE = 1'b1;
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  wire [127:0] good_out;
  wire [127:0] faulty_out;
  `VCE_FAULT_MATCH
  fakeram_256x128_model good (.rd_out(good_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  fakeram_256x128_model #(.FAULT_ADDR(FAULT_ADDR), .FAULT_BIT(FAULT_BIT), .FAULT_VALUE(FAULT_VALUE)) faulty (
    .rd_out(faulty_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  assign rd_out = fault_here ? faulty_out : good_out;
endmodule

module fakeram7_64x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter FAULT_ADDR = 45;
  parameter FAULT_BIT = 170;
  parameter FAULT_VALUE = 1'b0;
  output [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;
  wire [255:0] good_out;
  wire [255:0] faulty_out;
  `VCE_FAULT_MATCH
  fakeram7_64x256_model good (.rd_out(good_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  fakeram7_64x256_model #(.FAULT_ADDR(FAULT_ADDR), .FAULT_BIT(FAULT_BIT), .FAULT_VALUE(FAULT_VALUE)) faulty (
    .rd_out(faulty_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  assign rd_out = fault_here ? faulty_out : good_out;
endmodule

module fakeregfile_128x64 (rdata_out, raddr_in, ren_in, rclk, wdata_in, waddr_in, wen_in, wmask_in, wclk);
  parameter FAULT_ADDR = 99;
  parameter FAULT_BIT = 37;
  parameter FAULT_VALUE = 1'b1;
  output [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [6:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input wclk;
  wire [63:0] good_out;
  wire [63:0] faulty_out;
  `VCE_FAULT_MATCH
  fakeregfile_128x64_model good (.rdata_out(good_out), .raddr_in(raddr_in), .ren_in(ren_in), .rclk(rclk),
    .wdata_in(wdata_in), .waddr_in(waddr_in), .wen_in(wen_in), .wmask_in(wmask_in), .wclk(wclk));
  fakeregfile_128x64_model #(.FAULT_ADDR(FAULT_ADDR), .FAULT_BIT(FAULT_BIT), .FAULT_VALUE(FAULT_VALUE)) faulty (
    .rdata_out(faulty_out), .raddr_in(raddr_in), .ren_in(ren_in), .rclk(rclk),
    .wdata_in(wdata_in), .waddr_in(waddr_in), .wen_in(wen_in), .wmask_in(wmask_in), .wclk(wclk));
  assign rdata_out = fault_here ? faulty_out : good_out;
endmodule
