module vce_tb_hold
  import vce_tb_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter string NAME = "port"
) (
  input logic             clk,
  input logic             active,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);

  logic waiting;
  logic [WIDTH-1:0] held;

  initial waiting = 0;

  always @(posedge clk) begin
    if (!active) begin
      waiting <= 0;
    end else begin
      if (waiting && !valid)
        fail($sformatf("%s valid dropped before ready", NAME));
      else if (waiting && data != held)
        fail($sformatf("%s data changed while valid waited for ready", NAME));
      waiting <= valid && !ready;
      held <= data;
    end
  end

endmodule
