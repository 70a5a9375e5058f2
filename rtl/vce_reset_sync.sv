// Reset synchronizer giving a synchronous active-high reset from an active-low pin.
module vce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic stage1;
  logic stage2;

  // The pin is sampled as data because the kit's scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Test mode takes the reset straight from the pin so that the tester controls it.
  (* keep *) logic rst_mux;
  assign rst_mux = test_mode ? !rst_n : !stage2;
  assign rst = rst_mux;

  // Port boundary flops also clear on rst_early, which is high from the first edge with the pin
  // low until rst takes over, so that their outputs drop at that edge. Release still waits for
  // stage2, which masks the pin as it rises. Both nets are kept apart so that mapping cannot fold
  // the pin into rst, where the timer would see it reach every flop of the domain.
  (* keep *) logic early;
  assign early = !rst_n && stage2 && !test_mode;
  assign rst_early = early;

endmodule
