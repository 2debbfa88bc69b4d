// Testbench runs

  // ------------------------------------------------------------------
  // Sustained workload

  task automatic run_workload();
    bit [31:0] hits[$];
    bit [31:0] pool[$];
    bit [31:0] misses[$];
    bit [31:0] filler[$];
    bit [21:0] hit_page;
    bit [21:0] pool_page;
    bit [21:0] miss_page;
    bit [21:0] fill_page;
    longint id;
    longint latency[4];
    longint worst;
    longint first;
    longint start_count;
    longint rate;
    longint beats_before;
    bit [31:0] merged;

    cycle_limit = 150000;
    set_map_base(random_base());
    dram.interleave = 1;
    hit_page = 22'h001000 + 22'($urandom_range(4095));
    pool_page = hit_page + 22'd16;
    miss_page = hit_page + 22'd32;
    fill_page = hit_page + 22'd48;

    // Load the hit set
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        for (int sub = 0; sub < 4; sub++) begin
          hits.push_back(lba_at(bank, index, hit_page, sub));
          void'(update(hits[hits.size() - 1]));
        end
      end
    end
    wait_quiet();

    // Measure hit latency per bank
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      id = lookup(hits[16 * bank + $urandom_range(15)]);
      wait_done(id);
      latency[bank] = board.latency_of[id];
      if (board.status_of[id] != ST_HIT) begin
        fail($sformatf("latency probe in bank %0d answered %s", bank, status_name(board.status_of[id])));
      end
      if (latency[bank] > worst) begin
        worst = latency[bank];
      end
      cycles(16);
    end
    note($sformatf("hit latency per bank: %0d %0d %0d %0d cycles", latency[0], latency[1], latency[2], latency[3]));
    $display("FIGURE hit_latency_cycles %0d", worst);
    for (int bank = 0; bank < 4; bank++) begin
      if (latency[bank] != 11) begin
        fail($sformatf("hit latency in bank %0d is %0d cycles, the interface gives 11", bank, latency[bank]));
      end
    end

    // Measure hit throughput
    first = board.accepted_total;
    for (int n = 0; n < 1300; n++) begin
      void'(lookup(hits[16 * (n % 4) + (n / 4) % 16]));
    end
    while (board.accepted_total < first + 100) begin
      @(negedge clk);
    end
    @(negedge clk);
    start_count = board.accepted_total;
    cycles(1000);
    @(negedge clk);
    rate = board.accepted_total - start_count;
    $display("FIGURE hit_requests_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("%0d hits accepted in 1,000 cycles, the interface gives one per cycle", rate));
    end
    wait_quiet();

    // Run mixed traffic
    pool = make_pool(8, 3, pool_page, 2);
    misses = make_pool(40, 2, miss_page, 2);
    foreach (hits[i]) begin
      pool.push_back(hits[i]);
    end
    monitor.ready_mode = monitor.READY_RANDOM;
    monitor.ready_percent = 85;
    random_traffic(4000, pool, misses, 40, 30, 15, 12, 3);
    wait_quiet();
    monitor.ready_mode = monitor.READY_ALWAYS;
    note("mixed traffic done");

    // Stream hits during merges
    set_pause(1);
    filler = make_pool(20, 2, fill_page, 3);
    foreach (filler[i]) begin
      void'(update(filler[i]));
    end
    wait_quiet();
    clear_counters();
    first = board.accepted_total;
    for (int n = 0; n < 2600; n++) begin
      void'(lookup(hits[16 * (n % 4) + (n / 4) % 16]));
    end
    while (board.accepted_total < first + 50) begin
      @(negedge clk);
    end
    set_pause(0);
    beats_before = dram.write_beats;
    @(negedge clk);
    start_count = board.accepted_total;
    cycles(1000);
    @(negedge clk);
    rate = board.accepted_total - start_count;
    $display("FIGURE hit_requests_per_kcycle_merging %0d", rate);
    note($sformatf("%0d DRAM write beats during the window", dram.write_beats - beats_before));
    if (dram.write_beats == beats_before) begin
      fail("no merge wrote DRAM while hits streamed");
    end
    wait_quiet();
    reg_read(REG_CNT_MERGED, merged);
    for (int waited = 0; merged < 2 && waited < 60; waited++) begin
      cycles(200);
      reg_read(REG_CNT_MERGED, merged);
    end
    if (merged < 2) begin
      fail($sformatf("only %0d buckets merged while hits streamed", merged));
    end

    fork case_page_rate(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Ordering on one LBA, bucket and page

  task automatic run_ordering();
    bit [31:0] one;
    bit [31:0] same_bucket[$];
    bit [31:0] page_lbas[$];
    bit [31:0] kill_lbas[$];
    bit [21:0] base_page;
    bit [31:0] lba;
    longint reloc_id;
    longint update_id;
    longint gap;
    bit [2:0] status;
    bit [21:0] page;
    longint first_applied;
    longint last_killed;
    longint slow_before;
    int kills;
    int applies;
    int pick;
    int bank;
    int index;

    cycle_limit = 250000;
    set_map_base(random_base());
    dram.interleave = 1;
    base_page = 22'h002000 + 22'($urandom_range(4095));

    // Mix operations on one LBA
    one = lba_at($urandom_range(3), $urandom_range(63), base_page, $urandom_range(3));
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 60; n++) begin
        pick = $urandom_range(99);
        if (pick < 35) begin
          void'(lookup(one, ($urandom_range(4) == 0) ? $urandom_range(20) : 0));
        end
        else if (pick < 65) begin
          void'(update(one, ($urandom_range(4) == 0) ? $urandom_range(20) : 0));
        end
        else begin
          void'(relocate(one, pick < 88, ($urandom_range(4) == 0) ? $urandom_range(40) : 0));
        end
      end
      wait_quiet();
      flush_all(1);
    end
    note("one LBA done");

    // Mix operations on one bucket
    bank = $urandom_range(3);
    index = $urandom_range(63);
    for (int page = 0; page < 2; page++) begin
      for (int sub = 0; sub < 4; sub++) begin
        same_bucket.push_back(lba_at(bank, index, base_page + 22'd8 + 22'(page), sub));
      end
    end
    set_threshold(1);
    for (int n = 0; n < 300; n++) begin
      lba = same_bucket[$urandom_range(same_bucket.size() - 1)];
      pick = $urandom_range(99);
      if (pick < 40) begin
        void'(lookup(lba));
      end
      else if (pick < 75) begin
        void'(update(lba));
      end
      else begin
        void'(relocate(lba, pick < 92));
      end
    end
    wait_quiet();
    set_threshold(2);
    note("one bucket done");

    // A lookup that missed must not see a later delta merged under its miss read.
    dram.miss_latency_min = 500;
    dram.miss_latency_max = 600;
    dram.read_latency_min = 2;
    dram.read_latency_max = 6;
    dram.write_latency_min = 2;
    dram.write_latency_max = 6;
    for (int n = 0; n < 4; n++) begin
      lba = lba_at(n % 4, 20 + n, base_page + 22'd16, $urandom_range(3));
      void'(lookup(lba));
      void'(update(lba, 1));
      cycles(1);
      model.flush_started();
      reg_write(REG_CTRL, 32'h1);
      wait_quiet();
      wait_status(STATUS_FLUSH_BUSY, 0, 40000, "flush under a miss read");
    end
    flush_all(1);

    // Hold a page write behind each miss-table entry in turn. Sixteen
    // lookups that miss on the page take every entry, and only the read with
    // the entry's ID is slow, so that read alone must hold the write back.
    dram.miss_latency_min = 60;
    dram.miss_latency_max = 80;
    dram.slow_miss_latency = 600;
    for (int entry = 0; entry < 16; entry++) begin
      page = base_page + 22'd48 + 22'(entry);
      slow_before = dram.slow_miss_reads;
      dram.slow_miss_id = entry;
      void'(update(lba_at(entry % 4, 52, page, 0)));
      for (int n = 0; n < 16; n++) begin
        void'(lookup(lba_at(n % 4, 53 + n / 4, page, $urandom_range(3))));
      end
      while (!driver.idle()) begin
        @(posedge clk);
      end
      model.flush_started();
      reg_write(REG_CTRL, 32'h1);
      wait_quiet();
      wait_status(STATUS_FLUSH_BUSY, 0, 40000, "flush behind a slow miss read");
      model.flush_done();
      if (dram.slow_miss_reads != slow_before + 1) begin
        fail($sformatf("bench: %0d miss reads with ID %02h while sixteen lookups missed", dram.slow_miss_reads - slow_before, entry));
      end
    end
    dram.slow_miss_id = -1;
    note("a page write held behind each miss-table entry");

    // Hold both pages of one merge behind slow miss reads, the second page
    // longer. The write of the second page must still wait for its read
    // after the first page has been written.
    page = base_page + 22'd64;
    dram.page_miss_latency[dram.page_number(model.map_address(lba_at(0, 0, page, 0)))] = 700;
    dram.page_miss_latency[dram.page_number(model.map_address(lba_at(0, 0, page + 22'd1, 0)))] = 1800;
    void'(update(lba_at(1, 58, page, 0)));
    void'(update(lba_at(1, 58, page + 22'd1, 0)));
    void'(lookup(lba_at(2, 59, page, 1)));
    void'(lookup(lba_at(2, 59, page + 22'd1, 1)));
    while (!driver.idle()) begin
      @(posedge clk);
    end
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    wait_quiet();
    wait_status(STATUS_FLUSH_BUSY, 0, 40000, "flush of two pages behind slow miss reads");
    model.flush_done();
    dram.page_miss_latency.delete();
    dram.miss_latency_min = -1;
    note("two pages written after their slow miss reads");

    // Merge one page from two buckets
    dram.read_ahead = 1;
    dram.read_latency_min = 2;
    dram.read_latency_max = 10;
    dram.write_latency_min = 60;
    dram.write_latency_max = 160;
    for (int index2 = 30; index2 < 34; index2++) begin
      for (int sub = 0; sub < 4; sub++) begin
        page_lbas.push_back(lba_at($urandom_range(3), index2, base_page + 22'd24, sub));
      end
    end
    for (int round = 0; round < 3; round++) begin
      foreach (page_lbas[i]) begin
        void'(update(page_lbas[i]));
      end
      for (int n = 0; n < 16; n++) begin
        void'(lookup(lba_at($urandom_range(3), 36 + $urandom_range(3), base_page + 22'd24, $urandom_range(3))));
      end
      flush_all(1);
    end
    dram.read_ahead = 0;
    dram.read_latency_min = 4;
    dram.read_latency_max = 40;
    dram.write_latency_min = 4;
    dram.write_latency_max = 40;
    note("one page done");

    // Follow relocations that read DRAM
    for (int n = 0; n < 8; n++) begin
      lba = lba_at(n % 4, 44, base_page + 22'd32, n / 4);
      void'(relocate(lba, 1));
      void'(lookup(lba));
      void'(relocate(lba, n < 4));
    end
    wait_quiet();

    // Sweep the kill window
    set_pause(1);
    dram.fixed_read_latency = 24;
    dram.ready_percent = 100;
    kills = 0;
    applies = 0;
    first_applied = -1;
    last_killed = -1;
    for (int distance = 0; distance < 64; distance++) begin
      lba = lba_at(distance % 4, 48 + (distance / 16), base_page + 22'd40, (distance / 4) % 4);
      reloc_id = relocate(lba, 1);
      update_id = update(lba, distance);
      wait_done(update_id);
      wait_done(reloc_id);
      status = board.status_of[reloc_id];
      gap = board.accepted_of[update_id] - board.accepted_of[reloc_id];
      if (status == ST_KILLED) begin
        kills++;
        if (gap > last_killed) begin
          last_killed = gap;
        end
      end
      else if (status == ST_APPLIED) begin
        applies++;
        if (first_applied < 0 || gap < first_applied) begin
          first_applied = gap;
        end
      end
      void'(lookup(lba));
      wait_quiet();
    end
    dram.fixed_read_latency = -1;
    dram.ready_percent = 80;
    note($sformatf("kill window: %0d killed up to a distance of %0d cycles, %0d applied from %0d cycles", kills, last_killed, applies, first_applied));
    if (kills == 0 || applies == 0) begin
      fail("the kill sweep did not see both killed and applied relocations");
    end
    if (first_applied >= 0 && last_killed >= first_applied) begin
      fail($sformatf("a relocation was killed at a distance of %0d cycles after one was applied at %0d", last_killed, first_applied));
    end
    set_pause(0);

    fork case_miss_stream(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Merges and flushes

  task automatic run_merge_flush();
    bit [31:0] pool[$];
    bit [31:0] none[$];
    bit [31:0] row_lbas[$];
    bit [31:0] twice;
    bit [31:0] lba;
    bit [31:0] parked_lba;
    bit [31:0] stopped_lba;
    bit [21:0] base_page;
    longint stopped_id;
    longint held_id;
    longint other_id;
    longint held_ids[4];
    longint pages_before;
    bit [21:0] page;
    int bank;
    bit [31:0] value;

    cycle_limit = 320000;
    set_map_base(random_base());
    dram.read_ahead = 1;
    dram.interleave = 1;
    dram.write_latency_min = 20;
    dram.write_latency_max = 120;
    base_page = 22'h003000 + 22'($urandom_range(4095));

    // Spread one LBA over rows
    twice = lba_at(0, 16, base_page, 0);
    void'(update(twice));
    for (int sub = 1; sub < 4; sub++) begin
      void'(update(lba_at(0, 16, base_page + 22'd1, sub)));
    end
    void'(update(lba_at(0, 16, base_page + 22'd2, 1)));
    void'(update(twice));
    void'(lookup(twice));

    // Fill and merge buckets
    pool = make_pool(16, 2, base_page, 3);
    random_traffic(800, pool, none, 35, 45, 20, 0, 0);
    wait_quiet();
    flush_all(1);
    note("threshold merges done");

    // Merge full rows of random PPAs in every bank
    set_pause(1);
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int index2 = 40; index2 < 44; index2++) begin
        for (int n = 0; n < 8; n++) begin
          void'(send(OP_UPDATE, lba_at(bank2, index2, base_page + 22'd40 + 22'(n / 4), n % 4), $urandom));
        end
      end
    end
    wait_quiet();
    flush_all(1);
    note("random full rows merged");

    // Merge one bucket that touches sixteen pages, each of them once
    set_pause(1);
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int sub = 0; sub < 4; sub++) begin
        void'(update(lba_at(bank2, 48, base_page + 22'd100 + 22'(4 * bank2 + sub), sub)));
      end
    end
    wait_quiet();
    pages_before = dram.pages_written;
    flush_all(1);
    if (dram.pages_written - pages_before != 16) begin
      fail($sformatf("a merge of one bucket over 16 pages wrote %0d pages", dram.pages_written - pages_before));
    end
    note("one bucket merged over sixteen pages");

    // Park an insert and stop the bank
    set_pause(1);
    clear_counters();
    bank = $urandom_range(3);
    for (int page = 0; page < model.runs; page++) begin
      for (int sub = 0; sub < 4; sub++) begin
        row_lbas.push_back(lba_at(bank, 24, base_page + 22'd8 + 22'(page), sub));
        row_lbas.push_back(lba_at(bank, 26, base_page + 22'd8 + 22'(page), sub));
      end
    end
    foreach (row_lbas[i]) begin
      void'(update(row_lbas[i]));
    end
    wait_quiet();
    parked_lba = lba_at(bank, 24, base_page + 22'd8 + 22'(model.runs), 0);
    stopped_lba = lba_at(bank, 26, base_page + 22'd8 + 22'(model.runs), 1);
    if (!model.would_park(parked_lba)) begin
      fail("bench: the bucket should be out of rows");
    end
    void'(update(parked_lba));
    wait_quiet();
    expect_reg(REG_CNT_PARK, 32'd1, "one insert parked");
    void'(lookup(parked_lba));
    stopped_id = update(stopped_lba);
    held_id = lookup(lba_at(bank, 25, base_page + 22'd12, 0), 2);
    other_id = lookup(lba_at((bank + 1) % 4, 24, base_page + 22'd12, 0), 1);
    wait_done(other_id);
    cycles(300);
    if (board.answered(stopped_id) || board.answered(held_id)) begin
      fail("a request behind a stopped bank was answered while merges were paused");
    end
    expect_reg(REG_CNT_PARK, 32'd1, "a second insert stops the bank without parking");
    for (int n = 0; n < 12; n++) begin
      void'(lookup(lba_at(bank, 28 + n % 4, base_page + 22'd12, n / 4)));
    end
    cycles(40);

    // Flush over the parked insert
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    merge_pause = 0;
    model.set_pause(0);
    wait_status(STATUS_FLUSH_BUSY, 0, 100000, "flush over a parked insert");
    wait_quiet();
    model.flush_done();
    wait_dram_quiet();
    check_map();
    value = dram.read_word(model.map_address(parked_lba));
    if (value != shadow[parked_lba]) begin
      fail($sformatf("parked update of LBA %08h not in DRAM after the flush (%08h)", parked_lba, value));
    end
    note("flush over a parked insert done");

    // Park an insert and stop every bank at once
    set_pause(1);
    clear_counters();
    page = base_page + 22'd24;
    row_lbas.delete();
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int row = 0; row < model.runs; row++) begin
        for (int sub = 0; sub < 4; sub++) begin
          row_lbas.push_back(lba_at(bank2, 24, page + 22'(row), sub));
          row_lbas.push_back(lba_at(bank2, 26, page + 22'(row), sub));
        end
      end
    end
    foreach (row_lbas[i]) begin
      void'(update(row_lbas[i]));
    end
    wait_quiet();
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      void'(update(lba_at(bank2, 24, page + 22'(model.runs), 0)));
    end
    wait_quiet();
    expect_reg(REG_CNT_PARK, 32'd4, "one insert parked in every bank");

    // A lookup right behind the stopping insert may pass before the stop
    // takes effect. One sent later, on the stopped LBA, must wait for it.
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      void'(update(lba_at(bank2, 26, page + 22'(model.runs), 1)));
      void'(lookup(lba_at(bank2, 25, page + 22'd4, 0)));
    end
    cycles(40);
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      held_ids[bank2] = lookup(lba_at(bank2, 26, page + 22'(model.runs), 1));
    end
    cycles(300);
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      if (board.answered(held_ids[bank2])) begin
        fail($sformatf("a lookup behind stopped bank %0d was answered while merges were paused", bank2));
      end
    end
    expect_reg(REG_CNT_PARK, 32'd4, "a second insert in every bank stops it without parking");

    // Flush over every parked and stopped insert
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    merge_pause = 0;
    model.set_pause(0);
    wait_status(STATUS_FLUSH_BUSY, 0, 100000, "flush over parked and stopped inserts");
    wait_quiet();
    model.flush_done();
    wait_dram_quiet();
    check_map();
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      parked_lba = lba_at(bank2, 24, page + 22'(model.runs), 0);
      stopped_lba = lba_at(bank2, 26, page + 22'(model.runs), 1);
      if (dram.read_word(model.map_address(parked_lba)) != shadow[parked_lba]) begin
        fail($sformatf("parked update of LBA %08h not in DRAM after the flush", parked_lba));
      end
      if (dram.read_word(model.map_address(stopped_lba)) != shadow[stopped_lba]) begin
        fail($sformatf("stopped update of LBA %08h not in DRAM after the flush", stopped_lba));
      end
    end
    note("flush over parked and stopped inserts in every bank done");

    // Flush under traffic
    for (int n = 0; n < 40; n++) begin
      void'(update(pool[$urandom_range(pool.size() - 1)], 1));
    end
    cycles(20);
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    for (int n = 0; n < 60; n++) begin
      lba = pool[$urandom_range(pool.size() - 1)];
      if ($urandom_range(1) == 0) begin
        void'(update(lba, 2));
      end
      else begin
        void'(lookup(lba));
      end
    end
    wait_quiet();
    wait_status(STATUS_FLUSH_BUSY, 0, 100000, "flush under traffic");

    fork case_run_rotation(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // First park under random updates

  task automatic run_park();
    bit [31:0] written[$];
    bit [31:0] lba;
    bit [31:0] parked_lba;
    longint id;
    int total;
    int bank;
    int bucket;

    cycle_limit = 60000;
    set_map_base(random_base());
    set_pause(1);
    forever begin
      lba = $urandom;
      if (model.would_park(lba)) begin
        break;
      end
      void'(update(lba));
      written.push_back(lba);
      while (!driver.idle()) begin
        @(posedge clk);
      end
      if (written.size() > 20000) begin
        fail("bench: no park after 20,000 updates");
        break;
      end
    end
    wait_quiet();
    expect_reg(REG_CNT_PARK, 32'd0, "no park before the predicted one");
    total = 0;
    for (int b = 0; b < 4; b++) begin
      total += model.held(b);
    end
    note($sformatf("first park after %0d random updates; deltas held per bank: %0d %0d %0d %0d of %0d",
                   written.size(), model.held(0), model.held(1), model.held(2), model.held(3), 256 * model.runs));
    $display("FIGURE deltas_held_at_first_park %0d", total);

    parked_lba = lba;
    id = update(parked_lba);
    wait_done(id);
    expect_reg(REG_CNT_PARK, 32'd1, "the predicted park");

    // Read back the journal
    bank = bank_of(parked_lba);
    bucket = bucket_of(parked_lba);
    foreach (written[i]) begin
      if (i % 4 == 0 && !(bank_of(written[i]) == bank && bucket_of(written[i]) == bucket)) begin
        void'(lookup(written[i]));
      end
    end
    wait_quiet();
    finish_run(0);
  endtask

  // ------------------------------------------------------------------
  // ECC injection

  task automatic inject(int bank, bit [1:0] flip, int bit0, int bit1, bit check = 1);
    bit [31:0] status;
    reg_write(REG_ECC_INJECT, {10'd0, 2'(bank), 2'b00, flip, 2'b00, 6'(bit1), 2'b00, 6'(bit0)});
    model.arm_inject(bank, flip, 6'(bit0), 6'(bit1));
    if (!check) begin
      return;
    end
    read_status(status);
    if (!status[STATUS_INJECT_ARMED]) begin
      fail("STATUS.inject_armed low after an injection was armed");
    end
  endtask

  task automatic expect_disarmed();
    bit [31:0] status;
    read_status(status);
    if (status[STATUS_INJECT_ARMED]) begin
      fail("STATUS.inject_armed still high after the insert");
    end
  endtask

  task automatic expect_drop(int bank, int bucket);
    bit [31:0] log;
    drop_t drop;
    bit found;
    reg_read(REG_ECC_DROP_LOG, log);
    found = 0;
    foreach (model.last_drops[i]) begin
      drop = model.last_drops[i];
      if (log[31] && log[1:0] == 2'(drop.bank) && log[7:2] == 6'(drop.bucket) && log[13:12] == 2'(drop.slot)
          && (drop.run < 0 || log[10:8] == 3'(drop.run))) begin
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("ECC_DROP_LOG reads %08h, expected bank %0d bucket %0d run %0d slot %0d", log, model.last_drops.size() > 0 ? model.last_drops[0].bank : -1,
                     model.last_drops.size() > 0 ? model.last_drops[0].bucket : -1, model.last_drops.size() > 0 ? model.last_drops[0].run : -1,
                     model.last_drops.size() > 0 ? model.last_drops[0].slot : -1));
    end
  endtask

  task automatic run_ecc();
    bit [21:0] base_page;
    bit [31:0] a;
    bit [31:0] c;
    bit [31:0] d;

    bit [31:0] status;
    bit [31:0] older_value;
    bit [31:0] fixed;
    bit [31:0] pattern[2];
    bit [23:0] tag;
    int bank;
    int index;
    int bits[6];
    int bit0;
    int bit1;
    longint id;

    cycle_limit = 250000;
    set_map_base(random_base());
    base_page = 22'h004000 + 22'($urandom_range(4095));
    set_pause(1);
    bits = '{0, 13, 31, 40, 56, 63};

    // Inject single-bit errors
    for (int n = 0; n < 6; n++) begin
      bank = n % 4;
      index = n;
      a = lba_at(bank, index, base_page, 0);
      c = lba_at(bank, index, base_page, 2);
      inject(bank, 2'b01, bits[n], 0);
      void'(update(a));
      wait_quiet();
      expect_disarmed();
      void'(lookup(a));
      void'(lookup(a));
      void'(lookup(c));
      if (n < 5) begin
        void'(update(c));
        void'(lookup(a));
      end
      wait_quiet();
    end
    expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), "CNT_ECC_CORRECTED after single-bit errors");
    note($sformatf("%0d corrected reads", model.corrected_reads));

    // Inject single-bit errors at every run and slot of every bank
    for (int round = 0; round < 2; round++) begin
      for (int bank2 = 0; bank2 < 4; bank2++) begin
        for (int row = 0; row < model.runs; row++) begin
          for (int sub = 0; sub < 4; sub++) begin
            a = lba_at(bank2, 40 + round, base_page + 22'd8 + 22'(row), sub);
            inject(bank2, 2'b01, $urandom_range(63), 0);
            void'(update(a));
            wait_quiet();
            expect_disarmed();
            void'(lookup(a));
            void'(lookup(lba_at(bank2, 40 + round, base_page + 22'd8, 0)));
            wait_quiet();
          end
        end
        expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), $sformatf("CNT_ECC_CORRECTED after every slot of bank %0d", bank2));
      end
    end
    note($sformatf("every run and slot corrected, %0d corrected reads", model.corrected_reads));

    // Rewrite a row around an uncorrectable entry in every bank
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int trial = 0; trial < 3; trial++) begin
        index = 44 + trial;
        d = lba_at(bank2, index, base_page + 22'd16, 0);
        a = lba_at(bank2, index, base_page + 22'd16, 1 + trial);
        c = lba_at(bank2, index, base_page + 22'd16, (trial == 2) ? 1 : 3);
        void'(update(d));
        wait_quiet();
        bit0 = $urandom_range(63);
        bit1 = (bit0 + 1 + $urandom_range(62)) % 64;
        inject(bank2, 2'b11, bit0, bit1);
        void'(update(a));
        wait_quiet();
        expect_disarmed();
        void'(update(c));
        void'(lookup(a));
        void'(lookup(c));
        void'(lookup(d));
        wait_quiet();
        shadow.delete(a);
      end
    end
    flush_all(1);
    expect_drop(3, 46);
    expect_reg(REG_CNT_ECC_DROPPED, 32'(model.dropped), "CNT_ECC_DROPPED after a drop in every bank");
    reg_write(REG_STATUS, 32'(1 << STATUS_ECC_DROP));
    set_pause(1);
    note("uncorrectable rows rewritten in every bank");

    // Inject two errors and look up aliases
    bank = $urandom_range(3);
    index = 10;
    a = lba_at(bank, index, base_page + 22'd1, 1);
    c = lba_at(bank, index, base_page + 22'd1, 3);
    void'(update(lba_at(bank, index, base_page + 22'd1, 0)));
    wait_quiet();
    bit0 = 32 + $urandom_range(23);
    bit1 = 32 + (bit0 - 32 + 1 + $urandom_range(22)) % 24;
    inject(bank, 2'b11, bit0, bit1);
    void'(update(a));
    wait_quiet();
    expect_disarmed();
    void'(lookup(a));
    void'(update(c));
    void'(lookup(a));
    void'(lookup(c));
    tag = a[31:8];
    for (int i = 0; i < 24; i++) begin
      void'(lookup(lba_from(bank, index, tag ^ (24'd1 << i))));
      for (int j = i + 1; j < 24; j++) begin
        void'(lookup(lba_from(bank, index, tag ^ (24'd1 << i) ^ (24'd1 << j))));
      end
    end
    void'(lookup(lba_from(bank, index, tag) ^ 32'h0000_0001));
    wait_quiet();
    flush_all(1);
    expect_drop(bank, index);
    read_status(status);
    if (!status[STATUS_ECC_DROP]) begin
      fail("STATUS.ecc_drop low after a merge dropped an entry");
    end
    reg_write(REG_STATUS, 32'(1 << STATUS_ECC_DROP));
    read_status(status);
    if (status[STATUS_ECC_DROP]) begin
      fail("STATUS.ecc_drop not cleared by writing one");
    end
    void'(lookup(a));
    void'(lookup(c));
    wait_quiet();
    note("aliased entry done");

    // Corrupt the newest delta
    set_pause(1);
    bank = $urandom_range(3);
    index = 20;
    d = lba_at(bank, index, base_page + 22'd2, 0);
    void'(update(d));
    for (int sub = 1; sub < 4; sub++) begin
      void'(update(lba_at(bank, index, base_page + 22'd2, sub)));
    end
    void'(update(lba_at(bank, index, base_page + 22'd3, 0)));
    wait_quiet();
    older_value = shadow[d];
    inject(bank, 2'b11, $urandom_range(31), 57 + $urandom_range(6));
    void'(update(d));
    wait_quiet();
    expect_disarmed();
    void'(lookup(d));
    id = send(OP_RELOCATION, d, new_ppa(), older_value);
    void'(send(OP_RELOCATION, d, new_ppa(), shadow[d]));
    void'(lookup(lba_at(bank, index, base_page + 22'd3, 0)));
    void'(lookup(lba_at(bank, index, base_page + 22'd2, 2)));
    void'(lookup(lba_at(bank, index, base_page + 22'd3, 2)));
    wait_quiet();
    shadow[d] = older_value;
    expect_reg(REG_CNT_ECC_DROPPED, 32'(model.dropped), "CNT_ECC_DROPPED before the second merge");
    flush_all(1);
    expect_drop(bank, index);
    expect_reg(REG_CNT_ECC_DROPPED, 32'(model.dropped), "CNT_ECC_DROPPED");
    void'(lookup(d));
    wait_quiet();
    if (dram.read_word(model.map_address(d)) != older_value) begin
      fail("the older good delta did not reach DRAM under the uncorrectable one");
    end

    // Correct a single-bit error at every codeword bit of one slot in every bank
    set_pause(1);
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int sub = 0; sub < 4; sub++) begin
        void'(update(lba_at(bank2, 60, base_page + 22'd24, sub)));
      end
      a = lba_at(bank2, 60, base_page + 22'd24, 3);
      wait_quiet();
      for (int position = 0; position < 64; position++) begin
        inject(bank2, 2'b01, position, 0, 0);
        id = update(a);
        void'(lookup(a));
        wait_done(id);
      end
      wait_quiet();
      expect_disarmed();
      expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), $sformatf("CNT_ECC_CORRECTED after every bit of bank %0d", bank2));
    end
    note("every codeword bit corrected in every bank");

    // Every uncorrectable entry goes in twice with the same data, once with
    // check bit 0 (codeword bit 57) among its flips and once without, so
    // that one copy stores that check bit low whatever the code gives it.
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int position = 0; position < 4; position++) begin
        fixed = $urandom;
        bit0 = $urandom_range(56);
        bit1 = (bit0 + 1 + $urandom_range(55)) % 57;
        for (int variant = 0; variant < 2; variant++) begin
          index = 48 + 2 * position + variant;
          a = lba_at(bank2, index, base_page + 22'd32, position);

          // Write the uncorrectable entry at its slot
          for (int sub = 0; sub < position; sub++) begin
            void'(update(lba_at(bank2, index, base_page + 22'd32, sub)));
          end
          wait_quiet();
          inject(bank2, 2'b11, (variant == 0) ? 57 : bit0, (variant == 0) ? bit0 : bit1);
          void'(send(OP_UPDATE, a, fixed));
          wait_quiet();
          expect_disarmed();

          // Rewrite its row and look it up
          for (int sub = position + 1; sub < 4; sub++) begin
            void'(update(lba_at(bank2, index, base_page + 22'd32, sub)));
          end
          if (position == 3) begin
            void'(update(lba_at(bank2, index, base_page + 22'd32, 1)));
          end
          for (int sub = 0; sub < 4; sub++) begin
            void'(lookup(lba_at(bank2, index, base_page + 22'd32, sub)));
          end
          wait_quiet();
          shadow.delete(a);
        end
      end
    end
    expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), "CNT_ECC_CORRECTED after uncorrectable write-backs");
    note("uncorrectable entries written back at every slot");

    // Seal rows behind a corrected entry at every slot. The four banks get
    // two PPAs and their complements, so that every PPA bit reaches the
    // merger both high and low with a correctable error beside it.
    pattern[0] = $urandom;
    pattern[1] = $urandom;
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int position = 0; position < 4; position++) begin
        index = (position < 3) ? 56 : 57;
        for (int sub = 0; sub < 4; sub++) begin
          if (sub != position) begin
            void'(update(lba_at(bank2, index, base_page + 22'd40 + 22'(position % 3), sub)));
          end
        end
        wait_quiet();
        inject(bank2, 2'b01, $urandom_range(63), 0);
        fixed = pattern[bank2 / 2] ^ {32{bank2[0]}};
        void'(send(OP_UPDATE, lba_at(bank2, index, base_page + 22'd40 + 22'(position % 3), position), fixed));
        wait_quiet();
        expect_disarmed();
      end
      void'(lookup(lba_at(bank2, 56, base_page + 22'd40, 0)));
      void'(lookup(lba_at(bank2, 57, base_page + 22'd40, 3)));
    end
    wait_quiet();
    expect_reg(REG_CNT_ECC_DROPPED, 32'(model.dropped), "CNT_ECC_DROPPED before merging the written-back entries");
    flush_all(1);
    expect_reg(REG_CNT_ECC_DROPPED, 32'(model.dropped), "CNT_ECC_DROPPED after merging the written-back entries");
    expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), "CNT_ECC_CORRECTED after merging corrected entries");
    note("rows with corrected and uncorrectable entries merged");

    // Merge again after a drop
    for (int n = 0; n < 8; n++) begin
      void'(update(lba_at(n % 4, 30, base_page + 22'd4, n / 4)));
    end
    expect_reg(REG_CNT_ECC_CORRECTED, 32'(model.corrected_reads), "CNT_ECC_CORRECTED at the end");

    fork case_spread_pages(0); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // DRAM error responses

  task automatic run_dram_error();
    bit [21:0] base_page;
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] lba;
    bit [31:0] status;
    bit [31:0] log;
    bit [39:0] page_address;
    longint bursts;
    longint starts;

    cycle_limit = 200000;
    set_map_base(random_base());
    base_page = 22'h005000 + 22'($urandom_range(4095));

    // Fail miss reads
    x = lba_at(1, 3, base_page, 0);
    y = lba_at(2, 5, base_page, 1);
    dram.fail_miss_read(model.map_address(x), 1);
    model.add_miss_error(x);
    dram.fail_miss_read(model.map_address(y), 1);
    model.add_miss_error(y);
    void'(lookup(x));
    void'(relocate(y, 1));
    wait_quiet();
    shadow.delete(y);
    void'(lookup(y));
    void'(lookup(x));
    wait_quiet();
    read_status(status);
    if (!status[STATUS_DRAM_ERROR]) begin
      fail("STATUS.dram_error low after an error response");
    end
    reg_write(REG_STATUS, 32'(1 << STATUS_DRAM_ERROR));
    read_status(status);
    if (status[STATUS_DRAM_ERROR]) begin
      fail("STATUS.dram_error not cleared by writing one");
    end

    // Fail a page read RETRY_LIMIT times
    expect_reg(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT reset value");
    for (int sub = 0; sub < 4; sub++) begin
      void'(update(lba_at(sub, 8, base_page + 22'd1, sub)));
    end
    page_address = model.map_address(lba_at(0, 8, base_page + 22'd1, 0));
    dram.fail_page_read(page_address, 3, 3);
    flush_all(1);
    read_status(status);
    if (status[STATUS_MERGE_FAULT]) begin
      fail("merge_fault after three failed reads with RETRY_LIMIT 3");
    end
    if (!status[STATUS_DRAM_ERROR]) begin
      fail("STATUS.dram_error low after page read errors");
    end
    note("page read retried");

    // Fail a page write once
    for (int sub = 0; sub < 4; sub++) begin
      void'(update(lba_at(sub, 9, base_page + 22'd2, sub)));
    end
    page_address = model.map_address(lba_at(0, 9, base_page + 22'd2, 0));
    dram.fail_page_write(page_address, 5, 1);
    flush_all(1);
    read_status(status);
    if (status[STATUS_MERGE_FAULT]) begin
      fail("merge_fault after one failed write");
    end
    note("page write retried");

    // Fail a page read until its bucket is set aside
    reg_write(REG_RETRY_LIMIT, 32'd1);
    for (int sub = 0; sub < 4; sub++) begin
      lba = lba_at(sub, 11, base_page + 22'd3, sub);
      void'(update(lba));
    end
    wait_quiet();
    page_address = model.map_address(lba);
    dram.fail_page_read(page_address, 0, 2);
    model.expect_set_aside(11);
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_MERGE_FAULT, 1, 20000, "merge_fault after two failed reads with RETRY_LIMIT 1");
    expect_reg(REG_FAULT_LOG, {10'd0, page_of(lba)}, "FAULT_LOG", 32'h003F_FFFF);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush over a set-aside bucket");
    model.flush_done();

    // Use the journal beside the set-aside bucket, whose neighbours still merge
    for (int sub = 0; sub < 4; sub++) begin
      void'(lookup(lba_at(sub, 11, base_page + 22'd3, sub)));
      void'(lookup(lba_at(sub, 12, base_page + 22'd4, sub)));
    end
    bursts = dram.write_bursts;
    for (int n = 0; n < 12; n++) begin
      void'(update(lba_at(0, 13, base_page + 22'd5 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    for (int waited = 0; dram.write_bursts == bursts && waited < 20; waited++) begin
      cycles(200);
    end
    if (dram.write_bursts == bursts) begin
      fail("no other bucket merged while one was set aside");
    end

    // Clear the fault by a core reset
    core_reset(10);
    shadow.delete();
    wait_status(STATUS_INIT_BUSY, 0, 400, "init after core reset");
    read_status(status);
    if (status[STATUS_MERGE_FAULT] || status[STATUS_DRAM_ERROR]) begin
      fail($sformatf("STATUS %08h after a core reset still holds merge_fault or dram_error", status));
    end
    resync_after_reset();

    // Fail the write of the second page of a bucket until it is set aside.
    // The first page's write response is held back, so the second page
    // fills the other staging buffer.
    reg_write(REG_RETRY_LIMIT, 32'd0);
    for (int sub = 0; sub < 4; sub++) begin
      lba = lba_at(sub, 14, base_page + 22'd8 + 22'(sub / 2), sub);
      void'(update(lba));
    end
    wait_quiet();
    dram.write_latency_min = 300;
    dram.write_latency_max = 400;
    page_address = model.map_address(lba);
    dram.fail_page_write(page_address, 2, 1);
    model.expect_set_aside(14);
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_MERGE_FAULT, 1, 20000, "merge_fault after a failed write with RETRY_LIMIT 0");
    expect_reg(REG_FAULT_LOG, {10'd0, page_of(lba)}, "FAULT_LOG after a failed write", 32'h003F_FFFF);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush over a bucket set aside after a failed write");
    model.flush_done();
    dram.write_latency_min = 4;
    dram.write_latency_max = 40;
    core_reset(10);
    shadow.delete();
    wait_status(STATUS_INIT_BUSY, 0, 400, "init after core reset");
    resync_after_reset();

    // Merge again
    reg_write(REG_RETRY_LIMIT, 32'd3);
    for (int sub = 0; sub < 4; sub++) begin
      void'(update(lba_at(sub, 15, base_page + 22'd9, sub)));
    end

    fork case_set_aside_read(); join
    fork case_set_aside_many(); join
    fork case_write_fault(); join
    fork case_kill_refused(); join
    fork case_probe_alias(); join
    fork case_held_aside(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Back-pressure on rsp_ready

  task automatic run_backpressure();
    bit [31:0] pool[$];
    bit [31:0] misses[$];
    bit [21:0] base_page;

    cycle_limit = 150000;
    set_map_base(random_base());
    base_page = 22'h006000 + 22'($urandom_range(4095));
    pool = make_pool(28, 2, base_page, 2);
    misses = make_pool(50, 2, base_page + 22'd4, 2);
    dram.read_latency_min = 20;
    dram.read_latency_max = 120;
    dram.interleave = 1;

    monitor.ready_mode = monitor.READY_STRETCHES;
    random_traffic(2500, pool, misses, 40, 25, 15, 17, 3);
    wait_quiet();
    note($sformatf("%0d cycles with %0d requests held and req_ready low", monitor.full_cycles, SLOTS_IN_BLOCK));
    if (monitor.full_cycles == 0) begin
      fail("the response queue never filled under back-pressure");
    end

    monitor.ready_mode = monitor.READY_RANDOM;
    monitor.ready_percent = 30;
    random_traffic(1200, pool, misses, 40, 25, 15, 17, 3);
    wait_quiet();
    monitor.ready_mode = monitor.READY_ALWAYS;
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Core reset during a page write

  bit poll_stop = 0;
  int poll_reads = 0;

  task automatic poll_id();
    bit [31:0] id;
    bit ok;
    while (!poll_stop) begin
      csr.read(REG_ID, id, ok);
      if (ok && id[31:16] != 16'h4C32) begin
        fail($sformatf("ID read %08h during a core reset", id));
      end
      poll_reads++;
    end
  endtask

  task automatic run_reset_core();
    bit [31:0] pool[$];
    bit [31:0] misses[$];
    bit [21:0] base_page;
    bit [31:0] fresh;
    bit [31:0] other;
    bit [31:0] status;
    int waited;
    longint first_id;
    longint withdrawn[$];
    longint reads_before;
    longint page_reads;
    int first_read;

    cycle_limit = 150000;
    set_map_base(random_base());
    base_page = 22'h007000 + 22'($urandom_range(4095));
    pool = make_pool(32, 2, base_page, 2);
    misses = make_pool(52, 2, base_page + 22'd4, 2);
    dram.read_latency_min = 30;
    dram.read_latency_max = 80;
    dram.ready_percent = 60;

    // Write map words to DRAM
    foreach (pool[i]) begin
      void'(update(pool[i]));
    end
    flush_all(1);
    foreach (pool[i]) begin
      void'(update(pool[i]));
    end
    wait_quiet();

    // Start a flush under traffic
    poll_stop = 0;
    poll_reads = 0;
    fork
      poll_id();
    join_none
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    random_traffic(30, pool, misses, 50, 10, 10, 30, 0);
    waited = 0;
    while (dram.write_bursts == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    for (int n = 0; n < 6; n++) begin
      void'(lookup(misses[$urandom_range(misses.size() - 1)]));
    end

    // Wait for a miss read in flight and a write burst half sent
    waited = 0;
    while (dram.miss_reads_open() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (!dram.burst_open() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!dram.burst_open()) begin
      fail("no page write burst to cut");
    end
    reads_before = poll_reads;
    note($sformatf("core reset during a write burst, %0d miss reads in flight", dram.miss_reads_open()));
    @(negedge clk);
    rst_n = 0;
    driver.discard(withdrawn);
    board.withdraw(withdrawn);
    cycles(3);
    fresh = lba_at(1, 60, base_page + 22'd8, 0);
    other = lba_at(2, 61, base_page + 22'd8, 1);
    first_id = update(fresh);
    void'(lookup(fresh));
    void'(lookup(other));
    cycles(9);
    @(negedge clk);
    rst_n = 1;
    reset_cycle = bench_log_pkg::cycle;

    // Check the first request after reset
    read_status(status);
    if (!status[STATUS_INIT_BUSY]) begin
      fail("STATUS.init_busy low while the journal is cleared");
    end
    wait_done(first_id);
    note($sformatf("req_ready rose %0d cycles after the reset ended", monitor.first_ready - reset_cycle));
    if (monitor.first_ready - reset_cycle < 64) begin
      fail("req_ready high before the banks could clear their 64 rows");
    end
    if (!board.accepted_of.exists(first_id) || board.accepted_of[first_id] != monitor.first_ready) begin
      fail("the first request after the core reset was not accepted in the first cycle of req_ready");
    end
    wait_quiet();
    poll_stop = 1;
    if (poll_reads <= reads_before) begin
      fail("no register read finished across the core reset");
    end
    resync_after_reset();
    check_counters(0, 0, 1, 0, 0);

    // Time the first page read of a merge that starts when merges resume
    set_threshold(1);
    set_pause(1);
    for (int n = 0; n < 5; n++) begin
      void'(update(lba_at(3, 40, base_page + 22'd12 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    page_reads = dram.page_read_bursts;
    set_pause(0);
    first_read = 0;
    while (dram.page_read_bursts == page_reads && first_read < 2000) begin
      @(posedge clk);
      first_read++;
    end
    if (dram.page_read_bursts == page_reads) begin
      fail("no page read within 2,000 cycles after merges resumed over a full bucket");
    end
    note($sformatf("first page read %0d cycles after merges resumed", first_read));
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merge before the short resets");
    core_reset(10);
    wait_status(STATUS_INIT_BUSY, 0, 400, "init after core reset");
    resync_after_reset();

    // Pulse a one-cycle core reset at every cycle of a merge's start, up to
    // its first page read. The reset empties the journal, so no page may be
    // read after it.
    for (int offset = 0; offset < first_read; offset++) begin
      set_pause(1);
      for (int n = 0; n < 5; n++) begin
        void'(update(lba_at(3, 40, base_page + 22'd12 + 22'(n / 4), n % 4)));
      end
      wait_quiet();
      set_pause(0);
      cycles(offset);
      core_reset(0);
      cycles(100);
      if (dram.page_reads_after_reset != 0) begin
        fail($sformatf("%0d page reads after a one-cycle core reset %0d cycles into a merge", dram.page_reads_after_reset, offset));
      end
      resync_after_reset();
    end
    set_threshold(2);
    note($sformatf("one-cycle core resets at %0d points of a merge's start", first_read));
    fork case_short_reset(); join

    // Resume traffic
    random_traffic(400, pool, misses, 40, 30, 15, 12, 3);
    wait_quiet();

    fork case_journal_full(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Register reset under traffic

  task automatic run_reset_csr();
    bit [31:0] pool[$];
    bit [31:0] misses[$];
    bit [21:0] base_page;
    bit [31:0] data;
    bit ok;
    bit dropped;
    longint edges_before;

    cycle_limit = 150000;
    fork case_power_on(); join
    fork case_abutting_resets(); join
    set_map_base(random_base());
    base_page = 22'h008000 + 22'($urandom_range(4095));
    pool = make_pool(36, 2, base_page, 2);
    misses = make_pool(54, 2, base_page + 22'd4, 2);
    reg_write(REG_FULL_THRESHOLD, 32'd3);
    model.set_threshold(3);
    reg_write(REG_RETRY_LIMIT, 32'd7);

    fork
      random_traffic(600, pool, misses, 40, 30, 15, 12, 3);
    join_none
    cycles(200);

    // Reset registers during a write, with merges paused
    set_pause(1);
    dropped = 0;
    fork
      begin
        csr.write(REG_RETRY_LIMIT, 32'd9, 4'hF, ok);
        dropped = !ok;
      end
    join_none
    csr.wait_edge();
    @(negedge clk);
    while (!csr_phase) begin
      @(negedge clk);
    end
    csr_rst_n = 0;
    model.set_threshold(2);
    edges_before = csr.edges;
    cycles(8);
    @(negedge clk);
    while (!csr_phase) begin
      @(negedge clk);
    end
    csr_rst_n = 1;
    if (dropped) begin
      note($sformatf("register reset over %0d csr_clk edges dropped the write in flight", csr.edges - edges_before));
    end
    else begin
      note($sformatf("register reset over %0d csr_clk edges after the write in flight finished", csr.edges - edges_before));
    end

    // Read registers right after reset
    edges_before = csr.edges;
    expect_reg(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT after a register reset");
    note($sformatf("first register read took %0d csr_clk edges", csr.edges - edges_before));
    expect_reg(REG_FULL_THRESHOLD, 32'd2, "FULL_THRESHOLD after a register reset");
    expect_reg(REG_CTRL, 32'h4, "CTRL after a register reset, which keeps merge_pause");
    expect_reg(REG_MAP_BASE_LO, {map_base[31:12], 12'd0}, "MAP_BASE_LO after a register reset");
    expect_reg(REG_MAP_BASE_HI, {24'd0, map_base[39:32]}, "MAP_BASE_HI after a register reset");
    set_pause(0);

    // Check traffic and counters
    wait_quiet();
    check_counters(0, 0, 0, 0);
    random_traffic(300, pool, misses, 40, 30, 15, 12, 3);
    fork case_reset_csr_merge(); join

    // Return the map to its reset value ahead of the joint reset
    flush_all(1);
    move_map(40'd0);
    fork case_joint_reset(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Register reset during a flush, with the map away from address 0

  bit watch_pages[bit [27:0]];
  bit watch_on = 0;
  int stray_bursts = 0;
  string first_stray = "";

  // Check every DRAM request against the journal's pages and the map
  function automatic void check_request(string kind, bit [4:0] id, bit [39:0] address);
    bit stray;
    if (id[4]) begin
      stray = !watch_pages.exists(address[39:12]);
    end
    else begin
      stray = address < map_base || address - map_base >= 40'h4_0000_0000;
    end
    if (stray) begin
      stray_bursts++;
      if (stray_bursts == 1) begin
        first_stray = $sformatf("%s %s at %010h", id[4] ? "page" : "miss", kind, address);
      end
    end
  endfunction

  task automatic watch_dram();
    forever begin
      @(posedge clk);
      if (watch_on && dram_arvalid && dram_arready) begin
        check_request("read", dram_arid, dram_araddr);
      end
      if (watch_on && dram_awvalid && dram_awready) begin
        check_request("write", dram_awid, dram_awaddr);
      end
    end
  endtask

  // Place six deltas in each of eight buckets of every bank, each on a page of its own
  function automatic lba_list_t spread_lbas(bit [21:0] first_page, int first_index);
    lba_list_t list;
    int page;
    page = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = first_index; index < first_index + 8; index++) begin
        for (int n = 0; n < 6; n++) begin
          list.push_back(lba_at(bank, index, first_page + 22'(page), n % 4));
          page++;
        end
      end
    end
    return list;
  endfunction

  // Flush the journal and reset the registers alone during its first page read
  task automatic flush_across_csr_reset(string phase, bit [31:0] lbas[$], bit [31:0] misses[$], int delay);
    bit [39:0] read_address;
    int waited;

    watch_pages.delete();
    foreach (lbas[i]) begin
      watch_pages[model.map_address(lbas[i])[39:12]] = 1;
    end
    stray_bursts = 0;
    watch_on = 1;

    // Start the flush and wait for its first page read
    wait_quiet();
    note($sformatf("%s: flush of %0d deltas, map at %010h", phase, model.journal_size(), map_base));
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(dram_arvalid && dram_arid[4] && (delay == 0 || dram_arready)) && waited < 20000);
    if (waited >= 20000) begin
      fail($sformatf("%s: no page read within 20,000 cycles of the flush", phase));
    end
    read_address = dram_araddr;
    cycles(delay);

    // Reset the registers alone, then look up LBAs without a delta
    csr_reset_alone();
    note($sformatf("%s: register reset over two csr_clk edges, %0d cycles after the page read at %010h", phase, delay, read_address));
    foreach (misses[i]) begin
      void'(lookup(misses[i]));
    end

    // Let the flush finish and compare the map
    wait_status(STATUS_FLUSH_BUSY, 0, 200000, {phase, ": flush"});
    wait_status(STATUS_MERGE_BUSY, 0, 20000, {phase, ": merges after the flush"});
    wait_quiet();
    model.flush_done();
    board.report_model();
    wait_dram_quiet();
    check_map();

    // Read every LBA back from the map
    foreach (lbas[i]) begin
      void'(lookup(lbas[i]));
    end
    wait_quiet();
    wait_dram_quiet();
    watch_on = 0;
    if (stray_bursts > 0) begin
      fail($sformatf("%s: %0d DRAM bursts off the map or off the pages of the journal, the first a %s", phase, stray_bursts, first_stray));
    end
    note($sformatf("%s: %0d LBAs read back, %0d DRAM bursts off the map or the journal's pages", phase, lbas.size(), stray_bursts));

    // Follow what DRAM holds, so that a wrong map is reported once
    take_map();
  endtask

  task automatic case_reset_csr_merge();
    bit [31:0] lbas[$];
    bit [31:0] misses[$];
    bit [21:0] base_page;
    bit [39:0] base;
    longint reads_before;
    int bank;
    int saved[5];

    note("case reset_csr_merge: register resets alone during a flush, with the map away from address 0");
    cycle_limit = bench_log_pkg::cycle + 300000;
    bench_log_pkg::error_limit = 60;
    saved = '{dram.ready_percent, dram.read_latency_min, dram.read_latency_max, dram.write_latency_min, dram.write_latency_max};
    wait_quiet();
    flush_all(1);
    set_threshold(2);
    base = 40'h3_00AB_C000;
    move_map(base);
    base_page = 22'h020000 + 22'($urandom_range(4095));
    fork
      watch_dram();
    join_none

    // Reset at the first page read, with a DRAM that is always ready
    dram.ready_percent = 100;
    dram.read_latency_min = 4;
    dram.read_latency_max = 4;
    dram.write_latency_min = 4;
    dram.write_latency_max = 4;
    lbas = spread_lbas(base_page, 16);
    foreach (lbas[i]) begin
      void'(update(lbas[i]));
    end
    for (int n = 0; n < 4; n++) begin
      misses.push_back(lba_at(n, 40, base_page + 22'h400, n));
    end
    flush_across_csr_reset("first page read", lbas, misses, 0);

    // Start again from a joint reset with the same map
    @(negedge clk);
    rst_n = 0;
    csr_rst_n = 0;
    model.set_threshold(2);
    model.set_pause(0);
    merge_pause = 0;
    cycles(12);
    @(negedge clk);
    rst_n = 1;
    csr_rst_n = 1;
    reset_cycle = bench_log_pkg::cycle;
    wait_status(STATUS_INIT_BUSY, 0, 400, "init after the joint reset");
    set_map_base(base);
    resync_after_reset();

    // Reset a few cycles into a page read, with a DRAM that stalls
    dram.ready_percent = 50;
    dram.read_latency_min = 4;
    dram.read_latency_max = 40;
    dram.write_latency_min = 4;
    dram.write_latency_max = 40;
    lbas = spread_lbas(base_page + 22'h200, 24);
    foreach (lbas[i]) begin
      void'(update(lbas[i]));
    end
    misses.delete();
    for (int n = 0; n < 4; n++) begin
      misses.push_back(lba_at(n, 44, base_page + 22'h600, 3 - n));
    end
    flush_across_csr_reset("inside a page read", lbas, misses, $urandom_range(2, 12));

    // Fill a bucket with merges paused and reset the registers alone
    set_pause(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 9; n++) begin
      void'(update(lba_at(bank, 50, base_page + 22'h700 + 22'(n), n % 4)));
    end
    wait_quiet();
    reads_before = dram.page_read_bursts;
    csr_reset_alone();
    expect_reg(REG_CTRL, 32'h4, "CTRL after a register reset alone with merges paused");
    expect_reg(REG_MAP_BASE_LO, {base[31:12], 12'd0}, "MAP_BASE_LO after a register reset alone");
    expect_reg(REG_MAP_BASE_HI, {24'd0, base[39:32]}, "MAP_BASE_HI after a register reset alone");
    cycles(2000);
    if (dram.page_read_bursts != reads_before) begin
      fail($sformatf("%0d page read bursts after a register reset alone, with merges paused before it and a full bucket",
                     dram.page_read_bursts - reads_before));
    end
    note("pause checked after a register reset alone");
    set_pause(0);
    flush_all(1);
    take_map();
    dram.ready_percent = saved[0];
    dram.read_latency_min = saved[1];
    dram.read_latency_max = saved[2];
    dram.write_latency_min = saved[3];
    dram.write_latency_max = saved[4];
    note("case reset_csr_merge done");
  endtask

  // ------------------------------------------------------------------
  // Merge page rate

  localparam int PAGE_CYCLES_LIMIT = 282;

  bit rate_watch = 0;
  bit rate_watch_started = 0;
  longint first_page_read = -1;
  longint last_page_response = -1;

  task automatic watch_page_traffic();
    forever begin
      @(posedge clk);
      if (rate_watch && first_page_read < 0 && dram_arvalid && dram_arready && dram_arid[4]) begin
        first_page_read = bench_log_pkg::cycle;
      end
      if (rate_watch && dram_bvalid && dram_bready && dram_bid[4] && dram_bresp == 2'b00) begin
        last_page_response = bench_log_pkg::cycle;
      end
    end
  endtask

  // Time the merge of 256 pages with a DRAM that answers after 4 cycles
  task automatic time_page_merge(string label, bit [21:0] pages[$], bit interleave, bit random_burst_order);
    longint pages_before;
    longint written;
    longint span;
    longint start;
    int page;
    int saved[7];

    saved = '{dram.ready_percent, dram.read_latency_min, dram.read_latency_max, dram.write_latency_min, dram.write_latency_max,
              int'(dram.interleave), int'(dram.random_burst_order)};
    dram.interleave = interleave;
    dram.random_burst_order = random_burst_order;
    dram.ready_percent = 100;
    dram.read_latency_min = 4;
    dram.read_latency_max = 4;
    dram.write_latency_min = 4;
    dram.write_latency_max = 4;
    if (!rate_watch_started) begin
      fork
        watch_page_traffic();
      join_none
      rate_watch_started = 1;
    end

    // Fill eight buckets of every bank with nine deltas, each on a page of its own
    set_pause(1);
    page = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 8; index < 16; index++) begin
        for (int n = 0; n < 9; n++) begin
          void'(update(lba_at(bank, index, pages[page], n % 4)));
          page++;
        end
      end
    end
    wait_quiet();

    // Merge the two sealed rows of every bucket
    pages_before = dram.pages_written;
    first_page_read = -1;
    last_page_response = -1;
    rate_watch = 1;
    set_pause(0);
    start = bench_log_pkg::cycle;
    while (dram.pages_written - pages_before < 256 && bench_log_pkg::cycle - start < 200000) begin
      @(posedge clk);
    end
    cycles(100);
    wait_dram_quiet();
    rate_watch = 0;

    // Judge the rate
    written = dram.pages_written - pages_before;
    span = last_page_response - first_page_read;
    note($sformatf("%s: %0d pages written in %0d cycles from the first page read to the last write response, %0d.%01d cycles a page",
                   label, written, span, span / (written > 0 ? written : 1), (10 * span / (written > 0 ? written : 1)) % 10));
    if (written != 256) begin
      fail($sformatf("%s: %0d pages written within 200,000 cycles, expected 256", label, written));
    end
    else if (span > PAGE_CYCLES_LIMIT * written) begin
      fail($sformatf("%s: %0d cycles a page, above the limit of %0d", label, span / written, PAGE_CYCLES_LIMIT));
    end
    flush_all(1);
    dram.ready_percent = saved[0];
    dram.read_latency_min = saved[1];
    dram.read_latency_max = saved[2];
    dram.write_latency_min = saved[3];
    dram.write_latency_max = saved[4];
    dram.interleave = saved[5][0];
    dram.random_burst_order = saved[6][0];
  endtask

  task automatic case_page_rate();
    bit [21:0] base_page;
    bit [21:0] pages[$];

    note("case page_rate: cycles a page while the merger works through 256 pages, with a DRAM that answers at once");
    cycle_limit = bench_log_pkg::cycle + 200000;
    wait_quiet();
    flush_all(1);
    base_page = 22'h030000 + 22'($urandom_range(4095));
    for (int page = 0; page < 288; page++) begin
      pages.push_back(base_page + 22'(page));
    end
    time_page_merge("page rate", pages, 0, 0);
    note("case page_rate done");
  endtask

  // Random updates spread their pages over the map. AXI4 lets the read
  // bursts of the two page IDs return in any order, and the slave draws that
  // order either burst by burst or beat by beat.
  task automatic case_spread_pages(bit interleave);
    bit [21:0] pages[$];
    bit [21:0] page;
    bit used[bit [21:0]];
    string label;

    label = interleave ? "spread pages, interleaved beats" : "spread pages, whole bursts in random order";
    note($sformatf("case %s: cycles a page over 256 pages with random page numbers", label));
    cycle_limit = bench_log_pkg::cycle + 200000;
    wait_quiet();
    flush_all(1);

    // Draw 288 different pages
    while (pages.size() < 288) begin
      page = 22'($urandom);
      if (!used.exists(page)) begin
        used[page] = 1;
        pages.push_back(page);
      end
    end
    time_page_merge(label, pages, interleave, !interleave);
    note($sformatf("case %s done", label));
  endtask

  // ------------------------------------------------------------------
  // Updates with the journal full

  localparam int FULL_STALL_CYCLES = 256;
  localparam int FULL_SETTLE_PAGES = 16;
  localparam int FULL_WINDOW_PAGES = 320;
  localparam int FULL_REOPEN_PAGES = 64;

  bit full_stream = 0;
  longint last_acceptance = 0;
  longint reopenings = 0;
  longint reopen_cycle = 0;
  longint reopen_accepted = 0;
  longint reopen_pages = 0;

  // Keep random updates waiting at the request port
  task automatic stream_updates();
    while (full_stream) begin
      while (driver.waiting() < 8) begin
        void'(update($urandom));
      end
      @(posedge clk);
    end
  endtask

  // Mark each acceptance that ends a stall of the request port
  task automatic watch_reopenings();
    longint seen;
    seen = board.accepted_total;
    last_acceptance = bench_log_pkg::cycle;
    reopenings = 0;
    while (full_stream) begin
      @(negedge clk);
      if (board.accepted_total != seen) begin
        if (bench_log_pkg::cycle - last_acceptance >= FULL_STALL_CYCLES) begin
          reopen_cycle = bench_log_pkg::cycle;
          reopen_accepted = board.accepted_total - 1;
          reopen_pages = dram.pages_written;
          reopenings++;
        end
        last_acceptance = bench_log_pkg::cycle;
        seen = board.accepted_total;
      end
    end
  endtask

  // Rows are freed a bucket at a time, so updates are accepted in bursts.
  // Each end of the window is placed where a burst starts, to avoid counting
  // part of one, or after FULL_REOPEN_PAGES pages if the port stays shut.
  task automatic window_edge(output longint edge_cycle, output longint edge_accepted, output longint edge_pages);
    longint seen;
    longint pages_before;
    longint entered;
    seen = reopenings;
    pages_before = dram.pages_written;
    entered = bench_log_pkg::cycle;
    while (reopenings == seen && dram.pages_written - pages_before < FULL_REOPEN_PAGES
           && bench_log_pkg::cycle - entered < 2 * PAGE_CYCLES_LIMIT * FULL_REOPEN_PAGES) begin
      @(negedge clk);
    end
    if (reopenings != seen) begin
      edge_cycle = reopen_cycle;
      edge_accepted = reopen_accepted;
      edge_pages = reopen_pages;
    end
    else begin
      edge_cycle = bench_log_pkg::cycle;
      edge_accepted = board.accepted_total;
      edge_pages = dram.pages_written;
      note($sformatf("journal full: the request port stayed shut while %0d pages were written", dram.pages_written - pages_before));
    end
  endtask

  // With the journal full, updates are accepted only as merges free rows,
  // and the update rate must follow the page rate. The case ends in a core
  // reset, because a flush of the full journal would write a page for
  // almost every delta.
  task automatic case_journal_full();
    longint withdrawn[$];
    longint first_id;
    longint accepted_before;
    longint start;
    longint window_start;
    longint window_end;
    longint accepted_start;
    longint accepted_end;
    longint pages_start;
    longint pages_end;
    longint pages;
    longint accepted;
    longint span;
    longint longest;
    longint waited;
    longint saved_stuck;
    longint seen;
    bit [31:0] parks_before;
    bit [31:0] parks;
    int saved[7];

    note("case journal_full: cycles a page and cycles an update under random updates that keep the journal full");
    cycle_limit = bench_log_pkg::cycle + 300000;
    saved_stuck = stuck_limit;
    saved = '{dram.ready_percent, dram.read_latency_min, dram.read_latency_max, dram.write_latency_min, dram.write_latency_max,
              int'(dram.interleave), int'(dram.random_burst_order)};
    wait_quiet();
    flush_all(1);
    dram.interleave = 0;
    dram.random_burst_order = 1;
    dram.ready_percent = 100;
    dram.read_latency_min = 4;
    dram.read_latency_max = 4;
    dram.write_latency_min = 4;
    dram.write_latency_max = 4;

    // An update behind a parked insert waits until that bucket is merged,
    // which the interface does not bound, so the stuck check is widened to
    // the length of the case.
    stuck_limit = 300000;

    // Stream random updates until one is parked
    reg_read(REG_CNT_PARK, parks_before);
    first_id = driver.pushed;
    accepted_before = board.accepted_total;
    full_stream = 1;
    fork
      stream_updates();
      watch_reopenings();
    join_none
    set_pause(0);
    start = bench_log_pkg::cycle;
    parks = parks_before;
    while (parks == parks_before && bench_log_pkg::cycle - start < 40000) begin
      cycles(100);
      reg_read(REG_CNT_PARK, parks);
    end
    if (parks == parks_before) begin
      fail("journal full: no update parked within 40,000 cycles");
    end

    // Wait for the port to refuse updates for a page time
    seen = reopenings;
    while (reopenings == seen && bench_log_pkg::cycle - last_acceptance < FULL_STALL_CYCLES && bench_log_pkg::cycle - start < 60000) begin
      @(negedge clk);
    end
    if (reopenings == seen && bench_log_pkg::cycle - last_acceptance < FULL_STALL_CYCLES) begin
      fail("journal full: the request port never stalled for a page time after the first park");
    end
    note($sformatf("journal full after %0d cycles, %0d updates accepted and %0d pages written",
                   bench_log_pkg::cycle - start, board.accepted_total - accepted_before, dram.pages_written));

    // Open the window after the merges have settled
    pages_start = dram.pages_written;
    while (dram.pages_written - pages_start < FULL_SETTLE_PAGES && bench_log_pkg::cycle - start < 80000) begin
      @(negedge clk);
    end
    window_edge(window_start, accepted_start, pages_start);

    // Close it at the first burst after the window's pages
    while (dram.pages_written - pages_start < FULL_WINDOW_PAGES && bench_log_pkg::cycle - window_start < 2 * PAGE_CYCLES_LIMIT * FULL_WINDOW_PAGES) begin
      @(negedge clk);
    end
    window_edge(window_end, accepted_end, pages_end);
    pages = pages_end - pages_start;
    accepted = accepted_end - accepted_start;
    span = window_end - window_start;

    // Judge both rates
    note($sformatf("journal full: %0d pages written in %0d cycles, %0d.%01d cycles a page",
                   pages, span, span / (pages > 0 ? pages : 1), (10 * span / (pages > 0 ? pages : 1)) % 10));
    note($sformatf("journal full: %0d updates accepted in the same %0d cycles, %0d.%01d cycles an update",
                   accepted, span, span / (accepted > 0 ? accepted : 1), (10 * span / (accepted > 0 ? accepted : 1)) % 10));
    if (pages < FULL_WINDOW_PAGES) begin
      fail($sformatf("journal full: %0d of %0d pages written within %0d cycles", pages, FULL_WINDOW_PAGES, span));
    end
    else if (span > PAGE_CYCLES_LIMIT * pages) begin
      fail($sformatf("journal full: %0d cycles a page, above the limit of %0d", span / pages, PAGE_CYCLES_LIMIT));
    end
    if (accepted == 0 || span > PAGE_CYCLES_LIMIT * accepted) begin
      fail($sformatf("journal full: %0d cycles an update, above the limit of %0d", span / (accepted > 0 ? accepted : 1), PAGE_CYCLES_LIMIT));
    end

    // Find the longest wait for a response, counting a request still held up to now
    longest = 0;
    for (longint id = first_id; id < driver.pushed; id++) begin
      waited = -1;
      if (board.latency_of.exists(id)) begin
        waited = board.latency_of[id];
      end
      else if (board.accepted_of.exists(id)) begin
        waited = bench_log_pkg::cycle - board.accepted_of[id];
      end
      if (waited > longest) begin
        longest = waited;
      end
    end
    $display("FIGURE journal_full_longest_update_wait_cycles %0d", longest);

    // Drop the stream and the journal
    full_stream = 0;
    @(negedge clk);
    rst_n = 0;
    driver.discard(withdrawn);
    board.withdraw(withdrawn);
    cycles(8);
    @(negedge clk);
    rst_n = 1;
    reset_cycle = bench_log_pkg::cycle;
    wait_status(STATUS_INIT_BUSY, 0, 400, "init after the core reset that ends the case");
    resync_after_reset();
    stuck_limit = saved_stuck;
    dram.ready_percent = saved[0];
    dram.read_latency_min = saved[1];
    dram.read_latency_max = saved[2];
    dram.write_latency_min = saved[3];
    dram.write_latency_max = saved[4];
    dram.interleave = saved[5][0];
    dram.random_burst_order = saved[6][0];
    note("case journal_full done");
  endtask

  // ------------------------------------------------------------------
  // Event counters

  task automatic run_counters();
    bit [31:0] pool[$];
    bit [31:0] misses[$];
    bit [31:0] lba;
    bit [21:0] base_page;
    bit [31:0] value;
    int bank;
    int index;
    int bit0;
    int bit1;

    cycle_limit = 150000;
    set_map_base(random_base());
    base_page = 22'h009000 + 22'($urandom_range(4095));
    pool = make_pool(40, 3, base_page, 2);
    misses = make_pool(56, 2, base_page + 22'd4, 2);
    dram.interleave = 1;

    // Run traffic with every status
    random_traffic(2500, pool, misses, 40, 30, 15, 12, 3);
    for (int n = 0; n < 24; n++) begin
      lba = misses[$urandom_range(misses.size() - 1)];
      void'(relocate(lba, 1));
      void'(update(lba, $urandom_range(40)));
    end
    flush_all(1);
    check_counters(0, 0, 0, 0);

    // Clear the counters
    clear_counters();
    check_counters(1, 0, 1, 0);

    // Count merges and page writes
    for (int n = 0; n < 5; n++) begin
      void'(update(lba_at($urandom_range(3), 58 + n, base_page + 22'd8 + 22'(n), $urandom_range(3))));
    end
    flush_all(1);
    check_counters(1, 5, 1, 0);

    // Merge buckets with every row but one in one bank, every entry on a
    // page of its own and an uncorrectable entry in the middle row. A stream
    // of updates to other buckets of that bank delays its rows behind the
    // row of the next bank, and the pages of most entries are found only
    // after earlier pages are written. The flush is started with merges
    // paused, so that its fence seals every row before the merge reads them.
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      set_pause(1);
      clear_counters();
      index = 48 + bank2;
      for (int n = 0; n < 4; n++) begin
        void'(update(lba_at((bank2 + 1) % 4, index, base_page + 22'd72 + 22'(4 * bank2 + n), n)));
      end
      for (int n = 0; n < 4 * model.runs; n++) begin
        lba = lba_at(bank2, index, base_page + 22'd24 + 22'(4 * model.runs * bank2 + n), n % 4);
        if (n == 7) begin
          wait_quiet();
          bit0 = $urandom_range(63);
          bit1 = (bit0 + 1 + $urandom_range(62)) % 64;
          inject(bank2, 2'b11, bit0, bit1);
        end
        void'(update(lba));
        if (n == 7) begin
          wait_quiet();
          expect_disarmed();
          shadow.delete(lba);
        end
      end
      wait_quiet();
      model.flush_started();
      reg_write(REG_CTRL, 32'h5);
      cycles(100);
      for (int n = 0; n < 32; n++) begin
        void'(update(lba_at(bank2, n % 4, base_page + 22'd96 + 22'(4 * bank2 + n % 4), (n / 4) % 4)));
      end
      cycles(16);
      set_pause(0);
      wait_quiet();
      wait_status(STATUS_FLUSH_BUSY, 0, 40000, "flush of one bucket");
      reg_read(REG_CNT_MERGED, value);
      if (value != 1) begin
        fail($sformatf("CNT_MERGED reads %0d after a flush of one bucket held mostly by bank %0d, expected 1", value, bank2));
      end

      // Merge the buckets of the stream, then compare the map and the counters
      flush_all(1);
      expect_drop(bank2, index);
      if (dram.pages_written - pages_at_clear != 4 * model.runs + 7) begin
        fail($sformatf("the merges of bank %0d wrote %0d pages, expected %0d", bank2, dram.pages_written - pages_at_clear, 4 * model.runs + 7));
      end
      check_counters(1, 5, 1, 0);
    end
    note("buckets merged from rows delayed by updates");

    // Count one park
    set_pause(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 4 * model.runs; n++) begin
      void'(update(lba_at(bank, 63, base_page + 22'd16 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    void'(update(lba_at(bank, 63, base_page + 22'd16 + 22'(model.runs), 0)));
    wait_quiet();
    reg_read(REG_CNT_PARK, value);
    if (value != 1) begin
      fail($sformatf("CNT_PARK reads %0d after one park", value));
    end
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Register map and FULL_THRESHOLD limits

  task automatic run_threshold();
    bit [21:0] base_page;
    bit [31:0] data;
    bit [31:0] merged;
    bit [11:0] unmapped[4];
    longint bursts;
    int clamped;
    int bank;
    bit ok;

    cycle_limit = 300000;
    base_page = 22'h00A000 + 22'($urandom_range(4095));

    // Check reset values
    expect_reg(REG_CTRL, 32'd0, "CTRL reset value");
    expect_reg(REG_STATUS, 32'd0, "STATUS reset value");
    expect_reg(REG_FULL_THRESHOLD, 32'd2, "FULL_THRESHOLD reset value");
    expect_reg(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT reset value");
    expect_reg(REG_MAP_BASE_LO, 32'd0, "MAP_BASE_LO reset value");
    expect_reg(REG_MAP_BASE_HI, 32'd0, "MAP_BASE_HI reset value");
    expect_reg(REG_ECC_INJECT, 32'd0, "ECC_INJECT reset value");
    expect_reg(REG_ECC_DROP_LOG, 32'd0, "ECC_DROP_LOG reset value");
    expect_reg(REG_FAULT_LOG, 32'd0, "FAULT_LOG reset value");
    for (bit [11:0] address = REG_CNT_LOOKUP; address <= REG_CNT_PARK; address += 4) begin
      expect_reg(address, 32'd0, "counter after reset");
    end
    unmapped = '{12'h028, 12'h03C, 12'h078, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'd0, "unmapped address");
    end
    reg_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, {16'h4C32, 12'd0, 4'(model.runs)}, "ID after a write", 32'hFFFF_000F);

    // Check writable bits and strobes
    reg_write(REG_MAP_BASE_LO, 32'hFFFF_FFFF);
    expect_reg(REG_MAP_BASE_LO, 32'hFFFF_F000, "MAP_BASE_LO bits");
    reg_write(REG_MAP_BASE_HI, 32'hFFFF_FFFF);
    expect_reg(REG_MAP_BASE_HI, 32'h0000_00FF, "MAP_BASE_HI bits");
    csr.write(REG_MAP_BASE_LO, 32'h0012_3456, 4'b0100, ok);
    expect_reg(REG_MAP_BASE_LO, 32'hFF12_F000, "MAP_BASE_LO after a write of byte 2");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFFF);
    expect_reg(REG_RETRY_LIMIT, 32'h0000_000F, "RETRY_LIMIT bits");
    csr.write(REG_RETRY_LIMIT, 32'h0000_0005, 4'b1110, ok);
    expect_reg(REG_RETRY_LIMIT, 32'h0000_000F, "RETRY_LIMIT after a write without byte 0");
    csr.write(REG_RETRY_LIMIT, 32'hFFFF_FF05, 4'b0001, ok);
    expect_reg(REG_RETRY_LIMIT, 32'h0000_0005, "RETRY_LIMIT after a write of byte 0");
    reg_write(REG_RETRY_LIMIT, 32'd3);
    reg_write(REG_ECC_INJECT, 32'hFFFC_C0C0);
    expect_reg(REG_ECC_INJECT, 32'h0030_0000, "ECC_INJECT bits without a flip");
    reg_write(REG_CTRL, 32'h0000_0004);
    expect_reg(REG_CTRL, 32'h0000_0004, "CTRL.merge_pause");
    reg_write(REG_CTRL, 32'h0000_0000);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'd0, "STATUS after writing ones");
    set_map_base(random_base());

    // Check threshold clamping
    for (int value = 0; value < 9; value++) begin
      data = (value == 8) ? 32'hFFFF_FFF8 : 32'(value);
      reg_write(REG_FULL_THRESHOLD, data);
      clamped = data[2:0];
      if (clamped < 1) begin
        clamped = 1;
      end
      if (clamped > model.runs - 1) begin
        clamped = model.runs - 1;
      end
      expect_reg(REG_FULL_THRESHOLD, 32'(clamped), $sformatf("FULL_THRESHOLD after writing %08h", data));
    end

    // Merge at RUNS - 1 sealed rows
    set_threshold(7);
    bank = $urandom_range(3);
    for (int n = 0; n < 4 * (model.runs - 1); n++) begin
      void'(update(lba_at(bank, 36, base_page + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    bursts = dram.write_bursts;
    cycles(1500);
    reg_read(REG_CNT_MERGED, merged);
    if (dram.write_bursts != bursts || merged != 0) begin
      fail($sformatf("a bucket merged with %0d sealed rows and FULL_THRESHOLD clamped to %0d", model.runs - 2, model.runs - 1));
    end
    void'(update(lba_at(bank, 36, base_page + 22'(model.runs - 1), 0)));
    wait_quiet();
    for (int waited = 0; merged < 1 && waited < 40; waited++) begin
      cycles(200);
      reg_read(REG_CNT_MERGED, merged);
    end
    if (merged != 1) begin
      fail($sformatf("CNT_MERGED reads %0d after a bucket reached %0d sealed rows", merged, model.runs - 1));
    end

    // Merge at one sealed row
    set_threshold(0);
    bank = $urandom_range(3);
    for (int n = 0; n < 4; n++) begin
      void'(update(lba_at(bank, 37, base_page + 22'd8, n)));
    end
    wait_quiet();
    cycles(800);
    reg_read(REG_CNT_MERGED, merged);
    if (merged != 1) begin
      fail("a bucket merged before any row was sealed");
    end
    void'(update(lba_at(bank, 37, base_page + 22'd9, 0)));
    wait_quiet();
    for (int waited = 0; merged < 2 && waited < 40; waited++) begin
      cycles(200);
      reg_read(REG_CNT_MERGED, merged);
    end
    if (merged != 2) begin
      fail($sformatf("CNT_MERGED reads %0d after a bucket sealed one row with FULL_THRESHOLD clamped to 1", merged));
    end
    set_threshold(2);

    // Hold a full bucket with merge_pause
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges before merge_pause");
    set_pause(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 12; n++) begin
      void'(update(lba_at(bank, 38, base_page + 22'd16 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    reg_read(REG_CNT_MERGED, merged);
    bursts = dram.page_read_bursts;
    for (int n = 0; n < 10; n++) begin
      cycles(300);
      read_status(data);
      if (data[STATUS_MERGE_BUSY]) begin
        fail("STATUS.merge_busy high while CTRL.merge_pause is set");
      end
    end
    expect_reg(REG_CNT_MERGED, merged, "CNT_MERGED while CTRL.merge_pause is set");
    if (dram.page_read_bursts != bursts) begin
      fail("a page was read while CTRL.merge_pause is set");
    end
    note("full bucket held by merge_pause");

    // Release the paused merge
    set_pause(0);
    data = merged;
    for (int waited = 0; merged == data && waited < 40; waited++) begin
      cycles(200);
      reg_read(REG_CNT_MERGED, merged);
    end
    if (merged != data + 1) begin
      fail($sformatf("CNT_MERGED reads %0d after merge_pause was cleared over a full bucket, expected %0d", merged, data + 1));
    end
    if (dram.page_read_bursts == bursts) begin
      fail("no page read after merge_pause was cleared");
    end

    // Let a threshold merge retire the sealed rows under an active row
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges before the active row test");
    set_pause(1);
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int n = 0; n < 10; n++) begin
        void'(update(lba_at(bank2, 44, base_page + 22'd24 + 22'(n / 4), n % 4)));
      end
    end
    wait_quiet();
    reg_read(REG_CNT_MERGED, merged);
    data = merged;
    set_pause(0);
    for (int waited = 0; merged == data && waited < 40; waited++) begin
      cycles(200);
      reg_read(REG_CNT_MERGED, merged);
    end
    if (merged != data + 1) begin
      fail($sformatf("CNT_MERGED reads %0d after a full bucket was released, expected %0d", merged, data + 1));
    end

    // Look up the deltas left in the active row, overwrite them and look again
    for (int bank2 = 0; bank2 < 4; bank2++) begin
      for (int n = 8; n < 10; n++) begin
        void'(lookup(lba_at(bank2, 44, base_page + 22'd24 + 22'(n / 4), n % 4)));
        void'(update(lba_at(bank2, 44, base_page + 22'd24 + 22'(n / 4), n % 4)));
        void'(lookup(lba_at(bank2, 44, base_page + 22'd24 + 22'(n / 4), n % 4)));
      end
      void'(update(lba_at(bank2, 44, base_page + 22'd26, 2)));
      void'(lookup(lba_at(bank2, 44, base_page + 22'd24, 0)));
      void'(lookup(lba_at(bank2, 44, base_page + 22'd26, 2)));
    end
    wait_quiet();
    note("active row kept through a threshold merge");

    fork case_crowded_park(); join
    fork case_lone_park(); join
    fork case_open_row_merge(); join
    fork case_offer_order(); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Ordering model counterexamples

  task automatic run_model_traces();
    bit [21:0] base_page;
    bit [31:0] lba;
    bit [31:0] other;
    bit [31:0] parked_lba;
    bit [31:0] first_value;
    bit [31:0] later[$];
    bit [39:0] page_address;
    bit seen[int];
    longint reloc_id;
    longint update_id;
    int bank;
    int offset;

    cycle_limit = 150000;
    set_map_base(random_base());
    base_page = 22'h00B000 + 22'($urandom_range(4095));

    // Trace kill_at_dram_return
    dram.fixed_read_latency = 20;
    dram.ready_percent = 100;
    for (int distance = 16; distance < 48; distance++) begin
      lba = lba_at(distance % 4, 1 + (distance / 16), base_page, (distance / 4) % 4);
      reloc_id = relocate(lba, 1);
      update_id = update(lba, distance);
      void'(lookup(lba, 20));
      wait_quiet();
      offset = int'(board.accepted_of[update_id] - dram.last_miss_answer);
      seen[offset] = 1;
    end
    for (int offset2 = -2; offset2 <= 2; offset2++) begin
      if (!seen.exists(offset2)) begin
        fail($sformatf("kill_at_dram_return: no update accepted %0d cycles from the DRAM answer", offset2));
      end
    end
    dram.fixed_read_latency = -1;
    dram.ready_percent = 80;
    note("trace kill_at_dram_return done");

    // Trace hold_after_miss_only
    for (int n = 0; n < 4; n++) begin
      lba = lba_at(n, 4, base_page, n);
      void'(relocate(lba, 1));
      void'(lookup(lba));
      void'(relocate(lba, 1));
      void'(lookup(lba));
    end
    wait_quiet();
    note("trace hold_after_miss_only done");

    // Trace read_waits_for_write_only
    flush_all(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 8; n++) begin
      void'(update(lba_at(bank, 6 + n % 2, base_page + 22'd1, n / 2)));
    end
    page_address = model.map_address(lba_at(bank, 6, base_page + 22'd1, 0));
    dram.read_ahead = 1;
    dram.write_latency_min = 60;
    dram.write_latency_max = 90;
    dram.read_latency_min = 2;
    dram.read_latency_max = 4;
    dram.fail_page_write(page_address, 0, 1);
    flush_all(1);
    dram.read_ahead = 0;
    dram.write_latency_min = 4;
    dram.write_latency_max = 40;
    dram.read_latency_min = 4;
    dram.read_latency_max = 40;
    note("trace read_waits_for_write_only done");

    // Trace fence_marks_sealed_only
    set_pause(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 4 * model.runs; n++) begin
      void'(update(lba_at(bank, 10, base_page + 22'd2 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    parked_lba = lba_at(bank, 10, base_page + 22'd2 + 22'(model.runs), 0);
    void'(update(parked_lba));
    wait_quiet();
    model.flush_started();
    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_CTRL, 32'h0);
    merge_pause = 0;
    model.set_pause(0);
    wait_status(STATUS_FLUSH_BUSY, 0, 40000, "flush over a parked insert");
    if (dram.read_word(model.map_address(parked_lba)) != shadow[parked_lba]) begin
      fail("fence_marks_sealed_only: the parked update is not in DRAM when flush_busy falls");
    end
    model.flush_done();
    wait_dram_quiet();
    check_map();
    note("trace fence_marks_sealed_only done");

    // Trace fence_ignores_relocations
    dram.miss_latency_min = 80;
    dram.miss_latency_max = 100;
    lba = lba_at(2, 12, base_page + 22'd7, 0);
    void'(relocate(lba, 1));
    while (!driver.idle()) begin
      @(posedge clk);
    end
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush over a relocation waiting for DRAM");
    if (dram.read_word(model.map_address(lba)) != shadow[lba]) begin
      fail("fence_ignores_relocations: the relocation's new PPA is not in DRAM when flush_busy falls");
    end
    wait_quiet();
    model.flush_done();
    wait_dram_quiet();
    check_map();
    dram.miss_latency_min = -1;
    note("trace fence_ignores_relocations done");

    // Trace miss_read_late, with the shortest DRAM latency and with a slow miss read
    for (int slow = 0; slow < 2; slow++) begin
      dram.ready_percent = 100;
      dram.read_latency_min = 0;
      dram.read_latency_max = 1;
      dram.write_latency_min = 0;
      dram.write_latency_max = 1;
      dram.miss_latency_min = slow ? 500 : -1;
      dram.miss_latency_max = 600;
      lba = lba_at(1, 13 + slow, base_page + 22'd8, 2);
      void'(lookup(lba));
      void'(update(lba));
      while (!driver.idle()) begin
        @(posedge clk);
      end
      model.flush_started();
      reg_write(REG_CTRL, 32'h1);
      wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush behind a lookup that missed");
      wait_quiet();
      model.flush_done();
    end
    dram.ready_percent = 80;
    dram.miss_latency_min = -1;
    dram.read_latency_min = 4;
    dram.read_latency_max = 40;
    dram.write_latency_min = 4;
    dram.write_latency_max = 40;
    note("trace miss_read_late done");

    // Trace match_passes_bad_entry
    set_pause(1);
    bank = $urandom_range(3);
    lba = lba_at(bank, 16, base_page + 22'd9, 0);
    void'(update(lba));
    for (int sub = 1; sub < 4; sub++) begin
      void'(update(lba_at(bank, 16, base_page + 22'd9, sub)));
    end
    void'(update(lba_at(bank, 16, base_page + 22'd10, 0)));
    wait_quiet();
    first_value = shadow[lba];
    inject(bank, 2'b11, 3, 44);
    void'(update(lba));
    void'(lookup(lba));
    wait_quiet();
    shadow[lba] = first_value;
    flush_all(1);
    void'(lookup(lba));
    wait_quiet();
    expect_drop(bank, 16);
    note("trace match_passes_bad_entry done");

    // Trace parked_not_checked
    set_pause(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 4 * model.runs; n++) begin
      void'(update(lba_at(bank, 18, base_page + 22'd11 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    parked_lba = lba_at(bank, 18, base_page + 22'd11 + 22'(model.runs), 0);
    void'(update(parked_lba));
    void'(lookup(parked_lba));
    void'(update(parked_lba));
    void'(lookup(parked_lba));
    cycles(60);
    set_pause(0);
    wait_quiet();
    note("trace parked_not_checked done");

    // Trace retire_from_pulse, as close as the top ports reach
    bank = $urandom_range(3);
    for (int n = 0; n < 9; n++) begin
      void'(update(lba_at(bank, 20, base_page + 22'd16 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    for (int n = 9; n < 14; n++) begin
      later.push_back(lba_at(bank, 20, base_page + 22'd16 + 22'(n / 4), n % 4));
      void'(update(later[later.size() - 1], 4));
    end
    wait_quiet();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merge of a full bucket");
    foreach (later[i]) begin
      void'(lookup(later[i]));
    end
    wait_quiet();
    note("trace retire_from_pulse done");

    // Trace fence_early
    lba = lba_at(3, 22, base_page + 22'd20, 1);
    void'(update(lba));
    while (!driver.idle()) begin
      @(posedge clk);
    end
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush right behind an update");
    if (dram.read_word(model.map_address(lba)) != shadow[lba]) begin
      fail("fence_early: the update is not in DRAM when flush_busy falls");
    end
    wait_quiet();
    model.flush_done();
    note("trace fence_early done");

    // Trace merge_behind_stop
    set_pause(1);
    bank = $urandom_range(3);
    for (int n = 0; n < 9; n++) begin
      void'(update(lba_at(bank, 24, base_page + 22'd21 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    set_pause(0);
    for (int n = 0; n < 600; n++) begin
      void'(lookup(lba_at(bank, 24, base_page + 22'd21 + 22'((n % 9) / 4), (n % 9) % 4)));
    end
    wait_quiet();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merge under lookups of its bucket");
    note("trace merge_behind_stop done");

    fork case_spread_pages(1); join
    finish_run(1);
  endtask

  // ------------------------------------------------------------------
  // Set-aside buckets

  task automatic expect_answer(longint id, bit [2:0] status, string what);
    wait_done(id, 5000);
    if (board.status_of.exists(id) && board.status_of[id] != status) begin
      fail($sformatf("%s answered %s, expected %s", what, status_name(board.status_of[id]), status_name(status)));
    end
  endtask

  task automatic retry_set_aside();
    reg_write(REG_CTRL, (32'd1 << CTRL_MERGE_RETRY) | (32'(merge_pause) << 2));
    model.retry_set_aside();
  endtask

  function automatic longint page_reads(bit [31:0] lba);
    return dram.page_reads_of(model.map_address(lba));
  endfunction

  function automatic longint page_writes(bit [31:0] lba);
    return dram.page_writes_of(model.map_address(lba));
  endfunction

  // Poll CNT_MERGED up to a count
  task automatic wait_merged(bit [31:0] count, int limit, string what);
    bit [31:0] merged;
    longint start;
    start = bench_log_pkg::cycle;
    reg_read(REG_CNT_MERGED, merged);
    while (merged < count && bench_log_pkg::cycle - start < limit) begin
      cycles(100);
      reg_read(REG_CNT_MERGED, merged);
    end
    if (merged != count) begin
      fail($sformatf("%s: CNT_MERGED reads %0d, expected %0d", what, merged, count));
    end
  endtask

  // Compare the map words of merged deltas
  task automatic expect_in_dram(bit [31:0] lbas[$], string what);
    int wrong;
    wrong = 0;
    foreach (lbas[i]) begin
      if (dram.read_word(model.map_address(lbas[i])) != expected_now(lbas[i])) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: LBA %08h holds %08h in DRAM, expected %08h", what, lbas[i], dram.read_word(model.map_address(lbas[i])), expected_now(lbas[i])));
        end
      end
    end
  endtask

  // One map page fails every read. Its bucket is set aside, the other
  // bucket merges, and a retry after the page heals merges the bucket.
  task automatic case_set_aside_read();
    bit [21:0] bad_page;
    bit [31:0] lba;
    bit [31:0] parked_lba;
    bit [31:0] filled[$];
    bit [31:0] sealed_rows[$];
    bit [31:0] other[$];
    bit [31:0] refused_lbas[$];
    bit [31:0] merged_before;
    bit [31:0] status;
    longint refused[$];
    longint parked_id;
    longint reads_before;
    longint reads_after;
    int retries;
    int bank;
    int other_bank;

    note("case set_aside_read: one map page fails every read");
    bad_page = 22'h00C000 + 22'($urandom_range(4095));
    bank = $urandom_range(3);
    other_bank = (bank + 1 + $urandom_range(2)) % 4;
    retries = 1;
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, retries);
    set_pause(1);

    // Fill every row of one bucket, the oldest with deltas of the bad page
    for (int row = 0; row < model.runs; row++) begin
      for (int sub = 0; sub < 4; sub++) begin
        lba = lba_at(bank, 20, bad_page + 22'(row), sub);
        filled.push_back(lba);
        if (row < model.runs - 1) begin
          sealed_rows.push_back(lba);
        end
        void'(update(lba));
      end
    end

    // Fill another bucket to its threshold
    for (int n = 0; n < 4 * model.threshold + 1; n++) begin
      lba = lba_at(other_bank, 21, bad_page + 22'd16 + 22'(n / 4), n % 4);
      if (n < 4 * model.threshold) begin
        other.push_back(lba);
      end
      void'(update(lba));
    end
    wait_quiet();

    // Break the page and park an insert in its bucket
    parked_lba = lba_at(bank, 20, bad_page + 22'(model.runs), 0);
    if (!model.would_park(parked_lba)) begin
      fail("bench: the bucket should be out of rows");
    end
    model.expect_set_aside(20);
    dram.break_page_reads(model.map_address(filled[0]));
    model.break_page(bad_page);
    parked_id = update(parked_lba);
    while (!driver.idle()) begin
      @(posedge clk);
    end
    cycles(40);
    reg_read(REG_CNT_MERGED, merged_before);
    reads_before = page_reads(filled[0]);
    set_pause(0);

    // Wait for the set-aside and for the other bucket's merge
    wait_status(STATUS_MERGE_FAULT, 1, 20000, "merge_fault after every read of the page failed");
    expect_reg(REG_FAULT_LOG, {10'd0, bad_page}, "FAULT_LOG after the set-aside", 32'h003F_FFFF);
    model.set_aside_seen();
    wait_merged(merged_before + 1, 20000, "merge of the other bucket beside the set-aside one");
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges after the set-aside");
    reads_after = page_reads(filled[0]);
    if (reads_after - reads_before != retries + 1) begin
      fail($sformatf("the unreadable page was read %0d times with RETRY_LIMIT %0d, expected %0d", reads_after - reads_before, retries, retries + 1));
    end
    expect_in_dram(other, "delta of the bucket merged beside the set-aside one");

    // Answer every request, the parked insert included
    wait_quiet(5000);
    if (board.status_of.exists(parked_id)) begin
      note($sformatf("the insert parked before the set-aside was answered %s", status_name(board.status_of[parked_id])));
      if (board.status_of[parked_id] == ST_ERROR) begin
        shadow.delete(parked_lba);
      end
    end

    // Refuse inserts that need a new row, without stopping the bank
    for (int n = 1; n < 4; n++) begin
      refused_lbas.push_back(lba_at(bank, 20, bad_page + 22'(model.runs), n));
    end
    refused_lbas.push_back(lba_at(bank, 20, bad_page + 22'(model.runs) + 22'd1, 0));
    foreach (refused_lbas[i]) begin
      refused.push_back(update(refused_lbas[i]));
    end
    refused.push_back(relocate(filled[5], 1));
    refused_lbas.push_back(filled[5]);
    void'(lookup(lba_at(bank, 23, bad_page + 22'd16, 0)));
    wait_quiet(5000);
    foreach (refused[i]) begin
      expect_answer(refused[i], ST_ERROR, $sformatf("insert of LBA %08h, which needs a new row in the set-aside bucket", refused_lbas[i]));
      shadow.delete(refused_lbas[i]);
    end

    // Look up the set-aside deltas, and a word of the unreadable page
    foreach (filled[i]) begin
      void'(lookup(filled[i]));
    end
    void'(lookup(lba_at(other_bank, 24, bad_page, 1)));
    wait_quiet(5000);

    // Heal the page. Nothing is merged again before the retry write.
    dram.heal_page(model.map_address(filled[0]));
    model.heal_page(bad_page);
    cycles(1500);
    if (page_reads(filled[0]) != reads_after) begin
      fail("the set-aside bucket was read again before the retry write");
    end
    expect_reg(REG_CNT_MERGED, merged_before + 1, "CNT_MERGED before the retry write");

    // Retry the bucket
    reg_write(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT));
    retry_set_aside();
    wait_merged(merged_before + 2, 20000, "merge of the set-aside bucket after the retry write");
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "retried merge");
    expect_in_dram(sealed_rows, "delta of the retried bucket");
    read_status(status);
    if (status[STATUS_MERGE_FAULT]) begin
      fail("merge_fault set again by the retried merge");
    end

    // Check that no delta was lost
    flush_all(1);
    if (shadow.exists(parked_lba) && dram.read_word(model.map_address(parked_lba)) != shadow[parked_lba]) begin
      fail($sformatf("the insert parked before the set-aside and answered done is not in DRAM (LBA %08h)", parked_lba));
    end
    reg_write(REG_RETRY_LIMIT, 32'd3);
    note("case set_aside_read done");
  endtask

  // A page written in order puts deltas in sixteen buckets of every bank.
  // One flush sets them all aside, and two of them are left without a row.
  task automatic case_set_aside_many();
    bit [21:0] bad_page;
    bit [31:0] lba;
    bit [31:0] page_lbas[$];
    bit [31:0] good[$];
    bit [31:0] full_lbas[$];
    bit [31:0] room_lbas[$];
    bit [31:0] merged_before;
    bit [31:0] merged;
    longint full_ids[$];
    longint room_ids[$];
    longint reads_before;
    int retries;
    int full_bank;
    int full_index[2];

    note("case set_aside_many: an unreadable page with deltas in sixteen buckets");
    bad_page = 22'h00D000 + 22'($urandom_range(4095));
    full_bank = $urandom_range(3);
    retries = 1;
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, retries);
    set_pause(1);

    // Write the first 64 LBAs of the page in order
    for (int i = 0; i < 64; i++) begin
      lba = {bad_page, 10'(i)};
      page_lbas.push_back(lba);
      void'(update(lba));
    end

    // Fill two of its buckets into their last row. The page's delta sits in
    // the oldest row, so that every merge of these buckets reads the page.
    full_index[0] = bucket_of({bad_page, 10'(4 * 3 + full_bank)});
    full_index[1] = bucket_of({bad_page, 10'(4 * 9 + full_bank)});
    foreach (full_index[k]) begin
      for (int n = 1; n < 4 * (model.runs - 1) + 1; n++) begin
        void'(update(lba_at(full_bank, full_index[k], bad_page + 22'd8 + 22'(n / 4) + 22'(8 * k), n % 4)));
      end
    end

    // Add deltas in buckets without the page
    for (int bank = 0; bank < 4; bank++) begin
      for (int sub = 0; sub < 4; sub++) begin
        lba = lba_at(bank, (16 + bank) ^ int'(bad_page[5:0]), bad_page + 22'd40, sub);
        good.push_back(lba);
        void'(update(lba));
      end
    end
    wait_quiet();
    for (int k = 0; k < 16; k++) begin
      model.expect_set_aside(k ^ int'(bad_page[5:0]));
    end
    dram.break_page_reads(model.map_address(page_lbas[0]));
    model.break_page(bad_page);
    reg_read(REG_CNT_MERGED, merged_before);
    reads_before = page_reads(page_lbas[0]);

    // Flush
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    merge_pause = 0;
    model.set_pause(0);
    wait_status(STATUS_FLUSH_BUSY, 0, 80000, "flush over sixteen buckets of an unreadable page");
    model.flush_done();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges after the flush");
    expect_reg(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT), "STATUS.merge_fault after the flush", 32'(1 << STATUS_MERGE_FAULT));
    expect_reg(REG_FAULT_LOG, {10'd0, bad_page}, "FAULT_LOG after the flush", 32'h003F_FFFF);
    if (page_reads(page_lbas[0]) - reads_before != 16 * (retries + 1)) begin
      fail($sformatf("the unreadable page was read %0d times for 16 buckets with RETRY_LIMIT %0d, expected %0d",
                     page_reads(page_lbas[0]) - reads_before, retries, 16 * (retries + 1)));
    end
    reg_read(REG_CNT_MERGED, merged);
    if (merged - merged_before != 4) begin
      fail($sformatf("the flush retired %0d buckets, expected the 4 without a delta of the unreadable page", merged - merged_before));
    end
    expect_in_dram(good, "delta of a bucket merged beside the set-aside ones");
    wait_quiet(5000);

    // Insert into the set-aside buckets, with and without an empty row
    foreach (full_index[k]) begin
      full_lbas.push_back(lba_at(full_bank, full_index[k], bad_page + 22'd32, k));
      room_lbas.push_back(lba_at((full_bank + 1) % 4, full_index[k], bad_page + 22'd32, k));
    end
    foreach (full_lbas[i]) begin
      full_ids.push_back(update(full_lbas[i]));
      room_ids.push_back(update(room_lbas[i]));
    end
    wait_quiet(5000);
    foreach (full_ids[i]) begin
      expect_answer(full_ids[i], ST_ERROR, $sformatf("update of LBA %08h in a set-aside bucket without an empty row", full_lbas[i]));
      expect_answer(room_ids[i], ST_DONE, $sformatf("update of LBA %08h in a set-aside bucket with an empty row", room_lbas[i]));
      shadow.delete(full_lbas[i]);
    end

    // Look up every delta of the page
    foreach (page_lbas[i]) begin
      void'(lookup(page_lbas[i]));
    end
    wait_quiet(5000);

    // Heal the page and retry
    dram.heal_page(model.map_address(page_lbas[0]));
    model.heal_page(bad_page);
    reg_write(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT));
    retry_set_aside();
    wait_merged(merged + 16, 80000, "merges of the sixteen set-aside buckets after the retry write");
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "retried merges");
    expect_reg(REG_STATUS, 32'd0, "STATUS.merge_fault after the retried merges", 32'(1 << STATUS_MERGE_FAULT));
    expect_in_dram(page_lbas, "delta of the page after the retried merges");
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, 32'd3);
    note("case set_aside_many done");
  endtask

  // One map page fails every write. Each failed write costs one attempt,
  // and the flush ends once the bucket is set aside.
  task automatic case_write_fault();
    bit [21:0] page;
    bit [31:0] lba;
    bit [31:0] held[$];
    bit [31:0] good[$];
    bit [31:0] fill_lbas[$];
    bit [31:0] merged_before;
    bit [31:0] merged;
    longint ids[$];
    longint refused_id;
    longint reads_before;
    longint writes_before;
    longint start;
    int retries;
    int bank;

    note("case write_fault: one map page fails every write");
    page = 22'h00E000 + 22'($urandom_range(4095));
    bank = $urandom_range(3);
    retries = 2;
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, retries);
    set_pause(1);

    // Hold the failing page in one bucket and good pages in four others
    for (int n = 0; n < 4 * (model.runs - 2) + 1; n++) begin
      lba = lba_at(bank, 50, page + 22'(n / 4), n % 4);
      held.push_back(lba);
      void'(update(lba));
    end
    for (int other = 0; other < 4; other++) begin
      for (int sub = 0; sub < 4; sub++) begin
        lba = lba_at(other, 51 + other, page + 22'd16, sub);
        good.push_back(lba);
        void'(update(lba));
      end
    end
    wait_quiet();
    model.expect_set_aside(50);
    dram.break_page_writes(model.map_address(held[0]));
    reg_read(REG_CNT_MERGED, merged_before);
    reads_before = page_reads(held[0]);
    writes_before = page_writes(held[0]);

    // Flush. It ends with the bucket set aside.
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    merge_pause = 0;
    model.set_pause(0);
    start = bench_log_pkg::cycle;
    wait_status(STATUS_FLUSH_BUSY, 0, 40000, "flush over a page whose writes fail");
    note($sformatf("flush over the failing page ended after %0d cycles", bench_log_pkg::cycle - start));
    model.flush_done();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges after the flush");
    expect_reg(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT), "STATUS.merge_fault after failed writes", 32'(1 << STATUS_MERGE_FAULT));
    expect_reg(REG_FAULT_LOG, {10'd0, page}, "FAULT_LOG after failed writes", 32'h003F_FFFF);
    if (page_writes(held[0]) - writes_before != retries + 1) begin
      fail($sformatf("the page was written %0d times with RETRY_LIMIT %0d, expected %0d", page_writes(held[0]) - writes_before, retries, retries + 1));
    end
    if (page_reads(held[0]) - reads_before != retries + 1) begin
      fail($sformatf("the page was read %0d times with RETRY_LIMIT %0d, expected one read for each of %0d attempts", page_reads(held[0]) - reads_before, retries, retries + 1));
    end
    reg_read(REG_CNT_MERGED, merged);
    if (merged - merged_before != 4) begin
      fail($sformatf("the flush retired %0d buckets, expected the 4 good ones", merged - merged_before));
    end
    expect_in_dram(good, "delta of a bucket merged beside the set-aside one");
    for (int sub = 0; sub < 4; sub++) begin
      if (dram.read_word(model.map_address(held[sub])) != model.dram_value(held[sub])) begin
        fail($sformatf("LBA %08h changed in DRAM although every write of its page failed", held[sub]));
      end
    end

    // Use the set-aside bucket: lookups hit, its empty row fills, then inserts are refused
    foreach (held[i]) begin
      void'(lookup(held[i]));
    end
    for (int sub = 0; sub < 4; sub++) begin
      fill_lbas.push_back(lba_at(bank, 50, page + 22'd8, sub));
      ids.push_back(update(fill_lbas[sub]));
    end
    ids.push_back(update(fill_lbas[1]));
    refused_id = update(lba_at(bank, 50, page + 22'd9, 0));
    wait_quiet(5000);
    foreach (ids[i]) begin
      expect_answer(ids[i], ST_DONE, "update into the empty row of the set-aside bucket");
    end
    expect_answer(refused_id, ST_ERROR, "update that needs a new row in the set-aside bucket");
    shadow.delete(lba_at(bank, 50, page + 22'd9, 0));

    // Heal the page and retry
    dram.heal_page(model.map_address(held[0]));
    reg_write(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT));
    retry_set_aside();
    wait_merged(merged + 1, 20000, "merge of the set-aside bucket after the retry write");
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "retried merge");
    expect_in_dram(held, "delta of the retried bucket");
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, 32'd3);
    note("case write_fault done");
  endtask

  // An update refused in a set-aside bucket kills no relocation. Each
  // relocation then completes against DRAM.
  task automatic case_kill_refused();
    bit [21:0] bad_page;
    bit [31:0] lba;
    bit [31:0] first;
    bit [31:0] match_lba;
    bit [31:0] mismatch_lba;
    longint reloc_ids[2];
    longint update_ids[2];
    int bank;

    note("case kill_refused: an update refused in a set-aside bucket does not kill a relocation");
    bad_page = 22'h00B800 + 22'($urandom_range(2047));
    bank = $urandom_range(3);
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, 32'd0);
    set_pause(1);

    // Fill every row of a bucket and set it aside
    for (int n = 0; n < 4 * model.runs; n++) begin
      lba = lba_at(bank, 30, bad_page + 22'(n / 4), n % 4);
      if (n == 0) begin
        first = lba;
      end
      void'(update(lba));
    end
    wait_quiet();
    model.expect_set_aside(30);
    dram.break_page_reads(model.map_address(first));
    model.break_page(bad_page);
    set_pause(0);
    wait_status(STATUS_MERGE_FAULT, 1, 20000, "merge_fault after the page read failed");
    model.set_aside_seen();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges after the set-aside");

    // Pair relocations that wait for DRAM with updates of their LBAs
    match_lba = lba_at(bank, 30, bad_page + 22'd16, 0);
    mismatch_lba = lba_at(bank, 30, bad_page + 22'd16, 1);
    dram.miss_latency_min = 300;
    dram.miss_latency_max = 300;
    reloc_ids[0] = relocate(match_lba, 1);
    update_ids[0] = update(match_lba, 2);
    reloc_ids[1] = relocate(mismatch_lba, 0);
    update_ids[1] = update(mismatch_lba, 2);
    wait_quiet(5000);
    for (int i = 0; i < 2; i++) begin
      if (board.accepted_of[update_ids[i]] - board.accepted_of[reloc_ids[i]] > 100) begin
        fail("bench: an update came too late to kill its relocation");
      end
      expect_answer(update_ids[i], ST_ERROR, "update of an LBA that needs a new row in a set-aside bucket");
    end
    expect_answer(reloc_ids[0], ST_ERROR, "matching relocation whose insert the set-aside bucket refuses");
    expect_answer(reloc_ids[1], ST_REJECTED, "mismatching relocation after a refused update");
    shadow.delete(match_lba);
    shadow.delete(mismatch_lba);
    dram.miss_latency_min = -1;

    // Heal the page, retry and merge
    dram.heal_page(model.map_address(first));
    model.heal_page(bad_page);
    reg_write(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT));
    retry_set_aside();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "retried merge");
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, 32'd3);
    note("case kill_refused done");
  endtask

  // A probe finds only deltas of its own LBA. In every bank two relocations
  // miss the journal and are killed by refused updates while their DRAM reads
  // are out. Lookups then read deltas with the same tags in another bucket of
  // that bank, so the probes sent when DRAM returns follow those reads, and
  // both relocations must still complete against DRAM.
  task automatic case_probe_alias();
    bit [21:0] bad_page;
    bit [21:0] alias_page;
    bit [31:0] lba;
    bit [31:0] first;
    bit [31:0] target[2];
    bit [31:0] neighbour[2];
    longint reloc_ids[2];
    longint update_ids[2];
    longint lookup_ids[2];
    longint answered;

    note("case probe_alias: a probe ignores a delta of the same tag in another bucket");
    bad_page = 22'h011000 + 22'($urandom_range(4095));
    alias_page = bad_page + 22'd16;
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, 32'd0);
    set_pause(1);

    // Fill every row of bucket 30 in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int n = 0; n < 4 * model.runs; n++) begin
        lba = lba_at(bank, 30, bad_page + 22'(n / 4), n % 4);
        if (bank == 0 && n == 0) begin
          first = lba;
        end
        void'(update(lba));
      end
    end

    // Put deltas with the tags of the later relocations in bucket 31
    for (int bank = 0; bank < 4; bank++) begin
      for (int sub = 0; sub < 2; sub++) begin
        void'(update(lba_at(bank, 31, alias_page, sub)));
      end
    end
    wait_quiet();

    // Set bucket 30 aside
    model.expect_set_aside(30);
    dram.break_page_reads(model.map_address(first));
    model.break_page(bad_page);
    set_pause(0);
    wait_status(STATUS_MERGE_FAULT, 1, 20000, "merge_fault after the page read failed");
    model.set_aside_seen();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges after the set-aside");

    // Kill relocations that wait for DRAM, then read the same tags in bucket 31
    dram.miss_latency_min = 300;
    dram.miss_latency_max = 300;
    for (int bank = 0; bank < 4; bank++) begin
      note($sformatf("probe_alias: bank %0d", bank));
      for (int sub = 0; sub < 2; sub++) begin
        target[sub] = lba_at(bank, 30, alias_page, sub);
        neighbour[sub] = lba_at(bank, 31, alias_page, sub);
      end
      reloc_ids[0] = relocate(target[0], 1);
      reloc_ids[1] = relocate(target[1], 0);
      update_ids[0] = update(target[0], 40);
      update_ids[1] = update(target[1]);
      foreach (neighbour[sub]) begin
        lookup_ids[sub] = lookup(neighbour[sub]);
      end
      wait_quiet(5000);

      // Check that the kills and lookups fell inside the DRAM reads
      for (int sub = 0; sub < 2; sub++) begin
        if (board.accepted_of[update_ids[sub]] - board.accepted_of[reloc_ids[sub]] < 30 ||
            board.accepted_of[update_ids[sub]] - board.accepted_of[reloc_ids[sub]] > 150) begin
          fail("bench: an update did not come while its relocation waited for DRAM");
        end
        answered = board.accepted_of[lookup_ids[sub]] + board.latency_of[lookup_ids[sub]];
        if (answered >= board.accepted_of[reloc_ids[0]] + 300) begin
          fail("bench: a lookup of bucket 31 was answered after the relocations' DRAM reads returned");
        end
        expect_answer(lookup_ids[sub], ST_HIT, $sformatf("lookup of LBA %08h in bucket 31", neighbour[sub]));
        expect_answer(update_ids[sub], ST_ERROR, "update of an LBA that needs a new row in a set-aside bucket");
      end
      expect_answer(reloc_ids[0], ST_ERROR, $sformatf("matching relocation of LBA %08h probed after a delta of its tag was read", target[0]));
      expect_answer(reloc_ids[1], ST_REJECTED, $sformatf("mismatching relocation of LBA %08h probed after a delta of its tag was read", target[1]));
      shadow.delete(target[0]);
      shadow.delete(target[1]);
    end
    dram.miss_latency_min = -1;

    // Heal the page, retry and merge
    dram.heal_page(model.map_address(first));
    model.heal_page(bad_page);
    reg_write(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT));
    retry_set_aside();
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "retried merge");
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, 32'd3);
    note("case probe_alias done");
  endtask

  // ------------------------------------------------------------------
  // Steady misses to one page during a flush

  task automatic case_miss_stream();
    bit [21:0] page;
    bit [31:0] lba;
    bit [31:0] paired;
    longint writes_before;
    longint flush_at;
    longint write_delay;
    longint flush_delay;
    int bank;

    note("case miss_stream: a lookup miss to one page every 50 cycles, DRAM latency 100, during a flush");
    page = 22'h00F000 + 22'($urandom_range(4095));
    bank = $urandom_range(3);
    flush_all(1);

    // Hold deltas of the page in one bucket
    for (int sub = 0; sub < 4; sub++) begin
      void'(update(lba_at(bank, 5, page, sub)));
    end
    wait_quiet();
    dram.miss_latency_min = 100;
    dram.miss_latency_max = 100;
    dram.read_latency_min = 100;
    dram.read_latency_max = 100;
    dram.write_latency_min = 100;
    dram.write_latency_max = 100;
    writes_before = page_writes(lba_at(bank, 5, page, 0));

    // Queue 160 lookups of the page, one every 50 cycles. Every eighth LBA
    // is updated right behind its lookup, which must still see the old word.
    for (int n = 0; n < 160; n++) begin
      lba = lba_at((bank + 1 + n % 3) % 4, 8 + n / 4, page, n % 4);
      void'(lookup(lba, 50));
      if (n % 8 == 7) begin
        paired = lba_at((bank + 1 + n % 3) % 4, 48 + (n / 8) % 16, page, (n / 8) / 16);
        void'(lookup(paired, 10));
        void'(update(paired, 1));
      end
    end
    cycles(400);

    // Flush under the stream
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    merge_pause = 0;
    model.set_pause(0);
    flush_at = bench_log_pkg::cycle;
    while (page_writes(lba_at(bank, 5, page, 0)) == writes_before && bench_log_pkg::cycle - flush_at < 2000) begin
      @(posedge clk);
    end
    write_delay = bench_log_pkg::cycle - flush_at;
    if (page_writes(lba_at(bank, 5, page, 0)) == writes_before) begin
      fail($sformatf("no write of the page within %0d cycles of the flush while misses to it go on", write_delay));
    end
    wait_status(STATUS_FLUSH_BUSY, 0, 3000, "flush under steady misses to its page");
    flush_delay = bench_log_pkg::cycle - flush_at;
    note($sformatf("page write %0d cycles and flush end %0d cycles after the flush write, %0d lookups still queued",
                   write_delay, flush_delay, driver.waiting()));
    if (driver.idle()) begin
      fail("bench: the miss stream ended before the flush did");
    end
    wait_quiet(20000);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush after the miss stream");
    dram.miss_latency_min = -1;
    dram.read_latency_min = 4;
    dram.read_latency_max = 40;
    dram.write_latency_min = 4;
    dram.write_latency_max = 40;
    flush_all(1);
    note("case miss_stream done");
  endtask

  // ------------------------------------------------------------------
  // Three full buckets in a bank

  // With the parking place taken, two inserts that each find their bucket
  // without an empty row follow each other into the pipeline. The first one
  // stops the bank, and the second must wait for a merge rather than be held
  // too. A lookup right behind an insert on its own LBA stalls the queue
  // first, so that the two arrive back to back.
  task automatic case_crowded_park();
    bit [21:0] page;
    bit [31:0] row_lbas[$];
    bit [31:0] parked_lba;
    bit [31:0] stopped_lba;
    bit [31:0] waiting_lba;
    bit [31:0] filler;
    bit [31:0] held_lbas[$];
    longint waiting_ids[4];

    note("case crowded_park: a third full bucket while the parked and stopped places fill");
    page = 22'h012000 + 22'($urandom_range(4095));
    flush_all(1);
    set_pause(1);
    clear_counters();

    // Fill three buckets of every bank to their last entry
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < model.runs; row++) begin
        for (int sub = 0; sub < 4; sub++) begin
          row_lbas.push_back(lba_at(bank, 24, page + 22'(row), sub));
          row_lbas.push_back(lba_at(bank, 26, page + 22'(row), sub));
          row_lbas.push_back(lba_at(bank, 28, page + 22'(row), sub));
        end
      end
    end
    foreach (row_lbas[i]) begin
      void'(update(row_lbas[i]));
    end
    wait_quiet();

    // Park one insert per bank
    for (int bank = 0; bank < 4; bank++) begin
      parked_lba = lba_at(bank, 24, page + 22'(model.runs), 0);
      if (!model.would_park(parked_lba)) begin
        fail("bench: the bucket should be out of rows");
      end
      held_lbas.push_back(parked_lba);
      void'(update(parked_lba));
    end
    wait_quiet();
    expect_reg(REG_CNT_PARK, 32'd4, "one insert parked in every bank");

    // Send the stopping and the waiting insert back to back, one bank at a time
    for (int bank = 0; bank < 4; bank++) begin
      filler = lba_at(bank, 30, page + 22'd8, 0);
      stopped_lba = lba_at(bank, 26, page + 22'(model.runs), 1);
      waiting_lba = lba_at(bank, 28, page + 22'(model.runs), 2);
      void'(update(filler));
      void'(lookup(filler));
      void'(update(stopped_lba));
      waiting_ids[bank] = update(waiting_lba);
      held_lbas.push_back(stopped_lba);
      held_lbas.push_back(waiting_lba);
      cycles(40);
    end
    cycles(300);
    for (int bank = 0; bank < 4; bank++) begin
      if (board.answered(waiting_ids[bank])) begin
        fail($sformatf("bank %0d answered an insert on a full bucket while its parked and stopped places were taken and merges paused", bank));
      end
    end
    expect_reg(REG_CNT_PARK, 32'd4, "no park beside the stopped inserts");

    // Flush over the held and waiting inserts, then look for them in DRAM
    model.flush_started();
    reg_write(REG_CTRL, 32'h1);
    merge_pause = 0;
    model.set_pause(0);
    wait_status(STATUS_FLUSH_BUSY, 0, 100000, "flush over parked, stopped and waiting inserts");
    wait_quiet();
    model.flush_done();
    wait_dram_quiet();
    check_map();
    expect_in_dram(held_lbas, "parked, stopped or waiting insert after the flush");
    note("case crowded_park done");
  endtask

  // ------------------------------------------------------------------
  // Both held inserts in set-aside buckets

  // A parked and a stopped insert in every bank belong to two buckets that
  // are then set aside. Inserts in buckets with fewer than RUNS - 1 sealed
  // rows still go on, and an insert in a bucket with RUNS - 1 sealed rows
  // waits until that bucket is merged.
  task automatic case_held_aside();
    bit [21:0] bad_page;
    bit [31:0] lba;
    bit [31:0] bad_lba;
    bit [31:0] held_lbas[$];
    bit [31:0] open_lbas[$];
    bit [31:0] late_lbas[$];
    bit [31:0] merged;
    longint held_ids[$];
    longint late_ids[$];
    longint reads_before;
    int retries;

    note("case held_aside: parked and stopped inserts of every bank in set-aside buckets");
    bad_page = 22'h013000 + 22'($urandom_range(4095));
    retries = 1;
    flush_all(1);
    reg_write(REG_RETRY_LIMIT, retries);
    set_pause(1);

    // Fill two buckets of every bank, the oldest rows with deltas of the bad page
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < model.runs; row++) begin
        for (int sub = 0; sub < 4; sub++) begin
          void'(update(lba_at(bank, 20, bad_page + 22'(row), sub)));
          void'(update(lba_at(bank, 22, bad_page + 22'(row), sub)));
        end
      end
    end
    wait_quiet();

    // Break the page, then park and stop an insert in every bank
    model.expect_set_aside(20);
    model.expect_set_aside(22);
    bad_lba = lba_at(0, 20, bad_page, 0);
    dram.break_page_reads(model.map_address(bad_lba));
    model.break_page(bad_page);
    for (int bank = 0; bank < 4; bank++) begin
      held_lbas.push_back(lba_at(bank, 20, bad_page + 22'(model.runs), 0));
      held_lbas.push_back(lba_at(bank, 22, bad_page + 22'(model.runs), 1));
    end
    foreach (held_lbas[i]) begin
      held_ids.push_back(update(held_lbas[i]));
    end
    while (!driver.idle()) begin
      @(posedge clk);
    end
    cycles(40);
    reg_read(REG_CNT_MERGED, merged);
    reads_before = page_reads(bad_lba);
    set_pause(0);

    // Wait until both buckets are set aside
    wait_status(STATUS_MERGE_FAULT, 1, 20000, "merge_fault after every read of the page failed");
    for (int waited = 0; waited < 20000 && page_reads(bad_lba) - reads_before < 2 * (retries + 1); waited++) begin
      @(posedge clk);
    end
    if (page_reads(bad_lba) - reads_before != 2 * (retries + 1)) begin
      fail($sformatf("the unreadable page was read %0d times for 2 buckets with RETRY_LIMIT %0d, expected %0d",
                     page_reads(bad_lba) - reads_before, retries, 2 * (retries + 1)));
    end
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merges after the set-aside");
    model.set_aside_seen();
    wait_quiet(5000);

    // Forget held inserts that were answered error
    foreach (held_ids[i]) begin
      if (board.status_of.exists(held_ids[i]) && board.status_of[held_ids[i]] == ST_ERROR) begin
        shadow.delete(held_lbas[i]);
      end
    end

    // Fill another bucket to RUNS - 1 sealed rows, which must not wait
    set_pause(1);
    for (int bank = 0; bank < 4; bank++) begin
      for (int n = 0; n < 4 * (model.runs - 1) + 1; n++) begin
        lba = lba_at(bank, 24, bad_page + 22'd16 + 22'(n / 4), n % 4);
        open_lbas.push_back(lba);
        void'(update(lba));
      end
    end
    wait_quiet(5000);

    // Insert into the bucket with RUNS - 1 sealed rows, which must wait for its merge
    for (int bank = 0; bank < 4; bank++) begin
      late_lbas.push_back(lba_at(bank, 24, bad_page + 22'd24, bank));
      late_ids.push_back(update(late_lbas[bank]));
    end
    cycles(300);
    foreach (late_ids[i]) begin
      if (board.answered(late_ids[i])) begin
        fail($sformatf("insert of LBA %08h on a bucket with RUNS - 1 sealed rows answered while both held inserts of its bank are set aside and merges paused", late_lbas[i]));
      end
    end
    set_pause(0);
    foreach (late_ids[i]) begin
      expect_answer(late_ids[i], ST_DONE, $sformatf("insert of LBA %08h after its bucket was merged", late_lbas[i]));
    end
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "merge of the bucket with RUNS - 1 sealed rows");

    // Look up the held and the new deltas
    foreach (held_lbas[i]) begin
      void'(lookup(held_lbas[i]));
    end
    foreach (open_lbas[i]) begin
      void'(lookup(open_lbas[i]));
    end
    foreach (late_lbas[i]) begin
      void'(lookup(late_lbas[i]));
    end
    wait_quiet(5000);

    // Heal the page, retry, and check every held insert in DRAM
    dram.heal_page(model.map_address(bad_lba));
    model.heal_page(bad_page);
    reg_write(REG_STATUS, 32'(1 << STATUS_MERGE_FAULT));
    reg_read(REG_CNT_MERGED, merged);
    retry_set_aside();
    wait_merged(merged + 2, 40000, "retried merges of the two set-aside buckets");
    flush_all(1);
    foreach (held_lbas[i]) begin
      if (shadow.exists(held_lbas[i]) && dram.read_word(model.map_address(held_lbas[i])) != shadow[held_lbas[i]]) begin
        fail($sformatf("held insert of LBA %08h, answered done, is not in DRAM", held_lbas[i]));
      end
    end
    expect_in_dram(late_lbas, "insert that waited for its merge");
    reg_write(REG_RETRY_LIMIT, 32'd3);
    note("case held_aside done");
  endtask

  // ------------------------------------------------------------------
  // Run rotation in every bucket

  // One flush per run, each of a single delta in every bucket of every bank.
  // A flush seals one row, so every bucket merges an odd number of rows and
  // its oldest row steps through every run.
  task automatic case_run_rotation();
    bit [21:0] page;
    bit [31:0] lbas[$];

    note("case run_rotation: one flush per run of a single row in every bucket");
    page = 22'h014000 + 22'($urandom_range(4095));
    flush_all(1);
    for (int round = 0; round < model.runs; round++) begin
      set_pause(1);
      lbas.delete();
      for (int bucket = 0; bucket < 64; bucket++) begin
        for (int bank = 0; bank < 4; bank++) begin
          lbas.push_back(lba_at(bank, bucket, page + 22'(round), (bucket + round) % 4));
        end
      end
      foreach (lbas[i]) begin
        void'(update(lbas[i]));
      end
      flush_all(1);
      expect_in_dram(lbas, $sformatf("delta of flush round %0d", round));
    end
    note("case run_rotation done");
  endtask

  // ------------------------------------------------------------------
  // Merge that leaves the active row behind

  // Look up LBAs and compare each answer with the PPA expected when it was sent
  task automatic expect_lookups(bit [31:0] lbas[$], bit [2:0] status, string what);
    longint ids[$];
    bit [31:0] expected[$];
    foreach (lbas[i]) begin
      expected.push_back(expected_now(lbas[i]));
      ids.push_back(lookup(lbas[i]));
    end
    foreach (ids[i]) begin
      expect_answer(ids[i], status, $sformatf("%s: lookup of LBA %08h", what, lbas[i]));
      if (board.ppa_of.exists(ids[i]) && board.ppa_of[ids[i]] != expected[i]) begin
        fail($sformatf("%s: lookup of LBA %08h answered %08h, expected %08h", what, lbas[i], board.ppa_of[ids[i]], expected[i]));
      end
    end
  endtask

  // Every bucket of every bank seals all but its last row and starts that
  // row with two deltas. The merges retire only the sealed rows, so oldest
  // must move onto the row they leave. Updates of the two LBAs must then
  // overwrite them in that row, and once it seals, the next delta must go
  // into the first row the merge freed. Lookups and the flush must give the
  // newest PPAs, and the flush must leave no row of the bucket behind.
  task automatic case_open_row_merge();
    journal_bucket jb;
    bit [21:0] page;
    bit [31:0] open_lbas[$];
    bit [31:0] first_lbas[$];
    bit [31:0] fresh_lbas[$];
    bit [31:0] all_lbas[$];
    bit [31:0] lba;
    bit [31:0] merged;
    bit [31:0] count;
    bit [31:0] last;
    bit [31:0] status;
    longint start;
    int quiet;
    int fill;

    note("case open_row_merge: merges retire the sealed rows of every bucket and leave its active row");
    page = 22'h016000 + 22'($urandom_range(4095));
    fill = 4 * (model.runs - 1);
    flush_all(1);
    set_pause(1);

    // Seal all rows but the last and start it
    for (int n = 0; n < fill + 2; n++) begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        for (int bank = 0; bank < 4; bank++) begin
          lba = lba_at(bank, bucket, page + 22'(n / 4), n % 4);
          void'(update(lba));
          all_lbas.push_back(lba);
          if (n >= fill) begin
            open_lbas.push_back(lba);
          end
          if (n == fill) begin
            first_lbas.push_back(lba);
          end
        end
      end
    end
    wait_quiet();
    foreach (open_lbas[i]) begin
      jb = model.bucket_for(open_lbas[i]);
      if (jb.sealed != model.runs - 1 || jb.used_in_row(jb.active_row()) != 2) begin
        fail($sformatf("bench: bucket of LBA %08h holds %0d sealed rows and %0d deltas in its active row, expected %0d and 2",
                       open_lbas[i], jb.sealed, jb.used_in_row(jb.active_row()), model.runs - 1));
      end
    end

    // Merge the sealed rows, then pause before any new insert
    reg_read(REG_CNT_MERGED, merged);
    note($sformatf("merge of the sealed rows of 64 buckets, %0d deltas held", model.journal_size()));
    set_pause(0);
    start = bench_log_pkg::cycle;
    last = merged;
    quiet = 0;
    while (quiet < 2) begin
      cycles(100);
      reg_read(REG_STATUS, status);
      reg_read(REG_CNT_MERGED, count);
      quiet = (count >= merged + 64 && count == last && !status[STATUS_MERGE_BUSY]) ? quiet + 1 : 0;
      last = count;
      if (bench_log_pkg::cycle - start > 100000) begin
        fail($sformatf("merge of the sealed rows: CNT_MERGED up by %0d after %0d cycles, expected 64", count - merged, bench_log_pkg::cycle - start));
        break;
      end
    end
    set_pause(1);
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "end of the merges of the sealed rows");
    note($sformatf("sealed rows merged in %0d cycles, CNT_MERGED up by %0d", bench_log_pkg::cycle - start, count - merged));
    expect_lookups(open_lbas, ST_HIT, "active row after the merge");

    // Overwrite the active row, then seal it and reuse a freed row
    foreach (open_lbas[i]) begin
      void'(update(open_lbas[i]));
    end
    for (int n = 0; n < 3; n++) begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        for (int bank = 0; bank < 4; bank++) begin
          lba = lba_at(bank, bucket, page + 22'(model.runs), n);
          void'(update(lba));
          fresh_lbas.push_back(lba);
          all_lbas.push_back(lba);
        end
      end
    end
    foreach (first_lbas[i]) begin
      void'(update(first_lbas[i]));
    end
    wait_quiet();
    expect_lookups(open_lbas, ST_HIT, "overwritten and wrapped rows");
    expect_lookups(fresh_lbas, ST_HIT, "overwritten and wrapped rows");

    // Flush the two rows, oldest first, and find the LBAs in the map alone
    flush_all(1);
    expect_in_dram(all_lbas, "delta after the flush of the wrapped rows");
    expect_lookups(open_lbas, ST_MAP, "emptied bucket after the flush");
    note("case open_row_merge done");
  endtask

  // ------------------------------------------------------------------
  // A parked insert after the last merge

  // One insert per bank is parked on a bucket that is then merged alone.
  // Merges are paused again while that merge runs, so its retire is the last
  // merge traffic the banks see. Without the pause the merger reads the same
  // bucket again right after the retire, because the banks still offer it
  // for a few cycles. The parked insert must land on the freed row by itself,
  // and lookups on its bucket, which wait for it, must then hit.
  task automatic case_lone_park();
    bit [21:0] page;
    bit [31:0] parked_lba;
    bit [31:0] parked_lbas[$];
    bit [31:0] merged;
    longint lookup_ids[$];

    note("case lone_park: a parked insert lands with no merge after the one that freed its row");
    page = 22'h015000 + 22'($urandom_range(4095));
    flush_all(1);
    set_pause(1);
    clear_counters();

    // Fill one bucket of every bank to its last entry
    for (int bank = 0; bank < 4; bank++) begin
      for (int n = 0; n < 4 * model.runs; n++) begin
        void'(update(lba_at(bank, 36, page + 22'(n / 4), n % 4)));
      end
    end
    wait_quiet();

    // Park one insert per bank
    for (int bank = 0; bank < 4; bank++) begin
      parked_lba = lba_at(bank, 36, page + 22'(model.runs), bank);
      if (!model.would_park(parked_lba)) begin
        fail("bench: the bucket should be out of rows");
      end
      parked_lbas.push_back(parked_lba);
      void'(update(parked_lba));
    end
    wait_quiet();
    expect_reg(REG_CNT_PARK, 32'd4, "one insert parked in every bank");

    // Merge the bucket with merges paused behind it, then look up the parked LBAs
    reg_read(REG_CNT_MERGED, merged);
    set_pause(0);
    wait_status(STATUS_MERGE_BUSY, 1, 2000, "start of the merge of the bucket that holds the parked inserts");
    set_pause(1);
    wait_merged(merged + 1, 20000, "merge of the bucket that holds the parked inserts");
    wait_status(STATUS_MERGE_BUSY, 0, 20000, "end of that merge");
    cycles(200);
    foreach (parked_lbas[i]) begin
      lookup_ids.push_back(lookup(parked_lbas[i]));
    end
    foreach (lookup_ids[i]) begin
      expect_answer(lookup_ids[i], ST_HIT, $sformatf("lookup of parked LBA %08h after its bucket was merged", parked_lbas[i]));
    end

    // Flush the landed inserts into DRAM
    flush_all(1);
    expect_in_dram(parked_lbas, "parked insert after the flush");
    note("case lone_park done");
  endtask

  // ------------------------------------------------------------------
  // Held buckets ahead of the other full buckets

  // The n-th insert of a bucket cycles through five LBAs on two map pages
  // that no other bucket uses, so every fifth insert seals the active row
  function automatic bit [31:0] cycled_lba(int bank, int bucket, bit [21:0] page, int n);
    if (n % 5 == 4) begin
      return lba_at(bank, bucket, page + 22'd1, 0);
    end
    return lba_at(bank, bucket, page, n % 5);
  endfunction

  function automatic longint bucket_page_reads(int bank, int bucket, bit [21:0] page);
    return page_reads(cycled_lba(bank, bucket, page, 0)) + page_reads(cycled_lba(bank, bucket, page, 4));
  endfunction

  // With merges paused, one bank fills a first bucket alone, so that its
  // offer rests there, then the three buckets above it and the held buckets
  // just below it, which the offer reaches last in turn. The first page read
  // of each bucket gives the merge order. The bucket after a stopped one is
  // offered as soon as the stopped bucket is read, so the parked bucket may
  // come third.
  task automatic offer_order_round(int bank, bit stop, bit [21:0] page);
    bit [31:0] held_lbas[$];
    bit [31:0] lba;
    bit [31:0] parks;
    int buckets[$];
    int inserts[$];
    int order[$];
    longint reads_before[$];
    bit seen[$];
    longint start;
    int first;
    int parked;
    int stopped;
    int position;
    string merged;
    string limit;

    // Place the held buckets just below the first one
    first = $urandom_range(63);
    stopped = (first + 63) % 64;
    parked = stop ? (first + 62) % 64 : stopped;
    for (int n = 0; n < 4; n++) begin
      buckets.push_back((first + n) % 64);
      inserts.push_back(4 * model.threshold + 1);
    end
    buckets.push_back(parked);
    inserts.push_back(4 * model.runs);
    if (stop) begin
      buckets.push_back(stopped);
      inserts.push_back(4 * model.runs);
    end

    // Fill the first bucket alone and let the offer settle on it
    set_pause(1);
    for (int n = 0; n < inserts[0]; n++) begin
      void'(update(cycled_lba(bank, buckets[0], page, n)));
    end
    wait_quiet();
    cycles(100);

    // Fill the other buckets, the held ones to their last entry
    for (int i = 1; i < buckets.size(); i++) begin
      for (int n = 0; n < inserts[i]; n++) begin
        void'(update(cycled_lba(bank, buckets[i], page + 22'(2 * i), n)));
      end
    end
    wait_quiet();

    // Park one insert, then stop another
    reg_read(REG_CNT_PARK, parks);
    for (int i = 4; i < buckets.size(); i++) begin
      lba = cycled_lba(bank, buckets[i], page + 22'(2 * i), inserts[i]);
      if (!model.would_park(lba)) begin
        fail("bench: the bucket should be out of rows");
      end
      held_lbas.push_back(lba);
      void'(update(lba));
      wait_quiet();
    end
    expect_reg(REG_CNT_PARK, parks + 1, $sformatf("bank %0d with one parked insert", bank));

    // Release the merges and record the first page read of each bucket
    foreach (buckets[i]) begin
      reads_before.push_back(bucket_page_reads(bank, buckets[i], page + 22'(2 * i)));
      seen.push_back(0);
    end
    set_pause(0);
    start = bench_log_pkg::cycle;
    while (order.size() < buckets.size() && bench_log_pkg::cycle - start < 40000) begin
      @(posedge clk);
      foreach (buckets[i]) begin
        if (!seen[i] && bucket_page_reads(bank, buckets[i], page + 22'(2 * i)) > reads_before[i]) begin
          seen[i] = 1;
          order.push_back(buckets[i]);
        end
      end
    end
    merged = "";
    foreach (order[i]) begin
      merged = {merged, $sformatf(" %0d", order[i])};
    end
    note($sformatf("bank %0d merged buckets%s with the insert in bucket %0d parked%s", bank, merged, parked,
                   stop ? $sformatf(" and in bucket %0d stopped", stopped) : ""));

    // Check the order of the held buckets
    if (order.size() != buckets.size()) begin
      fail($sformatf("bank %0d: %0d of %0d full buckets read within 40000 cycles", bank, order.size(), buckets.size()));
    end
    position = order.size();
    foreach (order[i]) begin
      if (order[i] == parked && position == order.size()) begin
        position = i;
      end
    end
    if (stop && (order.size() == 0 || order[0] != stopped)) begin
      fail($sformatf("bank %0d did not merge the bucket of its stopped insert (%0d) first", bank, stopped));
    end
    if (position > (stop ? 2 : 0)) begin
      limit = stop ? "at most the stopped one and one more" : "none";
      fail($sformatf("bank %0d merged the bucket of its parked insert (%0d) after %0d other full buckets, expected %s",
                     bank, parked, position, limit));
    end

    // Flush the held inserts into DRAM
    flush_all(1);
    expect_in_dram(held_lbas, $sformatf("held insert of bank %0d after the flush", bank));
  endtask

  task automatic case_offer_order();
    bit [21:0] page;

    note("case offer_order: every bank merges the buckets of its stopped and parked inserts ahead of its other full buckets");
    page = 22'h017000 + 22'($urandom_range(3583));
    flush_all(1);
    for (int round = 0; round < 8; round++) begin
      fork offer_order_round(round / 2, round % 2 == 1, page + 22'(16 * round)); join
    end
    note("case offer_order done");
  endtask

  // ------------------------------------------------------------------
  // Joint reset under traffic, with a register response waiting

  task automatic case_joint_reset();
    bit [31:0] pool[$];
    bit [31:0] misses[$];
    bit [31:0] lba;
    bit [31:0] data;
    bit [21:0] base_page;
    longint withdrawn[$];
    longint release_cycle;
    longint edges_before;
    longint first_id;
    bit held_ok;
    bit first_ok;
    bit [31:0] held_data;
    bit [31:0] first_data;
    bit first_done;
    int waited;
    int bank;

    note("case joint_reset: rst_n and csr_rst_n low together under traffic, with rvalid high");
    base_page = 22'h010000 + 22'($urandom_range(4095));

    // Start from a flushed journal, so that the model knows every map word at the reset
    flush_all(1);

    // Load deltas that the traffic will hit
    pool = make_pool(12, 2, base_page, 1);
    foreach (pool[i]) begin
      void'(update(pool[i]));
    end
    wait_quiet();

    // Move every register off its reset value. Nothing reads DRAM from here
    // to the reset, so the new MAP_BASE is never used.
    set_pause(1);
    reg_write(REG_FULL_THRESHOLD, 32'd3);
    model.set_threshold(3);
    reg_write(REG_RETRY_LIMIT, 32'd7);
    reg_write(REG_MAP_BASE_LO, 32'h0123_4000);
    reg_write(REG_MAP_BASE_HI, 32'h0000_0021);
    reg_write(REG_ECC_INJECT, 32'h0020_0A05);
    expect_reg(REG_ECC_INJECT, 32'h0020_0A05, "ECC_INJECT before the joint reset");

    // Queue traffic that stays in the journal
    for (int n = 0; n < 300; n++) begin
      lba = pool[$urandom_range(pool.size() - 1)];
      case ($urandom_range(3))
        0: void'(update(lba));
        1: void'(relocate(lba, $urandom_range(1)));
        default: void'(lookup(lba));
      endcase
    end

    // Hold a register read's response, then reset both domains. The port
    // is sampled between edges, after the previous read's rvalid has fallen.
    csr.hold_read_response = 1;
    fork
      csr.read(REG_RETRY_LIMIT, held_data, held_ok);
    join_none
    cycles(2);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (csr_rvalid !== 1'b1 && waited < 200);
    if (csr_rvalid !== 1'b1) begin
      fail("bench: rvalid never rose for the held register read");
    end
    cycles(3);
    @(negedge clk);
    rst_n = 0;
    csr_rst_n = 0;
    driver.discard(withdrawn);
    board.withdraw(withdrawn);
    note($sformatf("joint reset with %0d requests held by the block and csr_rvalid %b", board.outstanding(), csr_rvalid));
    model.set_threshold(2);
    model.set_pause(0);
    merge_pause = 0;
    cycles(12);
    csr.hold_read_response = 0;

    // Release both and read a register in the first cycle after
    @(negedge clk);
    rst_n = 1;
    csr_rst_n = 1;
    release_cycle = bench_log_pkg::cycle;
    edges_before = csr.edges;
    first_done = 0;
    fork
      begin
        csr.read(REG_FULL_THRESHOLD, first_data, first_ok);
        first_done = 1;
      end
    join_none
    while (!first_done && bench_log_pkg::cycle - release_cycle < 400) begin
      @(posedge clk);
    end
    if (held_ok) begin
      fail("the register read held across the joint reset was answered");
    end
    if (!first_done || !first_ok) begin
      fail("the register read issued in the first cycle after the joint reset was not answered");
    end
    else begin
      note($sformatf("register read right after the joint reset answered after %0d csr_clk edges", csr.edges - edges_before));
      if (first_data != 32'd2) begin
        fail($sformatf("FULL_THRESHOLD reads %08h right after the joint reset, expected its reset value 2", first_data));
      end
    end

    // Check every register at its reset value
    expect_reg(REG_CTRL, 32'd0, "CTRL after a joint reset");
    expect_reg(REG_FULL_THRESHOLD, 32'd2, "FULL_THRESHOLD after a joint reset");
    expect_reg(REG_RETRY_LIMIT, 32'd3, "RETRY_LIMIT after a joint reset");
    expect_reg(REG_MAP_BASE_LO, 32'd0, "MAP_BASE_LO after a joint reset");
    expect_reg(REG_MAP_BASE_HI, 32'd0, "MAP_BASE_HI after a joint reset");
    expect_reg(REG_ECC_INJECT, 32'd0, "ECC_INJECT after a joint reset");
    expect_reg(REG_ECC_DROP_LOG, 32'd0, "ECC_DROP_LOG after a joint reset");
    expect_reg(REG_FAULT_LOG, 32'd0, "FAULT_LOG after a joint reset");
    expect_reg(REG_STATUS, 32'd0, "STATUS after a joint reset", ~32'(1 << STATUS_INIT_BUSY));
    for (bit [11:0] address = REG_CNT_LOOKUP; address <= REG_CNT_PARK; address += 4) begin
      expect_reg(address, 32'd0, "counter after a joint reset");
    end

    // The core starts with the reset settings
    wait_status(STATUS_INIT_BUSY, 0, 400, "init after the joint reset");
    note($sformatf("req_ready rose %0d cycles after the joint reset ended", monitor.first_ready - release_cycle));
    if (monitor.first_ready - release_cycle < 64) begin
      fail("req_ready high before the banks could clear their 64 rows after the joint reset");
    end
    resync_after_reset();
    misses = make_pool(40, 1, base_page + 22'd4, 1);
    first_id = lookup(misses[0]);
    foreach (misses[i]) begin
      void'(lookup(misses[i]));
    end
    bank = $urandom_range(3);
    for (int n = 0; n < 9; n++) begin
      void'(update(lba_at(bank, 44, base_page + 22'd8 + 22'(n / 4), n % 4)));
    end
    wait_quiet();
    wait_merged(32'd1, 4000, "merge of a bucket with two sealed rows after the joint reset");
    expect_answer(first_id, ST_MAP, "lookup miss after the joint reset");
    note("case joint_reset done");
  endtask

  // ------------------------------------------------------------------
  // Power-on and abutting resets

  // Count clk edges from the one that samples rst_n high to req_ready
  task automatic ready_after_release(output int edges);
    edges = 0;
    @(negedge clk);
    while (!req_ready && edges < 400) begin
      edges++;
      @(negedge clk);
    end
    if (!req_ready) begin
      fail("req_ready still low 400 clk edges after the release of rst_n");
    end
  endtask

  // Read every register at its reset value
  task automatic expect_defaults(string when);
    expect_reg(REG_CTRL, 32'd0, {"CTRL ", when});
    expect_reg(REG_FULL_THRESHOLD, 32'd2, {"FULL_THRESHOLD ", when});
    expect_reg(REG_RETRY_LIMIT, 32'd3, {"RETRY_LIMIT ", when});
    expect_reg(REG_MAP_BASE_LO, 32'd0, {"MAP_BASE_LO ", when});
    expect_reg(REG_MAP_BASE_HI, 32'd0, {"MAP_BASE_HI ", when});
    expect_reg(REG_ECC_INJECT, 32'd0, {"ECC_INJECT ", when});
    expect_reg(REG_ECC_DROP_LOG, 32'd0, {"ECC_DROP_LOG ", when});
    expect_reg(REG_FAULT_LOG, 32'd0, {"FAULT_LOG ", when});
    expect_reg(REG_STATUS, 32'd0, {"STATUS ", when}, ~32'(1 << STATUS_INIT_BUSY));
    for (bit [11:0] address = REG_CNT_LOOKUP; address <= REG_CNT_PARK; address += 4) begin
      expect_reg(address, 32'd0, $sformatf("counter %03h %s", address, when));
    end
  endtask

  // The checks in the top testbench judge the ports through the power-on of
  // every run. This case reads the settings that the power-on left, and
  // times a core reset alone, after which req_ready rises four edges sooner.
  task automatic case_power_on();
    note("case power_on: settings after the power-on, and its req_ready against a core reset alone");
    if (power_on_ready < 0) begin
      fail("req_ready not seen high after the power-on");
    end
    expect_defaults("after the power-on");

    // Time a core reset alone
    wait_quiet();
    wait_dram_quiet();
    core_reset(8);
    ready_after_release(core_reset_ready);
    resync_after_reset();
    note($sformatf("req_ready rose at edge %0d of the power-on's release and at edge %0d after a core reset alone",
                   power_on_ready, core_reset_ready));
    if (power_on_ready != core_reset_ready + 4) begin
      fail($sformatf("req_ready rose at edge %0d after the power-on, expected edge %0d, because the core's reset ends with the register slave's at edge 4",
                     power_on_ready, core_reset_ready + 4));
    end
    note("case power_on done");
  endtask

  // A CSR reset that ends at the negedge where a core reset starts leaves
  // both registered resets low at one clk edge, though the pins are never
  // low together, so the clock unit takes a joint reset. The divider has
  // already enabled the next csr_clk edge, which samples csr_rst_n high and
  // sets the ready registers while the fields are still in reset. Only the
  // closed channels then keep the ports low, up to the second csr_clk edge
  // after that one. The DRAM port is idle, because its tracker is reset too.
  task automatic case_abutting_resets();
    bit [4:0] handshakes;
    int ready_edges;
    note("case abutting_resets: csr_rst_n low over one csr_clk edge, then rst_n low from the negedge where it rises");
    wait_quiet();
    wait_dram_quiet();

    // Lower csr_rst_n over a plain edge and a csr_clk edge
    @(negedge clk);
    while (csr_phase) begin
      @(negedge clk);
    end
    csr_rst_n = 0;
    model.set_threshold(2);
    model.set_pause(0);
    merge_pause = 0;
    @(negedge clk);
    @(negedge clk);

    // Hand over to rst_n and check the ports after each edge
    csr_rst_n = 1;
    rst_n = 0;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(negedge clk);
      handshakes = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
      if (edge_count < 6 && handshakes != 5'b00000) begin
        fail($sformatf("abutting resets: awready, wready, bvalid, arready, rvalid %05b at edge %0d of rst_n, expected all low",
                       handshakes, edge_count));
      end
      if (edge_count == 6 && handshakes != 5'b11010) begin
        fail($sformatf("abutting resets: awready, wready, bvalid, arready, rvalid %05b at edge 6 of rst_n, expected 11010",
                       handshakes));
      end
    end

    // Release rst_n after the hold has ended
    cycles(4);
    @(negedge clk);
    rst_n = 1;
    reset_cycle = bench_log_pkg::cycle;
    ready_after_release(ready_edges);
    resync_after_reset();
    if (ready_edges != core_reset_ready) begin
      fail($sformatf("req_ready rose at edge %0d after abutting resets, expected edge %0d as after a core reset alone",
                     ready_edges, core_reset_ready));
    end
    expect_defaults("after abutting resets");
    note("case abutting_resets done");
  endtask

  // ------------------------------------------------------------------
  // req_ready through short core resets

  // The front end comes out of a short core reset before the banks have
  // closed their request ports, so req_ready then depends on each bank
  // closing its port at the first edge of its own reset. Edges are counted
  // from the one that first samples rst_n low. A reset of one edge ends in
  // the front end at the edge where it starts in the banks, so req_ready
  // can be high for that one cycle, and that length is not checked here.
  task automatic case_short_reset();
    int ready_edges;

    note("case short_reset: req_ready low through the row clearing after core resets of two and three edges");
    for (int length = 2; length <= 3; length++) begin
      wait_quiet();
      wait_dram_quiet();

      // Hold rst_n low for the chosen edges and watch req_ready after each edge
      @(negedge clk);
      rst_n = 0;
      for (int edge_count = 0; edge_count <= length + 64; edge_count++) begin
        @(negedge clk);
        if (edge_count == length - 1) begin
          rst_n = 1;
          reset_cycle = bench_log_pkg::cycle;
        end
        if (edge_count >= 1 && req_ready) begin
          fail($sformatf("req_ready high after edge %0d of a core reset of %0d edges, while the banks clear their rows",
                         edge_count, length));
        end
      end

      // Wait for the banks to open again
      ready_after_release(ready_edges);
      note($sformatf("core reset of %0d edges: req_ready rose after edge %0d", length, length + 65 + ready_edges));
      resync_after_reset();
    end
    note("case short_reset done");
  endtask

  // Run one case alone
  task automatic run_case(string name);
    cycle_limit = 250000;
    if (name != "joint_reset" && name != "power_on" && name != "abutting_resets") begin
      set_map_base(random_base());
    end
    case (name)
      "set_aside_read": fork case_set_aside_read(); join
      "set_aside_many": fork case_set_aside_many(); join
      "write_fault": fork case_write_fault(); join
      "kill_refused": fork case_kill_refused(); join
      "probe_alias": fork case_probe_alias(); join
      "miss_stream": fork case_miss_stream(); join
      "crowded_park": fork case_crowded_park(); join
      "held_aside": fork case_held_aside(); join
      "run_rotation": fork case_run_rotation(); join
      "open_row_merge": fork case_open_row_merge(); join
      "lone_park": fork case_lone_park(); join
      "offer_order": fork case_offer_order(); join
      "reset_csr_merge": fork case_reset_csr_merge(); join
      "page_rate": fork case_page_rate(); join
      "spread_pages": fork case_spread_pages(0); join
      "spread_pages_interleaved": fork case_spread_pages(1); join
      "journal_full": fork case_journal_full(); join
      "short_reset": fork case_short_reset(); join
      "power_on": fork case_power_on(); join
      "abutting_resets": begin
        fork case_power_on(); join
        fork case_abutting_resets(); join
      end
      default: fork case_joint_reset(); join
    endcase
    finish_run(1);
  endtask
