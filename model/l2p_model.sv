// L2P reference model

package l2p_model_pkg;

  localparam int BANKS = 4;
  localparam int BUCKETS = 64;
  localparam int SLOTS = 4;

  localparam bit [2:0] OP_LOOKUP = 3'd1;
  localparam bit [2:0] OP_UPDATE = 3'd2;
  localparam bit [2:0] OP_RELOCATION = 3'd3;

  localparam bit [2:0] ST_HIT = 3'd1;
  localparam bit [2:0] ST_MAP = 3'd2;
  localparam bit [2:0] ST_DONE = 3'd3;
  localparam bit [2:0] ST_APPLIED = 3'd4;
  localparam bit [2:0] ST_REJECTED = 3'd5;
  localparam bit [2:0] ST_KILLED = 3'd6;
  localparam bit [2:0] ST_ERROR = 3'd7;

  typedef enum bit [1:0] {
    SLOT_VALID = 2'd1,
    SLOT_BAD = 2'd2
  } slot_kind_t;

  typedef struct {
    slot_kind_t kind;
    bit corrected;
    bit [31:0] lba;
    bit [31:0] ppa;
    int row;
    int run;
    int slot;
  } entry_t;

  // Allowed outcomes of one request
  typedef struct {
    bit [7:0] allowed;
    bit [7:0][31:0] ppa;
    bit any_legal_ppa;
    bit journal;
    bit dram;
    bit killable;
    bit insert_unsure;
  } expect_t;

  // Outcome of an insert
  localparam int INSERT_PLACED = 0;
  localparam int INSERT_REFUSED = 1;
  localparam int INSERT_UNSURE = 2;
  localparam int INSERT_OPEN = 3;

  typedef struct {
    int bank;
    int bucket;
    int run;
    int slot;
  } drop_t;

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_HIT: return "hit";
      ST_MAP: return "map";
      ST_DONE: return "done";
      ST_APPLIED: return "applied";
      ST_REJECTED: return "rejected";
      ST_KILLED: return "killed";
      ST_ERROR: return "error";
      default: return "none";
    endcase
  endfunction

  function automatic int bank_of(bit [31:0] lba);
    return int'(lba[1:0]);
  endfunction

  function automatic int bucket_of(bit [31:0] lba);
    return int'(lba[7:2] ^ lba[15:10]);
  endfunction

  function automatic bit [21:0] page_of(bit [31:0] lba);
    return lba[31:10];
  endfunction

  // Rebuild an LBA
  function automatic bit [31:0] lba_from(int bank, int bucket, bit [23:0] tag);
    bit [5:0] low;
    low = 6'(bucket) ^ tag[7:2];
    return {tag, low, 2'(bank)};
  endfunction

  // Map word of unwritten DRAM
  function automatic bit [31:0] fresh_word(bit [39:0] address);
    bit [31:0] x;
    x = address[33:2] ^ {address[39:34], 26'd0};
    x = x * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  class journal_bucket;
    entry_t entries[$];
    entry_t waiting[$];
    int oldest;
    int sealed;
    bit loose;
    bit run_known;
    int pending_relocations;

    function new();
      clear();
      oldest = 0;
      run_known = 1;
    endfunction

    function void clear();
      entries.delete();
      waiting.delete();
      sealed = 0;
      loose = 0;
      pending_relocations = 0;
    endfunction

    function int active_row();
      return oldest + sealed;
    endfunction

    function int used_in_row(int row);
      int count;
      count = 0;
      foreach (entries[i]) begin
        if (entries[i].row == row) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit is_empty();
      return entries.size() == 0 && waiting.size() == 0;
    endfunction

    // Sort a row around bad entries
    function void sort_row(int row);
      int free_slots[$];
      int members[$];
      bit pinned[SLOTS];
      int next;
      foreach (pinned[s]) begin
        pinned[s] = 0;
      end
      foreach (entries[i]) begin
        if (entries[i].row == row && entries[i].kind == SLOT_BAD) begin
          pinned[entries[i].slot] = 1;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (!pinned[s]) begin
          free_slots.push_back(s);
        end
      end
      foreach (entries[i]) begin
        if (entries[i].row == row && entries[i].kind == SLOT_VALID) begin
          members.push_back(i);
        end
      end
      for (int a = 0; a < members.size(); a++) begin
        for (int b = a + 1; b < members.size(); b++) begin
          if (entries[members[b]].lba[31:8] < entries[members[a]].lba[31:8]) begin
            next = members[a];
            members[a] = members[b];
            members[b] = next;
          end
        end
      end
      foreach (members[m]) begin
        entries[members[m]].slot = free_slots[m];
      end
    endfunction

    // Refresh check bits of a row
    function void refresh_row(int row);
      foreach (entries[i]) begin
        if (entries[i].row == row && entries[i].kind == SLOT_VALID) begin
          entries[i].corrected = 0;
        end
      end
    endfunction
  endclass

  class l2p_model;
    int runs;
    int threshold;
    bit pause;
    bit [39:0] map_base;
    bit flushing;

    journal_bucket buckets[BANKS][BUCKETS];
    journal_bucket before_reset[BANKS][BUCKETS];
    bit parked[BANKS];

    // Buckets whose merge cannot succeed, and map pages that fail every read
    bit will_set_aside[BUCKETS];
    bit set_aside[BUCKETS];
    bit rows_unknown[BUCKETS];
    bit broken_page[bit [21:0]];

    bit [31:0] dram_image[bit [31:0]];
    bit [31:0] image_before_reset[bit [31:0]];
    bit resync_pending[bit [31:0]];
    int miss_errors[bit [31:0]];

    bit inject_armed[BANKS];
    bit [1:0] inject_flip[BANKS];
    bit [5:0] inject_bit0[BANKS];
    bit [5:0] inject_bit1[BANKS];

    longint corrected_reads;
    longint parks;
    longint dropped;
    drop_t last_drops[$];
    bit park_seen;
    int held_at_first_park[BANKS];
    string problems[$];

    function new();
      runs = 4;
      threshold = 2;
      pause = 0;
      map_base = 40'd0;
      flushing = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          buckets[bank][bucket] = new();
          before_reset[bank][bucket] = new();
        end
        parked[bank] = 0;
        inject_armed[bank] = 0;
      end
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        will_set_aside[bucket] = 0;
        set_aside[bucket] = 0;
        rows_unknown[bucket] = 0;
      end
      corrected_reads = 0;
      parks = 0;
      dropped = 0;
      park_seen = 0;
    endfunction

    function bit [39:0] map_address(bit [31:0] lba);
      return map_base + {6'd0, lba, 2'b00};
    endfunction

    function bit [31:0] dram_value(bit [31:0] lba);
      if (dram_image.exists(lba)) begin
        return dram_image[lba];
      end
      return fresh_word(map_address(lba));
    endfunction

    function journal_bucket bucket_for(bit [31:0] lba);
      return buckets[bank_of(lba)][bucket_of(lba)];
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    // Merge settings
    function void set_threshold(int value);
      threshold = value;
      check_merge_start();
    endfunction

    function void set_pause(bit value);
      pause = value;
      check_merge_start();
    endfunction

    // A bucket that is or will be set aside keeps its rows until a retry, so the model still follows them.
    function void mark_index_loose(int bucket);
      if (will_set_aside[bucket] || set_aside[bucket]) begin
        return;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        make_loose(buckets[bank][bucket]);
      end
    endfunction

    // A full bucket can merge at any time once merges run, so its rows are no longer followed.
    function void check_merge_start();
      if (pause) begin
        return;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          if (buckets[bank][bucket].sealed >= threshold) begin
            mark_index_loose(bucket);
          end
        end
      end
    endfunction

    function void arm_inject(int bank, bit [1:0] flip, bit [5:0] bit0, bit [5:0] bit1);
      inject_armed[bank] = 1;
      inject_flip[bank] = flip;
      inject_bit0[bank] = bit0;
      inject_bit1[bank] = bit1;
    endfunction

    function void add_miss_error(bit [31:0] lba);
      if (miss_errors.exists(lba)) begin
        miss_errors[lba]++;
      end
      else begin
        miss_errors[lba] = 1;
      end
    endfunction

    // Count corrected entries read
    function void count_read(bit [31:0] lba);
      journal_bucket jb;
      jb = bucket_for(lba);
      foreach (jb.entries[i]) begin
        if (jb.entries[i].kind == SLOT_VALID && jb.entries[i].corrected) begin
          corrected_reads++;
        end
      end
    endfunction

    // Find the newest delta (0 none, 1 found, 2 uncorrectable entry in the way)
    function int find(bit [31:0] lba, output bit [31:0] ppa);
      journal_bucket jb;
      int newest;
      bit row_match;
      bit row_bad;
      bit [31:0] row_ppa;
      jb = bucket_for(lba);
      ppa = 32'd0;
      for (int w = jb.waiting.size() - 1; w >= 0; w--) begin
        if (jb.waiting[w].lba == lba) begin
          ppa = jb.waiting[w].ppa;
          return 1;
        end
      end
      newest = jb.oldest - 1;
      foreach (jb.entries[i]) begin
        if (jb.entries[i].row > newest) begin
          newest = jb.entries[i].row;
        end
      end
      for (int row = newest; row >= jb.oldest; row--) begin
        row_match = 0;
        row_bad = 0;
        row_ppa = 32'd0;
        foreach (jb.entries[i]) begin
          if (jb.entries[i].row == row) begin
            if (jb.entries[i].kind == SLOT_BAD) begin
              row_bad = 1;
            end
            else if (jb.entries[i].lba == lba) begin
              row_match = 1;
              row_ppa = jb.entries[i].ppa;
            end
          end
        end
        if (row_match) begin
          ppa = row_ppa;
          return 1;
        end
        if (row_bad) begin
          return 2;
        end
      end
      return 0;
    endfunction

    function bit would_park(bit [31:0] lba);
      journal_bucket jb;
      int active;
      jb = bucket_for(lba);
      if (jb.loose) begin
        return 0;
      end
      if (jb.waiting.size() > 0 || jb.sealed >= runs) begin
        return 1;
      end
      active = jb.active_row();
      foreach (jb.entries[i]) begin
        if (jb.entries[i].row == active && jb.entries[i].kind == SLOT_VALID && jb.entries[i].lba == lba) begin
          return 0;
        end
      end
      return jb.used_in_row(active) == SLOTS && jb.sealed + 1 >= runs;
    endfunction

    function int held(int bank);
      int count;
      count = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        foreach (buckets[bank][bucket].entries[i]) begin
          if (buckets[bank][bucket].entries[i].kind == SLOT_VALID) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Decide an insert in a bucket that is or will be set aside. An insert
    // that finds no room in the active row is refused once the bucket is set
    // aside. Before that it parks or stops, and is refused if the set-aside
    // comes first. A full active row with an empty row after it is left open.
    function int insert_outcome(bit [31:0] lba);
      journal_bucket jb;
      int index;
      int active;
      bit overwrite;
      bit room;
      jb = bucket_for(lba);
      index = bucket_of(lba);
      if (!will_set_aside[index] && !set_aside[index]) begin
        return INSERT_PLACED;
      end
      if (rows_unknown[index] || jb.loose) begin
        return INSERT_OPEN;
      end
      active = jb.active_row();
      overwrite = 0;
      room = 0;
      if (jb.sealed < runs) begin
        foreach (jb.entries[i]) begin
          if (jb.entries[i].row == active && jb.entries[i].kind == SLOT_VALID && jb.entries[i].lba == lba) begin
            overwrite = 1;
          end
        end
        room = jb.used_in_row(active) < SLOTS;
      end

      // Behind a parked insert
      if (jb.waiting.size() > 0) begin
        if (set_aside[index]) begin
          return overwrite ? INSERT_OPEN : INSERT_REFUSED;
        end
        return INSERT_UNSURE;
      end

      if (overwrite || room) begin
        return INSERT_PLACED;
      end
      if (jb.sealed + 1 < runs) begin
        return (set_aside[index] || !pause) ? INSERT_OPEN : INSERT_PLACED;
      end
      return set_aside[index] ? INSERT_REFUSED : INSERT_UNSURE;
    endfunction

    // Insert a delta
    function int insert(bit [31:0] lba, bit [31:0] ppa);
      journal_bucket jb;
      int bank;
      int outcome;
      bit [1:0] flips;
      entry_t entry;
      bank = bank_of(lba);
      jb = bucket_for(lba);
      outcome = insert_outcome(lba);
      if (outcome == INSERT_OPEN) begin
        problem($sformatf("insert of LBA %08h into a set-aside bucket, where the specification leaves the outcome open", lba));
        outcome = INSERT_UNSURE;
      end
      if (outcome == INSERT_REFUSED) begin
        return outcome;
      end
      flips = 2'b00;
      if (inject_armed[bank]) begin
        flips = inject_flip[bank];
        if (flips == 2'b11 && inject_bit0[bank] == inject_bit1[bank]) begin
          flips = 2'b00;
        end
        inject_armed[bank] = 0;
      end
      if (jb.pending_relocations > 0) begin
        loosen(jb, lba);
      end
      entry.kind = SLOT_VALID;
      entry.corrected = 0;
      entry.lba = lba;
      entry.ppa = ppa;
      entry.slot = 0;
      entry.row = -1;
      entry.run = -1;

      // Queue behind a parked insert
      if (!jb.loose && jb.waiting.size() > 0) begin
        if (flips != 2'b00) begin
          problem("error injection into a parked insert");
        end
        jb.waiting.push_back(entry);
        return outcome;
      end
      place(jb, entry, flips);
      return outcome;
    endfunction

    // Take back an insert that was answered error
    function void insert_refused(bit [31:0] lba, bit [31:0] ppa);
      journal_bucket jb;
      jb = bucket_for(lba);
      foreach (jb.waiting[w]) begin
        if (jb.waiting[w].lba == lba && jb.waiting[w].ppa == ppa) begin
          jb.waiting.delete(w);
          return;
        end
      end
      foreach (jb.entries[i]) begin
        if (jb.entries[i].kind == SLOT_VALID && jb.entries[i].lba == lba && jb.entries[i].ppa == ppa) begin
          jb.entries.delete(i);
          return;
        end
      end
      problem($sformatf("insert of LBA %08h answered error, but the model no longer holds it", lba));
    endfunction

    // Loosen a bucket whose order of inserts the model cannot know. Its
    // sealed count can then part from the bank's, and a merge of that
    // index reads every bank, so the index is loosened in all four banks.
    function void loosen(journal_bucket jb, bit [31:0] lba);
      if (will_set_aside[bucket_of(lba)] || set_aside[bucket_of(lba)]) begin
        problem($sformatf("LBA %08h: a race in a set-aside bucket, which the model cannot follow", lba));
        return;
      end
      make_loose(jb);
      mark_index_loose(bucket_of(lba));
    endfunction

    function void place(journal_bucket jb, entry_t entry, bit [1:0] flips);
      int bank;
      int active;
      int index;
      bank = bank_of(entry.lba);
      active = jb.active_row();

      // Overwrite in the active row
      if (jb.loose || jb.sealed < runs) begin
        foreach (jb.entries[i]) begin
          if (jb.entries[i].row == active && jb.entries[i].kind == SLOT_VALID && jb.entries[i].lba == entry.lba) begin
            jb.entries[i].ppa = entry.ppa;
            jb.entries[i].run = jb.run_known ? (active % runs) : -1;
            jb.refresh_row(active);
            apply_flips(jb, i, flips);
            return;
          end
        end
      end

      // Seal a full active row
      if (jb.loose || jb.sealed < runs) begin
        if (jb.used_in_row(active) == SLOTS) begin
          jb.sealed++;
          active++;
          if (!pause && jb.sealed >= threshold) begin
            mark_index_loose(bucket_of(entry.lba));
          end
        end
      end

      // Park without an empty row
      if (!jb.loose && jb.sealed >= runs) begin
        if (flips != 2'b00) begin
          problem("error injection into a parked insert");
        end
        if (!parked[bank]) begin
          parked[bank] = 1;
          parks++;
          if (!park_seen) begin
            park_seen = 1;
            for (int other = 0; other < BANKS; other++) begin
              held_at_first_park[other] = held(other);
            end
          end
        end
        jb.waiting.push_back(entry);
        return;
      end

      // Note the run while the bucket's rows are followed exactly. A merge
      // that drops the entry logs that run.
      entry.row = active;
      entry.run = jb.run_known ? (active % runs) : -1;
      jb.entries.push_back(entry);
      index = jb.entries.size() - 1;
      jb.refresh_row(active);
      jb.sort_row(active);
      apply_flips(jb, index, flips);
    endfunction

    // Stop following a bucket's rows, with its parked inserts ahead of later ones
    function void make_loose(journal_bucket jb);
      entry_t queued[$];
      if (jb.loose) begin
        return;
      end
      jb.loose = 1;
      jb.run_known = 0;
      queued = jb.waiting;
      jb.waiting.delete();
      foreach (queued[w]) begin
        place(jb, queued[w], 2'b00);
      end
    endfunction

    function void apply_flips(journal_bucket jb, int index, bit [1:0] flips);
      if (flips == 2'b11) begin
        jb.entries[index].kind = SLOT_BAD;
        if (jb.loose) begin
          problem("uncorrectable entry in a bucket whose rows the model cannot follow");
        end
      end
      else if (flips != 2'b00) begin
        jb.entries[index].corrected = 1;
        if (jb.loose) begin
          problem("corrected entry in a bucket whose rows the model cannot follow");
        end
      end
    endfunction

    function bit has_flags(bit [31:0] lba);
      journal_bucket jb;
      jb = bucket_for(lba);
      foreach (jb.entries[i]) begin
        if (jb.entries[i].kind == SLOT_BAD || jb.entries[i].corrected) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Current PPA of an LBA
    function bit [31:0] current(bit [31:0] lba);
      bit [31:0] ppa;
      int found;
      found = find(lba, ppa);
      if (found == 1) begin
        return ppa;
      end
      return dram_value(lba);
    endfunction

    function bit in_journal(bit [31:0] lba);
      bit [31:0] ppa;
      return find(lba, ppa) != 0;
    endfunction

    function expect_t accept(bit [2:0] op, bit [31:0] lba, bit [31:0] ppa, bit [31:0] old_ppa);
      expect_t outcome;
      journal_bucket jb;
      bit [31:0] value;
      int found;
      int code;
      outcome.allowed = 8'd0;
      outcome.ppa = '0;
      outcome.any_legal_ppa = 0;
      outcome.journal = 0;
      outcome.dram = 0;
      outcome.killable = 0;
      outcome.insert_unsure = 0;
      jb = bucket_for(lba);
      case (op)
        OP_LOOKUP: begin
          count_read(lba);
          found = find(lba, value);
          if (found == 2) begin
            outcome.allowed[ST_ERROR] = 1;
            outcome.journal = 1;
          end
          else if (found == 1) begin
            outcome.allowed[ST_HIT] = 1;
            outcome.ppa[ST_HIT] = value;
            if (jb.loose) begin
              outcome.allowed[ST_MAP] = 1;
              outcome.ppa[ST_MAP] = value;
            end
            else begin
              outcome.journal = 1;
            end
          end
          else begin
            outcome.dram = 1;
            if (resync_pending.exists(lba)) begin
              outcome.allowed[ST_MAP] = 1;
              outcome.any_legal_ppa = 1;
            end
            else if (take_miss_error(lba)) begin
              outcome.allowed[ST_ERROR] = 1;
            end
            else begin
              outcome.allowed[ST_MAP] = 1;
              outcome.ppa[ST_MAP] = dram_value(lba);
            end
          end
        end

        OP_UPDATE: begin
          count_read(lba);
          outcome.journal = 1;
          code = insert(lba, ppa);
          if (code == INSERT_REFUSED) begin
            outcome.allowed[ST_ERROR] = 1;
          end
          else begin
            outcome.allowed[ST_DONE] = 1;
            resync_pending.delete(lba);
          end
          outcome = note_unsure(outcome, code);
        end

        OP_RELOCATION: begin
          count_read(lba);
          found = find(lba, value);
          if (resync_pending.exists(lba) && found == 0) begin
            problem($sformatf("relocation of LBA %08h before its DRAM word is known", lba));
          end
          if (found == 2) begin
            outcome.allowed[ST_ERROR] = 1;
            outcome.journal = 1;
          end
          else if (found == 1) begin
            outcome.journal = !jb.loose;
            outcome.killable = jb.loose;
            if (value == old_ppa) begin
              code = insert(lba, ppa);
              outcome = applied_or_refused(outcome, code, ppa);
            end
            else begin
              outcome.allowed[ST_REJECTED] = 1;
              outcome.ppa[ST_REJECTED] = value;
            end
          end
          else begin
            outcome.dram = 1;
            outcome.killable = 1;
            value = dram_value(lba);
            if (take_miss_error(lba)) begin
              outcome.allowed[ST_ERROR] = 1;
            end
            else if (value == old_ppa) begin
              count_read(lba);
              code = insert(lba, ppa);
              outcome = applied_or_refused(outcome, code, ppa);
              if (code != INSERT_REFUSED) begin
                jb.pending_relocations++;
              end
            end
            else begin
              outcome.allowed[ST_REJECTED] = 1;
              outcome.ppa[ST_REJECTED] = value;
            end
          end
        end

        default: begin
          outcome.allowed[ST_ERROR] = 1;
          outcome.journal = 1;
        end
      endcase
      return outcome;
    endfunction

    // An insert that may still be refused can be answered late, once the
    // bucket is set aside, so its answer is not held to acceptance order.
    function expect_t note_unsure(expect_t outcome, int code);
      if (code == INSERT_UNSURE) begin
        outcome.allowed[ST_ERROR] = 1;
        outcome.insert_unsure = 1;
        outcome.journal = 0;
      end
      return outcome;
    endfunction

    function expect_t applied_or_refused(expect_t outcome, int code, bit [31:0] ppa);
      if (code == INSERT_REFUSED) begin
        outcome.allowed[ST_ERROR] = 1;
        return outcome;
      end
      outcome.allowed[ST_APPLIED] = 1;
      outcome.ppa[ST_APPLIED] = ppa;
      return note_unsure(outcome, code);
    endfunction

    function bit take_miss_error(bit [31:0] lba);
      if (broken_page.exists(page_of(lba))) begin
        return 1;
      end
      if (miss_errors.exists(lba) && miss_errors[lba] > 0) begin
        miss_errors[lba]--;
        return 1;
      end
      return 0;
    endfunction

    // Close a relocation that read DRAM
    function void relocation_answered(bit [31:0] lba, bit [2:0] status, bit was_applied);
      journal_bucket jb;
      jb = bucket_for(lba);
      if (was_applied && jb.pending_relocations > 0) begin
        jb.pending_relocations--;
      end
    endfunction

    // Note a possible kill
    function void kill_race(bit [31:0] lba);
      journal_bucket jb;
      jb = bucket_for(lba);
      loosen(jb, lba);
    endfunction

    // A kill stands only if the killing update inserts
    function bit update_kills(bit [31:0] lba);
      return insert_outcome(lba) != INSERT_REFUSED;
    endfunction

    // Set-aside buckets
    function void expect_set_aside(int bucket);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (buckets[bank][bucket].loose) begin
          problem($sformatf("bucket %0d declared for a set-aside after the model stopped following its rows", bucket));
        end
      end
      will_set_aside[bucket] = 1;
    endfunction

    function void set_aside_seen();
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (will_set_aside[bucket]) begin
          will_set_aside[bucket] = 0;
          set_aside[bucket] = 1;
        end
      end
    endfunction

    // A retry merges every set-aside bucket again, so its rows are no longer followed.
    function void retry_set_aside();
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (set_aside[bucket] || will_set_aside[bucket]) begin
          set_aside[bucket] = 0;
          will_set_aside[bucket] = 0;
          rows_unknown[bucket] = 0;
          mark_index_loose(bucket);
        end
      end
    endfunction

    function void break_page(bit [21:0] page);
      broken_page[page] = 1;
    endfunction

    function void heal_page(bit [21:0] page);
      broken_page.delete(page);
    endfunction

    // The fence seals every non-empty active row. Whether it seals one of a bucket already set aside is left open.
    function void flush_started();
      journal_bucket jb;
      flushing = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          jb = buckets[bank][bucket];
          if (jb.is_empty()) begin
            continue;
          end
          if (set_aside[bucket]) begin
            rows_unknown[bucket] = 1;
          end
          else if (will_set_aside[bucket]) begin
            if (jb.sealed < runs && jb.used_in_row(jb.active_row()) > 0) begin
              jb.sealed++;
            end
          end
          else begin
            mark_index_loose(bucket);
          end
        end
      end
    endfunction

    // Retire every delta after a quiet flush
    function void flush_done();
      journal_bucket jb;
      int last_row;
      drop_t drop;
      last_drops.delete();
      flushing = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        if (will_set_aside[bucket]) begin
          will_set_aside[bucket] = 0;
          set_aside[bucket] = 1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        parked[bank] = 0;
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          jb = buckets[bank][bucket];

          // Keep what a set-aside bucket holds
          if (set_aside[bucket]) begin
            if (jb.waiting.size() > 0) begin
              parked[bank] = 1;
            end
            continue;
          end
          last_row = jb.oldest - 1;
          foreach (jb.entries[i]) begin
            if (jb.entries[i].row > last_row) begin
              last_row = jb.entries[i].row;
            end
          end
          for (int row = jb.oldest; row <= last_row; row++) begin
            foreach (jb.entries[i]) begin
              if (jb.entries[i].row == row) begin
                if (jb.entries[i].kind == SLOT_VALID) begin
                  dram_image[jb.entries[i].lba] = jb.entries[i].ppa;
                end
                else begin
                  dropped++;
                  drop.bank = bank;
                  drop.bucket = bucket;
                  drop.run = jb.entries[i].run;
                  drop.slot = jb.entries[i].slot;
                  last_drops.push_back(drop);
                end
              end
            end
          end
          foreach (jb.waiting[w]) begin
            dram_image[jb.waiting[w].lba] = jb.waiting[w].ppa;
          end
          if (jb.waiting.size() > 0) begin
            jb.run_known = 0;
          end
          if (jb.sealed > 0 || jb.used_in_row(jb.active_row()) > 0) begin
            jb.oldest = last_row + 1;
          end
          jb.clear();
        end
      end
    endfunction

    // Clear the journal at a core reset
    function void core_reset();
      journal_bucket keep;
      image_before_reset = dram_image;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          keep = before_reset[bank][bucket];
          before_reset[bank][bucket] = buckets[bank][bucket];
          buckets[bank][bucket] = keep;
          keep.clear();
          keep.oldest = 0;
          keep.run_known = 1;
          foreach (before_reset[bank][bucket].entries[i]) begin
            resync_pending[before_reset[bank][bucket].entries[i].lba] = 1;
          end
          foreach (before_reset[bank][bucket].waiting[w]) begin
            resync_pending[before_reset[bank][bucket].waiting[w].lba] = 1;
          end
        end
        parked[bank] = 0;
        inject_armed[bank] = 0;
      end
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        will_set_aside[bucket] = 0;
        set_aside[bucket] = 0;
        rows_unknown[bucket] = 0;
      end
      foreach (dram_image[lba]) begin
        resync_pending[lba] = 1;
      end
      flushing = 0;
      corrected_reads = 0;
      parks = 0;
      dropped = 0;
    endfunction

    // Check a map word after a core reset
    function bit legal_after_reset(bit [31:0] lba, bit [31:0] value);
      journal_bucket jb;
      bit [31:0] old_word;
      old_word = image_before_reset.exists(lba) ? image_before_reset[lba] : fresh_word(map_address(lba));
      if (value == old_word) begin
        return 1;
      end
      jb = before_reset[bank_of(lba)][bucket_of(lba)];
      foreach (jb.entries[i]) begin
        if (jb.entries[i].kind == SLOT_VALID && jb.entries[i].lba == lba && jb.entries[i].ppa == value) begin
          return 1;
        end
      end
      foreach (jb.waiting[w]) begin
        if (jb.waiting[w].lba == lba && jb.waiting[w].ppa == value) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void resync(bit [31:0] lba, bit [31:0] value);
      resync_pending.delete(lba);
      if (value == fresh_word(map_address(lba))) begin
        dram_image.delete(lba);
      end
      else begin
        dram_image[lba] = value;
      end
    endfunction

    function void pending_lbas(ref bit [31:0] list[$]);
      list.delete();
      foreach (resync_pending[lba]) begin
        list.push_back(lba);
      end
    endfunction

    // List LBAs with known map words
    function void known_lbas(ref bit [31:0] list[$]);
      list.delete();
      foreach (dram_image[lba]) begin
        list.push_back(lba);
      end
    endfunction

    function int journal_size();
      int count;
      count = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          count += buckets[bank][bucket].entries.size() + buckets[bank][bucket].waiting.size();
        end
      end
      return count;
    endfunction

    function bit exact(bit [31:0] lba);
      return !bucket_for(lba).loose;
    endfunction
  endclass

endpackage
