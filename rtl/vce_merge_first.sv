// Lowest set bit of a 256-bit request vector, found in sixteen groups of sixteen.
module vce_merge_first (
  input  logic [255:0] request,
  output logic         any,
  output logic [7:0]   index
);

  // GROUPS
  logic [15:0] group_any;
  logic [3:0] group_first [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |request[g*16 +: 16];
      group_first[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (request[g*16 + b]) begin
          group_first[g] = b[3:0];
        end
      end
    end
  end

  // GROUP SELECT
  logic [3:0] group;

  always_comb begin
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = g[3:0];
      end
    end
  end

  assign any = |group_any;
  assign index = {group, group_first[group]};

endmodule
