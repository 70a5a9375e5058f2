// Session table of four SRAM banks, read once per request and written by firmware.
module vce_session
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  bist_t       bist,
  output logic [3:0]  bist_fail,
  input  logic        rd_valid,
  input  logic [9:0]  rd_index,
  input  logic [53:0] rd_id_high,
  input  logic        in_valid,
  input  preq_t       in_req,
  output logic        out_valid,
  output preq_t       out_req,
  input  logic        tbl_req_valid,
  input  tblreq_t     tbl_req,
  output logic        tbl_ready,
  output logic        tbl_rsp_valid,
  output tblrsp_t     tbl_rsp
);

  // TABLE OPERATIONS
  // Firmware takes only cycles in which the pipeline does not read, and waits
  // for its response before the next operation is taken.
  logic table_op;
  logic table_go;
  logic table_write;
  logic table_done;
  logic table_read_done;

  assign table_op = tbl_req_valid && ((tbl_req.op == TBL_SESSION_WRITE) || (tbl_req.op == TBL_SESSION_READ));
  assign table_go = table_op && !rst && !rd_valid && !table_done && !tbl_rsp_valid;
  assign table_write = table_go && (tbl_req.op == TBL_SESSION_WRITE);
  assign tbl_ready = table_go;

  // BANK ACCESS
  logic [1:0] access_bank;
  logic [7:0] access_row;
  logic access;
  logic [3:0] bank_ce;
  logic [127:0] bank_rdata [4];

  assign access_bank = rd_valid ? rd_index[9:8] : tbl_req.index[9:8];
  assign access_row = rd_valid ? rd_index[7:0] : tbl_req.index[7:0];
  assign access = rd_valid || table_go;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = access && (access_bank == 2'(bank));
    end
  end

  vce_sram_256x128 bank0 (
    .clk       (clk),
    .rst       (rst),
    .bist      (bist),
    .bist_fail (bist_fail[0]),
    .ce        (bank_ce[0]),
    .we        (table_write),
    .addr      (access_row),
    .wdata     (tbl_req.wdata[127:0]),
    .rdata     (bank_rdata[0])
  );

  vce_sram_256x128 bank1 (
    .clk       (clk),
    .rst       (rst),
    .bist      (bist),
    .bist_fail (bist_fail[1]),
    .ce        (bank_ce[1]),
    .we        (table_write),
    .addr      (access_row),
    .wdata     (tbl_req.wdata[127:0]),
    .rdata     (bank_rdata[1])
  );

  vce_sram_256x128 bank2 (
    .clk       (clk),
    .rst       (rst),
    .bist      (bist),
    .bist_fail (bist_fail[2]),
    .ce        (bank_ce[2]),
    .we        (table_write),
    .addr      (access_row),
    .wdata     (tbl_req.wdata[127:0]),
    .rdata     (bank_rdata[2])
  );

  vce_sram_256x128 bank3 (
    .clk       (clk),
    .rst       (rst),
    .bist      (bist),
    .bist_fail (bist_fail[3]),
    .ce        (bank_ce[3]),
    .we        (table_write),
    .addr      (access_row),
    .wdata     (tbl_req.wdata[127:0]),
    .rdata     (bank_rdata[3])
  );

  // STREAM TOTALS
  // The extractors leave the short terms in the total fields (72 plus the IV,
  // and the result plus the status byte), and this stage adds the long fields.
  // Fields that a service lacks are zero, so one sum serves every layout.
  preq_t totaled;

  always_comb begin
    totaled = in_req;
    totaled.need_read = in_req.need_read + 26'(in_req.aad_len) + 26'(in_req.src_len);
    totaled.need_write = in_req.need_write + 26'(in_req.dst_len);
  end

  // READ STAGE REGISTERS
  // The bank's output holds between accesses, so the bank select only moves
  // with an access. It is kept one-hot for an AND-OR bank mux.
  logic [3:0] word_bank;
  logic read_valid;
  logic read_made;
  logic [53:0] read_id_high;
  logic read_status_set;                 // parsing already found an error
  logic read_direction;                  // the service has a direction to check
  preq_t read_req;

  always_ff @(posedge clk) begin
    if (access) begin
      word_bank <= bank_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_made <= 1'b0;
      table_done <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      read_valid <= in_valid;
      read_made <= rd_valid;
      table_done <= table_go;
      table_read_done <= table_go && !table_write;
    end
  end

  always_ff @(posedge clk) begin
    read_id_high <= rd_id_high;
    read_req <= totaled;
    read_status_set <= |in_req.status;
    read_direction <= (in_req.service == SVC_CIPHER) || (in_req.service == SVC_CHAIN) || (in_req.service == SVC_AEAD);
  end

  // BANK MUX AND CHECKS
  session_t word;
  logic session_fail;
  preq_t checked;

  assign word = session_t'(({128{word_bank[0]}} & bank_rdata[0])
                         | ({128{word_bank[1]}} & bank_rdata[1])
                         | ({128{word_bank[2]}} & bank_rdata[2])
                         | ({128{word_bank[3]}} & bank_rdata[3]));

  // Each bank's word is checked before the bank mux, so that the compare can sit
  // by its bank and only four bits cross to the output register.
  logic [3:0] bank_mismatch;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      session_t entry;
      entry = session_t'(bank_rdata[bank]);
      bank_mismatch[bank] = !entry.valid
                         || (entry.id_high != read_id_high)
                         || (entry.service != read_req.service)
                         || (read_direction && (entry.decrypt != read_req.decrypt));
    end
  end

  assign session_fail = read_made && |(word_bank & bank_mismatch);

  always_comb begin
    checked = read_req;
    if (read_status_set) begin
      checked.status = read_req.status;
    end else if (session_fail) begin
      checked.status = ST_INVSESS;
    end else if (read_req.field_error) begin
      checked.status = ST_ERR;
    end else begin
      checked.status = ST_OK;
    end
    checked.cipher_first = word.chain_cipher_first;
    checked.cipher_algo = word.cipher_algo;
    checked.hash_algo = word.hash_algo;
    checked.cipher_key = word.cipher_key;
    checked.mac_key = word.mac_key;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      tbl_rsp_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
      tbl_rsp_valid <= table_done;
    end
  end

  always_ff @(posedge clk) begin
    out_req <= checked;
  end

  logic [127:0] table_word;

  always_ff @(posedge clk) begin
    if (table_read_done) begin
      table_word <= word;
    end
  end

  assign tbl_rsp.error = 1'b0;
  assign tbl_rsp.rdata = {128'd0, table_word};

endmodule
