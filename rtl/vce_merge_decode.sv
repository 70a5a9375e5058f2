// One-hot decode of a slot number, built from two predecoded nibbles.
module vce_merge_decode (
  input  logic         enable,
  input  logic [7:0]   slot,
  output logic [255:0] select
);

  // PREDECODE
  logic [15:0] high;
  logic [15:0] low;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      high[n] = enable && (slot[7:4] == n[3:0]);
      low[n] = (slot[3:0] == n[3:0]);
    end
  end

  // SELECT
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      select[i] = high[i / 16] && low[i % 16];
    end
  end

endmodule
