// AXI4 DRAM slave model

module dram_slave (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         csr_rst_n,

  input  wire [4:0]   awid,
  input  wire [39:0]  awaddr,
  input  wire [7:0]   awlen,
  input  wire [2:0]   awsize,
  input  wire [1:0]   awburst,
  input  wire         awvalid,
  output logic        awready,
  input  wire [255:0] wdata,
  input  wire [31:0]  wstrb,
  input  wire         wlast,
  input  wire         wvalid,
  output logic        wready,
  output logic [4:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  wire         bready,
  input  wire [4:0]   arid,
  input  wire [39:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  input  wire         arvalid,
  output logic        arready,
  output logic [4:0]  rid,
  output logic [255:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  wire         rready
);
  import bench_log_pkg::*;
  import l2p_model_pkg::fresh_word;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam int PAGE_BEATS = 16;
  localparam int OUTSIDE_LISTED = 4;

  typedef struct {
    int handle;
    bit [4:0] id;
    bit [39:0] address;
    int beats;
    int received;
    longint issued;
    bit error;
    bit counted;
  } write_burst_t;

  typedef struct {
    int handle;
    bit [4:0] id;
    bit [39:0] address;
    int beats;
    int sent;
    longint due;
    longint start;
    bit error;
  } read_burst_t;

  typedef struct {
    write_burst_t burst;
    longint due;
  } response_t;

  typedef struct {
    int kind;
    bit [39:0] address;
    int count;
  } fault_t;

  localparam int FAULT_PAGE_READ = 0;
  localparam int FAULT_PAGE_WRITE = 1;
  localparam int FAULT_MISS_READ = 2;

  // Run settings
  bit read_ahead = 0;
  bit interleave = 0;
  bit random_burst_order = 0;
  int read_latency_min = 4;
  int read_latency_max = 40;
  int write_latency_min = 4;
  int write_latency_max = 40;
  int fixed_read_latency = -1;
  int miss_latency_min = -1;
  int miss_latency_max = -1;
  int slow_miss_id = -1;
  int slow_miss_latency = 0;
  int page_miss_latency[bit [27:0]];
  int ready_percent = 80;
  bit [39:0] map_base = 40'd0;

  // Sparse memory of 32-byte lines
  bit [255:0] lines[bit [34:0]];

  write_burst_t awaiting_data[$];
  bit [255:0] beat_data[longint];
  bit [31:0] beat_strobe[longint];
  longint beat_cycle[longint];
  longint beat_exempt[longint];
  bit [255:0] early_data[$];
  bit [31:0] early_strobe[$];
  bit early_last[$];
  longint early_exempt[$];
  longint early_cycle[$];
  int beats_since_last = 0;
  longint early_start = 0;
  response_t responses[$];
  read_burst_t reads[$];
  fault_t faults[$];
  bit broken_reads[bit [27:0]];
  bit broken_writes[bit [27:0]];
  longint reset_cuts[$];
  int next_handle = 0;

  // Statistics
  longint pages_written = 0;
  longint write_bursts = 0;
  longint write_beats = 0;
  longint page_read_bursts = 0;
  longint page_reads_after_reset = 0;
  longint miss_reads = 0;
  longint slow_miss_reads = 0;
  longint error_responses = 0;
  longint outside_map = 0;
  longint last_miss_answer = 0;
  longint page_read_starts[bit [27:0]];
  longint page_write_starts[bit [27:0]];
  longint page_read_started_at[bit [27:0]];
  bit [7:0] page_ok_mask[bit [27:0]];
  bit page_failed[bit [27:0]];

  longint now = 0;
  bit both_low = 1;
  bit draining = 0;
  bit [2:0] reset_history = 3'b111;
  bit merger_reset = 1;
  bit cut_edge = 0;
  bit after_cut = 0;
  bit exempt_beat = 0;
  bit held_write_address = 0;
  bit held_read_address = 0;
  bit wiped = 0;

  // Channel values held from the previous edge
  bit aw_wait = 0;
  bit [63:0] aw_hold;
  bit w_wait = 0;
  bit [288:0] w_hold;
  bit ar_wait = 0;
  bit [63:0] ar_hold;
  bit r_stalled = 0;
  bit r_taken;
  bit b_taken;
  int r_current = -1;

  initial begin
    awready = 0;
    wready = 0;
    bid = 0;
    bresp = 0;
    bvalid = 0;
    arready = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rvalid = 0;
  end

  function automatic bit [255:0] fresh_line(bit [34:0] index);
    bit [255:0] line;
    for (int w = 0; w < 8; w++) begin
      line[32 * w +: 32] = fresh_word({index, 5'd0} + 40'(4 * w));
    end
    return line;
  endfunction

  function automatic bit [255:0] read_line(bit [39:0] address);
    bit [34:0] index;
    index = address[39:5];
    if (lines.exists(index)) begin
      return lines[index];
    end
    return fresh_line(index);
  endfunction

  function automatic bit [31:0] read_word(bit [39:0] address);
    bit [255:0] line;
    line = read_line(address);
    return line[32 * address[4:2] +: 32];
  endfunction

  function automatic void write_line(bit [39:0] address, bit [255:0] data, bit [31:0] strobe);
    bit [255:0] line;
    line = read_line(address);
    for (int b = 0; b < 32; b++) begin
      if (strobe[b]) begin
        line[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    lines[address[39:5]] = line;
  endfunction

  function automatic void poke_word(bit [39:0] address, bit [31:0] value);
    bit [255:0] line;
    line = read_line(address);
    line[32 * address[4:2] +: 32] = value;
    lines[address[39:5]] = line;
  endfunction

  function automatic bit in_map(bit [39:0] address);
    return address >= map_base && address - map_base < 40'h4_0000_0000;
  endfunction

  // List the first transfers outside the map and count the rest
  function automatic void outside(string text);
    outside_map++;
    if (outside_map <= OUTSIDE_LISTED) begin
      fail(text);
    end
    else if (outside_map == OUTSIDE_LISTED + 1) begin
      note("DRAM: further transfers outside the map are counted, not listed");
    end
  endfunction

  function automatic bit [27:0] page_number(bit [39:0] address);
    return address[39:12];
  endfunction

  function automatic void add_fault(int kind, bit [39:0] address, int count);
    fault_t fault;
    fault.kind = kind;
    fault.address = address;
    fault.count = count;
    faults.push_back(fault);
  endfunction

  // Inject error responses
  function automatic void fail_page_read(bit [39:0] page, int burst, int count);
    add_fault(FAULT_PAGE_READ, {page[39:12], 12'd0} + 40'(512 * burst), count);
  endfunction

  function automatic void fail_page_write(bit [39:0] page, int burst, int count);
    add_fault(FAULT_PAGE_WRITE, {page[39:12], 12'd0} + 40'(512 * burst), count);
  endfunction

  function automatic void fail_miss_read(bit [39:0] address, int count);
    add_fault(FAULT_MISS_READ, {address[39:5], 5'd0}, count);
  endfunction

  // Fail every read or every write of a page until it is healed
  function automatic void break_page_reads(bit [39:0] address);
    broken_reads[page_number(address)] = 1;
  endfunction

  function automatic void break_page_writes(bit [39:0] address);
    broken_writes[page_number(address)] = 1;
  endfunction

  function automatic void heal_page(bit [39:0] address);
    broken_reads.delete(page_number(address));
    broken_writes.delete(page_number(address));
  endfunction

  // Count page reads and writes by their first burst
  function automatic longint page_reads_of(bit [39:0] address);
    return page_read_starts.exists(page_number(address)) ? page_read_starts[page_number(address)] : 0;
  endfunction

  function automatic longint page_writes_of(bit [39:0] address);
    return page_write_starts.exists(page_number(address)) ? page_write_starts[page_number(address)] : 0;
  endfunction

  function automatic bit take_fault(int kind, bit [39:0] address);
    foreach (faults[i]) begin
      if (faults[i].kind == kind && faults[i].address == address && faults[i].count > 0) begin
        faults[i].count--;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int faults_left();
    int count;
    count = 0;
    foreach (faults[i]) begin
      count += faults[i].count;
    end
    return count;
  endfunction

  function automatic bit outstanding();
    return held_write_address || held_read_address || awaiting_data.size() > 0 || early_data.size() > 0 || beats_since_last > 0 || responses.size() > 0 || reads.size() > 0 || bvalid || rvalid;
  endfunction

  function automatic int miss_reads_open();
    int count;
    count = 0;
    foreach (reads[i]) begin
      if (!reads[i].id[4]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit burst_open();
    return (awaiting_data.size() > 0 && awaiting_data[0].received > 0) || beats_since_last > 0;
  endfunction

  function automatic bit quiet();
    return !outstanding();
  endfunction

  function automatic int page_busy_with_miss(bit [27:0] page, longint read_start);
    foreach (reads[i]) begin
      if (!reads[i].id[4] && page_number(reads[i].address) == page && reads[i].start < read_start) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit page_write_unanswered(bit [27:0] page);
    foreach (awaiting_data[i]) begin
      if (page_number(awaiting_data[i].address) == page) begin
        return 1;
      end
    end
    foreach (responses[i]) begin
      if (page_number(responses[i].burst.address) == page) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int latency(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Check a beat's strobes against core resets
  function automatic void check_strobe(write_burst_t burst, longint key);
    bit cut;
    longint cut_at;
    cut = 0;
    cut_at = 0;
    foreach (reset_cuts[r]) begin
      if (burst.issued <= reset_cuts[r] && reset_cuts[r] < beat_cycle[key] && beat_exempt[key] != reset_cuts[r]) begin
        cut = 1;
        cut_at = reset_cuts[r];
      end
    end
    if (cut) begin
      if (beat_strobe[key] != 32'd0) begin
        fail($sformatf("DRAM: beat %0d of the write burst at %010h, open when the core reset, has strobes %08h %0d cycles after the reset, not all low",
                       key % PAGE_BEATS, burst.address, beat_strobe[key], beat_cycle[key] - cut_at));
      end
    end
    else if (beat_strobe[key] != 32'hFFFF_FFFF) begin
      fail($sformatf("DRAM: page write beat with strobes %08h, not all high (address %010h)", beat_strobe[key], burst.address));
    end
  endfunction

  // Write a burst to memory
  function automatic void commit(write_burst_t burst);
    longint key;
    for (int beat = 0; beat < burst.beats; beat++) begin
      key = longint'(burst.handle) * PAGE_BEATS + beat;
      if (!burst.error) begin
        write_line(burst.address + 40'(32 * beat), beat_data[key], beat_strobe[key]);
      end
      beat_data.delete(key);
      beat_strobe.delete(key);
      beat_cycle.delete(key);
      beat_exempt.delete(key);
    end
  endfunction

  // Match write beats to write addresses
  function automatic void match_beats();
    write_burst_t burst;
    longint key;
    response_t response;
    while (awaiting_data.size() > 0 && early_data.size() > 0) begin
      burst = awaiting_data[0];
      key = longint'(burst.handle) * PAGE_BEATS + burst.received;
      beat_data[key] = early_data[0];
      beat_strobe[key] = early_strobe[0];
      beat_cycle[key] = early_cycle[0];
      beat_exempt[key] = early_exempt[0];
      if (early_last[0] != (burst.received == burst.beats - 1)) begin
        fail($sformatf("DRAM: wlast %0d on beat %0d of a %0d-beat burst at %010h", early_last[0], burst.received, burst.beats, burst.address));
      end
      void'(early_data.pop_front());
      void'(early_strobe.pop_front());
      void'(early_last.pop_front());
      void'(early_cycle.pop_front());
      void'(early_exempt.pop_front());
      burst.received++;
      awaiting_data[0] = burst;
      if (burst.received == burst.beats) begin
        for (int beat = 0; beat < burst.beats; beat++) begin
          check_strobe(burst, longint'(burst.handle) * PAGE_BEATS + beat);
        end
        void'(awaiting_data.pop_front());
        if (!read_ahead) begin
          commit(burst);
        end
        response.burst = burst;
        response.due = now + latency(write_latency_min, write_latency_max);
        foreach (responses[i]) begin
          if (responses[i].burst.id == burst.id && responses[i].due > response.due) begin
            response.due = responses[i].due;
          end
        end
        responses.push_back(response);
      end
    end
  endfunction

  function automatic void take_write_address(longint issued);
    write_burst_t burst;
    bit [27:0] page;
    longint read_start;
    int busy;
    if (awsize != 3'd5 || awburst != 2'b01 || awlen != 8'd15) begin
      fail($sformatf("DRAM: write burst size %0d burst %0d len %0d, expected 5, INCR, 15", awsize, awburst, awlen));
    end
    if (!awid[4] || awid[3:1] != 3'b000) begin
      fail($sformatf("DRAM: write ID %02h is not a page buffer ID", awid));
    end
    if (awaddr[8:0] != 9'd0) begin
      fail($sformatf("DRAM: write address %010h not a 512-byte block", awaddr));
    end
    if (!in_map(awaddr)) begin
      outside($sformatf("DRAM: write address %010h outside the map", awaddr));
    end
    page = page_number(awaddr);

    // A page write waits for the miss reads of its page that are outstanding
    // when it becomes ready. A miss read issued before the page was read
    // was outstanding then, if it still is now.
    read_start = page_read_started_at.exists(page) ? page_read_started_at[page] : now + 1;
    busy = (awaddr[11:9] == 3'd0) ? page_busy_with_miss(page, read_start) : -1;
    if (busy >= 0) begin
      fail($sformatf("DRAM: page write at %010h started while miss read %02h of %010h, issued %0d cycles before the page read, is outstanding",
                     awaddr, reads[busy].id, reads[busy].address, read_start - reads[busy].start));
    end
    if (broken_reads.exists(page)) begin
      fail($sformatf("DRAM: page write at %010h although every read of the page fails", awaddr));
    end
    if (awaddr[11:9] == 3'd0) begin
      page_ok_mask[page] = 8'd0;
      page_failed[page] = 0;
      page_write_starts[page] = page_writes_of(awaddr) + 1;
    end
    burst.handle = next_handle;
    next_handle++;
    burst.id = awid;
    burst.address = awaddr;
    burst.beats = int'(awlen) + 1;
    burst.received = 0;
    burst.issued = issued;
    burst.error = take_fault(FAULT_PAGE_WRITE, awaddr) || broken_writes.exists(page);
    burst.counted = 0;
    write_bursts++;
    awaiting_data.push_back(burst);
  endfunction

  function automatic void take_read_address();
    read_burst_t burst;
    bit [27:0] page;
    page = page_number(araddr);
    if (arsize != 3'd5 || arburst != 2'b01) begin
      fail($sformatf("DRAM: read size %0d burst %0d, expected 5 and INCR", arsize, arburst));
    end
    if (!in_map(araddr)) begin
      outside($sformatf("DRAM: read address %010h outside the map", araddr));
    end
    burst.handle = next_handle;
    next_handle++;
    burst.id = arid;
    burst.address = araddr;
    burst.beats = int'(arlen) + 1;
    burst.sent = 0;
    burst.start = now;
    if (fixed_read_latency >= 0) begin
      burst.due = now + fixed_read_latency;
    end
    else if (!arid[4] && int'(arid[3:0]) == slow_miss_id) begin
      burst.due = now + slow_miss_latency;
      slow_miss_reads++;
    end
    else if (!arid[4] && page_miss_latency.exists(page)) begin
      burst.due = now + page_miss_latency[page];
    end
    else if (!arid[4] && miss_latency_min >= 0) begin
      burst.due = now + latency(miss_latency_min, miss_latency_max);
    end
    else begin
      burst.due = now + latency(read_latency_min, read_latency_max);
    end
    if (arid[4]) begin
      if (arid[3:1] != 3'b000 || arlen != 8'd15 || araddr[8:0] != 9'd0) begin
        fail($sformatf("DRAM: page read ID %02h len %0d address %010h", arid, arlen, araddr));
      end
      if (page_write_unanswered(page)) begin
        fail($sformatf("DRAM: page read at %010h started while a write of the page waits for its response", araddr));
      end
      page_read_bursts++;
      if (araddr[11:9] == 3'd0) begin
        page_read_starts[page] = page_reads_of(araddr) + 1;
        page_read_started_at[page] = now;
      end
      burst.error = take_fault(FAULT_PAGE_READ, araddr) || broken_reads.exists(page);
    end
    else begin
      if (arlen != 8'd0 || araddr[4:0] != 5'd0) begin
        fail($sformatf("DRAM: miss read ID %02h len %0d address %010h", arid, arlen, araddr));
      end
      foreach (reads[i]) begin
        if (reads[i].id == arid) begin
          fail($sformatf("DRAM: miss read ID %02h reused while outstanding", arid));
        end
      end
      miss_reads++;
      burst.error = take_fault(FAULT_MISS_READ, araddr) || broken_reads.exists(page);
    end
    reads.push_back(burst);
  endfunction

  // List read bursts ready to send
  function automatic void ready_reads(ref int list[$]);
    bit older;
    list.delete();
    foreach (reads[i]) begin
      older = 0;
      for (int j = 0; j < i; j++) begin
        if (reads[j].id == reads[i].id) begin
          older = 1;
        end
      end
      if (!older && reads[i].due <= now) begin
        list.push_back(i);
      end
    end
  endfunction

  // Judge nothing before the power-up reset
  bit started = 0;
  int start_edges = 0;

  // Sample handshakes at each edge
  always @(posedge clk) begin
    now++;
    if (!started) begin
      if (!rst_n && !csr_rst_n) begin
        start_edges++;
      end
      started = start_edges >= 3 && rst_n;
    end
    if (started) begin
      sample_edge();
    end
  end

  function automatic void sample_edge();
    bit held_write;
    bit held_read;

    r_taken = rvalid && rready;
    b_taken = bvalid && bready;

    both_low = !rst_n && !csr_rst_n;

    // Check held channels
    if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_hold[58:0])) begin
      fail("DRAM: write address changed or withdrawn before awready");
    end
    if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_hold)) begin
      fail("DRAM: write data changed or withdrawn before wready");
    end
    if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_hold[58:0])) begin
      fail("DRAM: read address changed or withdrawn before arready");
    end
    aw_wait = awvalid && !awready && !both_low;
    aw_hold = {5'd0, awid, awaddr, awlen, awsize, awburst};
    w_wait = wvalid && !wready && !both_low;
    w_hold = {wdata, wstrb, wlast};
    ar_wait = arvalid && !arready && !both_low;
    ar_hold = {5'd0, arid, araddr, arlen, arsize, arburst};

    // Check response acceptance
    if (bvalid && !bready && !both_low) begin
      fail("DRAM: bready low while a write response is offered");
    end
    if (rvalid && !rready) begin
      if (r_stalled) begin
        fail("DRAM: rready low in two cycles in a row while read data is offered");
      end
      r_stalled = 1;
    end
    else begin
      r_stalled = 0;
    end

    // Cut on the third edge that samples rst_n low, counting the first one, because rst_n is registered at the top and again at the merger.
    reset_history = {reset_history[1:0], !rst_n};
    cut_edge = reset_history[2] && !merger_reset;
    merger_reset = reset_history[2];

    // Let through what was offered by the cut edge. It belongs before the reset, and AXI keeps it on the bus until it is taken.
    if (after_cut) begin
      held_write_address = awvalid;
      held_read_address = arvalid;
      exempt_beat = wvalid;
      if (awvalid || arvalid) begin
        draining = 1;
      end
      note($sformatf("DRAM: offered at the cut and let through: write address %0d, read address %0d, write beat %0d", awvalid, arvalid, wvalid));
    end
    after_cut = cut_edge;
    held_write = held_write_address && awvalid && awready;
    held_read = held_read_address && arvalid && arready;

    // Check for new requests
    if ((awvalid && awready && !held_write) || (arvalid && arready && !held_read)) begin
      if (merger_reset && !cut_edge) begin
        fail("DRAM: new request while the core is in reset");
      end
      else if (draining) begin
        fail("DRAM: new request before every transfer from before the core reset was finished");
      end
    end
    if (held_write) begin
      held_write_address = 0;
    end
    if (held_read) begin
      held_read_address = 0;
    end

    // Mark transfers open at the reset
    if (cut_edge) begin
      page_reads_after_reset = 0;
      reset_cuts.push_back(now);
      note($sformatf("DRAM: merger enters reset, %0d write bursts without all data, %0d reads open, taken on this edge: write address %0d, read address %0d",
                     awaiting_data.size(), reads.size(), awvalid && awready, arvalid && arready));
      if (outstanding()) begin
        draining = 1;
      end
    end

    if (awvalid && awready) begin
      take_write_address(held_write ? reset_cuts[$] : now);
    end
    if (wvalid && wready) begin
      early_data.push_back(wdata);
      early_strobe.push_back(wstrb);
      early_exempt.push_back(exempt_beat ? reset_cuts[$] : -1);
      exempt_beat = 0;
      early_last.push_back(wlast);
      early_cycle.push_back(now);
      write_beats++;
      if (wlast) begin
        beats_since_last = 0;
      end
      else begin
        beats_since_last++;
      end
    end
    match_beats();
    if (arvalid && arready) begin
      take_read_address();
      if (arid[4] && !held_read && !cut_edge) begin
        page_reads_after_reset++;
      end
    end

    // Retire a write response
    if (b_taken) begin
      if (read_ahead) begin
        commit(responses[0].burst);
      end
      if (responses[0].burst.error) begin
        error_responses++;
        page_failed[page_number(responses[0].burst.address)] = 1;
      end
      else begin
        note_page_write(responses[0].burst);
      end
      void'(responses.pop_front());
    end

    // Retire a read beat
    if (r_taken) begin
      if (!reads[r_current].id[4]) begin
        last_miss_answer = now;
      end
      reads[r_current].sent++;
      if (reads[r_current].sent == reads[r_current].beats) begin
        if (reads[r_current].error) begin
          error_responses++;
        end
        reads.delete(r_current);
        r_current = -1;
      end
    end

    if (draining && !outstanding_after_edge()) begin
      draining = 0;
      note("DRAM: every transfer from before the core reset has finished");
    end

    // A joint reset is a reset of the whole controller, so the slave drops
    // its transfers too.
    if (both_low) begin
      wipe_transfers();
    end
  endfunction

  function automatic void wipe_transfers();
    if (outstanding() && !wiped) begin
      note($sformatf("DRAM: joint reset drops %0d write bursts, %0d write responses and %0d reads", awaiting_data.size(), responses.size(), reads.size()));
    end
    awaiting_data.delete();
    beat_data.delete();
    beat_strobe.delete();
    beat_cycle.delete();
    beat_exempt.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    early_exempt.delete();
    early_cycle.delete();
    beats_since_last = 0;
    responses.delete();
    reads.delete();
    r_current = -1;
    held_write_address = 0;
    held_read_address = 0;
    exempt_beat = 0;
    draining = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    r_stalled = 0;
    wiped = 1;
  endfunction

  function automatic bit outstanding_after_edge();
    return held_write_address || held_read_address || awaiting_data.size() > 0 || early_data.size() > 0 || beats_since_last > 0 || responses.size() > 0 || reads.size() > 0 || (bvalid && !b_taken) || (rvalid && !r_taken);
  endfunction

  function automatic void note_page_write(write_burst_t burst);
    bit [27:0] page;
    page = page_number(burst.address);
    if (!page_ok_mask.exists(page)) begin
      page_ok_mask[page] = 8'd0;
      page_failed[page] = 0;
    end
    page_ok_mask[page][burst.address[11:9]] = 1;
    if (page_ok_mask[page] == 8'hFF) begin
      if (!page_failed[page]) begin
        pages_written++;
      end
      page_ok_mask[page] = 8'd0;
    end
  endfunction

  // Drive the slave's channels
  always @(negedge clk) begin
    int ready_list[$];
    int pick;
    read_burst_t burst;
    int slot;

    awready <= started && ($urandom_range(99) < ready_percent);
    wready <= started && ($urandom_range(99) < ready_percent);
    arready <= started && ($urandom_range(99) < ready_percent);

    // Withdraw both responses after a joint reset, as if they had been taken
    if (wiped) begin
      b_taken = 1;
      r_taken = 1;
      wiped = 0;
    end

    // Offer the next write response
    if (!bvalid || b_taken) begin
      bvalid <= 0;
      pick = -1;
      foreach (responses[i]) begin
        if (pick < 0 && responses[i].due <= now) begin
          pick = i;
        end
      end
      if (pick > 0) begin
        response_t chosen;
        chosen = responses[pick];
        responses.delete(pick);
        responses.push_front(chosen);
        pick = 0;
      end
      if (pick == 0) begin
        bvalid <= 1;
        bid <= responses[0].burst.id;
        bresp <= responses[0].burst.error ? SLVERR : OKAY;
      end
    end
    b_taken = 0;

    // Offer the next read beat
    if (!rvalid || r_taken) begin
      rvalid <= 0;
      ready_reads(ready_list);
      slot = -1;
      if (ready_list.size() > 0) begin
        slot = ready_list[0];
        if (interleave) begin
          slot = ready_list[$urandom_range(ready_list.size() - 1)];
        end
        else begin
          foreach (ready_list[i]) begin
            if (ready_list[i] == r_current) begin
              slot = r_current;
            end
          end

          // Draw the next whole burst once the current one has ended
          if (random_burst_order && slot != r_current) begin
            slot = ready_list[$urandom_range(ready_list.size() - 1)];
          end
        end
      end
      if (slot >= 0) begin
        burst = reads[slot];
        r_current = slot;
        rvalid <= 1;
        rid <= burst.id;
        rdata <= read_line(burst.address + 40'(32 * burst.sent));
        rresp <= burst.error ? SLVERR : OKAY;
        rlast <= (burst.sent == burst.beats - 1);
      end
      else begin
        r_current = -1;
      end
    end
    r_taken = 0;
  end

  function automatic void line_indices(ref bit [34:0] list[$]);
    list.delete();
    foreach (lines[index]) begin
      list.push_back(index);
    end
  endfunction

  // Check that every transfer finished
  function automatic void check_idle();
    if (outside_map > OUTSIDE_LISTED) begin
      fail($sformatf("DRAM: %0d transfers outside the map in all", outside_map));
    end
    if (awaiting_data.size() > 0) begin
      fail($sformatf("DRAM: %0d write bursts still lack data at the end", awaiting_data.size()));
    end
    if (early_data.size() > 0 || beats_since_last > 0) begin
      fail("DRAM: write beats without a write address at the end");
    end
    if (responses.size() > 0 || bvalid) begin
      fail("DRAM: write responses not taken at the end");
    end
    if (reads.size() > 0 || rvalid) begin
      fail("DRAM: read data not taken at the end");
    end
  endfunction

endmodule
