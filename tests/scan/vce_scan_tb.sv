// Shift testbench that pushes a pseudo-random stream through all 24 scan chains at once.
`timescale 1ns / 1ps

module vce_scan_tb;

  `include "chains.svh"

  localparam int SHIFTS = LONGEST_CHAIN + 256;
  localparam int WINDOW = 200;  // trailing cycles that must match a candidate delay

  // CLOCKS
  // Every clock runs at the shift period of 10 ns, in phase.
  logic clk = 0;
  always #5.0 clk = ~clk;

  // PATTERN AND CAPTURE
  logic [23:0] scan_in = 0;
  wire [23:0] scan_out;
  bit pattern [24][SHIFTS + 1];
  bit captured [24][SHIFTS + 1];
  logic [31:0] lfsr [24];
  int unknown [24];

  vce dut (
    .clk              (clk),
    .ctrl_clk         (clk),
    .rst_n            (1'b0),
    .ctrl_rst_n       (1'b0),
    .ntf_valid        (1'b0),
    .ntf_ready        (),
    .ntf_queue        (6'd0),
    .ntf_avail_idx    (16'd0),
    .irq_valid        (),
    .irq_ready        (1'b0),
    .irq_queue        (),
    .rd_arid          (),
    .rd_araddr        (),
    .rd_arlen         (),
    .rd_arsize        (),
    .rd_arburst       (),
    .rd_arlock        (),
    .rd_arcache       (),
    .rd_arprot        (),
    .rd_arqos         (),
    .rd_arvalid       (),
    .rd_arready       (1'b0),
    .rd_rid           (6'd0),
    .rd_rdata         (512'd0),
    .rd_rresp         (2'd0),
    .rd_rlast         (1'b0),
    .rd_rvalid        (1'b0),
    .rd_rready        (),
    .eng_cipher_data  (),
    .eng_cipher_valid (),
    .eng_cipher_ready (1'b0),
    .eng_digest_data  (),
    .eng_digest_valid (),
    .eng_digest_ready (1'b0),
    .eng_cpl_data     (64'd0),
    .eng_cpl_valid    (1'b0),
    .eng_cpl_ready    (),
    .wr_awid          (),
    .wr_awaddr        (),
    .wr_awlen         (),
    .wr_awsize        (),
    .wr_awburst       (),
    .wr_awlock        (),
    .wr_awcache       (),
    .wr_awprot        (),
    .wr_awqos         (),
    .wr_awvalid       (),
    .wr_awready       (1'b0),
    .wr_wdata         (),
    .wr_wstrb         (),
    .wr_wlast         (),
    .wr_wvalid        (),
    .wr_wready        (1'b0),
    .wr_bid           (6'd0),
    .wr_bresp         (2'd0),
    .wr_bvalid        (1'b0),
    .wr_bready        (),
    .csr_awaddr       (16'd0),
    .csr_awvalid      (1'b0),
    .csr_awready      (),
    .csr_wdata        (32'd0),
    .csr_wstrb        (4'd0),
    .csr_wvalid       (1'b0),
    .csr_wready       (),
    .csr_bresp        (),
    .csr_bvalid       (),
    .csr_bready       (1'b0),
    .csr_araddr       (16'd0),
    .csr_arvalid      (1'b0),
    .csr_arready      (),
    .csr_rdata        (),
    .csr_rresp        (),
    .csr_rvalid       (),
    .csr_rready       (1'b0),
    .tck              (clk),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (),
    .trst_n           (1'b0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // DELAY SEARCH
  // Finds the delay and polarity at which the trailing window of a chain's output follows
  // its own scan_in, to name what a broken chain does.
  function automatic string explain(int chain);
    for (int delay = 1; delay <= SHIFTS - WINDOW; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match = 1;
        for (int edge_index = SHIFTS - WINDOW + 1; edge_index <= SHIFTS && match; edge_index++) begin
          if (captured[chain][edge_index] != (pattern[chain][edge_index - delay + 1] ^ inverted[0])) match = 0;
        end
        if (match) return $sformatf("its output follows scan_in[%0d] after %0d cycles, %0s", chain, delay,
                                    inverted ? "inverted" : "not inverted");
      end
    end
    return $sformatf("its output follows scan_in[%0d] at no delay up to %0d cycles", chain, SHIFTS - WINDOW);
  endfunction

  // SHIFT
  // scan_in changes at the falling edge, and scan_out is read there before it.
  initial begin
    int failures;
    int mismatches;
    int first;
    failures = 0;
    for (int chain = 0; chain < 24; chain++) begin
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      unknown[chain] = 0;
    end

    for (int edge_index = 1; edge_index <= SHIFTS; edge_index++) begin
      for (int chain = 0; chain < 24; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][edge_index] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < 24; chain++) begin
        captured[chain][edge_index] = scan_out[chain];
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
      end
    end

    // CHECK
    for (int chain = 0; chain < 24; chain++) begin
      mismatches = 0;
      first = 0;
      for (int edge_index = CHAIN_LENGTH[chain]; edge_index <= SHIFTS; edge_index++) begin
        if (captured[chain][edge_index] != (pattern[chain][edge_index - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain])) begin
          if (mismatches == 0) first = edge_index;
          mismatches++;
        end
      end
      if (mismatches != 0 || unknown[chain] != 0) begin
        $display("FAIL chain %0d: expected %0d stages, %0s; %0d of %0d bits differ from shift %0d on, %0d unknown; %0s",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "not inverted",
                 mismatches, SHIFTS - CHAIN_LENGTH[chain] + 1, first, unknown[chain], explain(chain));
        failures++;
      end else begin
        $display("chain %0d: %0d stages, %0s, %0d bits checked", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverted" : "not inverted", SHIFTS - CHAIN_LENGTH[chain] + 1);
      end
    end

    if (failures == 0) $display("SCAN-SIM PASS: 24 chains, %0d shifts", SHIFTS);
    else $display("SCAN-SIM FAIL: %0d of 24 chains", failures);
    $finish;
  end

endmodule
