package vce_tb_pkg;

  import vce_ref::*;

  // RUN STATE
  longint cycle;                          // clk edges since the start
  int errors;
  int checks;
  string test_name;

  // KNOBS
  int read_latency = 48;
  bit read_latency_per_id;                // latency drawn per ID
  int id_latency[64];
  bit read_order_random;                  // bursts of different IDs in random order
  int read_latency_spread;                // extra latency per burst, drawn from 0 to this less one
  int line_latency[longint unsigned];     // latency of a burst that starts at the line
  bit read_order_due;                     // bursts of different IDs in the order in which they fall due
  int r_gap_percent;
  int ar_ready_mode;                      // 0 always, 1 random, 2 long stalls, 3 never
  int aw_ready_mode;
  int w_ready_mode;
  int write_latency = 48;
  bit write_latency_from_address;         // B counted from the AW handshake, not from the last W beat
  int b_jitter;                           // extra random B delay, cycles
  int engine_ready_mode[2];               // 0 always, 1 random, 2 long stalls
  bit engine_hold[2];                     // ready held low by the test
  int engine_latency = 1000;
  int digest_extra_latency;
  int irq_ready_mode;
  int csr_ready_mode;
  bit [1:0] write_error[longint unsigned]; // B response for writes touching a line

  // READ PORT OBSERVATIONS
  longint burst_end_cycle[longint unsigned]; // last beat of the burst accepted, per line
  longint beat_cycle[longint unsigned];   // beat of the line accepted
  longint ar_cycle[longint unsigned];     // read of the line issued
  longint hold_until[longint unsigned];   // read of the line not before this cycle
  longint unsigned hold_after[longint unsigned]; // beat of the line exactly hold_gap cycles after that line's
  int hold_gap[longint unsigned];
  longint ring_watch[64];                 // avail entry address the driver waits for, -1 for none
  bit ring_watch_hit[64];

  // QUEUES
  localparam longint unsigned REGION = 64'h0000_5A00_0000_0000;
  localparam longint unsigned HIGH_REGION = 64'hB3C0_0000_0000_0000;

  int queue_size[64];
  longint unsigned desc_base[64];
  longint unsigned avail_base[64];
  longint unsigned used_base[64];
  longint unsigned buffer_next[64];
  int desc_next[64];
  int avail_position[64];                 // next position the driver posts
  bit queue_enabled[64];

  bit header_lines[longint unsigned];
  int header_line_queue[longint unsigned]; // queue whose header lies in the line

  // REQUESTS
  typedef struct {
    int queue;
    int position;
    int head;
    int epoch;
    expect_t expected;
    bit [7:0] cipher_status;             // engine answers
    bit [7:0] digest_status;
    int cipher_latency;                  // 0 for the default
    int digest_latency;
    bit cipher_taken;
    bit digest_taken;
    int slot;
    int generation;
    bit slot_known;
    bit head_seen;
    longint head_valid_cycle;
    longint header_end_line;
    longint unsigned header_start;
    longint unsigned header_end;
    bit cipher_done;
    bit digest_done;
    bit status_written;
    bit element_written;
  } request_t;

  request_t requests[$];
  int order[64][$];                       // request ids per queue in ring order
  int command_pointer[64][2];
  int epoch;

  // ring writes seen, per queue
  int elements_written[64];
  bit [7:0] element_bytes[64][8];
  bit [7:0] element_mask[64];
  int element_slot[64];
  int used_index[64];
  bit irq_owed[64];
  bit irq_allowed[64];
  int status_owner[longint unsigned];

  // slot use
  int slot_owner[256];
  int slot_generation[256];
  int unseen_scan;                        // requests before this one are looked at
  bit unseen_slots;                       // a request of this epoch takes a slot without a command

  // descriptor lines that requests not yet dispatched may read
  int line_requests[longint unsigned];
  longint unsigned request_lines[int][$];

  // rate figures
  int command_requests;
  longint command_request_cycle[int];
  int dropped_expected;
  longint quiet_until_ack;

  // MEMORY BUILDERS
  typedef struct {
    bit [31:0] opcode;
    bit [31:0] op_type;
    longint unsigned session_id;
    int iv_len;
    int aad_len;
    int src_len;
    int dst_len;
    int result_len;                      // hash_result_len
    int tag_len;
    int cipher_start;
    int cipher_len;
    int hash_start;
    int hash_len;
  } header_t;

  // One descriptor of a request being built.
  typedef struct {
    longint unsigned addr;
    int len;
    int flags;                           // WRITE and INDIRECT; NEXT is set by the builder
    int index;                           // -1: next free index of the queue
    int next;                            // -1: the following descriptor of the list
  } piece_spec_t;

  piece_spec_t build[$];
  longint unsigned header_start;          // first and last header byte of the last build
  longint unsigned header_end;

  // SESSIONS
  localparam int KIND_CIPHER_ENCRYPT = 0;
  localparam int KIND_CIPHER_DECRYPT = 1;
  localparam int KIND_HASH = 2;
  localparam int KIND_MAC = 3;
  localparam int KIND_AEAD_ENCRYPT = 4;
  localparam int KIND_AEAD_DECRYPT = 5;
  localparam int KIND_CHAIN_CIPHER_FIRST_ENCRYPT = 6;
  localparam int KIND_CHAIN_HASH_FIRST_ENCRYPT = 7;
  localparam int KIND_CHAIN_CIPHER_FIRST_DECRYPT = 8;
  localparam int KIND_CHAIN_HASH_FIRST_DECRYPT = 9;
  localparam int KINDS = 10;

  int kind_session[KINDS];
  bit [53:0] kind_id_high[KINDS];

  int last_request;

  typedef struct {
    int reads;                           // readable descriptors
    int writes;
    int header_offset;                   // line offset of the first readable byte
    int header_cross;                    // >0: the first readable byte lies this far before a 4 KB boundary
    int header_first;                    // >0: bytes of the header in the first descriptor
    int header_second;                   // >0: bytes of the second descriptor, with header_first
    int read_slack;
    int write_slack;
    bit in_place;                        // destination on the source buffer
    bit allow_empty;
    bit split_anywhere;                  // readable stream cut at random points, else the header comes whole
  } layout_t;

  // Methods live in a class, so that the simulator compiles each once instead of at every call.
  class scoreboard;

    static function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (errors >= 12) begin
        $display("BENCH FAIL %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    static function automatic void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    static function automatic bit ready_pattern(int mode, ref int stall);
      if (mode == 0)
        return 1;
      if (mode == 3)
        return 0;
      if (mode == 1)
        return ($urandom % 100) < 60;
      if (stall > 0) begin
        stall--;
        return 0;
      end
      if (($urandom % 100) < 4) begin
        stall = 10 + $urandom % 30;
        return 0;
      end
      return ($urandom % 100) < 85;
    endfunction

    static function automatic longint unsigned queue_region(int queue);
      return REGION + 64'(queue) * 64'h0100_0000;
    endfunction

    // Buffers of three queues in four lie far above the rings, so that descriptor addresses use
    // bits 30 to 63, with a different pattern in each queue.
    static function automatic longint unsigned buffer_region(int queue);
      if (queue % 4 == 3)
        return queue_region(queue) + 64'h10_0000;
      return (HIGH_REGION ^ (64'(queue) << 50) ^ (64'(queue * 37 % 64) << 40)
              ^ (64'((queue * 613 + 677) % 1024) << 30)) + 64'h10_0000;
    endfunction

    static function automatic void queue_layout(int queue, int size_log2, int used_offset);
      queue_size[queue] = 1 << size_log2;
      desc_base[queue] = queue_region(queue);
      avail_base[queue] = queue_region(queue) + 64'h8_0000 + 64'(2 * (queue % 3));
      used_base[queue] = queue_region(queue) + 64'h9_0000 + 64'(used_offset);
      buffer_next[queue] = buffer_region(queue);
      desc_next[queue] = 0;
      avail_position[queue] = 0;
      queue_contexts[queue] = queue_word(desc_base[queue], avail_base[queue], used_base[queue], size_log2);
    endfunction

    static function automatic bit allowed_read_line(longint unsigned line);
      longint unsigned address = line << 6;
      int queue;
      if (address < REGION || address >= REGION + 64'h4000_0000)
        return header_lines.exists(line);
      queue = int'((address - REGION) >> 24);
      if (address + 64 > desc_base[queue] && address < desc_base[queue] + 64'(16 * queue_size[queue]))
        return 1;
      if (address + 64 > avail_base[queue] && address < avail_base[queue] + 64'(4 + 2 * queue_size[queue]))
        return 1;
      return header_lines.exists(line);
    endfunction

    static function automatic longint unsigned allocate(int queue, int size, int line_offset);
      longint unsigned address = ((buffer_next[queue] + 63) & ~64'd63) + 64'(line_offset);
      buffer_next[queue] = address + 64'(size) + 64;
      return address;
    endfunction

    // An address `ahead` bytes short of the next 4 KB boundary.
    static function automatic longint unsigned allocate_across_page(int queue, int size, int ahead);
      longint unsigned boundary = ((buffer_next[queue] + 4095) & ~64'd4095) + 4096;
      longint unsigned address = boundary - 64'(ahead);
      buffer_next[queue] = address + 64'(size) + 64;
      return address;
    endfunction

    static function automatic void reset_scoreboard();
      epoch++;
      for (int q = 0; q < 64; q++) begin
        order[q].delete();
        command_pointer[q][0] = 0;
        command_pointer[q][1] = 0;
        elements_written[q] = 0;
        element_mask[q] = 0;
        used_index[q] = 0;
        irq_owed[q] = 0;
        irq_allowed[q] = 0;
        avail_position[q] = 0;
      end
      status_owner.delete();
      for (int s = 0; s < 256; s++) begin
        slot_owner[s] = -1;
        slot_generation[s] = -1;
      end
      unseen_scan = requests.size();
      unseen_slots = 0;
      line_requests.delete();
      request_lines.delete();
    endfunction

    static function automatic bit expects_command(int id, bit digest_port);
      expect_t e = requests[id].expected;
      if (e.malformed || e.early_status != 0)
        return 0;
      return digest_port ? e.digest : e.cipher;
    endfunction

    static function automatic bit [7:0] final_status(int id);
      expect_t e = requests[id].expected;
      if (e.early_status != 0)
        return e.early_status;
      if (e.cipher && requests[id].cipher_status != 0)
        return requests[id].cipher_status;
      if (e.digest)
        return requests[id].digest_status;
      return 0;
    endfunction

    static function automatic int final_length(int id);
      expect_t e = requests[id].expected;
      if (e.malformed)
        return 0;
      if (e.early_status != 0)
        return 1;
      return e.used_len;
    endfunction

    static function automatic bit engines_done(int id);
      if (expects_command(id, 0) && !requests[id].cipher_done)
        return 0;
      if (expects_command(id, 1) && !requests[id].digest_done)
        return 0;
      return 1;
    endfunction

    // Registers a request that the driver has placed in memory and on the available ring.
    static function automatic int add_request(int queue, int head, bit [7:0] cipher_status, bit [7:0] digest_status);
      request_t r;
      r = '{default: 0};
      r.queue = queue;
      r.position = avail_position[queue];
      r.head = head;
      r.epoch = epoch;
      r.expected = evaluate(queue, head);
      r.cipher_status = cipher_status;
      r.digest_status = digest_status;
      r.slot = -1;
      r.header_end_line = header_end >> 6;
    r.header_end = header_end;
    r.header_start = header_start;
      requests.push_back(r);
      order[queue].push_back(requests.size() - 1);
      note_lines(requests.size() - 1);
      if (r.expected.has_status && !r.expected.malformed)
        status_owner[r.expected.status_addr] = requests.size() - 1;
      write_le(avail_base[queue] + 4 + 64'(2 * (avail_position[queue] % queue_size[queue])), 64'(head), 2);
      avail_position[queue]++;
      return requests.size() - 1;
    endfunction

    // Follows the chain as posted, up to the ninth descriptor that makes it malformed, and counts
    // the request on each line that its walk may read.
    static function automatic void note_lines(int id);
      int queue = requests[id].queue;
      int index = requests[id].head;
      bit visited[int];
      bit counted[longint unsigned];
      for (int step = 0; step < 9 && index < queue_size[queue] && !visited.exists(index); step++) begin
        longint unsigned address = desc_base[queue] + 64'(16 * index);
        longint unsigned line = address >> 6;
        visited[index] = 1;
        if (!counted.exists(line)) begin
          counted[line] = 1;
          request_lines[id].push_back(line);
          line_requests[line]++;
        end
        if ((read_le(address + 12, 2) & FLAG_NEXT) == 0)
          break;
        index = int'(read_le(address + 14, 2));
      end
    endfunction

    // A request's walk reads no line after its first command beat or its used element.
    static function automatic void release_lines(int id);
      if (!request_lines.exists(id))
        return;
      foreach (request_lines[id][i])
        line_requests[request_lines[id][i]]--;
      request_lines.delete(id);
    endfunction

    static function automatic int count_fields(string text);
      int count = 0;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ";")
          count++;
      return count;
    endfunction

    // COMMAND MATCHING
    static function automatic int match_command(bit digest_port, bit [4:0][255:0] beats, int count, longint valid_cycle);
      int chosen = -1;
      int closest = -1;
      string closest_errors = "";
      int slot = int'(beats[0][7:0]);
      int generation = int'(beats[0][14:8]);
      string port = digest_port ? "digest" : "cipher";
  
      for (int q = 0; q < 64; q++) begin
        int pointer = command_pointer[q][digest_port];
        while (pointer < order[q].size() && !expects_command(order[q][pointer], digest_port))
          pointer++;
        command_pointer[q][digest_port] = pointer;
        if (pointer < order[q].size()) begin
          int id = order[q][pointer];
          if (compare(requests[id].expected, digest_port, beats, count, 1) == "") begin
            chosen = id;
            break;
          end
        end
      end
      if (chosen < 0)
        for (int q = 0; q < 64; q++) begin
          int pointer = command_pointer[q][digest_port];
          if (pointer < order[q].size()) begin
            int id = order[q][pointer];
            string difference = compare(requests[id].expected, digest_port, beats, count);
            if (closest < 0 || count_fields(difference) < count_fields(closest_errors)) begin
              closest = id;
              closest_errors = difference;
            end
          end
        end
      checks++;
      if (chosen < 0) begin
        if (closest < 0)
          fail($sformatf("%s command with no request waiting for one: head %064h", port, beats[0]));
        else
          fail($sformatf("%s command matches no waiting request; closest is queue %0d position %0d (%s): %s",
                         port, requests[closest].queue, requests[closest].position,
                         requests[closest].expected.reason, closest_errors));
        return -1;
      end
  
      command_pointer[requests[chosen].queue][digest_port]++;
      if (digest_port)
        requests[chosen].digest_taken = 1;
      else
        requests[chosen].cipher_taken = 1;
  
      // tags
      if (requests[chosen].slot_known) begin
        check(requests[chosen].slot == slot && requests[chosen].generation == generation,
              $sformatf("queue %0d position %0d: halves carry tags %0d/%0d and %0d/%0d", requests[chosen].queue,
                        requests[chosen].position, requests[chosen].slot, requests[chosen].generation, slot, generation));
      end else begin
        int owner = slot_owner[slot];
        if (owner >= 0 && requests[owner].epoch == epoch && !engines_done(owner))
          fail($sformatf("slot %0d given to queue %0d position %0d while queue %0d position %0d still holds it",
                         slot, requests[chosen].queue, requests[chosen].position, requests[owner].queue,
                         requests[owner].position));
        // The reset clears every generation and each free advances its slot's by one. A request
        // without a command takes a slot that the bench never sees, so from the first one in an
        // epoch on only a change of generation is checked.
        for (; unseen_scan < requests.size(); unseen_scan++)
          if (requests[unseen_scan].epoch == epoch && !expects_command(unseen_scan, 0) &&
              !expects_command(unseen_scan, 1))
            unseen_slots = 1;
        if (!unseen_slots)
          check(generation == (slot_generation[slot] + 1) % 128,
                $sformatf("slot %0d taken with generation %0d after %s", slot, generation,
                          slot_generation[slot] < 0 ? "the core reset" :
                          $sformatf("generation %0d", slot_generation[slot])));
        else if (owner >= 0 && requests[owner].epoch == epoch)
          check(slot_generation[slot] != generation,
                $sformatf("slot %0d reused with the same generation %0d", slot, generation));
        slot_owner[slot] = chosen;
        slot_generation[slot] = generation;
        requests[chosen].slot = slot;
        requests[chosen].generation = generation;
        requests[chosen].slot_known = 1;
      end
      if (!requests[chosen].head_seen) begin
        release_lines(chosen);
        requests[chosen].head_seen = 1;
        requests[chosen].head_valid_cycle = valid_cycle;
        command_requests++;
        command_request_cycle[command_requests] = cycle;
      end
      return chosen;
    endfunction

    static function automatic void completion_accepted(int id, bit digest_half);
      if (id < 0 || id >= requests.size())
        return;
      if (digest_half)
        requests[id].digest_done = 1;
      else
        requests[id].cipher_done = 1;
    endfunction

    static function automatic string request_name(int id);
      return $sformatf("queue %0d position %0d head %0d (%s)", requests[id].queue, requests[id].position,
                       requests[id].head, requests[id].expected.reason == "" ? "ok" : requests[id].expected.reason);
    endfunction

    // RING WRITES
    static function automatic void element_complete(int queue);
      int position = elements_written[queue];
      int id;
      int used_id = 0;
      int used_len = 0;
      for (int i = 0; i < 4; i++) begin
        used_id |= int'(element_bytes[queue][i]) << (8 * i);
        used_len |= int'(element_bytes[queue][4 + i]) << (8 * i);
      end
      element_mask[queue] = 0;
      if (element_slot[queue] != position % queue_size[queue]) begin
        fail($sformatf("queue %0d: used element written at ring slot %0d, expected slot %0d", queue,
                       element_slot[queue], position % queue_size[queue]));
        return;
      end
      if (position >= order[queue].size()) begin
        fail($sformatf("queue %0d: used element {%0d, %0d} at position %0d beyond the %0d posted requests", queue,
                       used_id, used_len, position, order[queue].size()));
        return;
      end
      id = order[queue][position];
      checks++;
      if (used_id != requests[id].head || used_len != final_length(id))
        fail($sformatf("%s: used element {%0d, %0d}, expected {%0d, %0d}", request_name(id), used_id, used_len,
                       requests[id].head, final_length(id)));
      if (requests[id].expected.has_status && !requests[id].expected.malformed)
        check(requests[id].status_written, $sformatf("%s: used element before the status byte", request_name(id)));
      check(engines_done(id), $sformatf("%s: used element before the engines completed", request_name(id)));
      requests[id].element_written = 1;
      release_lines(id);
      elements_written[queue]++;
    endfunction

    // Checks one W beat of a write of `queue`; returns 1 when it wrote the used index.
    static function automatic bit ring_write(int queue, longint unsigned line_address, bit [63:0] strobe,
                                       bit [511:0] data, bit older_unanswered);
      longint unsigned used = used_base[queue];
      int index_bytes = 0;
      bit [15:0] index_value = 0;
      for (int i = 0; i < 64; i++) begin
        longint unsigned address = line_address + 64'(i);
        bit [7:0] value = data[8 * i +: 8];
        if (!strobe[i])
          continue;
        if (address >= used && address < used + 2) begin
          fail($sformatf("queue %0d: used ring flags written at %0h", queue, address));
        end else if (address >= used + 2 && address < used + 4) begin
          index_value[8 * int'(address - used - 2) +: 8] = value;
          index_bytes++;
        end else if (address >= used + 4 && address < used + 4 + 64'(8 * queue_size[queue])) begin
          int slot = int'((address - used - 4) / 8);
          int offset = int'((address - used - 4) % 8);
          if (element_mask[queue] != 0 && element_slot[queue] != slot)
            fail($sformatf("queue %0d: used element at slot %0d left partly written", queue, element_slot[queue]));
          element_slot[queue] = slot;
          element_bytes[queue][offset] = value;
          element_mask[queue][offset] = 1;
          if (element_mask[queue] == 8'hFF)
            element_complete(queue);
        end else if (status_owner.exists(address) && requests[status_owner[address]].queue == queue &&
                     requests[status_owner[address]].epoch == epoch) begin
          int id = status_owner[address];
          checks++;
          if (requests[id].status_written)
            fail($sformatf("%s: status byte written twice", request_name(id)));
          if (value != final_status(id))
            fail($sformatf("%s: status byte %0d, expected %0d", request_name(id), value, final_status(id)));
          if (elements_written[queue] != requests[id].position)
            fail($sformatf("%s: status byte written after %0d used elements of its queue, expected %0d",
                           request_name(id), elements_written[queue], requests[id].position));
          check(engines_done(id), $sformatf("%s: status byte before the engines completed", request_name(id)));
          requests[id].status_written = 1;
        end else begin
          fail($sformatf("write of queue %0d at %0h, which is neither its used ring nor a status byte", queue,
                         address));
        end
      end
      if (index_bytes != 0) begin
        checks++;
        if (index_bytes != 2)
          fail($sformatf("queue %0d: used index written in part", queue));
        else if (older_unanswered)
          fail($sformatf("queue %0d: used index %0d written before older writes were answered", queue, index_value));
        else if (index_value != 16'(elements_written[queue]))
          fail($sformatf("queue %0d: used index %0d, but %0d used elements are written", queue, index_value,
                         elements_written[queue]));
        else if (index_value == 16'(used_index[queue]))
          fail($sformatf("queue %0d: used index %0d written again with no new element", queue, index_value));
        used_index[queue] = int'(index_value);
        return 1;
      end
      return 0;
    endfunction

    static function automatic void put_le32(ref bit [7:0] bytes[72], input int offset, input longint unsigned value);
      for (int i = 0; i < 4; i++)
        bytes[offset + i] = 8'(value >> (8 * i));
    endfunction

    static function automatic void header_bytes(input header_t h, ref bit [7:0] bytes[72]);
      for (int i = 0; i < 72; i++)
        bytes[i] = 8'($urandom);
      put_le32(bytes, 0, h.opcode);
      for (int i = 0; i < 8; i++)
        bytes[8 + i] = 8'(h.session_id >> (8 * i));
      if (h.opcode == 32'h100 || h.opcode == 32'h200) begin
        put_le32(bytes, 24, h.src_len);
        put_le32(bytes, 28, h.result_len);
      end else if (h.opcode == 32'h300 || h.opcode == 32'h301) begin
        put_le32(bytes, 24, h.iv_len);
        put_le32(bytes, 28, h.aad_len);
        put_le32(bytes, 32, h.src_len);
        put_le32(bytes, 36, h.dst_len);
        put_le32(bytes, 40, h.tag_len);
      end else begin
        put_le32(bytes, 24, h.iv_len);
        put_le32(bytes, 28, h.src_len);
        put_le32(bytes, 32, h.dst_len);
        put_le32(bytes, 36, h.cipher_start);
        put_le32(bytes, 40, h.cipher_len);
        put_le32(bytes, 44, h.hash_start);
        put_le32(bytes, 48, h.hash_len);
        put_le32(bytes, 52, h.aad_len);
        put_le32(bytes, 56, h.result_len);
      end
      if (h.opcode == 32'h0 || h.opcode == 32'h1 || h.op_type != 0)
        put_le32(bytes, 64, h.op_type);
    endfunction

    static function automatic void build_start();
      build.delete();
    endfunction

    static function automatic void build_add(longint unsigned addr, int len, bit write);
      piece_spec_t p;
      p.addr = addr;
      p.len = len;
      p.flags = write ? FLAG_WRITE : 0;
      p.index = -1;
      p.next = -1;
      build.push_back(p);
    endfunction

    // Writes the descriptors of `build` and the header bytes into the readable stream; returns the head index.
    static function automatic int build_finish(int queue, bit [7:0] header[72]);
      int indices[$];
      int header_offset = 0;
      header_end = '1;
      header_start = '1;
      for (int i = 0; i < build.size(); i++) begin
        if (build[i].index < 0) begin
          build[i].index = desc_next[queue];
          desc_next[queue] = (desc_next[queue] + 1) % queue_size[queue];
        end
        indices.push_back(build[i].index);
      end
      for (int i = 0; i < build.size(); i++) begin
        longint unsigned address = desc_base[queue] + 64'(16 * indices[i]);
        int flags = build[i].flags;
        int next = 0;
        if (i + 1 < build.size()) begin
          flags |= FLAG_NEXT;
          next = indices[i + 1];
        end
        if (build[i].next >= 0) begin
          flags |= FLAG_NEXT;
          next = build[i].next;
        end
        write_le(address, build[i].addr, 8);
        write_le(address + 8, 64'(build[i].len), 4);
        write_le(address + 12, 64'(flags), 2);
        write_le(address + 14, 64'(next), 2);
        if ((build[i].flags & FLAG_WRITE) == 0) begin
          for (int b = 0; b < build[i].len && header_offset < 72; b++) begin
            write_byte(build[i].addr + 64'(b), header[header_offset]);
            header_lines[(build[i].addr + 64'(b)) >> 6] = 1;
            header_line_queue[(build[i].addr + 64'(b)) >> 6] = queue;
            if (header_offset == 0)
              header_start = build[i].addr + 64'(b);
            if (header_offset == 71)
              header_end = build[i].addr + 64'(b);
            header_offset++;
          end
        end
      end
      return indices[0];
    endfunction

    // REQUEST LAYOUTS
    static function automatic int kind_service(int kind);
      case (kind)
        KIND_CIPHER_ENCRYPT, KIND_CIPHER_DECRYPT: return SERVICE_CIPHER;
        KIND_HASH: return SERVICE_HASH;
        KIND_MAC: return SERVICE_MAC;
        KIND_AEAD_ENCRYPT, KIND_AEAD_DECRYPT: return SERVICE_AEAD;
        default: return SERVICE_CHAINED;
      endcase
    endfunction

    static function automatic bit kind_decrypt(int kind);
      return kind == KIND_CIPHER_DECRYPT || kind == KIND_AEAD_DECRYPT || kind == KIND_CHAIN_CIPHER_FIRST_DECRYPT ||
             kind == KIND_CHAIN_HASH_FIRST_DECRYPT;
    endfunction

    static function automatic bit [127:0] kind_session_word(int kind);
      bit cipher_first = kind == KIND_CHAIN_CIPHER_FIRST_ENCRYPT || kind == KIND_CHAIN_CIPHER_FIRST_DECRYPT;
      return session_word(1, kind_service(kind), kind_decrypt(kind), cipher_first, 8'($urandom), 8'($urandom),
                          16'($urandom), 16'($urandom), 8'($urandom), kind_id_high[kind]);
    endfunction

    static function automatic header_t kind_header(int kind, int iv, int aad, int src, int dst, int result);
      header_t h;
      h = '{default: 0};
      h.session_id = {kind_id_high[kind], 10'(kind_session[kind])};
      case (kind_service(kind))
        SERVICE_CIPHER: begin
          h.opcode = kind_decrypt(kind) ? 32'h1 : 32'h0;
          h.op_type = 1;
        end
        SERVICE_HASH: h.opcode = 32'h100;
        SERVICE_MAC: h.opcode = 32'h200;
        SERVICE_AEAD: begin
          h.opcode = kind_decrypt(kind) ? 32'h301 : 32'h300;
          h.tag_len = 16;
        end
        default: begin
          h.opcode = kind_decrypt(kind) ? 32'h1 : 32'h0;
          h.op_type = 2;
          h.cipher_start = src / 4;
          h.cipher_len = src - src / 4;
          h.hash_start = 0;
          h.hash_len = src;
        end
      endcase
      h.iv_len = iv;
      h.aad_len = aad;
      h.src_len = src;
      h.dst_len = dst;
      h.result_len = result;
      return h;
    endfunction

    // Field lengths of the Linux driver's layouts.
    static function automatic header_t linux_header(int kind);
      case (kind_service(kind))
        SERVICE_CIPHER: return kind_header(kind, 16, 0, 256, 256, 0);
        SERVICE_HASH, SERVICE_MAC: return kind_header(kind, 0, 0, 512, 0, 32);
        SERVICE_AEAD: return kind_header(kind, 12, 16, 256, 272, 0);
        default: return kind_header(kind, 16, 0, 256, 256, 32);
      endcase
    endfunction

    static function automatic int header_aad(header_t h);
      return (h.opcode == 32'h300 || h.opcode == 32'h301 || h.op_type == 2) ? h.aad_len : 0;
    endfunction

    static function automatic int header_dst(header_t h);
      return (h.opcode == 32'h100 || h.opcode == 32'h200) ? 0 : h.dst_len;
    endfunction

    static function automatic int header_result(header_t h);
      return (h.opcode == 32'h100 || h.opcode == 32'h200 || h.op_type == 2) ? h.result_len : 0;
    endfunction

    static function automatic int header_iv(header_t h);
      return (h.opcode == 32'h100 || h.opcode == 32'h200) ? 0 : h.iv_len;
    endfunction

    // One descriptor for each field, as the Linux driver builds them.
    static function automatic int post_linux(int queue, header_t h, int header_offset, bit [7:0] cipher_status = 0,
                                      bit [7:0] digest_status = 0);
      bit [7:0] bytes[72];
      int head;
      header_bytes(h, bytes);
      build_start();
      build_add(allocate(queue, 72, header_offset), 72, 0);
      if (header_iv(h) != 0)
        build_add(allocate(queue, header_iv(h), 0), header_iv(h), 0);
      if (header_aad(h) != 0)
        build_add(allocate(queue, header_aad(h), 0), header_aad(h), 0);
      if (h.src_len != 0)
        build_add(allocate(queue, h.src_len, 0), h.src_len, 0);
      if (header_dst(h) != 0)
        build_add(allocate(queue, header_dst(h), 0), header_dst(h), 1);
      if (header_result(h) != 0)
        build_add(allocate(queue, header_result(h), 0), header_result(h), 1);
      build_add(allocate(queue, 1, 0), 1, 1);
      head = build_finish(queue, bytes);
      last_request = add_request(queue, head, cipher_status, digest_status);
      return last_request;
    endfunction

    // Cuts a stream of `total` bytes into `count` pieces at random points; zero-length pieces when allowed.
    static function automatic void cut(input int total, input int count, input bit allow_empty, ref int lengths[$]);
      int points[$];
      lengths.delete();
      for (int i = 0; i < count - 1; i++)
        points.push_back(total == 0 ? 0 : int'($urandom % (total + 1)));
      points.sort();
      for (int i = 0; i < count; i++) begin
        int low = (i == 0) ? 0 : points[i - 1];
        int high = (i == count - 1) ? total : points[i];
        lengths.push_back(high - low);
      end
      if (!allow_empty)
        for (int i = 0; i < count; i++)
          if (lengths[i] == 0) begin
            lengths[i] = 1;
          end
    endfunction

    static function automatic layout_t plain_layout(int reads, int writes, int header_offset);
      layout_t l;
      l = '{default: 0};
      l.reads = reads;
      l.writes = writes;
      l.header_offset = header_offset;
      return l;
    endfunction

    static function automatic int post_layout(int queue, header_t h, layout_t l, bit [7:0] cipher_status = 0,
                                       bit [7:0] digest_status = 0);
      bit [7:0] bytes[72];
      int read_lengths[$];
      int write_lengths[$];
      int read_total = 72 + header_iv(h) + header_aad(h) + h.src_len + l.read_slack;
      int write_total = header_dst(h) + header_result(h) + l.write_slack + 1;
      longint unsigned source_address = 0;
      int head;
      header_bytes(h, bytes);
      if (l.header_first > 0 && l.header_second > 0 && l.reads > 2) begin
        int rest[$];
        cut(read_total - l.header_first - l.header_second, l.reads - 2, l.allow_empty, rest);
        read_lengths.push_back(l.header_first);
        read_lengths.push_back(l.header_second);
        foreach (rest[i])
          read_lengths.push_back(rest[i]);
      end else if (l.header_first > 0 && l.reads > 1) begin
        int rest[$];
        cut(read_total - l.header_first, l.reads - 1, l.allow_empty, rest);
        read_lengths.push_back(l.header_first);
        foreach (rest[i])
          read_lengths.push_back(rest[i]);
      end else if (l.reads > 1 && !l.split_anywhere) begin
        int rest[$];
        cut(read_total - 72, l.reads - 1, l.allow_empty, rest);
        read_lengths.push_back(72);
        foreach (rest[i])
          read_lengths.push_back(rest[i]);
      end else begin
        cut(read_total, l.reads, l.allow_empty, read_lengths);
      end
      cut(write_total, l.writes, l.allow_empty, write_lengths);
      if (write_lengths[l.writes - 1] == 0 && !l.allow_empty)
        write_lengths[l.writes - 1] = 1;
      build_start();
      for (int i = 0; i < l.reads; i++) begin
        longint unsigned address;
        if (i == 0 && l.header_cross > 0)
          address = allocate_across_page(queue, read_lengths[i], l.header_cross);
        else
          address = allocate(queue, read_lengths[i], (i == 0) ? l.header_offset : int'($urandom % 64));
        if (i == l.reads - 1)
          source_address = address;
        build_add(address, read_lengths[i], 0);
      end
      for (int i = 0; i < l.writes; i++) begin
        longint unsigned address = allocate(queue, write_lengths[i], int'($urandom % 64));
        if (l.in_place && i == 0 && source_address != 0)
          address = source_address;
        build_add(address, write_lengths[i], 1);
      end
      head = build_finish(queue, bytes);
      last_request = add_request(queue, head, cipher_status, digest_status);
      return last_request;
    endfunction

    static function automatic int post_chain(int queue, header_t h, int lengths[$], int flags[$], int nexts[$]);
      bit [7:0] bytes[72];
      int head;
      header_bytes(h, bytes);
      build_start();
      for (int i = 0; i < lengths.size(); i++) begin
        build_add(allocate(queue, lengths[i] == 0 ? 1 : lengths[i], 0), lengths[i], (flags[i] & FLAG_WRITE) != 0);
        build[i].flags = flags[i];
        build[i].next = nexts[i];
      end
      head = build_finish(queue, bytes);
      last_request = add_request(queue, head, 0, 0);
      return last_request;
    endfunction

    static function automatic real rate(int first, int last);
      if (!command_request_cycle.exists(first) || !command_request_cycle.exists(last))
        return -1.0;
      return real'(command_request_cycle[last] - command_request_cycle[first]) / real'(last - first);
    endfunction

  endclass

  function automatic void fail(string message);
    scoreboard::fail(message);
  endfunction

  function automatic void check(bit condition, string message);
    scoreboard::check(condition, message);
  endfunction

  function automatic bit ready_pattern(int mode, ref int stall);
    return scoreboard::ready_pattern(mode, stall);
  endfunction

  function automatic longint unsigned queue_region(int queue);
    return scoreboard::queue_region(queue);
  endfunction

  function automatic void queue_layout(int queue, int size_log2, int used_offset);
    scoreboard::queue_layout(queue, size_log2, used_offset);
  endfunction

  function automatic bit allowed_read_line(longint unsigned line);
    return scoreboard::allowed_read_line(line);
  endfunction

  function automatic longint unsigned allocate(int queue, int size, int line_offset);
    return scoreboard::allocate(queue, size, line_offset);
  endfunction

  function automatic longint unsigned allocate_across_page(int queue, int size, int ahead);
    return scoreboard::allocate_across_page(queue, size, ahead);
  endfunction

  function automatic void reset_scoreboard();
    scoreboard::reset_scoreboard();
  endfunction

  function automatic bit expects_command(int id, bit digest_port);
    return scoreboard::expects_command(id, digest_port);
  endfunction

  function automatic bit [7:0] final_status(int id);
    return scoreboard::final_status(id);
  endfunction

  function automatic int final_length(int id);
    return scoreboard::final_length(id);
  endfunction

  function automatic bit engines_done(int id);
    return scoreboard::engines_done(id);
  endfunction

  function automatic int add_request(int queue, int head, bit [7:0] cipher_status, bit [7:0] digest_status);
    return scoreboard::add_request(queue, head, cipher_status, digest_status);
  endfunction

  function automatic int count_fields(string text);
    return scoreboard::count_fields(text);
  endfunction

  function automatic int match_command(bit digest_port, bit [4:0][255:0] beats, int count, longint valid_cycle);
    return scoreboard::match_command(digest_port, beats, count, valid_cycle);
  endfunction

  function automatic void completion_accepted(int id, bit digest_half);
    scoreboard::completion_accepted(id, digest_half);
  endfunction

  function automatic string request_name(int id);
    return scoreboard::request_name(id);
  endfunction

  function automatic void element_complete(int queue);
    scoreboard::element_complete(queue);
  endfunction

  function automatic bit ring_write(int queue, longint unsigned line_address, bit [63:0] strobe,
                                     bit [511:0] data, bit older_unanswered);
    return scoreboard::ring_write(queue, line_address, strobe, data, older_unanswered);
  endfunction

  function automatic void put_le32(ref bit [7:0] bytes[72], input int offset, input longint unsigned value);
    scoreboard::put_le32(bytes, offset, value);
  endfunction

  function automatic void header_bytes(input header_t h, ref bit [7:0] bytes[72]);
    scoreboard::header_bytes(h, bytes);
  endfunction

  function automatic void build_start();
    scoreboard::build_start();
  endfunction

  function automatic void build_add(longint unsigned addr, int len, bit write);
    scoreboard::build_add(addr, len, write);
  endfunction

  function automatic int build_finish(int queue, bit [7:0] header[72]);
    return scoreboard::build_finish(queue, header);
  endfunction

  function automatic int kind_service(int kind);
    return scoreboard::kind_service(kind);
  endfunction

  function automatic bit kind_decrypt(int kind);
    return scoreboard::kind_decrypt(kind);
  endfunction

  function automatic bit [127:0] kind_session_word(int kind);
    return scoreboard::kind_session_word(kind);
  endfunction

  function automatic header_t kind_header(int kind, int iv, int aad, int src, int dst, int result);
    return scoreboard::kind_header(kind, iv, aad, src, dst, result);
  endfunction

  function automatic header_t linux_header(int kind);
    return scoreboard::linux_header(kind);
  endfunction

  function automatic int header_aad(header_t h);
    return scoreboard::header_aad(h);
  endfunction

  function automatic int header_dst(header_t h);
    return scoreboard::header_dst(h);
  endfunction

  function automatic int header_result(header_t h);
    return scoreboard::header_result(h);
  endfunction

  function automatic int header_iv(header_t h);
    return scoreboard::header_iv(h);
  endfunction

  function automatic int post_linux(int queue, header_t h, int header_offset, bit [7:0] cipher_status = 0,
                                    bit [7:0] digest_status = 0);
    return scoreboard::post_linux(queue, h, header_offset, cipher_status, digest_status);
  endfunction

  function automatic void cut(input int total, input int count, input bit allow_empty, ref int lengths[$]);
    scoreboard::cut(total, count, allow_empty, lengths);
  endfunction

  function automatic layout_t plain_layout(int reads, int writes, int header_offset);
    return scoreboard::plain_layout(reads, writes, header_offset);
  endfunction

  function automatic int post_layout(int queue, header_t h, layout_t l, bit [7:0] cipher_status = 0,
                                     bit [7:0] digest_status = 0);
    return scoreboard::post_layout(queue, h, l, cipher_status, digest_status);
  endfunction

  function automatic int post_chain(int queue, header_t h, int lengths[$], int flags[$], int nexts[$]);
    return scoreboard::post_chain(queue, h, lengths, flags, nexts);
  endfunction

  function automatic real rate(int first, int last);
    return scoreboard::rate(first, last);
  endfunction

  // A context write restarts the queue's ring positions and used index.
  function automatic void restart_queue(int queue);
    order[queue].delete();
    command_pointer[queue][0] = 0;
    command_pointer[queue][1] = 0;
    elements_written[queue] = 0;
    element_mask[queue] = 0;
    used_index[queue] = 0;
    irq_owed[queue] = 0;
    avail_position[queue] = 0;
  endfunction

  // Where a request that never finished got to, as seen at the pins.
  function automatic string progress(int id);
    request_t r = requests[id];
    string text = $sformatf("header %0h to %0h", r.header_start, r.header_end);
    if ((r.header_start >> 12) != (r.header_end >> 12))
      text = {text, " across 4 KB"};
    if (r.header_end - r.header_start != 71)
      text = {text, " in pieces"};
    if (r.header_end == '1)
      text = "no header";
    else if (burst_end_cycle.exists(r.header_end_line))
      text = $sformatf("%s, last header line read at cycle %0d", text, burst_end_cycle[r.header_end_line]);
    else
      text = {text, ", last header line never read"};
    return $sformatf("%s, %0d descriptors, commands sent %0d/%0d of %0d/%0d", text, r.expected.descriptors,
                     r.cipher_taken, r.digest_taken, expects_command(id, 0), expects_command(id, 1));
  endfunction

endpackage
