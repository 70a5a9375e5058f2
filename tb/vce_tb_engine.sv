module vce_tb_engine
  import vce_ref::*;
  import vce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  input  logic [255:0] eng_cipher_data,
  input  logic         eng_cipher_valid,
  output logic         eng_cipher_ready,
  input  logic [255:0] eng_digest_data,
  input  logic         eng_digest_valid,
  output logic         eng_digest_ready,
  output logic [63:0]  eng_cpl_data,
  output logic         eng_cpl_valid,
  input  logic         eng_cpl_ready
);

  typedef struct {
    bit [63:0] data;
    longint due;
    int port;
    int id;                              // request, -1 for a flush acknowledgement or an injected tag
    int wait_for;                        // request whose cipher half must complete first, or -1
    bit ack;
    bit injected;
  } completion_t;

  completion_t pending[$];
  completion_t current;
  bit busy;
  bit [4:0][255:0] beats[2];
  int beat_count[2];
  longint head_valid[2];
  longint head_accept[2];
  bit head_waiting[2];
  int stall[2];
  int commands[2];
  int beats_taken[2];
  int completions;

  // test controls
  bit expect_flush[2];                   // the next beat on the port must be a flush
  bit quiet;                             // set by a core reset, cleared when both acknowledgements are taken
  bit ack_taken[2];
  int acks[2];
  longint last_command_cycle;
  bit hold_digest_completions;
  bit hold_after_head[2];                // hold ready low after the head beat of a longer command
  int pair_order[int];                   // 1 cipher then digest, 2 digest then cipher, in consecutive cycles
  int pair_next;                         // request whose second half goes next, or -1
  int pairs_back_to_back;
  bit [1:0] repeat_next[int];            // halves of a request presented again in the next cycle
  completion_t repeat_copy;
  bit repeat_armed;
  int repeats;
  bit stale_on_reuse;                    // a slot's new head beat brings back its last owner's completions
  bit [63:0] slot_history[256][$];
  int stale_injected;

  // Delays the most recent completion that waits for no partner to `delay` cycles from now.
  function automatic void stretch_latest(int delay);
    for (int i = pending.size() - 1; i >= 0; i--)
      if (!pending[i].ack && !pending[i].injected && pending[i].wait_for < 0) begin
        pending[i].due = cycle + longint'(delay);
        $display("cycle %0d: %s completion of tag %04h delayed to cycle %0d", cycle,
                 pending[i].port ? "digest" : "cipher", pending[i].data[15:0], pending[i].due);
        return;
      end
  endfunction

  initial begin
    eng_cipher_ready = 0;
    eng_digest_ready = 0;
    eng_cpl_valid = 0;
    eng_cpl_data = 0;
  end

  function automatic void inject(bit [63:0] data, longint due);
    completion_t c;
    c.data = data;
    c.due = due;
    c.port = 0;
    c.id = -1;
    c.wait_for = -1;
    c.ack = 0;
    c.injected = 1;
    pending.push_back(c);
  endfunction

  function automatic void command(int port);
    bit [4:0][255:0] command_beats = beats[port];
    int count = beat_count[port];
    int id;
    completion_t c;
    string name = port ? "digest" : "cipher";
    beat_count[port] = 0;

    // flush
    if (command_beats[0][254:253] == 2'd2) begin
      check(count == 1 && command_beats[0] == {1'b1, 2'd2, 253'd0},
            $sformatf("%s flush beat %064h", name, command_beats[0]));
      expect_flush[port] = 0;
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].wait_for >= 0 && !requests[pending[i].wait_for].cipher_taken)
          pending.delete(i);
      c.data = 64'(1) << 24 | 64'(port) << 15;
      c.due = cycle + 8;
      c.port = port;
      c.id = -1;
      c.wait_for = -1;
      c.ack = 1;
      c.injected = 0;
      pending.push_back(c);
      return;
    end
    if (expect_flush[port]) begin
      fail($sformatf("%s command before the flush beat after a core reset", name));
      return;
    end
    if (quiet)
      fail($sformatf("%s command before both flushes were acknowledged", name));
    commands[port]++;
    last_command_cycle = cycle;

    id = match_command(port[0], command_beats, count, head_valid[port]);
    if (id < 0)
      return;
    if (stale_on_reuse && slot_history[command_beats[0][7:0]].size() != 0 &&
        slot_history[command_beats[0][7:0]][0][14:8] != command_beats[0][14:8]) begin
      foreach (slot_history[command_beats[0][7:0]][i]) begin
        inject(slot_history[command_beats[0][7:0]][i], cycle + 3 + i);
        stale_injected++;
      end
      slot_history[command_beats[0][7:0]].delete();
    end
    if (port == 1 && requests[id].expected.chained)
      check(command_beats[0][21] ^ command_beats[0][22] && count == requests[id].expected.digest_count,
            "chained digest half without its input flag or with source segments");
    c.data = {40'd0, port ? requests[id].digest_status : requests[id].cipher_status, command_beats[0][15:0]};
    c.due = head_accept[port] + longint'(engine_latency);
    if (port == 0 && requests[id].cipher_latency != 0)
      c.due = head_accept[port] + longint'(requests[id].cipher_latency);
    if (port == 1 && requests[id].digest_latency != 0)
      c.due = head_accept[port] + longint'(requests[id].digest_latency);
    if (port == 1)
      c.due += longint'(digest_extra_latency);
    c.port = port;
    c.id = id;
    c.wait_for = (port == 1 && requests[id].expected.chained && requests[id].expected.cipher_first) ? id : -1;
    c.ack = 0;
    c.injected = 0;
    pending.push_back(c);
  endfunction

  function automatic void take_beat(int port, bit [255:0] data);
    string name = port ? "digest" : "cipher";
    beats_taken[port]++;
    if (beat_count[port] == 0)
      head_accept[port] = cycle;
    if (beat_count[port] == 0 && data[254:253] == 2'd0 && !data[255] && hold_after_head[port])
      engine_hold[port] = 1;
    if (beat_count[port] == 0) begin
      if (data[254:253] == 2'd1 || data[254:253] == 2'd3)
        fail($sformatf("%s beat of kind %0d where a head beat was due", name, data[254:253]));
    end else if (data[254:253] == 2'd2) begin
      // a flush discards the partial command
      beat_count[port] = 0;
    end else if (data[254:253] != 2'd1) begin
      fail($sformatf("%s head beat inside a command of %0d beats", name, beat_count[port]));
      beat_count[port] = 0;
    end
    if (beat_count[port] == 5) begin
      fail($sformatf("%s command longer than 5 beats", name));
      beat_count[port] = 0;
    end
    beats[port][beat_count[port]] = data;
    beat_count[port]++;
    if (data[255])
      command(port);
  endfunction

  function automatic bit eligible(int index);
    completion_t c = pending[index];
    if (c.due > cycle)
      return 0;
    if (c.wait_for >= 0 && !requests[c.wait_for].cipher_done)
      return 0;
    if (hold_digest_completions && c.port == 1 && !c.ack)
      return 0;
    if (c.ack)
      for (int i = 0; i < index; i++)
        if (!pending[i].ack && pending[i].port == c.port && !pending[i].injected)
          return 0;
    if (c.id >= 0 && pair_order.exists(c.id)) begin
      bit partner_ready = 0;
      if (c.port != ((pair_order[c.id] == 1) ? 0 : 1))
        return 0;
      for (int i = 0; i < pending.size(); i++)
        if (i != index && pending[i].id == c.id && pending[i].due <= cycle)
          partner_ready = 1;
      return partner_ready;
    end
    return 1;
  endfunction

  function automatic int partner_index();
    for (int i = 0; i < pending.size(); i++)
      if (pending[i].id == pair_next && !pending[i].ack && !pending[i].injected)
        return i;
    return -1;
  endfunction

  initial pair_next = -1;

  always @(posedge clk) begin
    // command ports
    if (!active) begin
      beat_count[0] = 0;
      beat_count[1] = 0;
    end else begin
    if (eng_cipher_valid && beat_count[0] == 0 && !head_waiting[0]) begin
      head_waiting[0] = 1;
      head_valid[0] = cycle;
    end
    if (eng_digest_valid && beat_count[1] == 0 && !head_waiting[1]) begin
      head_waiting[1] = 1;
      head_valid[1] = cycle;
    end
    if (eng_cipher_valid && eng_cipher_ready) begin
      head_waiting[0] = 0;
      take_beat(0, eng_cipher_data);
    end
    if (eng_digest_valid && eng_digest_ready) begin
      head_waiting[1] = 0;
      take_beat(1, eng_digest_data);
    end
    end
    eng_cipher_ready <= !engine_hold[0] && ready_pattern(engine_ready_mode[0], stall[0]);
    eng_digest_ready <= !engine_hold[1] && ready_pattern(engine_ready_mode[1], stall[1]);

    // completion port
    if (eng_cpl_valid && eng_cpl_ready) begin
      completions++;
      if (current.ack) begin
        $display("cycle %0d: %s flush acknowledged", cycle, current.port ? "digest" : "cipher");
        ack_taken[current.port] = 1;
        acks[current.port]++;
        if (ack_taken[0] && ack_taken[1])
          quiet = 0;
      end else if (current.injected || quiet) begin
        dropped_expected++;
        if (current.id >= 0)
          completion_accepted(current.id, current.port[0]);
      end else if (current.id >= 0) begin
        completion_accepted(current.id, current.port[0]);
        if (slot_history[current.data[7:0]].size() != 0 &&
            slot_history[current.data[7:0]][0][14:8] != current.data[14:8])
          slot_history[current.data[7:0]].delete();
        slot_history[current.data[7:0]].push_back(current.data);
        if (repeat_next.exists(current.id) && repeat_next[current.id][current.port]) begin
          repeat_copy = current;
          repeat_copy.id = -1;
          repeat_copy.injected = 1;
          repeat_armed = 1;
          repeats++;
        end
      end
      busy = 0;
    end
    if (!busy && repeat_armed) begin
      current = repeat_copy;
      repeat_armed = 0;
      busy = 1;
      eng_cpl_valid <= 1;
      eng_cpl_data <= current.data;
    end
    if (!busy) begin
      automatic int chosen = -1;
      if (pair_next >= 0) begin
        chosen = partner_index();
        if (chosen >= 0 && pending[chosen].wait_for >= 0 && !requests[pending[chosen].wait_for].cipher_done)
          chosen = -1;
        if (chosen >= 0)
          pairs_back_to_back++;
        pair_next = -1;
      end
      if (chosen < 0)
        for (int i = 0; i < pending.size(); i++)
          if (eligible(i) && (chosen < 0 || pending[i].due < pending[chosen].due))
            chosen = i;
      if (chosen >= 0 && pending[chosen].id >= 0 && pair_order.exists(pending[chosen].id) && pair_next < 0 &&
          !(pending[chosen].port == 1 && pair_order[pending[chosen].id] == 2 && requests[pending[chosen].id].cipher_done) &&
          !(pending[chosen].port == 0 && pair_order[pending[chosen].id] == 1 && requests[pending[chosen].id].digest_done))
        pair_next = pending[chosen].id;
      if (chosen >= 0) begin
        current = pending[chosen];
        pending.delete(chosen);
        busy = 1;
        eng_cpl_valid <= 1;
        eng_cpl_data <= current.data;
      end else begin
        eng_cpl_valid <= 0;
        eng_cpl_data <= {$urandom, $urandom};
      end
    end
  end

endmodule
