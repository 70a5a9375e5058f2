module vce_tb_axi_write
  import vce_ref::*;
  import vce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   wr_awid,
  input  logic [63:0]  wr_awaddr,
  input  logic [7:0]   wr_awlen,
  input  logic [2:0]   wr_awsize,
  input  logic [1:0]   wr_awburst,
  input  logic         wr_awlock,
  input  logic [3:0]   wr_awcache,
  input  logic [2:0]   wr_awprot,
  input  logic [3:0]   wr_awqos,
  input  logic         wr_awvalid,
  output logic         wr_awready,
  input  logic [511:0] wr_wdata,
  input  logic [63:0]  wr_wstrb,
  input  logic         wr_wlast,
  input  logic         wr_wvalid,
  output logic         wr_wready,
  output logic [5:0]   wr_bid,
  output logic [1:0]   wr_bresp,
  output logic         wr_bvalid,
  input  logic         wr_bready
);

  typedef struct {
    int id;
    longint unsigned addr;
    int beats;
    int done;
    int seq;
    bit index_write;
    bit [1:0] response;
    longint address_cycle;
    longint due;
  } write_t;

  write_t writes[$];                     // accepted AW whose W beats are not all in
  write_t answers[64][$];                // waiting for B, per ID
  int unanswered[64][$];                 // write_sequence numbers without B, per ID
  int write_sequence;
  int aw_stall;
  int w_stall;
  bit b_busy;
  write_t b_current;
  int writes_done;
  int bready_low;

  initial begin
    wr_awready = 0;
    wr_wready = 0;
    wr_bvalid = 0;
    wr_bid = 0;
    wr_bresp = 0;
  end

  function automatic bit [1:0] write_response(longint unsigned address, int beats);
    for (int i = 0; i < beats; i++)
      if (write_error.exists((address >> 6) + longint'(i)))
        return write_error[(address >> 6) + longint'(i)];
    return 2'b00;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      writes.delete();
      for (int id = 0; id < 64; id++) begin
        answers[id].delete();
        unanswered[id].delete();
      end
      b_busy = 0;
      wr_awready <= 0;
      wr_wready <= 0;
      wr_bvalid <= 0;
    end else begin
      // address channel
      if (wr_awvalid && wr_awready) begin
        write_t w;
        automatic longint unsigned address = wr_awaddr;
        checks++;
        if (wr_awsize != 3'd6 || wr_awburst != 2'd1 || wr_awlock != 0 || wr_awcache != 4'b0010 ||
            wr_awprot != 3'b010 || wr_awqos != 0)
          fail($sformatf("AW attributes size %0d burst %0d lock %0d cache %0b prot %0b qos %0d", wr_awsize,
                         wr_awburst, wr_awlock, wr_awcache, wr_awprot, wr_awqos));
        if (address[5:0] != 0)
          fail($sformatf("AW address %0h not 64-byte aligned", address));
        if (wr_awlen > 1)
          fail($sformatf("AW length %0d beats", wr_awlen + 1));
        if ((address >> 12) != ((address + 64 * longint'(wr_awlen)) >> 12))
          fail($sformatf("AW burst at %0h crosses 4 KB", address));
        w.id = wr_awid;
        w.addr = address;
        w.beats = wr_awlen + 1;
        w.done = 0;
        w.seq = write_sequence++;
        w.index_write = 0;
        w.response = write_response(address, w.beats);
        w.address_cycle = cycle;
        writes.push_back(w);
        unanswered[wr_awid].push_back(w.seq);
      end
      wr_awready <= ready_pattern(aw_ready_mode, aw_stall);

      // data channel
      if (wr_wvalid && wr_wready) begin
        if (writes.size() == 0) begin
          fail("W beat with no accepted AW");
        end else begin
          automatic int id = writes[0].id;
          automatic bit older = unanswered[id].size() != 0 && unanswered[id][0] != writes[0].seq;
          automatic longint unsigned line = writes[0].addr + 64 * longint'(writes[0].done);
          check(wr_wlast == (writes[0].done == writes[0].beats - 1),
                $sformatf("W last %0d on beat %0d of %0d", wr_wlast, writes[0].done, writes[0].beats));
          for (int i = 0; i < 64; i++)
            if (wr_wstrb[i])
              write_byte(line + 64'(i), wr_wdata[8 * i +: 8]);
          if (ring_write(id, line, wr_wstrb, wr_wdata, older))
            writes[0].index_write = 1;
          writes[0].done++;
          if (writes[0].done == writes[0].beats) begin
            automatic write_t w = writes.pop_front();
            automatic longint earliest = (write_latency_from_address ? w.address_cycle : cycle) + longint'(write_latency) +
                                         (b_jitter > 0 ? longint'($urandom % b_jitter) : 0);
            if (answers[id].size() != 0 && answers[id][$].due > earliest)
              earliest = answers[id][$].due;
            w.due = earliest;
            answers[id].push_back(w);
            writes_done++;
          end
        end
      end
      wr_wready <= ready_pattern(w_ready_mode, w_stall);

      // response channel
      if (wr_bvalid && !wr_bready)
        bready_low++;
      if (wr_bvalid && wr_bready) begin
        automatic int id = b_current.id;
        void'(unanswered[id].pop_front());
        if (b_current.index_write) begin
          irq_owed[id] = 1;
          irq_allowed[id] = 1;
        end
        b_busy = 0;
        wr_bvalid <= 0;
      end
      if (!b_busy) begin
        automatic int chosen = -1;
        for (int id = 0; id < 64; id++)
          if (answers[id].size() != 0 && answers[id][0].due <= cycle &&
              (chosen < 0 || answers[id][0].due < answers[chosen][0].due))
            chosen = id;
        if (chosen >= 0) begin
          b_current = answers[chosen].pop_front();
          b_busy = 1;
          wr_bvalid <= 1;
          wr_bid <= 6'(chosen);
          wr_bresp <= b_current.response;
        end
      end
    end
  end

endmodule
