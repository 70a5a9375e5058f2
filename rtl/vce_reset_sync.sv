// Reset synchronizer giving a synchronous active-high reset from an active-low pin.
module vce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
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

endmodule
