// Field extractors that decode the aligned request header in one cycle.
module vce_extract
  import vce_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        header_valid,
  input  header_t     header,
  output logic        ses_rd_valid,
  output logic [9:0]  ses_rd_index,
  output logic [53:0] ses_rd_id_high,
  output logic        req_valid,
  output preq_t       req
);

  // HEADER FIELDS
  logic [575:0] bytes;
  logic [31:0] opcode;
  logic [63:0] session_id;
  logic [31:0] op_type;
  logic [31:0] param [9];                // le32 words at bytes 24, 28, ... 56

  assign bytes = header.bytes;
  assign opcode = bytes[31:0];
  assign session_id = bytes[127:64];
  assign op_type = bytes[543:512];

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      param[index] = bytes[8 * (24 + 4 * index) +: 32];
    end
  end

  // OPCODE DECODE
  logic cipher_opcode;
  logic is_cipher;
  logic is_chain;
  logic is_hash;
  logic is_mac;
  logic is_aead;
  logic known;

  assign cipher_opcode = (opcode[31:1] == OP_CIPHER_ENCRYPT[31:1]);
  assign is_cipher = cipher_opcode && (op_type == SYM_OP_CIPHER);
  assign is_chain = cipher_opcode && (op_type == SYM_OP_CHAIN);
  assign is_hash = (opcode == OP_HASH);
  assign is_mac = (opcode == OP_MAC);
  assign is_aead = (opcode[31:1] == OP_AEAD_ENCRYPT[31:1]);
  assign known = is_cipher || is_chain || is_hash || is_mac || is_aead;

  // COMMON CHECKS
  logic [8:0] over;                      // word at or above 2^24
  logic [8:0] long_iv;                   // word above 32
  logic [8:0] long_tag;                  // word above 16
  logic [8:0] bad_result;                // word outside 1 to 64

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      over[index] = |param[index][31:24];
      long_iv[index] = (param[index] > 32'd32);
      long_tag[index] = (param[index] > 32'd16);
      bad_result[index] = (param[index] == 32'd0) || (param[index] > 32'd64);
    end
  end

  // CIPHER LAYOUT
  // iv_len, src_data_len, dst_data_len
  logic cipher_error;

  assign cipher_error = long_iv[0] || over[1] || over[2];

  // CHAINED LAYOUT
  // iv_len, src, dst, cipher_start, len_to_cipher, hash_start, len_to_hash, aad_len, hash_result_len
  // Each range check adds the inverted source length, so one carry chain decides
  // start + length > src: the sum is non-negative exactly when the range overflows.
  logic [25:0] cipher_range;
  logic [25:0] hash_range;
  logic chain_error;

  assign cipher_range = 26'(param[3][23:0]) + 26'(param[4][23:0]) + ~26'(param[1][23:0]);
  assign hash_range = 26'(param[5][23:0]) + 26'(param[6][23:0]) + ~26'(param[1][23:0]);
  assign chain_error = long_iv[0] || (|over[7:1]) || bad_result[8] || !cipher_range[25] || !hash_range[25];

  // HASH AND MAC LAYOUT
  // src_data_len, hash_result_len
  logic digest_error;

  assign digest_error = over[0] || bad_result[1];

  // AEAD LAYOUT
  // iv_len, aad_len, src_data_len, dst_data_len, tag_len
  logic aead_error;

  assign aead_error = long_iv[0] || over[1] || over[2] || over[3] || long_tag[4];

  // SELECT BY SERVICE
  // The decodes are exclusive, so each field is an AND-OR of its layouts. The
  // stream totals need_read and need_write carry only their short terms here,
  // and the session stage adds the long fields while it waits for the bank. The
  // AEAD tag lies inside the destination, so it adds no write bytes.
  logic is_digest;
  logic has_iv;
  preq_t parsed;

  assign is_digest = is_hash || is_mac;
  assign has_iv = is_cipher || is_chain || is_aead;

  always_comb begin
    parsed = '0;
    parsed.walk = header.walk;

    parsed.service = ({3{is_chain}} & SVC_CHAIN)
                   | ({3{is_hash}} & SVC_HASH)
                   | ({3{is_mac}} & SVC_MAC)
                   | ({3{is_aead}} & SVC_AEAD);
    parsed.decrypt = has_iv && opcode[0];

    parsed.field_error = (is_cipher && cipher_error)
                       || (is_chain && chain_error)
                       || (is_digest && digest_error)
                       || (is_aead && aead_error);
    parsed.iv_len = {8{has_iv}} & param[0][7:0];
    parsed.src_len = ({24{is_cipher || is_chain}} & param[1][23:0])
                   | ({24{is_digest}} & param[0][23:0])
                   | ({24{is_aead}} & param[2][23:0]);
    parsed.dst_len = ({24{is_cipher || is_chain}} & param[2][23:0])
                   | ({24{is_aead}} & param[3][23:0]);
    parsed.aad_len = ({24{is_chain}} & param[7][23:0])
                   | ({24{is_aead}} & param[1][23:0]);
    parsed.result_len = ({8{is_chain}} & param[8][7:0])
                      | ({8{is_digest}} & param[1][7:0])
                      | ({8{is_aead}} & param[4][7:0]);
    parsed.need_read = 26'(HEADER_BYTES) + 26'(parsed.iv_len);
    parsed.need_write = 26'(({8{is_chain}} & param[8][7:0]) | ({8{is_digest}} & param[1][7:0])) + 26'd1;
    parsed.cipher_start = {24{is_chain}} & param[3][23:0];
    parsed.cipher_len = {24{is_chain}} & param[4][23:0];
    parsed.hash_start = {24{is_chain}} & param[5][23:0];
    parsed.hash_len = {24{is_chain}} & param[6][23:0];

    // A dummy header carries no request: the walk's own status decides it.
    if (header.dummy) begin
      parsed.status = ST_OK;
      parsed.field_error = 1'b0;
    end else if (header.error) begin
      parsed.status = ST_ERR;
    end else if (!known) begin
      parsed.status = ST_NOTSUPP;
    end else begin
      parsed.status = ST_OK;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      ses_rd_valid <= 1'b0;
    end else begin
      req_valid <= header_valid;
      ses_rd_valid <= header_valid && !header.dummy;
    end
  end

  // Data loads every cycle: the header register only changes with a new header.
  always_ff @(posedge clk) begin
    req <= parsed;
    ses_rd_index <= session_id[9:0];
    ses_rd_id_high <= session_id[63:10];
  end

endmodule
