// Lowest set bit of a 64-bit request vector, found in eight groups of eight.
module vce_wr_first (
  input  logic [63:0] request,
  output logic        any,
  output logic [5:0]  index
);

  // GROUPS
  logic [7:0] group_any;
  logic [2:0] group_first [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |request[g*8 +: 8];
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (request[g*8 + b]) begin
          group_first[g] = b[2:0];
        end
      end
    end
  end

  // GROUP SELECT
  logic [2:0] group;

  always_comb begin
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = g[2:0];
      end
    end
  end

  assign any = |group_any;
  assign index = {group, group_first[group]};

endmodule
