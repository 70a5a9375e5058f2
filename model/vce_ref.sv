package vce_ref;

  // HOST MEMORY
  bit [511:0] memory_lines[longint unsigned];
  bit [1:0] read_error[longint unsigned];      // response for every read of a line
  bit [1:0] read_error_once[longint unsigned]; // response for the next read of a line only

  // TABLES
  bit [127:0] sessions[1024];
  bit [255:0] queue_contexts[64];

  // CODES
  localparam int SERVICE_CIPHER = 0;
  localparam int SERVICE_HASH = 1;
  localparam int SERVICE_MAC = 2;
  localparam int SERVICE_AEAD = 3;
  localparam int SERVICE_CHAINED = 4;

  localparam bit [7:0] STATUS_OK = 8'd0;
  localparam bit [7:0] STATUS_ERR = 8'd1;
  localparam bit [7:0] STATUS_NOTSUPP = 8'd3;
  localparam bit [7:0] STATUS_INVSESS = 8'd4;

  localparam int FLAG_NEXT = 1;
  localparam int FLAG_WRITE = 2;
  localparam int FLAG_INDIRECT = 4;

  // EXPECTED OUTCOME OF ONE REQUEST
  typedef struct {
    bit malformed;
    bit [7:0] early_status;                  // status found before any engine, 0 when engines run
    bit has_status;
    longint unsigned status_addr;
    int head;
    int used_len;                            // of a request that reaches the engines
    int service;
    bit chained;
    bit cipher_first;
    bit cipher;                              // a cipher command is expected
    bit digest;
    bit [4:0][255:0] cipher_beats;
    bit [255:0] cipher_alternate;            // second accepted value of some head fields
    bit [255:0] cipher_alternate_mask;
    int cipher_count;
    bit [4:0][255:0] digest_beats;
    bit [255:0] digest_alternate;
    bit [255:0] digest_alternate_mask;
    int digest_count;
    int descriptors;
    string reason;
  } expect_t;

  typedef struct {
    longint unsigned addr;
    int unsigned len;                        // le32
    bit write;
  } descriptor_t;

  // STREAMS OF ONE CHAIN
  descriptor_t chain[8];
  longint unsigned chain_address[8];
  int chain_length;

  typedef struct {
    longint unsigned addr;
    int len;
    bit destination;
  } piece_t;

  piece_t pieces[16];
  int piece_count;

  // Methods live in a class, so that the simulator compiles each once instead of at every call.
  class reference;

    static function automatic bit [7:0] read_byte(longint unsigned address);
      longint unsigned line = address >> 6;
      if (!memory_lines.exists(line))
        return 8'h00;
      return memory_lines[line][8 * address[5:0] +: 8];
    endfunction

    static function automatic void write_byte(longint unsigned address, bit [7:0] value);
      longint unsigned line = address >> 6;
      bit [511:0] word = '0;
      if (memory_lines.exists(line))
        word = memory_lines[line];
      word[8 * address[5:0] +: 8] = value;
      memory_lines[line] = word;
    endfunction

    static function automatic longint unsigned read_le(longint unsigned address, int bytes);
      longint unsigned value = 0;
      for (int i = bytes - 1; i >= 0; i--)
        value = (value << 8) | longint'(read_byte(address + longint'(i)));
      return value;
    endfunction

    static function automatic void write_le(longint unsigned address, longint unsigned value, int bytes);
      for (int i = 0; i < bytes; i++)
        write_byte(address + longint'(i), 8'(value >> (8 * i)));
    endfunction

    static function automatic bit [511:0] read_line(longint unsigned line);
      if (!memory_lines.exists(line))
        return '0;
      return memory_lines[line];
    endfunction

    static function automatic bit line_fails(longint unsigned address);
      return read_error.exists(address >> 6) || read_error_once.exists(address >> 6);
    endfunction

    static function automatic bit [127:0] session_word(bit valid, int service, bit decrypt, bit cipher_first,
                                                bit [7:0] cipher_algo, bit [7:0] hash_algo,
                                                bit [15:0] cipher_key, bit [15:0] mac_key,
                                                bit [7:0] result_len, bit [53:0] id_high);
      bit [127:0] word = '0;
      word[0] = valid;
      word[3:1] = 3'(service);
      word[4] = decrypt;
      word[5] = cipher_first;
      word[15:8] = cipher_algo;
      word[23:16] = hash_algo;
      word[39:24] = cipher_key;
      word[55:40] = mac_key;
      word[63:56] = result_len;
      word[127:74] = id_high;
      return word;
    endfunction

    static function automatic bit [255:0] queue_word(longint unsigned desc_addr, longint unsigned avail_addr,
                                              longint unsigned used_addr, int size_log2);
      bit [255:0] word = '0;
      word[63:0] = desc_addr;
      word[127:64] = avail_addr;
      word[191:128] = used_addr;
      word[195:192] = 4'(size_log2);
      return word;
    endfunction

    static function automatic bit visited(longint unsigned desc_addr, int index);
      longint unsigned address = desc_addr + 16 * longint'(index);
      for (int i = 0; i < chain_length; i++)
        if (chain_address[i] == address)
          return 1;
      return 0;
    endfunction

    static function automatic longint unsigned stream_total(bit write);
      longint unsigned total = 0;
      for (int i = 0; i < chain_length; i++)
        if (chain[i].write == write)
          total += longint'(chain[i].len);
      return total;
    endfunction

    // Address of byte `offset` of a stream, or all ones when the stream is shorter.
    static function automatic longint unsigned stream_address(bit write, longint unsigned offset);
      longint unsigned base = 0;
      for (int i = 0; i < chain_length; i++) begin
        if (chain[i].write != write)
          continue;
        if (offset < base + longint'(chain[i].len))
          return chain[i].addr + (offset - base);
        base += longint'(chain[i].len);
      end
      return '1;
    endfunction

    static function automatic void add_pieces(bit write, longint unsigned low, longint unsigned high, bit destination);
      longint unsigned base = 0;
      for (int i = 0; i < chain_length; i++) begin
        longint unsigned first;
        longint unsigned last;
        if (chain[i].write != write)
          continue;
        first = (low > base) ? low : base;
        last = (high < base + longint'(chain[i].len)) ? high : base + longint'(chain[i].len);
        if (last > first) begin
          pieces[piece_count].addr = chain[i].addr + (first - base);
          pieces[piece_count].len = int'(last - first);
          pieces[piece_count].destination = destination;
          piece_count++;
        end
        base += longint'(chain[i].len);
      end
    endfunction

    // Head beat in beats[0], segment beats after it; returns the beat count.
    static function automatic int build_segments(inout bit [4:0][255:0] beats);
      int count = 1;
      for (int i = 0; i < piece_count; i += 2) begin
        bit [255:0] beat = '0;
        beat[254:253] = 2'd1;
        beat[63:0] = pieces[i].addr;
        beat[95:64] = pieces[i].len;
        beat[192] = pieces[i].destination;
        if (i + 1 < piece_count) begin
          beat[159:96] = pieces[i + 1].addr;
          beat[191:160] = pieces[i + 1].len;
          beat[193] = pieces[i + 1].destination;
          beat[194] = 1'b1;
        end
        beats[count] = beat;
        count++;
      end
      beats[count - 1][255] = 1'b1;
      return count;
    endfunction

    static function automatic longint unsigned header_field(longint unsigned offset, int bytes);
      longint unsigned value = 0;
      for (int i = bytes - 1; i >= 0; i--) begin
        longint unsigned address = stream_address(1'b0, offset + longint'(i));
        value = (value << 8) | ((address == '1) ? 0 : longint'(read_byte(address)));
      end
      return value;
    endfunction

    // EVALUATION
    static function automatic expect_t evaluate(int queue, int head);
      expect_t result;
      bit [255:0] context_word = queue_contexts[queue];
      longint unsigned desc_addr = context_word[63:0];
      int size = 1 << context_word[195:192];
      int index = head;
      bit seen_write = 0;
      longint unsigned read_total;
      longint unsigned write_total;
      longint unsigned opcode;
      longint unsigned session_id;
      longint unsigned op_type;
      bit [127:0] session;
      bit decrypt;
      longint unsigned iv_len = 0;
      longint unsigned aad_len = 0;
      longint unsigned src_len = 0;
      longint unsigned dst_len = 0;
      longint unsigned result_len = 0;
      longint unsigned tag_len = 0;
      longint unsigned cipher_start = 0;
      longint unsigned cipher_len = 0;
      longint unsigned hash_start = 0;
      longint unsigned hash_len = 0;
      bit [255:0] head_beat;
  
      result = '{default: 0};
      result.head = head;
      result.reason = "";
      chain_length = 0;
  
      // chain walk
      if (head >= size) begin
        result.malformed = 1;
        result.reason = "head index beyond ring";
        return result;
      end
      forever begin
        longint unsigned address = desc_addr + 16 * longint'(index);
        int flags;
        if (chain_length == 8) begin
          result.malformed = 1;
          result.reason = "chain over 8 descriptors";
          return result;
        end
        if (line_fails(address)) begin
          result.malformed = 1;
          result.reason = "descriptor read error";
          return result;
        end
        flags = int'(read_le(address + 12, 2));
        chain[chain_length].addr = read_le(address, 8);
        chain[chain_length].len = 32'(read_le(address + 8, 4));
        chain[chain_length].write = (flags & FLAG_WRITE) != 0;
        if ((flags & FLAG_INDIRECT) != 0) begin
          result.malformed = 1;
          result.reason = "INDIRECT descriptor";
          return result;
        end
        if (seen_write && !chain[chain_length].write) begin
          result.malformed = 1;
          result.reason = "readable after writable";
          return result;
        end
        seen_write |= chain[chain_length].write;
        chain_address[chain_length] = address;
        chain_length++;
        if ((flags & FLAG_NEXT) == 0)
          break;
        index = int'(read_le(address + 14, 2));
        if (index >= size) begin
          result.malformed = 1;
          result.reason = "next index beyond ring";
          return result;
        end
        if (visited(desc_addr, index)) begin
          result.malformed = 1;
          result.reason = "descriptor index twice";
          return result;
        end
      end
      result.descriptors = chain_length;
      read_total = stream_total(1'b0);
      write_total = stream_total(1'b1);
      if (write_total == 0) begin
        result.malformed = 1;
        result.reason = "no writable byte";
        return result;
      end
      result.has_status = 1;
      result.status_addr = stream_address(1'b1, write_total - 1);
      result.used_len = 1;
  
      // header read
      for (longint unsigned offset = 0; offset < 72 && offset < read_total; offset++)
        if (line_fails(stream_address(1'b0, offset))) begin
          result.early_status = STATUS_ERR;
          result.reason = "header read error";
          return result;
        end
  
      // opcode and service
      opcode = header_field(0, 4);
      session_id = header_field(8, 8);
      op_type = header_field(64, 4);
      decrypt = opcode[0];
      case (opcode)
        64'h0000, 64'h0001: begin
          if (op_type == 1)
            result.service = SERVICE_CIPHER;
          else if (op_type == 2)
            result.service = SERVICE_CHAINED;
          else begin
            result.early_status = STATUS_NOTSUPP;
            result.reason = "bad op_type";
            return result;
          end
        end
        64'h0100: result.service = SERVICE_HASH;
        64'h0200: result.service = SERVICE_MAC;
        64'h0300, 64'h0301: result.service = SERVICE_AEAD;
        default: begin
          result.early_status = STATUS_NOTSUPP;
          result.reason = "bad opcode";
          return result;
        end
      endcase
      if (result.service == SERVICE_HASH || result.service == SERVICE_MAC)
        decrypt = 0;
      result.chained = result.service == SERVICE_CHAINED;
  
      // session
      session = sessions[session_id[9:0]];
      if (!session[0] || session[127:74] != session_id[63:10] || int'(session[3:1]) != result.service ||
          ((result.service == SERVICE_CIPHER || result.service == SERVICE_CHAINED ||
            result.service == SERVICE_AEAD) && session[4] != decrypt)) begin
        result.early_status = STATUS_INVSESS;
        result.reason = "session";
        return result;
      end
      result.cipher_first = session[5];
  
      // fields
      case (result.service)
        SERVICE_CIPHER: begin
          iv_len = header_field(24, 4);
          src_len = header_field(28, 4);
          dst_len = header_field(32, 4);
        end
        SERVICE_CHAINED: begin
          iv_len = header_field(24, 4);
          src_len = header_field(28, 4);
          dst_len = header_field(32, 4);
          cipher_start = header_field(36, 4);
          cipher_len = header_field(40, 4);
          hash_start = header_field(44, 4);
          hash_len = header_field(48, 4);
          aad_len = header_field(52, 4);
          result_len = header_field(56, 4);
        end
        SERVICE_HASH, SERVICE_MAC: begin
          src_len = header_field(24, 4);
          result_len = header_field(28, 4);
        end
        default: begin
          iv_len = header_field(24, 4);
          aad_len = header_field(28, 4);
          src_len = header_field(32, 4);
          dst_len = header_field(36, 4);
          tag_len = header_field(40, 4);
        end
      endcase
      if (iv_len >= (1 << 24) || aad_len >= (1 << 24) || src_len >= (1 << 24) || dst_len >= (1 << 24) ||
          result_len >= (1 << 24) || tag_len >= (1 << 24) || cipher_start >= (1 << 24) ||
          cipher_len >= (1 << 24) || hash_start >= (1 << 24) || hash_len >= (1 << 24) || iv_len > 32 ||
          tag_len > 16 ||
          ((result.service == SERVICE_CHAINED || result.service == SERVICE_HASH ||
            result.service == SERVICE_MAC) && (result_len < 1 || result_len > 64)) ||
          cipher_start + cipher_len > src_len || hash_start + hash_len > src_len) begin
        result.early_status = STATUS_ERR;
        result.reason = "field range";
        return result;
      end
      if (read_total < 72 + iv_len + aad_len + src_len || write_total < dst_len + result_len + 1) begin
        result.early_status = STATUS_ERR;
        result.reason = "stream length";
        return result;
      end
      result.used_len = int'(dst_len + result_len + 1);
  
      // cipher command
      result.cipher = result.service == SERVICE_CIPHER || result.service == SERVICE_AEAD || result.chained;
      if (result.cipher) begin
        head_beat = '0;
        head_beat[18:16] = 3'(result.service);
        head_beat[19] = decrypt;
        head_beat[20] = result.chained;
        head_beat[31:24] = session[15:8];
        head_beat[47:32] = session[39:24];
        head_beat[55:48] = 8'(iv_len);
        head_beat[63:56] = 8'(tag_len);
        head_beat[87:64] = 24'(src_len);
        head_beat[111:88] = 24'(dst_len);
        head_beat[135:112] = 24'(aad_len);
        head_beat[159:136] = 24'(cipher_start);
        head_beat[183:160] = 24'(cipher_len);
        result.cipher_beats[0] = head_beat;
        if (result.chained) begin
          result.cipher_alternate[63:56] = 8'(result_len);
          result.cipher_alternate_mask[63:56] = '1;
        end
        piece_count = 0;
        add_pieces(1'b0, 72, 72 + iv_len + aad_len + src_len, 1'b0);
        add_pieces(1'b1, 0, dst_len, 1'b1);
        result.cipher_count = build_segments(result.cipher_beats);
        if (result.cipher_count == 1)
          result.cipher_beats[0][255] = 1'b1;
      end
  
      // digest command
      result.digest = result.service == SERVICE_HASH || result.service == SERVICE_MAC || result.chained;
      if (result.digest) begin
        head_beat = '0;
        head_beat[15] = 1'b1;
        head_beat[18:16] = 3'(result.service);
        head_beat[19] = decrypt;
        head_beat[21] = result.chained && result.cipher_first;
        head_beat[22] = result.chained && !result.cipher_first;
        head_beat[31:24] = session[23:16];
        head_beat[47:32] = session[55:40];
        head_beat[63:56] = 8'(result_len);
        head_beat[87:64] = 24'(src_len);
        head_beat[159:136] = 24'(hash_start);
        head_beat[183:160] = 24'(hash_len);
        piece_count = 0;
        if (result.chained) begin
          head_beat[111:88] = 24'(dst_len);
          head_beat[135:112] = 24'(aad_len);
          result.digest_alternate_mask[135:64] = '1;
          add_pieces(1'b1, dst_len, dst_len + result_len, 1'b1);
        end else begin
          add_pieces(1'b0, 72, 72 + src_len, 1'b0);
          add_pieces(1'b1, 0, result_len, 1'b1);
        end
        result.digest_beats[0] = head_beat;
        result.digest_count = build_segments(result.digest_beats);
        if (result.digest_count == 1)
          result.digest_beats[0][255] = 1'b1;
      end
      return result;
    endfunction

    // COMMAND COMPARISON
    // Returns the mismatching fields of a received command, empty when it matches.
    static function automatic string compare(expect_t expected, bit digest_port, bit [4:0][255:0] beats, int count,
                                      bit quick = 0);
      string errors = "";
      bit [4:0][255:0] wanted = digest_port ? expected.digest_beats : expected.cipher_beats;
      bit [255:0] alternate = digest_port ? expected.digest_alternate : expected.cipher_alternate;
      bit [255:0] mask = digest_port ? expected.digest_alternate_mask : expected.cipher_alternate_mask;
      int wanted_count = digest_port ? expected.digest_count : expected.cipher_count;
      int low[16] = '{15, 16, 19, 20, 21, 22, 23, 24, 32, 48, 56, 64, 88, 112, 136, 160};
      int high[16] = '{15, 18, 19, 20, 21, 22, 23, 31, 47, 55, 63, 87, 111, 135, 159, 183};
      string names[16] = '{"half", "service", "decrypt", "stream_out", "input_cipher_output",
                            "input_cipher_source", "reserved23", "algorithm", "key", "iv_len",
                            "result_len", "src_data_len", "dst_data_len", "aad_len", "start_offset",
                            "length"};
  
      if (quick) begin
        if (count != wanted_count)
          return "x";
        for (int f = 0; f < 16; f++) begin
          bit [255:0] field_mask = ((256'd1 << (high[f] - low[f] + 1)) - 1) << low[f];
          bit [255:0] got = beats[0] & field_mask;
          if (got != (wanted[0] & field_mask) && !((mask & field_mask) != 0 && got == (alternate & field_mask)))
            return "x";
        end
        if (beats[0][255:184] != wanted[0][255:184])
          return "x";
        for (int b = 1; b < count; b++) begin
          bit [255:0] got = beats[b];
          if (!wanted[b][194]) begin
            got[193] = 0;
            got[191:96] = '0;
          end
          if (got != wanted[b])
            return "x";
        end
        return "";
      end
      if (count != wanted_count)
        errors = $sformatf("%s beats %0d expected %0d;", errors, count, wanted_count);
  
      // head beat
      for (int f = 0; f < 16; f++) begin
        bit [255:0] field_mask = ((256'd1 << (high[f] - low[f] + 1)) - 1) << low[f];
        bit [255:0] got = beats[0] & field_mask;
        if (got != (wanted[0] & field_mask) && !((mask & field_mask) != 0 && got == (alternate & field_mask)))
          errors = $sformatf("%s %s %0h expected %0h;", errors, names[f], got >> low[f], (wanted[0] & field_mask) >> low[f]);
      end
      if (beats[0][252:184] != 0)
        errors = $sformatf("%s head reserved bits %0h;", errors, beats[0][252:184]);
      if (beats[0][255:253] != wanted[0][255:253])
        errors = $sformatf("%s head last/kind %0h expected %0h;", errors, beats[0][255:253], wanted[0][255:253]);
  
      // segment beats
      for (int b = 1; b < count && b < wanted_count; b++) begin
        bit [255:0] got = beats[b];
        bit [255:0] exp = wanted[b];
        if (!exp[194]) begin
          got[193] = 0;
          got[191:96] = '0;
        end
        if (got != exp)
          errors = $sformatf("%s segment beat %0d %0h expected %0h;", errors, b, got, exp);
      end
      return errors;
    endfunction

  endclass

  function automatic bit [7:0] read_byte(longint unsigned address);
    return reference::read_byte(address);
  endfunction

  function automatic void write_byte(longint unsigned address, bit [7:0] value);
    reference::write_byte(address, value);
  endfunction

  function automatic longint unsigned read_le(longint unsigned address, int bytes);
    return reference::read_le(address, bytes);
  endfunction

  function automatic void write_le(longint unsigned address, longint unsigned value, int bytes);
    reference::write_le(address, value, bytes);
  endfunction

  function automatic bit [511:0] read_line(longint unsigned line);
    return reference::read_line(line);
  endfunction

  function automatic bit line_fails(longint unsigned address);
    return reference::line_fails(address);
  endfunction

  function automatic bit [127:0] session_word(bit valid, int service, bit decrypt, bit cipher_first,
                                              bit [7:0] cipher_algo, bit [7:0] hash_algo,
                                              bit [15:0] cipher_key, bit [15:0] mac_key,
                                              bit [7:0] result_len, bit [53:0] id_high);
    return reference::session_word(valid, service, decrypt, cipher_first, cipher_algo, hash_algo, cipher_key, mac_key, result_len, id_high);
  endfunction

  function automatic bit [255:0] queue_word(longint unsigned desc_addr, longint unsigned avail_addr,
                                            longint unsigned used_addr, int size_log2);
    return reference::queue_word(desc_addr, avail_addr, used_addr, size_log2);
  endfunction

  function automatic bit visited(longint unsigned desc_addr, int index);
    return reference::visited(desc_addr, index);
  endfunction

  function automatic longint unsigned stream_total(bit write);
    return reference::stream_total(write);
  endfunction

  function automatic longint unsigned stream_address(bit write, longint unsigned offset);
    return reference::stream_address(write, offset);
  endfunction

  function automatic void add_pieces(bit write, longint unsigned low, longint unsigned high, bit destination);
    reference::add_pieces(write, low, high, destination);
  endfunction

  function automatic int build_segments(inout bit [4:0][255:0] beats);
    return reference::build_segments(beats);
  endfunction

  function automatic longint unsigned header_field(longint unsigned offset, int bytes);
    return reference::header_field(offset, bytes);
  endfunction

  function automatic expect_t evaluate(int queue, int head);
    return reference::evaluate(queue, head);
  endfunction

  function automatic string compare(expect_t expected, bit digest_port, bit [4:0][255:0] beats, int count,
                                    bit quick = 0);
    return reference::compare(expected, digest_port, beats, count, quick);
  endfunction

endpackage
