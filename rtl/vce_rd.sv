// AXI4 read master with per-ID burst lists and an R path that never stalls.
module vce_rd
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  input  logic         req_valid,
  output logic         req_ready,
  input  rdreq_t       req,

  output logic         beat_valid,
  output rdbeat_t      beat,

  output logic [5:0]   rd_arid,
  output logic [63:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  output logic [2:0]   rd_arsize,
  output logic [1:0]   rd_arburst,
  output logic         rd_arlock,
  output logic [3:0]   rd_arcache,
  output logic [2:0]   rd_arprot,
  output logic [3:0]   rd_arqos,
  output logic         rd_arvalid,
  input  logic         rd_arready,
  input  logic [5:0]   rd_rid,
  input  logic [511:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  input  logic         rd_rvalid,
  output logic         rd_rready
);

  localparam int TW = $clog2(TRACKERS);

  // CONSTANT AR ATTRIBUTES
  assign rd_arsize = 3'd6;
  assign rd_arburst = 2'b01;
  assign rd_arlock = 1'b0;
  assign rd_arcache = 4'b0010;
  assign rd_arprot = 3'b010;
  assign rd_arqos = 4'd0;

  // TRACKER ALLOCATION
  // A free tracker is picked one cycle ahead, so that acceptance needs no search.
  logic [TRACKERS-1:0] free;
  logic pick_valid;
  logic [TW-1:0] pick;
  logic candidate_valid;
  logic [TW-1:0] candidate;
  logic hold_valid;
  logic accept;
  logic refill;

  assign req_ready = pick_valid && !hold_valid;
  assign accept = req_valid && req_ready;
  assign refill = !pick_valid || accept;

  // Lowest free tracker as a one-hot word, searched on a tree of four-way nodes, because a
  // priority loop maps to a ripple chain.
  function automatic logic [3:0] lowest_of_four(input logic [3:0] bits);
    return {bits[3] && !bits[2] && !bits[1] && !bits[0], bits[2] && !bits[1] && !bits[0],
            bits[1] && !bits[0], bits[0]};
  endfunction

  logic [15:0] free_4;
  logic [3:0] free_16;
  logic [3:0] hot_16;
  logic [15:0] hot_4;
  logic [TRACKERS-1:0] candidate_hot;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      free_4[n] = |free[n*4 +: 4];
    end
    for (int n = 0; n < 4; n++) begin
      free_16[n] = |free_4[n*4 +: 4];
    end
    hot_16 = lowest_of_four(free_16);
    for (int n = 0; n < 4; n++) begin
      hot_4[n*4 +: 4] = lowest_of_four(free_4[n*4 +: 4]) & {4{hot_16[n]}};
    end
    for (int n = 0; n < 16; n++) begin
      candidate_hot[n*4 +: 4] = lowest_of_four(free[n*4 +: 4]) & {4{hot_4[n]}};
    end
  end

  always_comb begin
    candidate = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      if (candidate_hot[t]) begin
        candidate = candidate | TW'(t);
      end
    end
  end

  assign candidate_valid = |free_16;

  // AR BOUNDARY REGISTER AND SKID
  rdreq_t hold;
  logic ar_load;

  assign ar_load = !rd_arvalid || rd_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_arvalid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (ar_load) begin
        rd_arvalid <= hold_valid || accept;
        hold_valid <= 1'b0;
      end else if (accept) begin
        hold_valid <= 1'b1;
      end
    end

    // ARVALID drops at the first edge of a core reset, two edges before rst arrives, because
    // AXI requires a master in reset to drive it low.
    if (rst_early) begin
      rd_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load && hold_valid) begin
      rd_arid <= hold.id;
      rd_araddr <= hold.addr;
      rd_arlen <= hold.len;
    end else if (ar_load && accept) begin
      rd_arid <= req.id;
      rd_araddr <= req.addr;
      rd_arlen <= req.len;
    end
    if (!ar_load && accept) begin
      hold.id <= req.id;
      hold.addr <= req.addr;
      hold.len <= req.len;
    end
  end

  // R BOUNDARY REGISTER
  logic r1_valid;
  logic [5:0] r1_id;
  logic [511:0] r1_data;
  logic r1_error;
  logic r1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_rready <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      rd_rready <= 1'b1;
      r1_valid <= rd_rvalid && rd_rready;
    end
  end

  // The data registers load every cycle, since valid qualifies them, to spare 1,024 enables.
  always_ff @(posedge clk) begin
    r1_id <= rd_rid;
    r1_data <= rd_rdata;
    r1_error <= rd_rresp != 2'b00;
    r1_last <= rd_rlast;
    beat.data <= r1_data;
  end

  // TRACKERS AND PER-ID LISTS
  // Each tracker holds its ID, head and tail flags and a pointer to its predecessor, so that
  // the beat lookup is one compare per tracker and one AND-OR over the trackers, not a head
  // table read followed by a tracker read.
  logic [1:0] kind [TRACKERS];
  logic [31:0] user [TRACKERS];
  logic [5:0] tracker_id [TRACKERS];
  logic [TW-1:0] prev [TRACKERS];
  logic [TRACKERS-1:0] is_head;
  logic [TRACKERS-1:0] is_tail;
  logic [TRACKERS-1:0] linked;           // open behind another burst of its ID

  // The retiring tracker is registered both as an index, for the successor compare, and as
  // a one-hot word for the flags and the free list.
  logic retire_valid;
  logic [TRACKERS-1:0] retire_hot;
  logic [TW-1:0] retire_tracker;
  logic [TRACKERS-1:0] successor;

  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      successor[t] = retire_valid && linked[t] && (prev[t] == retire_tracker);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      kind[pick] <= req.kind;
      user[pick] <= req.user;
      tracker_id[pick] <= req.id;
    end
  end

  // The burst joins its ID's list in two steps after acceptance, from registers. The first
  // finds the tail and marks the new burst as the tail. The second writes the link and the
  // head flag, and makes the burst the head if its predecessor retires meanwhile. Its first
  // beat can reach the R boundary register three cycles after acceptance at the earliest,
  // when both steps are done.
  logic append_valid;
  logic [5:0] append_id;
  logic [TW-1:0] append_tracker;
  logic [TRACKERS-1:0] tail_hit;
  logic [TW-1:0] tail_tracker;
  logic link_valid;
  logic [TW-1:0] link_tracker;
  logic [TW-1:0] link_prev;
  logic link_alone;                      // no open burst of its ID at the first step
  logic link_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      append_valid <= accept;
      link_valid <= append_valid;
    end
  end

  always_ff @(posedge clk) begin
    append_id <= req.id;
    append_tracker <= pick;
    link_tracker <= append_tracker;
    link_prev <= tail_tracker;
    link_alone <= (tail_hit == '0);
  end

  always_comb begin
    tail_tracker = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      tail_hit[t] = is_tail[t] && !retire_hot[t] && (tracker_id[t] == append_id);
      tail_tracker = tail_tracker | (TW'(t) & {TW{tail_hit[t]}});
    end
  end

  assign link_head = link_alone || (retire_valid && (retire_tracker == link_prev));

  always_ff @(posedge clk) begin
    if (link_valid) begin
      prev[link_tracker] <= link_prev;
    end
  end

  // The successor of a retiring tracker becomes the head of its ID. A tracker in either
  // append step is new, so it is never the retiring tracker or its successor.
  always_ff @(posedge clk) begin
    if (rst) begin
      is_head <= '0;
      is_tail <= '0;
      linked <= '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (link_valid && link_tracker == TW'(t)) begin
          is_head[t] <= link_head;
          linked[t] <= !link_head;
        end else if (successor[t]) begin
          is_head[t] <= 1'b1;
          linked[t] <= 1'b0;
        end else if (retire_hot[t]) begin
          is_head[t] <= 1'b0;
        end
        if (append_valid && append_tracker == TW'(t)) begin
          is_tail[t] <= 1'b1;
        end else if (retire_hot[t] || (append_valid && tail_hit[t])) begin
          is_tail[t] <= 1'b0;
        end
      end
    end
  end

  // FREE LIST
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      pick_valid <= 1'b0;
      pick <= '0;
    end else begin
      if (refill) begin
        pick_valid <= candidate_valid;
        pick <= candidate;
      end
      for (int t = 0; t < TRACKERS; t++) begin
        if (refill && candidate_hot[t]) begin
          free[t] <= 1'b0;
        end
        if (retire_hot[t]) begin
          free[t] <= 1'b1;
        end
      end
    end
  end

  // BEAT LOOKUP
  // A beat of the ID whose burst retired in the previous cycle belongs to that burst's
  // successor, because the flags are only updated at the end of this cycle. The successor's
  // fields are read in parallel from registers alone, and the ID compare selects between them
  // and the head's.
  logic [5:0] retire_id;
  logic same_as_retire;
  logic [TRACKERS-1:0] head_hit;
  logic [31:0] head_user;
  logic [31:0] next_user;
  logic [1:0] head_kind;
  logic [1:0] next_kind;
  logic [TW-1:0] head_tracker;
  logic [TW-1:0] next_tracker;
  logic [7:0] beat_count;

  always_comb begin
    head_user = '0;
    next_user = '0;
    head_kind = '0;
    next_kind = '0;
    head_tracker = '0;
    next_tracker = '0;
    for (int t = 0; t < TRACKERS; t++) begin
      head_hit[t] = is_head[t] && (tracker_id[t] == r1_id);
      head_user = head_user | (user[t] & {32{head_hit[t]}});
      next_user = next_user | (user[t] & {32{successor[t]}});
      head_kind = head_kind | (kind[t] & {2{head_hit[t]}});
      next_kind = next_kind | (kind[t] & {2{successor[t]}});
      head_tracker = head_tracker | (TW'(t) & {TW{head_hit[t]}});
      next_tracker = next_tracker | (TW'(t) & {TW{successor[t]}});
    end
  end

  assign same_as_retire = retire_valid && (retire_id == r1_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      retire_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_valid <= r1_valid;
      retire_valid <= r1_valid && r1_last;
      if (r1_valid) begin
        beat_count <= r1_last ? 8'd0 : beat_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      beat.user <= same_as_retire ? next_user : head_user;
      beat.kind <= same_as_retire ? next_kind : head_kind;
      beat.beat <= beat_count;
      beat.last <= r1_last;
      beat.error <= r1_error;
      retire_id <= r1_id;
      retire_tracker <= same_as_retire ? next_tracker : head_tracker;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_hot <= '0;
    end else begin
      retire_hot <= (r1_valid && r1_last) ? (same_as_retire ? successor : head_hit) : '0;
    end
  end

endmodule
