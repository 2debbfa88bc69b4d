// Merger entry scan

module l2p_merger_scan #(
  parameter RUNS = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  // bucket
  input  wire [5:0]   bucket,
  input  wire [11:0]  row_count,
  input  wire         sweep_start,
  output wire         sweep_done,
  input  wire         redo,

  // page passes
  input  wire         pass_start,
  input  wire         pass_slot,
  input  wire         pass_again,
  output wire [1:0]   pass_done,
  output wire         running,

  // pages held by the slots
  input  wire [21:0]  page_a,
  input  wire [21:0]  page_b,
  input  wire         busy_a,
  input  wire         busy_b,

  // next page to merge
  input  wire         take_next,
  output wire         next_valid,
  output wire [21:0]  next_page,

  // ring
  input  wire [255:0] head_data,
  input  wire [2:0]   head_run,
  output wire         rotate,

  // staging buffer patches
  output wire         patch_read,
  output wire         patch_write,
  output wire         patch_slot,
  output wire [7:0]   patch_word,
  output wire [1:0]   patch_lane,
  output wire [31:0]  patch_ppa,

  // events
  output wire         evt_entry_dropped,
  output wire [13:0]  evt_drop_location
);

  localparam ROWS = 4 * RUNS;
  localparam [3:0] RUN_COUNT = RUNS;
  localparam [4:0] ROW_COUNT = ROWS;
  localparam [2:0] LAST_RUN = RUNS - 1;
  localparam HINT = 6;

  reg                 active;
  reg                 passing;
  reg                 slot;
  reg                 again;
  reg  [4:0]          row;
  reg  [1:0]          row_bank;
  reg  [2:0]          row_run;
  reg  [3:0]          entry;
  reg  [4*ROWS-1:0]   entry_keep;
  reg  [4*ROWS-1:0]   entry_done;
  reg  [HINT*4*ROWS-1:0] entry_hint;
  reg  [4*ROWS-1:0]   entry_mine;

  reg                 fetched;
  reg  [63:0]         fetched_code;
  reg  [4:0]          fetched_row;
  reg  [1:0]          fetched_entry;
  reg  [1:0]          fetched_bank;
  reg  [2:0]          fetched_run;
  reg                 fetched_keep;
  reg                 fetched_done;
  reg                 fetched_mine;

  reg                 staged;
  reg  [4:0]          staged_row;
  reg  [1:0]          staged_entry;
  reg  [1:0]          staged_bank;
  reg  [2:0]          staged_run;
  reg  [23:0]         staged_tag;
  reg  [31:0]         staged_ppa;
  reg                 staged_live;
  reg                 staged_bad;
  reg                 staged_keep;
  reg                 staged_done;
  reg                 staged_own;
  reg                 staged_mine;
  reg                 phase;

  reg                 swept;
  reg  [1:0]          passed;
  reg                 reported;
  reg                 found;
  reg  [21:0]         found_page;
  reg                 spare;
  reg  [21:0]         spare_page;
  reg                 crowded;
  reg                 dropped;
  reg  [13:0]         drop_location;

  wire [3:0]          keep_row;
  wire [3:0]          done_row;
  wire [3:0]          mine_row;
  wire [HINT-1:0]     pass_hint;
  wire [HINT-1:0]     staged_hint;
  wire [3:0]          visit_row;
  wire [2:0]          bank_rows;
  wire [3:0]          reach;
  wire                loaded;
  wire                row_active;
  wire                issuing;
  wire [63:0]         head_code;
  wire [56:0]         decoded;
  wire                uncorrectable;

  wire [21:0]         own_page;
  wire [21:0]         staged_page;
  wire                match_a;
  wire                match_b;
  wire                match_found;
  wire [3:0]          entry_later;
  wire                row_end;
  wire                patching;
  wire                stall;
  wire                advance;
  wire                issue;
  wire                settle;
  wire                keep_now;
  wire                candidate;
  wire                dropping;
  wire                pass_over;
  wire [6:0]          flag_index;

  // flags and load state of the head row
  assign keep_row = entry_keep[4*row +: 4];
  assign done_row = entry_done[4*row +: 4];
  assign mine_row = entry_mine[4*row +: 4];
  assign bank_rows = row_count[3*row_bank +: 3];
  assign reach = {1'b0, row_run} + {1'b0, bank_rows};
  assign loaded = reach >= RUN_COUNT;

  // A sweep visits every loaded row. A pass visits the kept entries, and
  // skips the finished ones unless its page is written again, since only
  // that page can have finished entries. While both next pages are held, a
  // pass also skips the entries whose page hint differs from its own page.
  assign visit_row = keep_row & ~(done_row & {4{~again}}) & (mine_row | {4{~crowded}});
  assign row_active = passing ? (|visit_row) : loaded;
  assign issuing = active & (row != ROW_COUNT);

  // The entry of the head row is counted one-hot, which keeps a decoder off
  // the 256 select loads.
  assign head_code = (head_data[63:0] & {64{entry[0]}})
                   | (head_data[127:64] & {64{entry[1]}})
                   | (head_data[191:128] & {64{entry[2]}})
                   | (head_data[255:192] & {64{entry[3]}});

  // decode the entry fetched from the head in the cycle before
  ecc_decode u_decode (
    .code          (fetched_code),
    .data          (decoded),
    .corrected     (),
    .uncorrectable (uncorrectable)
  );

  // The page of a pass stays in its slot for the whole pass, so the match
  // that decides a patch is formed while the entry is staged. No entry
  // staged after the slot's part of the pass patches, because the slot may
  // be draining by then.
  assign own_page = slot ? page_b : page_a;

  // compare the staged entry with the pages in flight
  assign staged_page = staged_tag[23:2];
  assign match_a = staged_page == page_a;
  assign match_b = staged_page == page_b;
  assign match_found = staged_page == found_page;

  // A patch reads the word in one cycle and writes it in the next, so the
  // scan holds for one cycle on every patch.
  assign patching = staged & passing & staged_keep & staged_own;
  assign stall = patching & ~phase;
  assign advance = issuing & ~stall;
  assign issue = advance & row_active;

  // A pass leaves a row after the last entry it visits.
  assign entry_later = {entry[2:0], 1'b0} | {entry[1:0], 2'b0} | {entry[0], 3'b0};
  assign row_end = entry[3] | (passing & ~(|(visit_row & entry_later)));
  assign rotate = advance & (~row_active | row_end);
  assign settle = staged & ~stall;

  // The slot's part of a pass is over once every entry with its page hint
  // has been issued and none of them is still on its way to a patch. The
  // ring then turns back to its first row without the slot.
  assign pass_over = active & passing & ~reported & ~(|entry_mine)
                   & ~(fetched & fetched_mine) & ~(staged & staged_mine);

  // The first two unfinished pages that no slot holds are the next pages,
  // so a slot that frees up need not wait for the next pass to find one.
  // A bucket read again for a page write that failed has no next pages,
  // and its sweep drops no entry a second time.
  assign keep_now = passing ? staged_keep : (staged_live & ~staged_bad);
  assign candidate = settle & keep_now & ~staged_done & ~(busy_a & match_a) & ~(busy_b & match_b)
                   & ~(found & match_found) & ~spare & ~redo;
  assign dropping = settle & ~passing & staged_bad & ~redo;

  // walk the ring
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetched <= 1'b0;
      staged <= 1'b0;
      phase <= 1'b0;
      swept <= 1'b0;
      passed <= 2'b00;
      reported <= 1'b0;
    end else begin
      swept <= 1'b0;
      passed <= {pass_over & slot, pass_over & ~slot};
      phase <= stall;
      if (~stall) begin
        fetched <= issue;
        staged <= fetched;
      end
      if (sweep_start | pass_start)
        reported <= 1'b0;
      else if (pass_over)
        reported <= 1'b1;
      if (sweep_start | pass_start) begin
        active <= 1'b1;
      end else if (active & ~issuing & ~fetched & ~staged) begin
        active <= 1'b0;
        swept <= ~passing;
      end
    end
  end

  always @(posedge clk) begin
    if (sweep_start | pass_start) begin
      passing <= pass_start;
      slot <= pass_slot;
      again <= pass_start & pass_again;
      row <= 5'd0;
      row_bank <= 2'd0;
      row_run <= 3'd0;
      entry <= 4'b0001;
    end else if (rotate) begin
      row <= row + 5'd1;
      entry <= 4'b0001;
      if (row_run == LAST_RUN) begin
        row_run <= 3'd0;
        row_bank <= row_bank + 2'd1;
      end else begin
        row_run <= row_run + 3'd1;
      end
    end else if (issue) begin
      entry <= {entry[2:0], 1'b0};
    end
  end

  // fetch the entry at the head, then stage it decoded
  always @(posedge clk) begin
    if (issue) begin
      fetched_code <= head_code;
      fetched_row <= row;
      fetched_entry <= {entry[3] | entry[2], entry[3] | entry[1]};
      fetched_bank <= row_bank;
      fetched_run <= head_run;
      fetched_keep <= |(keep_row & entry);
      fetched_done <= |(done_row & entry);
      fetched_mine <= |(mine_row & entry);
    end
  end

  always @(posedge clk) begin
    if (fetched & ~stall) begin
      staged_row <= fetched_row;
      staged_entry <= fetched_entry;
      staged_bank <= fetched_bank;
      staged_run <= fetched_run;
      staged_tag <= decoded[55:32];
      staged_ppa <= decoded[31:0];
      staged_live <= decoded[56];
      staged_bad <= uncorrectable;
      staged_keep <= fetched_keep;
      staged_done <= fetched_done;
      staged_own <= (decoded[55:34] == own_page) & ~reported;
      staged_mine <= fetched_mine;
    end
  end

  // Fold the page number into a short hint. Entries of one page share it.
  function [HINT-1:0] page_hint;
    input [21:0] page;
    begin
      page_hint = page[5:0] ^ page[11:6];
    end
  endfunction

  assign pass_hint = page_hint(pass_slot ? page_b : page_a);
  assign staged_hint = page_hint(staged_page);

  // entry flags
  assign flag_index = {staged_row, staged_entry};

  genvar f;
  generate
    for (f = 0; f < 4*ROWS; f = f + 1) begin : g_flag
      always @(posedge clk) begin
        if (sweep_start) begin
          entry_keep[f] <= 1'b0;
          entry_done[f] <= 1'b0;
        end else if (settle & (flag_index == f)) begin
          if (~passing)
            entry_keep[f] <= keep_now;
          if (patching)
            entry_done[f] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (settle & ~passing & (flag_index == f))
          entry_hint[HINT*f +: HINT] <= staged_hint;
        if (pass_start)
          entry_mine[f] <= entry_keep[f] & ~(entry_done[f] & ~pass_again) & (entry_hint[HINT*f +: HINT] == pass_hint);
        else if (issue & (row == f / 4) & entry[f % 4])
          entry_mine[f] <= 1'b0;
      end
    end
  endgenerate

  // Keep the next pages until they are taken. A bucket that is set aside
  // leaves its pages untaken, so the next sweep drops them. The walk reads
  // found and spare both held from a register of its own, which keeps a gate
  // off the path to the ring's clock gates.
  always @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      spare <= 1'b0;
      crowded <= 1'b0;
    end else if (sweep_start) begin
      found <= 1'b0;
      spare <= 1'b0;
      crowded <= 1'b0;
    end else if (take_next) begin
      found <= spare | candidate;
      spare <= 1'b0;
      crowded <= 1'b0;
    end else if (candidate) begin
      found <= 1'b1;
      spare <= found;
      crowded <= found;
    end
  end

  always @(posedge clk) begin
    if (take_next & spare)
      found_page <= spare_page;
    else if (candidate & (~found | take_next))
      found_page <= staged_page;
    if (candidate & found & ~take_next)
      spare_page <= staged_page;
  end

  // report dropped entries
  always @(posedge clk) begin
    if (!rst_n)
      dropped <= 1'b0;
    else
      dropped <= dropping;
  end

  always @(posedge clk) begin
    if (dropping)
      drop_location <= {staged_entry, 1'b0, staged_run, bucket, staged_bank};
  end

  assign sweep_done = swept;
  assign pass_done = passed;
  assign running = active;
  assign next_valid = found;
  assign next_page = found_page;
  assign patch_read = patching & ~phase;
  assign patch_write = patching & phase;
  assign patch_slot = slot;
  assign patch_word = {staged_tag[1:0], bucket ^ staged_tag[7:2]};
  assign patch_lane = staged_bank;
  assign patch_ppa = staged_ppa;
  assign evt_entry_dropped = dropped;
  assign evt_drop_location = drop_location;

endmodule
