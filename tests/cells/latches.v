// Latch and clock-gate models that Yosys read_liberty leaves out.

// CLOCK GATES
// The enable latch is open while CLK is low, so GCLK only ever carries whole pulses of CLK.
`define VCE_ICG(name) \
module name (GCLK, CLK, ENA, SE); \
  output GCLK; \
  input CLK; \
  input ENA; \
  input SE; \
  reg enable_latched; \
  always @* if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define VCE_LATCH_LOW(name) \
module name (Q, CLK, D); \
  output Q; \
  input CLK; \
  input D; \
  reg state; \
  always @* if (!CLK) state = D; \
  assign Q = state; \
endmodule

`define VCE_LATCH_HIGH(name) \
module name (Q, CLK, D); \
  output Q; \
  input CLK; \
  input D; \
  reg state; \
  always @* if (CLK) state = D; \
  assign Q = state; \
endmodule
