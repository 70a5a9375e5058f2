// Descriptor pool of the chain walker, two banks of 64 entries split by index parity.
module vce_walker_pool
  import vce_pkg::*;
#(
  parameter int SLOT_BITS = 3,
  parameter int ENTRY_BITS = 133
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // STORE
  input  logic [1:0]            store_low,
  input  logic [1:0]            store_high,
  input  logic [ENTRY_BITS-1:0] store_low_data [2],
  input  logic [ENTRY_BITS-1:0] store_high_data [2],
  output logic [1:0]            room_line,
  output logic [1:0]            room_one,
  output logic [6:0]            freed_count [2],

  // LOOKUP, LANE n SEARCHES BANK n
  input  logic [1:0]            look_valid,
  input  logic [SLOT_BITS-1:0]  look_slot [2],
  input  logic [13:0]           look_index [2],
  output logic [1:0]            found,
  output logic [5:0]            found_entry [2],
  output logic [ENTRY_BITS-1:0] found_data [2],

  // REFERENCES
  input  logic [1:0]            mark_valid,
  input  logic [5:0]            mark_entry [2],

  // STREAM READ PORTS
  input  logic [5:0]            read_entry [2],
  output logic [ENTRY_BITS-1:0] read_data [2],

  // RELEASE
  input  logic [63:0]           release_mask [2],
  input  logic                  drop_valid,
  input  logic [SLOT_BITS-1:0]  drop_slot
);

  localparam int BANK = POOL / 2;

  // Field positions inside an entry.
  localparam int SLOT_LSB = ENTRY_BITS - 1 - SLOT_BITS;
  localparam int INDEX_LSB = SLOT_LSB - 14;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    logic [ENTRY_BITS-1:0] entry [BANK];
    logic [BANK-1:0] used;
    logic [BANK-1:0] referenced;
    logic [BANK-1:0] write_low;
    logic [BANK-1:0] write_high;
    logic [BANK-1:0] dropped;
    logic [BANK-1:0] next_free;
    logic [5:0] pick_low;
    logic [5:0] pick_high;
    logic pick_any;
    logic [5:0] low_candidate;
    logic [5:0] high_candidate;
    logic [BANK-1:0] freed;
    logic [6:0] free_count;

    // ENTRY WRITES
    for (genvar e = 0; e < BANK; e++) begin : g_entry
      logic gclk;
      logic [ENTRY_BITS-1:0] value;

      assign write_low[e] = store_low[b] && pick_any && pick_low == 6'(e);
      assign write_high[e] = store_high[b] && pick_any && pick_high == 6'(e);

      vce_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_low[e] || write_high[e]),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= write_low[e] ? store_low_data[b] : store_high_data[b];
      end

      assign entry[e] = value;

      assign dropped[e] = drop_valid && used[e] && !referenced[e]
                          && entry[e][SLOT_LSB +: SLOT_BITS] == drop_slot;
    end

    // FREE ENTRY PICKS
    // The lowest and the highest free entry are picked from the next free set, so
    // that a line can store its two descriptors of this bank in one cycle.
    assign next_free = ~(used | write_low | write_high) | release_mask[b] | dropped;

    always_comb begin
      low_candidate = '0;
      high_candidate = '0;
      for (int e = BANK - 1; e >= 0; e--) begin
        if (next_free[e]) begin
          low_candidate = 6'(e);
        end
      end
      for (int e = 0; e < BANK; e++) begin
        if (next_free[e]) begin
          high_candidate = 6'(e);
        end
      end
    end

    // The free count lags one cycle, so the line threshold keeps two entries of margin.
    always_comb begin
      free_count = '0;
      for (int e = 0; e < BANK; e++) begin
        free_count = free_count + 7'(!used[e]);
      end
    end

    // Freed entries are counted a cycle late, which only delays the walker's credit.
    always_comb begin
      freed_count[b] = '0;
      for (int e = 0; e < BANK; e++) begin
        freed_count[b] = freed_count[b] + 7'(freed[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        used <= '0;
        referenced <= '0;
        pick_low <= '0;
        pick_high <= 6'(BANK - 1);
        pick_any <= 1'b1;
        room_line[b] <= 1'b0;
        room_one[b] <= 1'b0;
        freed <= '0;
      end else begin
        used <= ~next_free;
        for (int e = 0; e < BANK; e++) begin
          if (release_mask[b][e] || dropped[e] || write_low[e] || write_high[e]) begin
            referenced[e] <= 1'b0;
          end
          if (mark_valid[b] && mark_entry[b] == 6'(e)) begin
            referenced[e] <= 1'b1;
          end
        end
        pick_low <= low_candidate;
        pick_high <= high_candidate;
        pick_any <= |next_free;
        room_line[b] <= free_count >= 7'(POOL_RESERVE + 4);
        room_one[b] <= |next_free;
        freed <= (release_mask[b] | dropped) & used;
      end
    end

    // LOOKUP
    logic [BANK-1:0] match;
    logic [BANK-1:0] winner;
    logic [5:0] first_index;
    logic [ENTRY_BITS-1:0] selected;

    // An entry that matched in either of the two previous lookups is not yet marked
    // referenced, so it is kept out of this one; two walks never take one entry.
    always_ff @(posedge clk) begin
      for (int e = 0; e < BANK; e++) begin
        match[e] <= look_valid[b] && used[e] && !referenced[e] && !match[e]
                    && !(found[b] && found_entry[b] == 6'(e))
                    && entry[e][SLOT_LSB +: SLOT_BITS] == look_slot[b]
                    && entry[e][INDEX_LSB +: 14] == look_index[b];
      end
    end

    // A referenced entry never matches, so a stale entry of a reused batch slot stays
    // invisible. Duplicates of one descriptor can exist after a refetch, and the lowest wins.
    always_comb begin
      winner = '0;
      first_index = '0;
      for (int e = BANK - 1; e >= 0; e--) begin
        if (match[e]) begin
          winner = '0;
          winner[e] = 1'b1;
          first_index = 6'(e);
        end
      end
      selected = '0;
      for (int e = 0; e < BANK; e++) begin
        selected = selected | (entry[e] & {ENTRY_BITS{winner[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        found[b] <= 1'b0;
      end else begin
        found[b] <= |match;
      end
    end

    always_ff @(posedge clk) begin
      found_entry[b] <= first_index;
      found_data[b] <= selected;
    end

    // STREAM READ
    assign read_data[b] = entry[read_entry[b]];

  end

endmodule
