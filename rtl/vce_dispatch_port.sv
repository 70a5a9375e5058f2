// Beat sequencer of one engine port: reset flush, head beats in order, packed segments.
module vce_dispatch_port
  import vce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         direct,         // a request for this port is dispatched now
  input  logic [184:0] direct_head,    // {last, head beat bits 183:0}
  output logic         flush,          // reset flush beat not yet sent
  output logic [1:0]   head_count,     // head beats waiting for their turn

  input  logic [1:0]   piece_count,
  input  logic [97:0]  piece0,
  input  logic [97:0]  piece1,
  input  logic         other_take,
  output logic         take,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_beat
);

  typedef struct packed {
    logic [63:0] addr;
    logic [31:0] len;
    logic dst;
    logic last;
  } piece_t;

  typedef struct packed {
    logic last;
    logic [183:0] fields;
  } head_t;

  localparam logic [255:0] FLUSH_BEAT = {1'b1, BEAT_FLUSH, 253'd0};

  function automatic logic [255:0] head_beat(input head_t head);
    return {head.last, BEAT_HEAD, 69'd0, head.fields};
  endfunction

  function automatic logic [255:0] segment_beat(input piece_t first, input piece_t second,
                                                input logic two, input logic last);
    logic [255:0] beat;
    beat = '0;
    beat[63:0] = first.addr;
    beat[95:64] = first.len;
    beat[159:96] = two ? second.addr : 64'd0;
    beat[191:160] = two ? second.len : 32'd0;
    beat[192] = first.dst;
    beat[193] = two && second.dst;
    beat[194] = two;
    beat[254:253] = BEAT_SEGMENT;
    beat[255] = last;
    return beat;
  endfunction

  piece_t new0;
  piece_t new1;
  head_t head_in;

  assign new0 = piece_t'(piece0);
  assign new1 = piece_t'(piece1);
  assign head_in = head_t'(direct_head);

  // STATE
  logic open;                            // head sent, last segment not yet
  logic hold_valid;
  piece_t hold;
  head_t waiting [2];
  logic head_read;
  logic head_write;

  // BEAT CHOICE
  logic idle;
  logic direct_go;
  logic head_go;
  logic hold_flush;
  logic segment_state;
  logic [1:0] available;
  piece_t first;
  piece_t second;
  logic segment_pair;
  logic segment_single;
  logic segment_ready;
  logic consumed;

  assign idle = !flush && !open && (head_count == 2'd0);
  assign direct_go = direct && idle;
  assign head_go = !flush && !open && (head_count != 2'd0);
  assign hold_flush = open && hold_valid && hold.last;
  assign segment_state = open && !hold_flush;

  assign available = 2'(hold_valid) + piece_count;
  assign first = hold_valid ? hold : new0;
  assign second = hold_valid ? new0 : new1;
  assign segment_pair = segment_state && (hold_valid ? (piece_count != 2'd0) : (piece_count == 2'd2));
  assign segment_single = segment_state && !hold_valid && (piece_count == 2'd1) && new0.last;
  assign segment_ready = segment_pair || segment_single;

  // A head beat can go out while the first piece of its command settles in the
  // hold register, which keeps the port busy in the cycle that the pieces arrive.
  always_comb begin
    if (flush || hold_flush) begin
      take = (piece_count == 2'd0);
    end else if (!open) begin
      take = (piece_count == 2'd0) ||
             (head_go && piece_count == 2'd1 && !new0.last && !waiting[head_read].last && out_ready);
    end else if (segment_ready) begin
      take = out_ready;
    end else begin
      take = 1'b1;
    end
  end

  assign consumed = take && other_take && (piece_count != 2'd0);

  assign out_valid = flush || direct_go || head_go || hold_flush || (segment_ready && other_take);

  always_comb begin
    if (flush) begin
      out_beat = FLUSH_BEAT;
    end else if (direct_go) begin
      out_beat = head_beat(head_in);
    end else if (head_go) begin
      out_beat = head_beat(waiting[head_read]);
    end else if (hold_flush) begin
      out_beat = segment_beat(hold, hold, 1'b0, 1'b1);
    end else begin
      out_beat = segment_beat(first, second, segment_pair, segment_pair ? second.last : first.last);
    end
  end

  // SEQUENCE STATE
  logic head_push;
  logic head_pop;

  assign head_push = direct && !(direct_go && out_ready);
  assign head_pop = head_go && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b1;
      open <= 1'b0;
      hold_valid <= 1'b0;
      head_count <= '0;
      head_read <= 1'b0;
      head_write <= 1'b0;
    end else begin
      if (flush && out_ready) begin
        flush <= 1'b0;
      end

      if (direct_go && out_ready) begin
        open <= !head_in.last;
      end else if (head_pop) begin
        open <= !waiting[head_read].last;
      end else if (hold_flush && out_ready) begin
        open <= 1'b0;
      end else if (segment_ready && consumed) begin
        open <= !(segment_pair ? second.last : first.last);
      end

      if (hold_flush && out_ready) begin
        hold_valid <= 1'b0;
      end else if (consumed) begin
        if (segment_pair) begin
          hold_valid <= hold_valid && (piece_count == 2'd2);
        end else if (!segment_single) begin
          hold_valid <= 1'b1;
        end
      end

      head_count <= head_count + 2'(head_push) - 2'(head_pop);
      if (head_push) begin
        head_write <= !head_write;
      end
      if (head_pop) begin
        head_read <= !head_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consumed) begin
      if (segment_pair) begin
        hold <= new1;
      end else if (!segment_single) begin
        hold <= new0;
      end
    end
  end

  // HEAD QUEUE
  for (genvar i = 0; i < 2; i++) begin : g_waiting
    logic entry_clk;
    head_t entry;
    vce_clock_gate u_gate (
      .clk     (clk),
      .enable  (head_push && head_write == 1'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );
    always_ff @(posedge entry_clk) begin
      entry <= head_in;
    end
    assign waiting[i] = entry;
  end

endmodule
