// Single-port 256 x 128 SRAM with its memory BIST collar.
module vce_sram_256x128
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  bist_t        bist,
  output logic         bist_fail,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  localparam int WIDTH = 128;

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
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  assign macro_ce = collar_bist.active ? collar_bist.enable : ce;
  assign macro_we = collar_bist.active ? collar_bist.write : we;
  assign macro_addr = collar_bist.active ? collar_bist.addr : addr;
  assign macro_wdata = collar_bist.active ? {WIDTH{collar_bist.data}} : wdata;

  // MACRO
  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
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
      read_issued <= collar_bist.active && collar_bist.enable && !collar_bist.write;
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
