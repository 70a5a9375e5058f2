// Virtio-crypto request engine of one crypto-offload tile.
module vce
  import vce_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  // NOTIFICATIONS
  input  logic         ntf_valid,
  output logic         ntf_ready,
  input  logic [5:0]   ntf_queue,
  input  logic [15:0]  ntf_avail_idx,

  // USED-BUFFER EVENTS
  output logic         irq_valid,
  input  logic         irq_ready,
  output logic [5:0]   irq_queue,

  // AXI4 READ MASTER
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
  output logic         rd_rready,

  // ENGINE COMMANDS AND COMPLETIONS
  output logic [255:0] eng_cipher_data,
  output logic         eng_cipher_valid,
  input  logic         eng_cipher_ready,
  output logic [255:0] eng_digest_data,
  output logic         eng_digest_valid,
  input  logic         eng_digest_ready,
  input  logic [63:0]  eng_cpl_data,
  input  logic         eng_cpl_valid,
  output logic         eng_cpl_ready,

  // AXI4 WRITE MASTER
  output logic [5:0]   wr_awid,
  output logic [63:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic [2:0]   wr_awsize,
  output logic [1:0]   wr_awburst,
  output logic         wr_awlock,
  output logic [3:0]   wr_awcache,
  output logic [2:0]   wr_awprot,
  output logic [3:0]   wr_awqos,
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [511:0] wr_wdata,
  output logic [63:0]  wr_wstrb,
  output logic         wr_wlast,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  input  logic [5:0]   wr_bid,
  input  logic [1:0]   wr_bresp,
  input  logic         wr_bvalid,
  output logic         wr_bready,

  // AXI4-LITE CONTROL PORT
  input  logic [15:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [15:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  // TEST ACCESS PORT
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESETS
  logic rst;
  logic rst_early;
  logic ctrl_rst;
  logic ctrl_rst_early;

  vce_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_early  (rst_early)
  );

  vce_reset_sync u_rst_ctrl (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .test_mode  (test_mode),
    .rst        (ctrl_rst),
    .rst_early  (ctrl_rst_early)
  );

  // Chains are stitched into the layout; the ports stand here so that RTL and layout agree.
  assign scan_out = '0;

  // MEMORY BIST
  bist_t bist;
  logic [MACROS-1:0] bist_fail;
  logic bist_done;
  logic bist_busy;
  logic tap_bist_start;
  logic tap_bist_select;

  vce_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .trst_n          (trst_n),
    .tap_start       (tap_bist_start),
    .tap_select      (tap_bist_select),
    .bist            (bist),
    .fail            (bist_fail),
    .done            (bist_done),
    .busy            (bist_busy)
  );

  vce_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_start      (tap_bist_start),
    .bist_select     (tap_bist_select),
    .bist_done       (bist_done),
    .bist_busy       (bist_busy),
    .bist_fail       (bist_fail)
  );

  // CONTROL PORT AND TABLE ACCESS
  tblreq_t tbl_req;
  logic tbl_req_valid;
  logic ses_tbl_ready;
  logic ses_tbl_rsp_valid;
  tblrsp_t ses_tbl_rsp;
  logic q_tbl_ready;
  logic q_tbl_rsp_valid;
  tblrsp_t q_tbl_rsp;

  logic [QUEUES-1:0] q_enable;
  logic [QUEUES-1:0] q_busy;
  logic [QUEUES-1:0] q_error;
  logic quiet;
  logic [15:0] cpl_dropped;
  logic [31:0] retired_count;

  vce_csr u_csr (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .ctrl_rst_early  (ctrl_rst_early),
    .clk             (clk),
    .rst             (rst),
    .csr_awaddr      (csr_awaddr),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_bresp       (csr_bresp),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_araddr      (csr_araddr),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req         (tbl_req),
    .ses_ready       (ses_tbl_ready),
    .ses_rsp_valid   (ses_tbl_rsp_valid),
    .ses_rsp         (ses_tbl_rsp),
    .q_ready         (q_tbl_ready),
    .q_rsp_valid     (q_tbl_rsp_valid),
    .q_rsp           (q_tbl_rsp),
    .q_enable        (q_enable),
    .q_busy          (q_busy),
    .q_error         (q_error),
    .quiet           (quiet),
    .cpl_dropped     (cpl_dropped),
    .retired_count   (retired_count),
    .bist_done       (bist_done),
    .bist_busy       (bist_busy),
    .bist_fail       (bist_fail)
  );

  // QUEUE CONTEXT
  logic walk_qreq_valid;
  logic walk_qreq_ready;
  logic [5:0] walk_qreq_queue;
  logic walk_qrsp_valid;
  qctx_t walk_qrsp;
  logic wr_qreq_valid;
  logic wr_qreq_ready;
  logic [5:0] wr_qreq_queue;
  logic wr_qrsp_valid;
  qctx_t wr_qrsp;
  logic batch_issue_valid;
  logic [5:0] batch_issue_queue;
  logic [5:0] batch_issue_count;
  logic done_valid;
  logic [5:0] done_queue;
  logic [8:0] done_count;
  logic walk_fault_valid;
  logic [5:0] walk_fault_queue;
  logic [5:0] walk_fault_lost;
  logic wr_fault_valid;
  logic [5:0] wr_fault_queue;
  logic ctx_clear_valid;
  logic [5:0] ctx_clear_queue;

  vce_qctx u_qctx (
    .clk             (clk),
    .rst             (rst),
    .bist            (bist),
    .bist_fail       (bist_fail[9]),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req         (tbl_req),
    .tbl_ready       (q_tbl_ready),
    .tbl_rsp_valid   (q_tbl_rsp_valid),
    .tbl_rsp         (q_tbl_rsp),
    .walk_req_valid  (walk_qreq_valid),
    .walk_req_ready  (walk_qreq_ready),
    .walk_req_queue  (walk_qreq_queue),
    .walk_rsp_valid  (walk_qrsp_valid),
    .walk_rsp        (walk_qrsp),
    .wr_req_valid    (wr_qreq_valid),
    .wr_req_ready    (wr_qreq_ready),
    .wr_req_queue    (wr_qreq_queue),
    .wr_rsp_valid    (wr_qrsp_valid),
    .wr_rsp          (wr_qrsp),
    .issue_valid     (batch_issue_valid),
    .issue_queue     (batch_issue_queue),
    .issue_count     (batch_issue_count),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_count      (done_count),
    .walk_fault_valid(walk_fault_valid),
    .walk_fault_queue(walk_fault_queue),
    .walk_fault_lost (walk_fault_lost),
    .wr_fault_valid  (wr_fault_valid),
    .wr_fault_queue  (wr_fault_queue),
    .clear_valid     (ctx_clear_valid),
    .clear_queue     (ctx_clear_queue),
    .q_enable        (q_enable),
    .q_busy          (q_busy),
    .q_error         (q_error)
  );

  // NOTIFICATION INTAKE
  logic batch_valid;
  logic batch_ready;
  batch_t batch;
  logic batch_done_valid;
  logic [5:0] batch_done_queue;

  vce_ntf u_ntf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ntf_valid       (ntf_valid),
    .ntf_ready       (ntf_ready),
    .ntf_queue       (ntf_queue),
    .ntf_avail_idx   (ntf_avail_idx),
    .q_enable        (q_enable),
    .q_error         (q_error),
    .clear_valid     (ctx_clear_valid),
    .clear_queue     (ctx_clear_queue),
    .batch_valid     (batch_valid),
    .batch_ready     (batch_ready),
    .batch           (batch),
    .batch_done_valid(batch_done_valid),
    .batch_done_queue(batch_done_queue),
    .issue_valid     (batch_issue_valid),
    .issue_queue     (batch_issue_queue),
    .issue_count     (batch_issue_count)
  );

  // CHAIN WALKER AND READ MASTER
  logic rdreq_valid;
  logic rdreq_ready;
  rdreq_t rdreq;
  logic rbeat_valid;
  rdbeat_t rbeat;
  logic credit_return;
  logic dsc_req_valid;
  logic dsc_req_ready;
  logic [5:0] dsc_req_walk;
  logic dsc_valid;
  dscbeat_t dsc;

  vce_walker u_walker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .batch_valid     (batch_valid),
    .batch_ready     (batch_ready),
    .batch           (batch),
    .batch_done_valid(batch_done_valid),
    .batch_done_queue(batch_done_queue),
    .qreq_valid      (walk_qreq_valid),
    .qreq_ready      (walk_qreq_ready),
    .qreq_queue      (walk_qreq_queue),
    .qrsp_valid      (walk_qrsp_valid),
    .qrsp            (walk_qrsp),
    .rdreq_valid     (rdreq_valid),
    .rdreq_ready     (rdreq_ready),
    .rdreq           (rdreq),
    .rbeat_valid     (rbeat_valid),
    .rbeat           (rbeat),
    .credit_return   (credit_return),
    .dsc_req_valid   (dsc_req_valid),
    .dsc_req_ready   (dsc_req_ready),
    .dsc_req_walk    (dsc_req_walk),
    .dsc_valid       (dsc_valid),
    .dsc             (dsc),
    .fault_valid     (walk_fault_valid),
    .fault_queue     (walk_fault_queue),
    .fault_lost      (walk_fault_lost)
  );

  vce_rd u_rd (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .req_valid       (rdreq_valid),
    .req_ready       (rdreq_ready),
    .req             (rdreq),
    .beat_valid      (rbeat_valid),
    .beat            (rbeat),
    .rd_arid         (rd_arid),
    .rd_araddr       (rd_araddr),
    .rd_arlen        (rd_arlen),
    .rd_arsize       (rd_arsize),
    .rd_arburst      (rd_arburst),
    .rd_arlock       (rd_arlock),
    .rd_arcache      (rd_arcache),
    .rd_arprot       (rd_arprot),
    .rd_arqos        (rd_arqos),
    .rd_arvalid      (rd_arvalid),
    .rd_arready      (rd_arready),
    .rd_rid          (rd_rid),
    .rd_rdata        (rd_rdata),
    .rd_rresp        (rd_rresp),
    .rd_rlast        (rd_rlast),
    .rd_rvalid       (rd_rvalid),
    .rd_rready       (rd_rready)
  );

  // HEADER PATH
  logic header_valid;
  header_t header;
  logic preq_valid;
  preq_t preq;

  vce_align u_align (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_valid      (rbeat_valid),
    .beat            (rbeat),
    .header_valid    (header_valid),
    .header          (header)
  );

  logic ses_rd_valid;
  logic [9:0] ses_rd_index;
  logic [53:0] ses_rd_id_high;
  logic extract_valid;
  preq_t extract;

  vce_extract u_extract (
    .clk             (clk),
    .rst             (rst),
    .header_valid    (header_valid),
    .header          (header),
    .ses_rd_valid    (ses_rd_valid),
    .ses_rd_index    (ses_rd_index),
    .ses_rd_id_high  (ses_rd_id_high),
    .req_valid       (extract_valid),
    .req             (extract)
  );

  vce_session u_session (
    .clk             (clk),
    .rst             (rst),
    .bist            (bist),
    .bist_fail       (bist_fail[3:0]),
    .rd_valid        (ses_rd_valid),
    .rd_index        (ses_rd_index),
    .rd_id_high      (ses_rd_id_high),
    .in_valid        (extract_valid),
    .in_req          (extract),
    .out_valid       (preq_valid),
    .out_req         (preq),
    .tbl_req_valid   (tbl_req_valid),
    .tbl_req         (tbl_req),
    .tbl_ready       (ses_tbl_ready),
    .tbl_rsp_valid   (ses_tbl_rsp_valid),
    .tbl_rsp         (ses_tbl_rsp)
  );

  // DISPATCH
  logic slot_valid;
  logic [7:0] slot_id;
  logic [6:0] slot_gen;
  logic slot_take;
  logic launch_valid;
  launch_t launch;
  logic cipher_in_valid;
  logic cipher_in_ready;
  logic [255:0] cipher_in;
  logic digest_in_valid;
  logic digest_in_ready;
  logic [255:0] digest_in;

  vce_dispatch u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_valid       (preq_valid),
    .req             (preq),
    .early_valid     (header_valid),
    .early_walk      (header.walk),
    .credit_return   (credit_return),
    .dsc_req_valid   (dsc_req_valid),
    .dsc_req_ready   (dsc_req_ready),
    .dsc_req_walk    (dsc_req_walk),
    .dsc_valid       (dsc_valid),
    .dsc             (dsc),
    .slot_valid      (slot_valid),
    .slot_id         (slot_id),
    .slot_gen        (slot_gen),
    .slot_take       (slot_take),
    .launch_valid    (launch_valid),
    .launch          (launch),
    .quiet           (quiet),
    .cipher_valid    (cipher_in_valid),
    .cipher_ready    (cipher_in_ready),
    .cipher_beat     (cipher_in),
    .digest_valid    (digest_in_valid),
    .digest_ready    (digest_in_ready),
    .digest_beat     (digest_in)
  );

  vce_cmdq u_cmdq_cipher (
    .clk             (clk),
    .rst             (rst),
    .bist            (bist),
    .bist_fail       (bist_fail[4]),
    .in_valid        (cipher_in_valid),
    .in_ready        (cipher_in_ready),
    .in_beat         (cipher_in),
    .out_valid       (eng_cipher_valid),
    .out_ready       (eng_cipher_ready),
    .out_beat        (eng_cipher_data)
  );

  vce_cmdq u_cmdq_digest (
    .clk             (clk),
    .rst             (rst),
    .bist            (bist),
    .bist_fail       (bist_fail[5]),
    .in_valid        (digest_in_valid),
    .in_ready        (digest_in_ready),
    .in_beat         (digest_in),
    .out_valid       (eng_digest_valid),
    .out_ready       (eng_digest_ready),
    .out_beat        (eng_digest_data)
  );

  // MERGE AND RING WRITER
  logic retire_valid;
  logic retire_ready;
  retire_t retire;

  vce_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bist            (bist),
    .bist_fail       (bist_fail[8:6]),
    .slot_valid      (slot_valid),
    .slot_id         (slot_id),
    .slot_gen        (slot_gen),
    .slot_take       (slot_take),
    .launch_valid    (launch_valid),
    .launch          (launch),
    .quiet           (quiet),
    .eng_cpl_data    (eng_cpl_data),
    .eng_cpl_valid   (eng_cpl_valid),
    .eng_cpl_ready   (eng_cpl_ready),
    .retire_valid    (retire_valid),
    .retire_ready    (retire_ready),
    .retire          (retire),
    .cpl_dropped     (cpl_dropped),
    .retired_count   (retired_count)
  );

  vce_wr u_wr (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .scan_en         (scan_en),
    .retire_valid    (retire_valid),
    .retire_ready    (retire_ready),
    .retire          (retire),
    .qreq_valid      (wr_qreq_valid),
    .qreq_ready      (wr_qreq_ready),
    .qreq_queue      (wr_qreq_queue),
    .qrsp_valid      (wr_qrsp_valid),
    .qrsp            (wr_qrsp),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_count      (done_count),
    .fault_valid     (wr_fault_valid),
    .fault_queue     (wr_fault_queue),
    .clear_valid     (ctx_clear_valid),
    .clear_queue     (ctx_clear_queue),
    .wr_awid         (wr_awid),
    .wr_awaddr       (wr_awaddr),
    .wr_awlen        (wr_awlen),
    .wr_awsize       (wr_awsize),
    .wr_awburst      (wr_awburst),
    .wr_awlock       (wr_awlock),
    .wr_awcache      (wr_awcache),
    .wr_awprot       (wr_awprot),
    .wr_awqos        (wr_awqos),
    .wr_awvalid      (wr_awvalid),
    .wr_awready      (wr_awready),
    .wr_wdata        (wr_wdata),
    .wr_wstrb        (wr_wstrb),
    .wr_wlast        (wr_wlast),
    .wr_wvalid       (wr_wvalid),
    .wr_wready       (wr_wready),
    .wr_bid          (wr_bid),
    .wr_bresp        (wr_bresp),
    .wr_bvalid       (wr_bvalid),
    .wr_bready       (wr_bready),
    .irq_valid       (irq_valid),
    .irq_ready       (irq_ready),
    .irq_queue       (irq_queue)
  );

endmodule
