// Byte aligner that cuts the 72-byte request header out of its read bursts.
module vce_align
  import vce_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    scan_en,
  input  logic    beat_valid,
  input  rdbeat_t beat,
  output logic    header_valid,
  output header_t header
);

  // BEAT DECODE
  hdruser_t user;
  logic header_beat;
  logic last_beat;
  logic direct;                          // single-piece header, stage 1 in this cycle
  logic deferred;                        // dummy or piece, stage 1 in the next cycle

  assign user = hdruser_t'(beat.user);
  assign header_beat = beat_valid && (beat.kind == RD_HEADER);
  assign last_beat = header_beat && beat.last;
  assign direct = last_beat && !user.multi && !user.dummy;
  assign deferred = last_beat && (user.multi || user.dummy);

  // HELD BEATS
  // Every header beat is kept by its number. A dummy beat is stored as zeros, so
  // that a window built from it gives the zero header.
  logic hold0_enable;
  logic hold1_enable;
  logic hold2_enable;
  logic hold0_clk;
  logic hold1_clk;
  logic [511:0] hold0;
  logic [511:0] hold1;
  logic [55:0] hold2;                    // only bytes 0 to 6 of a third beat reach the header

  assign hold0_enable = header_beat && (beat.beat == 8'd0);
  assign hold1_enable = header_beat && (beat.beat == 8'd1);
  assign hold2_enable = header_beat && (beat.beat == 8'd2);

  vce_clock_gate u_gate_hold0 (
    .clk     (clk),
    .enable  (hold0_enable),
    .test_en (scan_en),
    .gclk    (hold0_clk)
  );

  vce_clock_gate u_gate_hold1 (
    .clk     (clk),
    .enable  (hold1_enable),
    .test_en (scan_en),
    .gclk    (hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= beat.data & {512{!user.dummy}};
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= beat.data;
  end

  always_ff @(posedge clk) begin
    if (hold2_enable) begin
      hold2 <= beat.data[55:0];
    end
  end

  // BURST ERROR
  logic error_run;
  logic burst_error;

  assign burst_error = error_run || beat.error;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_run <= 1'b0;
    end else if (header_beat) begin
      error_run <= burst_error && !beat.last;
    end
  end

  // WINDOW SELECTS
  // The selects of stage 1 are registered one beat ahead, so that the wide
  // muxes hang off flops. A beat of a direct burst sets them as if the next
  // beat were its last. The last beat of a dummy or a piece sets them for its
  // own stage 1 in the next cycle. A piece lands at header byte dest, so its
  // window is the burst moved up by whole beats (back) and then cut at
  // shift = offset - dest + 64 * back. Both cuts take one-hot selects, which
  // keep each select net at one load per output bit.
  logic [7:0] difference;
  logic [7:0] piece_end;
  logic [71:0] piece_mask;
  logic [7:0] shift;
  logic [7:0] coarse_pick;               // one-hot shift[5:3]
  logic [7:0] fine_pick;                 // one-hot shift[2:0]
  logic [2:0] upper_select;              // window bytes 64..127 from {hold0, hold1, beat}
  logic [3:0] top_select;                // window bytes 128..134 from {hold0, hold1, hold2, beat}
  logic [71:0] mask_select;              // header bytes that this burst writes

  assign difference = {2'b00, user.offset} - {1'b0, user.dest};
  assign shift = (deferred && !user.dummy) ? difference : {2'b00, user.offset};
  assign piece_end = {1'b0, user.dest} + {1'b0, user.length};

  always_comb begin
    for (int index = 0; index < HEADER_BYTES; index++) begin
      piece_mask[index] = (user.dest <= 7'(index)) && (8'(index) < piece_end);
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      coarse_pick <= 8'b1 << shift[5:3];
      fine_pick <= 8'b1 << shift[2:0];
      if (!deferred) begin
        upper_select <= (beat.beat == 8'd0) ? 3'b001 : 3'b010;
        top_select <= 4'b0001;
        mask_select <= '1;
      end else if (user.dummy) begin
        upper_select <= 3'b100;
        top_select <= 4'b1000;
        mask_select <= '1;
      end else begin
        mask_select <= piece_mask;
        case (difference[7:6])
          2'b00: begin
            upper_select <= 3'b010;
            top_select <= 4'b0010;
          end
          2'b11: begin
            upper_select <= 3'b100;
            top_select <= 4'b0100;
          end
          default: begin
            upper_select <= 3'b100;
            top_select <= 4'b1000;
          end
        endcase
      end
    end
  end

  // DEFERRED BURST
  logic deferred_valid;
  logic deferred_piece;
  logic deferred_last;
  logic deferred_dummy;
  logic deferred_error;
  logic [5:0] deferred_walk;

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= deferred;
    end
  end

  always_ff @(posedge clk) begin
    if (deferred) begin
      deferred_piece <= !user.dummy;
      deferred_last <= user.dummy || user.last_piece;
      deferred_dummy <= user.dummy;
      deferred_error <= burst_error;
      deferred_walk <= user.walk;
    end
  end

  // STAGE 1 WINDOW
  // A direct burst and a deferred one never meet here: a direct burst has at
  // least two beats, so its first beat would fall in the deferred burst's cycle.
  logic [511:0] window_upper;
  logic [55:0] window_top;
  logic [1079:0] window;

  assign window_upper = ({512{upper_select[0]}} & beat.data)
                      | ({512{upper_select[1]}} & hold1)
                      | ({512{upper_select[2]}} & hold0);
  assign window_top = ({56{top_select[0]}} & beat.data[55:0])
                    | ({56{top_select[1]}} & hold2)
                    | ({56{top_select[2]}} & hold1[55:0])
                    | ({56{top_select[3]}} & hold0[55:0]);
  assign window = {window_top, window_upper, hold0};

  // STAGE 1 CONTROL
  logic stage1_load;
  logic stage1_piece;
  logic stage1_last;
  logic stage1_dummy;
  logic stage1_error;
  logic [5:0] stage1_walk;

  assign stage1_load = direct || deferred_valid;

  always_comb begin
    if (deferred_valid) begin
      stage1_piece = deferred_piece;
      stage1_last = deferred_last;
      stage1_dummy = deferred_dummy;
      stage1_error = deferred_error;
      stage1_walk = deferred_walk;
    end else begin
      stage1_piece = 1'b0;
      stage1_last = 1'b1;
      stage1_dummy = 1'b0;
      stage1_error = burst_error;
      stage1_walk = user.walk;
    end
  end

  // STAGE 1 REGISTER
  logic coarse_clk;
  logic [631:0] coarse;                  // 79 bytes, cut at the shift in 8-byte steps
  logic coarse_valid;
  logic coarse_piece;
  logic coarse_last;
  logic coarse_dummy;
  logic coarse_error;
  logic [5:0] coarse_walk;
  logic [7:0] coarse_fine;
  logic [71:0] coarse_mask;

  vce_clock_gate u_gate_coarse (
    .clk     (clk),
    .enable  (stage1_load),
    .test_en (scan_en),
    .gclk    (coarse_clk)
  );

  logic [631:0] coarse_cut;

  always_comb begin
    coarse_cut = '0;
    for (int step = 0; step < 8; step++) begin
      coarse_cut = coarse_cut | ({632{coarse_pick[step]}} & window[64 * step +: 632]);
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse <= coarse_cut;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= stage1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      coarse_piece <= stage1_piece;
      coarse_last <= stage1_last;
      coarse_dummy <= stage1_dummy;
      coarse_error <= stage1_error;
      coarse_walk <= stage1_walk;
      coarse_fine <= fine_pick;
      coarse_mask <= mask_select;
    end
  end

  // STAGE 2 SHIFT AND MERGE
  logic [575:0] aligned;
  logic [575:0] assembly;                // second window, bytes gathered so far
  logic assembly_error;
  logic [575:0] merged;

  always_comb begin
    aligned = '0;
    for (int step = 0; step < 8; step++) begin
      aligned = aligned | ({576{coarse_fine[step]}} & coarse[8 * step +: 576]);
    end
  end

  always_comb begin
    for (int index = 0; index < HEADER_BYTES; index++) begin
      merged[8 * index +: 8] = coarse_mask[index] ? aligned[8 * index +: 8] : assembly[8 * index +: 8];
    end
  end

  // SECOND WINDOW
  // The register is cleared when its header leaves, so bytes that no piece
  // covers read as zero.
  logic assembly_enable;
  logic assembly_clk;

  assign assembly_enable = rst || (coarse_valid && coarse_piece);

  vce_clock_gate u_gate_assembly (
    .clk     (clk),
    .enable  (assembly_enable),
    .test_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (rst || coarse_last) begin
      assembly <= '0;
    end else begin
      assembly <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_error <= 1'b0;
    end else if (coarse_valid && coarse_piece) begin
      assembly_error <= (assembly_error || coarse_error) && !coarse_last;
    end
  end

  // HEADER REGISTER
  logic present;
  logic header_clk;
  logic [575:0] header_bytes;
  logic [5:0] header_walk;
  logic header_error;
  logic header_dummy;

  assign present = coarse_valid && coarse_last;

  vce_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (present),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_bytes <= merged;
  end

  always_ff @(posedge clk) begin
    if (present) begin
      header_walk <= coarse_walk;
      header_error <= coarse_error || (coarse_piece && assembly_error);
      header_dummy <= coarse_dummy;
    end
  end

  assign header.walk = header_walk;
  assign header.error = header_error;
  assign header.dummy = header_dummy;
  assign header.bytes = header_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= present;
    end
  end

endmodule
