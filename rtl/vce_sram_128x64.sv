// Two-port 128 x 64 register file with write mask and its memory BIST collar.
module vce_sram_128x64
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  bist_t       bist,
  output logic        bist_fail,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  localparam int WIDTH = 64;

  // BIST BUS REGISTER
  // The controller's bus is registered next to each macro, because a broadcast
  // from one flop to the muxes of all ten macros does not settle in a cycle. The
  // keep attribute stops synthesis from merging the ten equal registers into one.
  bist_t collar_bist;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      collar_bist <= '0;
    end else begin
      collar_bist <= bist;
    end
  end

  // COLLAR MUX
  // BIST addresses at or above the depth give no access. A BIST write uses the
  // write port and a BIST read the read port, both at the same address.
  logic bist_access;
  logic macro_wen;
  logic macro_ren;
  logic [6:0] macro_waddr;
  logic [6:0] macro_raddr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_wmask;
  logic [WIDTH-1:0] macro_rdata;

  assign bist_access = collar_bist.enable && !collar_bist.addr[7];
  assign macro_wen = collar_bist.active ? (bist_access && collar_bist.write) : we;
  assign macro_ren = collar_bist.active ? (bist_access && !collar_bist.write) : re;
  assign macro_waddr = collar_bist.active ? collar_bist.addr[6:0] : waddr;
  assign macro_raddr = collar_bist.active ? collar_bist.addr[6:0] : raddr;
  assign macro_wdata = collar_bist.active ? {WIDTH{collar_bist.data}} : wdata;
  assign macro_wmask = collar_bist.active ? {WIDTH{1'b1}} : wmask;

  // MACRO
  fakeregfile_128x64 macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  assign rdata = macro_rdata;

  // COMPARE
  // Read data is reduced to two flags one cycle after the macro output, and the
  // controller's compare, two cycles after the read, chooses between them.
  logic read_issued;
  logic ones_seen;                       // some bit read as 1
  logic zeros_seen;                      // some bit read as 0
  logic mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      ones_seen <= 1'b0;
      zeros_seen <= 1'b0;
    end else begin
      read_issued <= collar_bist.active && bist_access && !collar_bist.write;
      ones_seen <= read_issued && (|macro_rdata);
      zeros_seen <= read_issued && !(&macro_rdata);
    end
  end

  assign mismatch = collar_bist.data ? zeros_seen : ones_seen;

  // STICKY FAIL FLAG
  // Only a run's clear resets the flag. A core reset leaves it, because the TAP may still be
  // capturing it under a done that has not yet fallen on the tck side, and every reader masks
  // the flag with done, which the reset clears.
  always_ff @(posedge clk) begin
    if (collar_bist.clear) begin
      bist_fail <= 1'b0;
    end else if (collar_bist.compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
