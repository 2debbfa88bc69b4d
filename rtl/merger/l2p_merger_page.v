// Merger page control

module l2p_merger_page (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   retry_limit,

  // bucket tags
  input  wire         tag,
  input  wire [1:0]   drop,
  input  wire         taking,
  input  wire         leave,
  output wire         ring_pending,
  output wire         ring_fault,
  output wire         wait_busy,
  output wire         wait_retry,
  output wire         wait_fault,

  // next page from the scan
  input  wire         next_valid,
  input  wire [21:0]  next_page,
  output wire         take_next,

  // patch passes
  input  wire         scan_running,
  output wire         pass_start,
  output wire         pass_slot,
  output wire         pass_again,
  input  wire [1:0]   pass_done,
  input  wire         patch_read,
  input  wire         patch_write,
  input  wire         patch_slot,
  input  wire [7:0]   patch_word,
  input  wire [1:0]   patch_lane,
  input  wire [31:0]  patch_ppa,
  output wire [21:0]  page_a,
  output wire [21:0]  page_b,
  output wire         busy_a,
  output wire         busy_b,

  // miss reads of the page about to be written
  output wire [21:0]  check_page,
  output wire         check_slot,
  output wire         check_capture,
  input  wire         check_blocked,

  // page reads
  output wire         read_request,
  output wire         read_slot,
  output wire [21:0]  read_page,
  output wire [2:0]   read_burst,
  input  wire         read_grant,
  input  wire         read_first,
  input  wire         read_second,
  input  wire [4:0]   read_id,
  input  wire         read_error,
  input  wire [255:0] read_data,

  // page writes
  output wire         write_request,
  output wire         write_slot,
  output wire [21:0]  write_page,
  output wire [2:0]   write_burst,
  input  wire         write_grant,
  input  wire         beat_free,
  output wire         beat_load,
  output wire [255:0] beat_data,
  input  wire         write_response,
  input  wire [4:0]   write_id,
  input  wire         write_error,

  // events
  output wire         evt_page_written,
  output wire [21:0]  evt_fault_page
);

  wire         ready_a;
  wire         ready_b;
  wire         track_busy_a;
  wire         track_busy_b;
  wire [21:0]  track_page_a;
  wire [21:0]  track_page_b;
  wire         track_tag_a;
  wire         track_tag_b;
  wire         holding_a;
  wire         holding_b;
  wire         pending_a;
  wire         pending_b;
  wire         page_tag_a;
  wire         page_tag_b;
  wire         retry_busy_a;
  wire         retry_busy_b;
  wire         retry_tag_a;
  wire         retry_tag_b;
  wire         filling_a;
  wire         filling_b;
  wire         ending_a;
  wire         ending_b;
  wire         hold_a;
  wire         hold_b;
  wire         filled_a;
  wire         filled_b;
  wire         patched_a;
  wire         patched_b;
  wire         due_a;
  wire         due_b;
  wire         again_a;
  wire         again_b;
  wire         take_a;
  wire         take_b;
  wire         request_a;
  wire         request_b;
  wire [2:0]   burst_a;
  wire [2:0]   burst_b;
  wire         page_beat;
  wire         page_response;
  wire [127:0] buffer_a;
  wire [127:0] buffer_b;
  wire         written_a;
  wire         written_b;
  wire         failed_read_a;
  wire         failed_read_b;
  wire         failed_write_a;
  wire         failed_write_b;
  wire [1:0]   failing;
  wire [43:0]  failing_page;
  wire [1:0]   stop;

  reg  [1:0]   halted;
  reg  [43:0]  halt_page;
  reg  [21:0]  fault_page;
  reg          first_b;
  reg          page_written;
  reg          captured_a;
  reg          captured_b;
  reg          next_seen;
  reg          next_clash;

  reg          draining;
  reg          drain_slot;
  reg  [21:0]  drain_page;
  reg          choice;
  reg  [1:0]   choice_age;
  reg  [3:0]   requested;
  reg  [7:0]   read_beat;
  reg          low_pending;
  reg          beat_ready;
  wire         low_gated_clk;
  reg  [127:0] low_half;

  wire         choice_patched;
  wire         choice_captured;
  wire         choice_due;
  wire         choice_other;
  wire         choice_turn;
  wire         choice_settled;
  wire         drain_begin;
  wire         transfer;
  wire         read_low_half;
  wire         drain_finish;
  wire [127:0] drain_data;

  // AXI does not order a read after a write of another ID, so a page whose
  // write still waits for its response is not taken. Nor is a page that the
  // waiting bucket holds in a buffer on its way to a write. The compares are
  // registered and trusted from the second cycle of the next page.
  always @(posedge clk) begin
    if (!rst_n)
      next_seen <= 1'b0;
    else
      next_seen <= next_valid & ~take_next;
  end

  always @(posedge clk) begin
    next_clash <= (track_busy_a & (track_page_a == next_page)) | (track_busy_b & (track_page_b == next_page))
                | (holding_a & (page_a == next_page)) | (holding_b & (page_b == next_page));
  end

  // hand the next page to a free slot
  assign take_a = next_valid & next_seen & ~next_clash & taking & ~stop[tag] & ready_a;
  assign take_b = next_valid & next_seen & ~next_clash & taking & ~stop[tag] & ~ready_a & ready_b;
  assign take_next = take_a | take_b;

  // The slot whose fill started first leads, and the other holds its bursts
  // until the last eight beats of the leader are due. The leader's fill then
  // ends first in whatever order the DRAM returns the two pages' data.
  always @(posedge clk) begin
    first_b <= filling_b & (~filling_a | first_b);
  end

  assign hold_a = first_b & filling_b & ~ending_b;
  assign hold_b = ~first_b & filling_a & ~ending_a;

  // start a pass on a filled slot
  assign pass_start = ~scan_running & (filled_a | filled_b);
  assign pass_slot = ~filled_a;
  assign pass_again = filled_a ? again_a : again_b;

  // route page read data and write responses by ID
  assign page_beat = read_id[4];
  assign page_response = write_id[4];

  l2p_merger_slot u_slot_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .halt           (stop),
    .retry_limit    (retry_limit),
    .tag            (tag),
    .taking         (taking),
    .take           (take_a),
    .take_page      (next_page),
    .page           (page_a),
    .ready          (ready_a),
    .filled         (filled_a),
    .patched        (patched_a),
    .due            (due_a),
    .again          (again_a),
    .holding        (holding_a),
    .pending        (pending_a),
    .page_tag       (page_tag_a),
    .track_busy     (track_busy_a),
    .track_page     (track_page_a),
    .track_tag      (track_tag_a),
    .retry_busy     (retry_busy_a),
    .retry_tag      (retry_tag_a),
    .other_busy     (track_busy_b),
    .other_page     (track_page_b),
    .other_holding  (holding_b),
    .other_held_page (page_b),
    .read_hold      (hold_a),
    .filling_now    (filling_a),
    .fill_ending    (ending_a),
    .burst_request  (request_a),
    .burst          (burst_a),
    .burst_grant    (read_grant & request_a),
    .read_low       (read_first & page_beat & ~read_id[0]),
    .read_high      (read_second & page_beat & ~read_id[0]),
    .read_error     (read_error),
    .read_data      (read_data),
    .pass_start     (pass_start & ~pass_slot),
    .pass_done      (pass_done[0]),
    .patch_read     (patch_read & ~patch_slot),
    .patch_write    (patch_write & ~patch_slot),
    .patch_word     (patch_word),
    .patch_lane     (patch_lane),
    .patch_ppa      (patch_ppa),
    .drain_start    (drain_begin & ~choice),
    .drain_read     ((read_low_half | low_pending) & ~drain_slot),
    .drain_address  ({read_beat[6:0], low_pending}),
    .drain_end      (drain_finish & ~drain_slot),
    .write_response (write_response & page_response & ~write_id[0]),
    .write_error    (write_error),
    .buffer_data    (buffer_a),
    .written        (written_a),
    .failed_read    (failed_read_a),
    .failed_write   (failed_write_a)
  );

  l2p_merger_slot u_slot_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .halt           (stop),
    .retry_limit    (retry_limit),
    .tag            (tag),
    .taking         (taking),
    .take           (take_b),
    .take_page      (next_page),
    .page           (page_b),
    .ready          (ready_b),
    .filled         (filled_b),
    .patched        (patched_b),
    .due            (due_b),
    .again          (again_b),
    .holding        (holding_b),
    .pending        (pending_b),
    .page_tag       (page_tag_b),
    .track_busy     (track_busy_b),
    .track_page     (track_page_b),
    .track_tag      (track_tag_b),
    .retry_busy     (retry_busy_b),
    .retry_tag      (retry_tag_b),
    .other_busy     (track_busy_a),
    .other_page     (track_page_a),
    .other_holding  (holding_a),
    .other_held_page (page_a),
    .read_hold      (hold_b),
    .filling_now    (filling_b),
    .fill_ending    (ending_b),
    .burst_request  (request_b),
    .burst          (burst_b),
    .burst_grant    (read_grant & ~request_a),
    .read_low       (read_first & page_beat & read_id[0]),
    .read_high      (read_second & page_beat & read_id[0]),
    .read_error     (read_error),
    .read_data      (read_data),
    .pass_start     (pass_start & pass_slot),
    .pass_done      (pass_done[1]),
    .patch_read     (patch_read & patch_slot),
    .patch_write    (patch_write & patch_slot),
    .patch_word     (patch_word),
    .patch_lane     (patch_lane),
    .patch_ppa      (patch_ppa),
    .drain_start    (drain_begin & choice),
    .drain_read     ((read_low_half | low_pending) & drain_slot),
    .drain_address  ({read_beat[6:0], low_pending}),
    .drain_end      (drain_finish & drain_slot),
    .write_response (write_response & page_response & write_id[0]),
    .write_error    (write_error),
    .buffer_data    (buffer_b),
    .written        (written_b),
    .failed_read    (failed_read_b),
    .failed_write   (failed_write_b)
  );

  // page read bursts, slot A first
  assign read_request = request_a | request_b;
  assign read_slot = ~request_a;
  assign read_page = request_a ? page_a : page_b;
  assign read_burst = request_a ? burst_a : burst_b;

  // A patched page is written once the miss reads of it that were queued
  // or outstanding when it was first checked have returned. Later ones are
  // not waited for, so steady misses cannot hold the write. The miss check
  // of a page takes two cycles, so the choice of slot is held for three.
  // The choice stays on a slot whose page is in its pass or patched, so the
  // drain can start as the pass ends, and moves on when the other page is
  // patched, so a blocked page does not hold up the other slot.
  assign choice_patched = choice ? patched_b : patched_a;
  assign choice_due = choice ? due_b : due_a;
  assign choice_other = choice ? patched_a : patched_b;
  assign choice_captured = choice ? captured_b : captured_a;
  assign check_page = choice ? page_b : page_a;
  assign check_slot = choice;
  assign check_capture = choice_settled & choice_patched & ~choice_captured;
  assign drain_begin = ~draining & choice_settled & choice_patched & ~check_blocked;
  assign choice_turn = ~draining & ~drain_begin & choice_settled & (~choice_due | choice_other);
  assign choice_settled = choice_age == 2'd2;

  // Each beat takes a read of its low half, a read of its high half, and a
  // transfer of both. The high half stays on the SRAM output until the
  // transfer, and the next low half is read in the transfer cycle.
  assign transfer = beat_ready & beat_free;
  assign read_low_half = draining & (read_beat != 8'd128) & ~low_pending & (~beat_ready | transfer);
  assign drain_finish = transfer & (read_beat == 8'd128);
  assign drain_data = drain_slot ? buffer_b : buffer_a;

  always @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      choice <= 1'b0;
      choice_age <= 2'd0;
      low_pending <= 1'b0;
      beat_ready <= 1'b0;
      captured_a <= 1'b0;
      captured_b <= 1'b0;
    end else begin
      captured_a <= patched_a & (captured_a | (check_capture & ~choice));
      captured_b <= patched_b & (captured_b | (check_capture & choice));
      low_pending <= read_low_half;
      beat_ready <= low_pending | (beat_ready & ~transfer);
      if (drain_begin) begin
        draining <= 1'b1;
      end else if (drain_finish) begin
        draining <= 1'b0;
      end
      if (choice_turn)
        choice_age <= 2'd0;
      else if (~choice_settled)
        choice_age <= choice_age + 2'd1;
      if (choice_turn)
        choice <= ~choice;
    end
  end

  always @(posedge clk) begin
    if (drain_begin) begin
      drain_slot <= choice;
      drain_page <= check_page;
      requested <= 4'd0;
      read_beat <= 8'd0;
    end else begin
      if (write_grant)
        requested <= requested + 4'd1;
      if (low_pending)
        read_beat <= read_beat + 8'd1;
    end
  end

  // hold the low half of the beat
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_pending),
    .test_enable (scan_en),
    .gated_clk   (low_gated_clk)
  );

  always @(posedge low_gated_clk) begin
    low_half <= drain_data;
  end

  assign write_request = draining & (requested != 4'd8);
  assign write_slot = drain_slot;
  assign write_page = drain_page;
  assign write_burst = requested[2:0];
  assign beat_load = transfer;
  assign beat_data = {drain_data, low_half};

  // A bucket is marked failed when one of its pages fails its last attempt.
  // No new page is taken for it then, and its pages already started finish.
  // Each bucket tag keeps its own mark and failed page until its bucket
  // leaves the merger.
  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : g_tag
      wire read_a;
      wire read_b;
      wire write_a;
      wire write_b;

      assign read_a = failed_read_a & (page_tag_a == t);
      assign read_b = failed_read_b & (page_tag_b == t);
      assign write_a = failed_write_a & (track_tag_a == t);
      assign write_b = failed_write_b & (track_tag_b == t);
      assign failing[t] = read_a | read_b | write_a | write_b;
      assign failing_page[22*t +: 22] = read_a ? page_a : write_a ? track_page_a : read_b ? page_b : track_page_b;

      always @(posedge clk) begin
        if (!rst_n)
          halted[t] <= 1'b0;
        else if (failing[t])
          halted[t] <= 1'b1;
        else if (leave & (tag != t))
          halted[t] <= 1'b0;
      end

      always @(posedge clk) begin
        if (~halted[t] & failing[t])
          halt_page[22*t +: 22] <= failing_page[22*t +: 22];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      page_written <= 1'b0;
    else
      page_written <= written_a | written_b;
  end

  // stop takes and retries of failed or dropped buckets
  assign stop = halted | drop;

  // report the waiting bucket's failed page
  always @(posedge clk) begin
    fault_page <= tag ? halt_page[21:0] : halt_page[43:22];
  end

  // follow each bucket's pages in the slots
  assign ring_pending = (pending_a & (page_tag_a == tag)) | (retry_busy_a & (retry_tag_a == tag))
                      | (pending_b & (page_tag_b == tag)) | (retry_busy_b & (retry_tag_b == tag));
  assign wait_retry = (retry_busy_a & (retry_tag_a != tag)) | (retry_busy_b & (retry_tag_b != tag));
  assign wait_busy = wait_retry
                   | (holding_a & (page_tag_a != tag)) | (track_busy_a & (track_tag_a != tag))
                   | (holding_b & (page_tag_b != tag)) | (track_busy_b & (track_tag_b != tag));
  assign ring_fault = halted[tag];
  assign wait_fault = halted[~tag];

  assign busy_a = holding_a & (page_tag_a == tag);
  assign busy_b = holding_b & (page_tag_b == tag);
  assign evt_page_written = page_written;
  assign evt_fault_page = fault_page;

endmodule
