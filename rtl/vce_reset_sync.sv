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
  assign rst = test_mode ? !rst_n : !stage2;

  // Port boundary flops also clear on rst_early, which is high from the first edge with the pin
  // low until rst takes over, so that their outputs drop at that edge. Release still waits for
  // stage2, which masks the pin as it rises.
  assign rst_early = !rst_n && !rst;

endmodule
