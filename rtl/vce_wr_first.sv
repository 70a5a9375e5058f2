// Lowest set bit of a 64-bit request vector, as a one-hot word and as an index.
module vce_wr_first (
  input  logic [63:0] request,
  output logic        any,
  output logic [63:0] hot,
  output logic [5:0]  index
);

  // The search runs on a tree of four-way nodes. A wider node maps to a ripple of ORs over
  // the bits below each bit.
  function automatic logic [3:0] lowest_of_four(input logic [3:0] bits);
    return {bits[3] && !bits[2] && !bits[1] && !bits[0], bits[2] && !bits[1] && !bits[0],
            bits[1] && !bits[0], bits[0]};
  endfunction

  // ANY BITS PER NODE
  logic [15:0] any_4;
  logic [3:0] any_16;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      any_4[n] = |request[n*4 +: 4];
    end
    for (int n = 0; n < 4; n++) begin
      any_16[n] = |any_4[n*4 +: 4];
    end
  end

  // FIRST NODE AT EACH LEVEL
  logic [3:0] hot_16;
  logic [15:0] hot_4;

  always_comb begin
    hot_16 = lowest_of_four(any_16);
    for (int n = 0; n < 4; n++) begin
      hot_4[n*4 +: 4] = lowest_of_four(any_4[n*4 +: 4]) & {4{hot_16[n]}};
    end
    for (int n = 0; n < 16; n++) begin
      hot[n*4 +: 4] = lowest_of_four(request[n*4 +: 4]) & {4{hot_4[n]}};
    end
  end

  // INDEX
  // Each digit is the code of its node's lowest child, selected by the one-hot of the level
  // above, so that no wide OR waits on the last level.
  function automatic logic [1:0] code_of_four(input logic [3:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  always_comb begin
    index[5:4] = code_of_four(any_16);
    index[3:2] = 2'd0;
    index[1:0] = 2'd0;
    for (int n = 0; n < 4; n++) begin
      index[3:2] = index[3:2] | (code_of_four(any_4[n*4 +: 4]) & {2{hot_16[n]}});
    end
    for (int n = 0; n < 16; n++) begin
      index[1:0] = index[1:0] | (code_of_four(request[n*4 +: 4]) & {2{hot_4[n]}});
    end
  end

  assign any = |any_16;

endmodule
