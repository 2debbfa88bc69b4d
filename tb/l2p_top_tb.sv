// Zizania-L2P top testbench

`timescale 1ns/1ps

module l2p_top_tb;
  import bench_log_pkg::*;
  import l2p_model_pkg::*;
  import l2p_scoreboard_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FULL_THRESHOLD = 12'h00C;
  localparam bit [11:0] REG_RETRY_LIMIT = 12'h010;
  localparam bit [11:0] REG_MAP_BASE_LO = 12'h014;
  localparam bit [11:0] REG_MAP_BASE_HI = 12'h018;
  localparam bit [11:0] REG_ECC_INJECT = 12'h01C;
  localparam bit [11:0] REG_ECC_DROP_LOG = 12'h020;
  localparam bit [11:0] REG_FAULT_LOG = 12'h024;
  localparam bit [11:0] REG_CNT_LOOKUP = 12'h040;
  localparam bit [11:0] REG_CNT_HIT = 12'h044;
  localparam bit [11:0] REG_CNT_MAP = 12'h048;
  localparam bit [11:0] REG_CNT_UPDATE = 12'h04C;
  localparam bit [11:0] REG_CNT_RELOCATION = 12'h050;
  localparam bit [11:0] REG_CNT_APPLIED = 12'h054;
  localparam bit [11:0] REG_CNT_REJECTED = 12'h058;
  localparam bit [11:0] REG_CNT_KILLED = 12'h05C;
  localparam bit [11:0] REG_CNT_ERROR = 12'h060;
  localparam bit [11:0] REG_CNT_ECC_CORRECTED = 12'h064;
  localparam bit [11:0] REG_CNT_ECC_DROPPED = 12'h068;
  localparam bit [11:0] REG_CNT_MERGED = 12'h06C;
  localparam bit [11:0] REG_CNT_PAGE_WRITE = 12'h070;
  localparam bit [11:0] REG_CNT_PARK = 12'h074;

  localparam int STATUS_FLUSH_BUSY = 0;
  localparam int STATUS_MERGE_BUSY = 1;
  localparam int STATUS_INIT_BUSY = 2;
  localparam int STATUS_MERGE_FAULT = 8;
  localparam int STATUS_ECC_DROP = 9;
  localparam int STATUS_DRAM_ERROR = 10;
  localparam int STATUS_INJECT_ARMED = 16;

  // CTRL.merge_retry clears every set-aside mark and merges those buckets again
  localparam int CTRL_MERGE_RETRY = 3;

  // Clock, resets and ports
  real period_ns;
  string test;
  int seed;
  longint cycle_limit;

  logic clk = 0;
  logic rst_n = 0;
  logic csr_rst_n = 0;
  wire csr_phase;

  wire req_valid;
  wire req_ready;
  wire [127:0] req_data;
  wire rsp_valid;
  wire rsp_ready;
  wire [63:0] rsp_data;

  wire [11:0] csr_awaddr;
  wire csr_awvalid;
  wire csr_awready;
  wire [31:0] csr_wdata;
  wire [3:0] csr_wstrb;
  wire csr_wvalid;
  wire csr_wready;
  wire [1:0] csr_bresp;
  wire csr_bvalid;
  wire csr_bready;
  wire [11:0] csr_araddr;
  wire csr_arvalid;
  wire csr_arready;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_rvalid;
  wire csr_rready;

  wire [4:0] dram_awid;
  wire [39:0] dram_awaddr;
  wire [7:0] dram_awlen;
  wire [2:0] dram_awsize;
  wire [1:0] dram_awburst;
  wire dram_awvalid;
  wire dram_awready;
  wire [255:0] dram_wdata;
  wire [31:0] dram_wstrb;
  wire dram_wlast;
  wire dram_wvalid;
  wire dram_wready;
  wire [4:0] dram_bid;
  wire [1:0] dram_bresp;
  wire dram_bvalid;
  wire dram_bready;
  wire [4:0] dram_arid;
  wire [39:0] dram_araddr;
  wire [7:0] dram_arlen;
  wire [2:0] dram_arsize;
  wire [1:0] dram_arburst;
  wire dram_arvalid;
  wire dram_arready;
  wire [4:0] dram_rid;
  wire [255:0] dram_rdata;
  wire [1:0] dram_rresp;
  wire dram_rlast;
  wire dram_rvalid;
  wire dram_rready;

  wire [511:0] pt_in_data;
  wire pt_in_valid;
  wire [511:0] pt_out_data;
  wire pt_out_valid;

  wire [55:0] scan_out;

  l2p_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .csr_phase(csr_phase),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .dram_awid(dram_awid),
    .dram_awaddr(dram_awaddr),
    .dram_awlen(dram_awlen),
    .dram_awsize(dram_awsize),
    .dram_awburst(dram_awburst),
    .dram_awvalid(dram_awvalid),
    .dram_awready(dram_awready),
    .dram_wdata(dram_wdata),
    .dram_wstrb(dram_wstrb),
    .dram_wlast(dram_wlast),
    .dram_wvalid(dram_wvalid),
    .dram_wready(dram_wready),
    .dram_bid(dram_bid),
    .dram_bresp(dram_bresp),
    .dram_bvalid(dram_bvalid),
    .dram_bready(dram_bready),
    .dram_arid(dram_arid),
    .dram_araddr(dram_araddr),
    .dram_arlen(dram_arlen),
    .dram_arsize(dram_arsize),
    .dram_arburst(dram_arburst),
    .dram_arvalid(dram_arvalid),
    .dram_arready(dram_arready),
    .dram_rid(dram_rid),
    .dram_rdata(dram_rdata),
    .dram_rresp(dram_rresp),
    .dram_rlast(dram_rlast),
    .dram_rvalid(dram_rvalid),
    .dram_rready(dram_rready),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  dram_slave dram (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .awid(dram_awid),
    .awaddr(dram_awaddr),
    .awlen(dram_awlen),
    .awsize(dram_awsize),
    .awburst(dram_awburst),
    .awvalid(dram_awvalid),
    .awready(dram_awready),
    .wdata(dram_wdata),
    .wstrb(dram_wstrb),
    .wlast(dram_wlast),
    .wvalid(dram_wvalid),
    .wready(dram_wready),
    .bid(dram_bid),
    .bresp(dram_bresp),
    .bvalid(dram_bvalid),
    .bready(dram_bready),
    .arid(dram_arid),
    .araddr(dram_araddr),
    .arlen(dram_arlen),
    .arsize(dram_arsize),
    .arburst(dram_arburst),
    .arvalid(dram_arvalid),
    .arready(dram_arready),
    .rid(dram_rid),
    .rdata(dram_rdata),
    .rresp(dram_rresp),
    .rlast(dram_rlast),
    .rvalid(dram_rvalid),
    .rready(dram_rready)
  );

  csr_master csr (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .csr_phase(csr_phase),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready)
  );

  request_driver driver (
    .clk(clk),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data)
  );

  response_monitor monitor (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data)
  );

  pass_through_checker pass (
    .clk(clk),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid)
  );

  l2p_model model;
  l2p_scoreboard board;

  // Test state
  bit [39:0] map_base = 40'd0;
  bit merge_pause = 0;
  bit [31:0] shadow[bit [31:0]];
  int ppa_count = 0;
  longint pages_at_clear = 0;
  longint reset_cycle = 0;

  // Generate the clock
  initial begin
    real half_low;
    real half_high;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    half_low = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_high = period_ns - half_low;
    forever begin
      #(half_low);
      clk = 1;
      #(half_high);
      clk = 0;
    end
  end

  // Stop a hung run
  always @(posedge clk) begin
    bench_log_pkg::cycle++;
    if (bench_log_pkg::cycle > cycle_limit && cycle_limit > 0) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, cycle_limit);
      $finish;
    end
  end

  // Flag a request left unanswered
  longint stuck_limit = 30000;

  always @(posedge clk) begin
    if (board != null) begin
      board.check_stuck(bench_log_pkg::cycle, stuck_limit);
    end
  end

  // Check the handshake outputs against the multicycle path
  // The constraints give the clk paths to these ports two cycles, because
  // joint_hold, the only clk register that reaches them, changes only at a
  // clk edge after which csr_phase is low. The register is not visible from
  // the bench, so every change of the ports it drives is checked instead,
  // sampled between edges.
  bit [4:0] handshakes_before = 0;
  bit handshakes_seen = 0;

  always @(negedge clk) begin
    bit [4:0] handshakes;
    handshakes = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
    if (handshakes_seen && handshakes != handshakes_before && csr_phase !== 1'b0) begin
      fail($sformatf("AXI4-Lite awready, wready, bvalid, arready, rvalid changed from %05b to %05b at a clk edge after which csr_phase is high",
                     handshakes_before, handshakes));
    end
    handshakes_before = handshakes;
    handshakes_seen = 1;
  end

  // Check the power-on
  // Every run starts in a joint reset from unknown register values. Edges
  // are counted from the one that samples rst_n high. Both domains stay in
  // reset up to and including edge 4, where the ready outputs rise. The
  // ports are judged from the second edge after time 0, because joint_hold
  // itself starts unknown and a running divider resets the handshake
  // registers only at its first csr_clk edge.
  bit power_on = 1;
  int power_on_edges = 0;
  int release_edges = -1;
  int power_on_ready = -1;
  int core_reset_ready = -1;

  always @(posedge clk) begin
    if (power_on) begin
      power_on_edges++;
      if (release_edges >= 0) begin
        release_edges++;
      end
      else if (rst_n) begin
        release_edges = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (power_on && power_on_edges >= 2) begin
      if (release_edges < 4 && {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid} != 5'b00000) begin
        fail($sformatf("power-on: awready %b wready %b bvalid %b arready %b rvalid %b %s, while the register slave is in reset",
                       csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid,
                       (release_edges < 0) ? "before the release" : $sformatf("after edge %0d of the release", release_edges)));
      end
      if (release_edges == 4 && {csr_awready, csr_wready, csr_arready} != 3'b111) begin
        fail($sformatf("power-on: awready %b wready %b arready %b after edge 4 of the release, expected all high",
                       csr_awready, csr_wready, csr_arready));
      end
      if (csr.posted == 0 && (csr_bvalid || csr_rvalid)) begin
        fail($sformatf("power-on: bvalid %b rvalid %b before any register request", csr_bvalid, csr_rvalid));
      end
      if (release_edges >= 0 && power_on_ready < 0 && req_ready) begin
        power_on_ready = release_edges;
      end
      if (power_on_ready >= 0 && csr.posted > 0) begin
        power_on = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Request and register tasks

  function automatic bit [31:0] new_ppa();
    ppa_count++;
    return {8'($urandom), 24'(ppa_count)};
  endfunction

  function automatic bit [31:0] lba_at(int bank, int index, bit [21:0] page, int sub);
    return lba_from(bank, index, {page, 2'(sub)});
  endfunction

  // PPA after every queued request
  function automatic bit [31:0] expected_now(bit [31:0] lba);
    if (shadow.exists(lba)) begin
      return shadow[lba];
    end
    return model.current(lba);
  endfunction

  function automatic longint send(bit [2:0] op, bit [31:0] lba, bit [31:0] ppa = 0, bit [31:0] old_ppa = 0, int gap = 0);
    if (op == OP_UPDATE) begin
      shadow[lba] = ppa;
    end
    if (op == OP_RELOCATION && expected_now(lba) == old_ppa) begin
      shadow[lba] = ppa;
    end
    return driver.push(op, lba, ppa, old_ppa, gap);
  endfunction

  function automatic longint lookup(bit [31:0] lba, int gap = 0);
    return send(OP_LOOKUP, lba, 32'd0, 32'd0, gap);
  endfunction

  function automatic longint update(bit [31:0] lba, int gap = 0);
    return send(OP_UPDATE, lba, new_ppa(), 32'd0, gap);
  endfunction

  function automatic longint relocate(bit [31:0] lba, bit match, int gap = 0);
    bit [31:0] old;
    old = expected_now(lba);
    if (!match) begin
      old = old ^ (32'd1 << $urandom_range(31));
    end
    return send(OP_RELOCATION, lba, new_ppa(), old, gap);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(longint id, int limit = 20000);
    int waited;
    waited = 0;
    while (!board.answered(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d not answered after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 40000);
    int waited;
    waited = 0;
    while (!driver.idle() || board.outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still open after %0d cycles (%0d queued, %0d held)", limit, driver.waiting(), board.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_dram_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!dram.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("DRAM port still busy");
        return;
      end
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    csr.write32(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    csr.read32(address, data);
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic set_pause(bit value);
    reg_write(REG_CTRL, {29'd0, value, 2'b00});
    merge_pause = value;
    model.set_pause(value);
  endtask

  task automatic set_threshold(int value);
    int clamped;
    reg_write(REG_FULL_THRESHOLD, value);
    clamped = value & 7;
    if (clamped < 1) begin
      clamped = 1;
    end
    if (clamped > model.runs - 1) begin
      clamped = model.runs - 1;
    end
    model.set_threshold(clamped);
  endtask

  task automatic set_map_base(bit [39:0] base);
    reg_write(REG_MAP_BASE_LO, {base[31:12], 12'd0});
    reg_write(REG_MAP_BASE_HI, {24'd0, base[39:32]});
    map_base = base;
    model.map_base = base;
    dram.map_base = base;
  endtask

  // Take the words of the map from DRAM into the model
  task automatic take_map();
    bit [34:0] indices[$];
    bit [39:0] address;
    bit [31:0] word;
    wait_dram_quiet();
    model.dram_image.delete();
    dram.line_indices(indices);
    foreach (indices[i]) begin
      for (int w = 0; w < 8; w++) begin
        address = {indices[i], 5'd0} + 40'(4 * w);
        if (address < map_base || address - map_base >= 40'h4_0000_0000) begin
          continue;
        end
        word = dram.read_word(address);
        if (word != fresh_word(address)) begin
          model.dram_image[32'((address - map_base) >> 2)] = word;
        end
      end
    end
    note($sformatf("model takes the map at %010h from DRAM, %0d words written", map_base, model.dram_image.size()));
  endtask

  // Move the map of a quiet block
  task automatic move_map(bit [39:0] base);
    wait_dram_quiet();
    set_map_base(base);
    take_map();
  endtask

  task automatic clear_counters();
    reg_write(REG_CTRL, {29'd0, merge_pause, 2'b10});
    board.clear_counts();
    model.corrected_reads = 0;
    model.dropped = 0;
    model.parks = 0;
    pages_at_clear = dram.pages_written;
  endtask

  // Poll a STATUS bit
  task automatic wait_status(int position, bit value, int limit, string what);
    bit [31:0] status;
    int waited;
    longint start;
    start = bench_log_pkg::cycle;
    forever begin
      read_status(status);
      if (status[position] == value) begin
        return;
      end
      if (bench_log_pkg::cycle - start > limit) begin
        fail($sformatf("%s: STATUS bit %0d still %0d after %0d cycles", what, position, !value, limit));
        return;
      end
      cycles(20);
    end
  endtask

  // Flush and compare the map
  task automatic flush_all(bit compare = 1, int limit = 120000);
    bit [31:0] status;
    wait_quiet();
    note($sformatf("flush of %0d deltas", model.journal_size()));
    model.flush_started();
    reg_write(REG_CTRL, {29'd0, 1'b0, 2'b01});
    merge_pause = 0;
    model.set_pause(0);
    read_status(status);
    if (model.journal_size() > 0 && !status[STATUS_FLUSH_BUSY]) begin
      fail("STATUS.flush_busy low right after a flush of a journal that holds deltas");
    end
    wait_status(STATUS_FLUSH_BUSY, 0, limit, "flush");
    model.flush_done();
    board.report_model();
    wait_dram_quiet();
    if (compare) begin
      check_map();
    end
  endtask

  // Compare every map word
  task automatic check_map();
    bit [34:0] indices[$];
    bit [31:0] known[$];
    bit [39:0] address;
    bit [31:0] lba;
    bit [31:0] word;
    int wrong;
    int words;
    wrong = 0;
    words = 0;
    dram.line_indices(indices);
    foreach (indices[i]) begin
      for (int w = 0; w < 8; w++) begin
        address = {indices[i], 5'd0} + 40'(4 * w);
        if (address < map_base || address - map_base >= 40'h4_0000_0000) begin
          continue;
        end
        lba = 32'((address - map_base) >> 2);
        word = dram.read_word(address);
        words++;
        if (word != model.dram_value(lba)) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("DRAM map: LBA %08h holds %08h, expected %08h", lba, word, model.dram_value(lba)));
          end
        end
      end
    end
    model.known_lbas(known);
    foreach (known[i]) begin
      word = dram.read_word(model.map_address(known[i]));
      if (word != model.dram_value(known[i])) begin
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("DRAM map: LBA %08h holds %08h, expected %08h", known[i], word, model.dram_value(known[i])));
        end
      end
    end
    if (wrong > 8) begin
      fail($sformatf("DRAM map: %0d words wrong in all", wrong));
    end
    note($sformatf("DRAM map checked: %0d words written, %0d LBAs known to the model, %0d wrong", words, known.size(), wrong));
  endtask

  // A core reset can cut a merge short, so every word is checked against its old value and its deltas before the model takes it.
  task automatic resync_after_reset();
    bit [31:0] pending[$];
    bit [31:0] word;
    int illegal;
    wait_dram_quiet();
    model.pending_lbas(pending);
    illegal = 0;
    foreach (pending[i]) begin
      word = dram.read_word(model.map_address(pending[i]));
      if (!model.legal_after_reset(pending[i], word)) begin
        illegal++;
        if (illegal <= 8) begin
          fail($sformatf("DRAM map after a core reset: LBA %08h holds %08h, which is neither its old word nor one of its deltas", pending[i], word));
        end
      end
      model.resync(pending[i], word);
    end
    shadow.delete();
    note($sformatf("map after the core reset checked: %0d LBAs, %0d illegal", pending.size(), illegal));
  endtask

  // Bring the block up
  task automatic start_up();
    bit [31:0] id;
    int waited;
    rst_n = 0;
    csr_rst_n = 0;
    cycles(8);
    @(negedge clk);
    rst_n = 1;
    csr_rst_n = 1;
    cycles(4);
    csr.monitor_on = 1;
    waited = 0;
    while (!req_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("req_ready still low 200 cycles after reset");
        break;
      end
    end
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h4C32) begin
      fail($sformatf("ID reads %08h, expected 4C32 in bits 31:16", id));
    end
    if (id[3:0] < 3 || id[3:0] > 6) begin
      fail($sformatf("ID gives RUNS = %0d, outside 3 to 6", id[3:0]));
      model.runs = 4;
    end
    else begin
      model.runs = int'(id[3:0]);
    end
    note($sformatf("block up: ID %08h, RUNS %0d", id, model.runs));
  endtask

  // Pulse the register reset alone over two csr_clk edges. MAP_BASE and
  // CTRL.merge_pause keep their values through it, so of the settings the
  // model follows only the threshold returns to its reset value.
  task automatic csr_reset_alone();
    int edges;
    @(negedge clk);
    csr_rst_n = 0;
    model.set_threshold(2);
    edges = 0;
    while (edges < 2) begin
      @(posedge clk);
      if (csr_phase === 1'b1) begin
        edges++;
      end
    end
    @(negedge clk);
    csr_rst_n = 1;
  endtask

  // Pulse the core reset
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    cycles(length);
    @(negedge clk);
    rst_n = 1;
    reset_cycle = bench_log_pkg::cycle;
  endtask

  task automatic finish_run(bit flush);
    wait_quiet();
    if (flush) begin
      flush_all(1);
    end
    wait_dram_quiet();
    dram.check_idle();
    if (dram.faults_left() > 0) begin
      fail($sformatf("%0d injected DRAM errors were never used", dram.faults_left()));
    end
    if (pass.checked < 100) begin
      fail("pass-through bus checked on fewer than 100 cycles");
    end
    board.report_model();
    note($sformatf("run %s: %0d requests, most held at once %0d, %0d register accesses, %0d pass-through cycles checked, %0d DRAM page writes",
                   test, board.accepted_total, board.most_outstanding, csr.accesses, pass.checked, dram.pages_written));
    $display("FIGURE cycles %0d", bench_log_pkg::cycle);
    verdict();
  endtask

  // Send random traffic
  task automatic random_traffic(int count, bit [31:0] pool[$], bit [31:0] misses[$], int lookup_weight, int update_weight,
                                int relocation_weight, int miss_weight, int bad_op_weight);
    int total;
    int pick;
    bit [31:0] lba;
    bit [2:0] bad_op;
    total = lookup_weight + update_weight + relocation_weight + miss_weight + bad_op_weight;
    for (int n = 0; n < count; n++) begin
      while (driver.waiting() > 16) begin
        @(posedge clk);
      end
      pick = $urandom_range(total - 1);
      lba = pool[$urandom_range(pool.size() - 1)];
      if (pick < lookup_weight) begin
        void'(lookup(lba));
      end
      else if (pick < lookup_weight + update_weight) begin
        void'(update(lba));
      end
      else if (pick < lookup_weight + update_weight + relocation_weight) begin
        void'(relocate(lba, $urandom_range(3) != 0));
      end
      else if (pick < total - bad_op_weight && misses.size() > 0) begin
        lba = misses[$urandom_range(misses.size() - 1)];
        if ($urandom_range(2) != 0) begin
          void'(lookup(lba));
        end
        else begin
          void'(relocate(lba, $urandom_range(1) == 0));
        end
      end
      else begin
        bad_op = 3'($urandom_range(4));
        if (bad_op != 3'd0) begin
          bad_op = bad_op + 3'd3;
        end
        void'(send(bad_op, lba, new_ppa(), new_ppa()));
      end
    end
  endtask

  // Build an LBA pool
  typedef bit [31:0] lba_list_t[$];

  function automatic lba_list_t make_pool(int first_index, int indices, bit [21:0] first_page, int pages);
    lba_list_t pool;
    for (int index = first_index; index < first_index + indices; index++) begin
      for (int page = 0; page < pages; page++) begin
        for (int bank = 0; bank < 4; bank++) begin
          for (int sub = 0; sub < 4; sub++) begin
            pool.push_back(lba_at(bank, index, first_page + 22'(page), sub));
          end
        end
      end
    end
    return pool;
  endfunction

  function automatic bit [39:0] random_base();
    return {6'($urandom_range(31)), 22'($urandom), 12'd0};
  endfunction

  // Compare the event counters
  task automatic check_counters(bit exact_merges, longint merges_expected, bit exact_parks, longint parks_expected, bit exact_pages = 1);
    bit [31:0] value;
    longint pages;
    bit paused;

    // Pause merges so that the page count stands still.
    paused = merge_pause;
    reg_write(REG_CTRL, 32'h4);
    wait_status(STATUS_MERGE_BUSY, 0, 40000, "merges before the counters are read");
    wait_dram_quiet();
    pages = dram.pages_written - pages_at_clear;
    expect_reg(REG_CNT_LOOKUP, 32'(board.lookups), "CNT_LOOKUP");
    expect_reg(REG_CNT_UPDATE, 32'(board.updates), "CNT_UPDATE");
    expect_reg(REG_CNT_RELOCATION, 32'(board.relocations), "CNT_RELOCATION");
    expect_reg(REG_CNT_HIT, 32'(board.by_status[ST_HIT]), "CNT_HIT");
    expect_reg(REG_CNT_MAP, 32'(board.by_status[ST_MAP]), "CNT_MAP");
    expect_reg(REG_CNT_APPLIED, 32'(board.by_status[ST_APPLIED]), "CNT_APPLIED");
    expect_reg(REG_CNT_REJECTED, 32'(board.by_status[ST_REJECTED]), "CNT_REJECTED");
    expect_reg(REG_CNT_KILLED, 32'(board.by_status[ST_KILLED]), "CNT_KILLED");
    expect_reg(REG_CNT_ERROR, 32'(board.by_status[ST_ERROR]), "CNT_ERROR");
    expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), "CNT_ECC_CORRECTED");
    expect_reg(REG_CNT_ECC_DROPPED, 32'(model.dropped), "CNT_ECC_DROPPED");
    reg_read(REG_CNT_PAGE_WRITE, value);
    if (exact_pages && value != pages) begin
      fail($sformatf("CNT_PAGE_WRITE reads %0d, DRAM took %0d pages", value, pages));
    end
    if (!exact_pages) begin
      pages = value;
    end
    reg_read(REG_CNT_MERGED, value);
    if (exact_merges) begin
      if (value != merges_expected) begin
        fail($sformatf("CNT_MERGED reads %0d, expected %0d", value, merges_expected));
      end
    end
    else if ((pages > 0 && value == 0) || value > pages) begin
      fail($sformatf("CNT_MERGED reads %0d with %0d pages written", value, pages));
    end
    reg_read(REG_CNT_PARK, value);
    if (exact_parks && value != parks_expected) begin
      fail($sformatf("CNT_PARK reads %0d, expected %0d", value, parks_expected));
    end
    if (!exact_parks && value > board.updates + board.relocations) begin
      fail($sformatf("CNT_PARK reads %0d, more than the inserts", value));
    end
    if (!paused) begin
      reg_write(REG_CTRL, 32'h0);
    end
    note($sformatf("counters: %0d lookups, %0d updates, %0d relocations, hit %0d map %0d applied %0d rejected %0d killed %0d error %0d, %0d pages",
                   board.lookups, board.updates, board.relocations, board.by_status[ST_HIT], board.by_status[ST_MAP],
                   board.by_status[ST_APPLIED], board.by_status[ST_REJECTED], board.by_status[ST_KILLED], board.by_status[ST_ERROR], pages));
  endtask

  `include "tb/l2p_top_tests.svh"

  // ------------------------------------------------------------------
  // Run selection

  initial begin
    bench_log_pkg::cycle = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle_limit = 400000;
    #0;
    model = monitor.model;
    board = monitor.board;
    board.trace = $test$plusargs("trace");
    start_up();

    // Run the test
    // Each test and each directed case is started in a fork of its own,
    // because Verilator inlines every task into its caller and a fork becomes
    // a separate C++ function. One process that held every test compiled as
    // a single coroutine of 265,000 lines, which took GCC about 15 minutes.
    case (test)
      "workload": fork run_workload(); join
      "ordering": fork run_ordering(); join
      "merge_flush": fork run_merge_flush(); join
      "park": fork run_park(); join
      "ecc": fork run_ecc(); join
      "dram_error": fork run_dram_error(); join
      "backpressure": fork run_backpressure(); join
      "reset_core": fork run_reset_core(); join
      "reset_csr": fork run_reset_csr(); join
      "counters": fork run_counters(); join
      "threshold": fork run_threshold(); join
      "model_traces": fork run_model_traces(); join
      "set_aside_read", "set_aside_many", "write_fault", "kill_refused", "probe_alias", "miss_stream", "crowded_park", "held_aside",
      "run_rotation", "open_row_merge", "lone_park", "offer_order", "short_reset", "joint_reset", "power_on",
      "abutting_resets", "reset_csr_merge", "page_rate", "spread_pages", "spread_pages_interleaved",
      "journal_full": fork run_case(test); join
      default: begin
        fail($sformatf("unknown test %s", test));
        verdict();
      end
    endcase
  end

endmodule
