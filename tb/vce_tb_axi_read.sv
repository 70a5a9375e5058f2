module vce_tb_axi_read
  import vce_ref::*;
  import vce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   rd_arid,
  input  logic [63:0]  rd_araddr,
  input  logic [7:0]   rd_arlen,
  input  logic [2:0]   rd_arsize,
  input  logic [1:0]   rd_arburst,
  input  logic         rd_arlock,
  input  logic [3:0]   rd_arcache,
  input  logic [2:0]   rd_arprot,
  input  logic [3:0]   rd_arqos,
  input  logic         rd_arvalid,
  output logic         rd_arready,
  output logic [5:0]   rd_rid,
  output logic [511:0] rd_rdata,
  output logic [1:0]   rd_rresp,
  output logic         rd_rlast,
  output logic         rd_rvalid,
  input  logic         rd_rready
);

  typedef struct {
    int id;
    longint unsigned addr;
    int beats;
    longint due;
  } burst_t;

  burst_t bursts[64][$];                 // per ID, in issue order
  int issue_order[$];                    // IDs in the order of their bursts
  bit active;
  burst_t current;
  int beat;
  int ar_stall;
  int bursts_issued;
  int rready_low;
  int outstanding;                       // bursts accepted on AR whose last beat is not yet taken
  int outstanding_peak;
  int line_flight[longint unsigned];     // reads in flight per descriptor-table line
  int line_flight_peak;

  initial begin
    rd_arready = 0;
    rd_rvalid = 0;
    rd_rid = 0;
    rd_rdata = 0;
    rd_rresp = 0;
    rd_rlast = 0;
  end

  // A descriptor not yet fetched costs one line read, and a line holds four descriptors, so at most
  // four walks read one line alone while it also flies in the range bursts of two batches.
  localparam int LINE_FLIGHT_LIMIT = 6;

  // A walk that reads its line itself matches no line until that read's line arrives, so each
  // request not yet dispatched has at most one read of a line of its chain in flight. The range
  // bursts of two batches come on top, as above.
  localparam int RANGE_BURSTS = 2;

  function automatic bit descriptor_line(longint unsigned line);
    longint unsigned address = line << 6;
    return address >= REGION && address < REGION + 64'h4000_0000 &&
           ((address - REGION) & 64'hFF_FFFF) < 64'h8_0000;
  endfunction

  function automatic bit [1:0] line_response(longint unsigned line);
    if (read_error_once.exists(line)) begin
      bit [1:0] response = read_error_once[line];
      read_error_once.delete(line);
      return response;
    end
    if (read_error.exists(line))
      return read_error[line];
    return 2'b00;
  endfunction

  // A held line keeps its burst back until a cycle, or until a set distance after another line's beat.
  function automatic bit burst_held(burst_t b);
    for (int i = 0; i < b.beats; i++) begin
      automatic longint unsigned line = (b.addr >> 6) + longint'(i);
      if (hold_until.exists(line) && hold_until[line] > cycle)
        return 1;
      if (hold_after.exists(line)) begin
        if (!beat_cycle.exists(hold_after[line]))
          return 1;
        if (beat_cycle[hold_after[line]] + longint'(hold_gap[line] - 1 - i) > cycle)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pick_burst();
    int candidates[$];
    bit blocked[64];
    if (read_order_due) begin
      automatic int chosen = -1;
      foreach (issue_order[i]) begin
        automatic int id = issue_order[i];
        if (blocked[id])
          continue;
        blocked[id] = 1;
        if (bursts[id][0].due <= cycle && !burst_held(bursts[id][0]) &&
            (chosen < 0 || bursts[id][0].due < bursts[chosen][0].due))
          chosen = id;
      end
      return chosen;
    end
    if (!read_order_random) begin
      foreach (issue_order[i]) begin
        automatic int id = issue_order[i];
        if (blocked[id])
          continue;
        if (burst_held(bursts[id][0])) begin
          blocked[id] = 1;
          continue;
        end
        if (bursts[id][0].due > cycle)
          return -1;
        return id;
      end
      return -1;
    end
    for (int id = 0; id < 64; id++)
      if (bursts[id].size() != 0 && bursts[id][0].due <= cycle && !burst_held(bursts[id][0]))
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom % candidates.size()];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int id = 0; id < 64; id++)
        bursts[id].delete();
      issue_order.delete();
      active = 0;
      outstanding = 0;
      line_flight.delete();
      rd_arready <= 0;
      rd_rvalid <= 0;
      rd_rlast <= 0;
    end else begin
      // address channel
      if (rd_arvalid && rd_arready) begin
        burst_t b;
        automatic longint unsigned address = rd_araddr;
        automatic int latency = read_latency_per_id ? id_latency[rd_arid] : read_latency;
        if (read_latency_spread > 0)
          latency += int'($urandom % read_latency_spread);
        if (line_latency.exists(address >> 6))
          latency = line_latency[address >> 6];
        checks++;
        if (rd_arsize != 3'd6 || rd_arburst != 2'd1 || rd_arlock != 0 || rd_arcache != 4'b0010 ||
            rd_arprot != 3'b010 || rd_arqos != 0)
          fail($sformatf("AR attributes size %0d burst %0d lock %0d cache %0b prot %0b qos %0d", rd_arsize,
                         rd_arburst, rd_arlock, rd_arcache, rd_arprot, rd_arqos));
        if (address[5:0] != 0)
          fail($sformatf("AR address %0h not 64-byte aligned", address));
        if (rd_arlen > 15)
          fail($sformatf("AR length %0d over 16 beats", rd_arlen));
        if ((address >> 12) != ((address + 64 * longint'(rd_arlen)) >> 12))
          fail($sformatf("AR burst at %0h of %0d beats crosses 4 KB", address, rd_arlen + 1));
        for (int i = 0; i <= int'(rd_arlen); i++) begin
          automatic longint unsigned line = (address >> 6) + longint'(i);
          ar_cycle[line] = cycle;
          if (!allowed_read_line(line))
            fail($sformatf("AR reads line %0h, which holds no ring, descriptor or header", line << 6));
          else if ((line << 6) >= REGION && (line << 6) < REGION + 64'h4000_0000 &&
                   int'(((line << 6) - REGION) >> 24) != int'(rd_arid))
            fail($sformatf("AR with ID %0d reads line %0h of queue %0d", rd_arid, line << 6,
                           int'(((line << 6) - REGION) >> 24)));
          else if (((line << 6) < REGION || (line << 6) >= REGION + 64'h4000_0000) &&
                   header_line_queue.exists(line) && header_line_queue[line] != int'(rd_arid))
            fail($sformatf("AR with ID %0d reads header line %0h of queue %0d", rd_arid, line << 6,
                           header_line_queue[line]));
          if (descriptor_line(line)) begin
            automatic int users = line_requests.exists(line) ? line_requests[line] : 0;
            line_flight[line]++;
            if (line_flight[line] > line_flight_peak)
              line_flight_peak = line_flight[line];
            if (line_flight[line] > LINE_FLIGHT_LIMIT)
              fail($sformatf("AR reads descriptor line %0h with %0d reads of it already in flight", line << 6,
                             line_flight[line] - 1));
            if (line_flight[line] > users + RANGE_BURSTS)
              fail($sformatf("AR reads descriptor line %0h with %0d reads of it already in flight, for %0d requests that may read it",
                             line << 6, line_flight[line] - 1, users));
          end
        end
        for (int q = 0; q < 64; q++)
          if (ring_watch[q] >= 0 && longint'(address) <= ring_watch[q] &&
              ring_watch[q] < longint'(address) + 64 * (longint'(rd_arlen) + 1))
            ring_watch_hit[q] = 1;
        b.id = rd_arid;
        b.addr = address;
        b.beats = rd_arlen + 1;
        b.due = cycle + longint'(latency);
        bursts[rd_arid].push_back(b);
        issue_order.push_back(rd_arid);
        bursts_issued++;
        outstanding++;
        if (outstanding > outstanding_peak)
          outstanding_peak = outstanding;
      end
      if (rd_rvalid && rd_rready && rd_rlast) begin
        outstanding--;
        for (int i = 0; i < current.beats; i++) begin
          automatic longint unsigned line = (current.addr >> 6) + longint'(i);
          if (line_flight.exists(line)) begin
            line_flight[line]--;
            if (line_flight[line] == 0)
              line_flight.delete(line);
          end
        end
      end
      rd_arready <= ready_pattern(ar_ready_mode, ar_stall);

      // data channel
      if (rd_rvalid && !rd_rready)
        rready_low++;
      if (rd_rvalid && rd_rready) begin
        beat_cycle[(current.addr >> 6) + longint'(beat)] = cycle;
        if (rd_rlast) begin
          for (int i = 0; i < current.beats; i++)
            burst_end_cycle[(current.addr >> 6) + longint'(i)] = cycle;
          active = 0;
        end else begin
          beat++;
        end
      end
      if (!active) begin
        automatic int id = pick_burst();
        if (id >= 0) begin
          current = bursts[id].pop_front();
          for (int i = 0; i < issue_order.size(); i++)
            if (issue_order[i] == id) begin
              issue_order.delete(i);
              break;
            end
          active = 1;
          beat = 0;
        end
      end
      if (active && !(rd_rvalid && !rd_rready) &&
          (beat == 0 || r_gap_percent == 0 || ($urandom % 100) >= r_gap_percent)) begin
        automatic longint unsigned line = (current.addr >> 6) + longint'(beat);
        rd_rvalid <= 1;
        rd_rid <= 6'(current.id);
        rd_rdata <= read_line(line);
        rd_rresp <= line_response(line);
        rd_rlast <= beat == current.beats - 1;
      end else if (!(rd_rvalid && !rd_rready)) begin
        rd_rvalid <= 0;
        rd_rlast <= 0;
        rd_rdata <= {16{32'hDEAD_BEEF}};
      end
    end
  end

endmodule
