// Merger page slot

module l2p_merger_slot (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   halt,
  input  wire [3:0]   retry_limit,
  input  wire         tag,
  input  wire         taking,

  // page assignment
  input  wire         take,
  input  wire [21:0]  take_page,
  output wire [21:0]  page,
  output wire         ready,
  output wire         filled,
  output wire         patched,
  output wire         due,
  output wire         again,
  output wire         holding,
  output wire         pending,
  output wire         page_tag,

  // pages of both write trackers and retry registers
  output wire         track_busy,
  output wire [21:0]  track_page,
  output wire         track_tag,
  output wire         retry_busy,
  output wire         retry_tag,
  input  wire         other_busy,
  input  wire [21:0]  other_page,
  input  wire         other_holding,
  input  wire [21:0]  other_held_page,

  // page read
  input  wire         read_hold,
  output wire         filling_now,
  output wire         fill_ending,
  output wire         burst_request,
  output wire [2:0]   burst,
  input  wire         burst_grant,
  input  wire         read_low,
  input  wire         read_high,
  input  wire         read_error,
  input  wire [255:0] read_data,

  // patch pass
  input  wire         pass_start,
  input  wire         pass_done,
  input  wire         patch_read,
  input  wire         patch_write,
  input  wire [7:0]   patch_word,
  input  wire [1:0]   patch_lane,
  input  wire [31:0]  patch_ppa,

  // page write
  input  wire         drain_start,
  input  wire         drain_read,
  input  wire [7:0]   drain_address,
  input  wire         drain_end,
  input  wire         write_response,
  input  wire         write_error,
  output wire [127:0] buffer_data,

  // outcome
  output wire         written,
  output wire         failed_read,
  output wire         failed_write
);

  localparam IDLE    = 3'd0;
  localparam FILL    = 3'd1;
  localparam FILLED  = 3'd2;
  localparam PASS    = 3'd3;
  localparam PATCHED = 3'd4;
  localparam DRAIN   = 3'd5;

  reg  [2:0]   state;
  reg  [21:0]  held_page;
  reg          held_tag;
  reg  [3:0]   retries;
  reg  [3:0]   bursts;
  reg  [6:0]   beats;
  reg          read_failed;

  reg          tracking;
  reg  [21:0]  tracked_page;
  reg          tracked_tag;
  reg  [3:0]   tracked_retries;
  reg  [3:0]   responses;
  reg          write_failed;

  reg          retry_valid;
  reg          retry_seen;
  reg          retry_clash;
  reg  [21:0]  retry_page;
  reg          retry_owner;
  reg  [3:0]   retry_count;

  wire         filling;
  wire         fill_done;
  wire         read_retry;
  wire         read_fault;
  wire         write_done;
  wire         write_retry;
  wire         write_fault;
  wire         take_retry;
  wire         start_fill;

  wire         fill_write;
  wire         patch_access;
  wire         ce;
  wire         we;
  wire [7:0]   address;
  wire [127:0] patched_word;
  wire [127:0] write_data;
  wire [127:0] sram_data;

  // read attempt outcome
  assign filling = state == FILL;
  assign fill_done = filling & read_high & (beats == 7'd127);
  assign read_retry = fill_done & read_failed & (retries < retry_limit) & ~halt[held_tag];
  assign read_fault = fill_done & read_failed & (retries >= retry_limit);

  // write attempt outcome
  assign write_done = tracking & (responses == 4'd8) & ~retry_valid;
  assign write_retry = write_done & write_failed & (tracked_retries < retry_limit) & ~halt[tracked_tag];
  assign write_fault = write_done & write_failed & (tracked_retries >= retry_limit);

  // A page to write again is read before any new page, once the ring holds
  // its bucket.
  assign take_retry = (state == IDLE) & retry_valid & retry_seen & ~retry_clash & taking & (retry_owner == tag) & ~halt[tag];
  assign start_fill = take | take_retry | read_retry;

  // slot sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take | take_retry)
            state <= FILL;
        end
        FILL: begin
          if (fill_done & ~read_failed)
            state <= FILLED;
          else if (fill_done & ~read_retry)
            state <= IDLE;
        end
        FILLED: begin
          if (pass_start)
            state <= PASS;
        end
        PASS: begin
          if (pass_done)
            state <= PATCHED;
        end
        PATCHED: begin
          if (drain_start)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drain_end)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // page, bucket tag and attempt count
  always @(posedge clk) begin
    if (take) begin
      held_page <= take_page;
      held_tag <= tag;
      retries <= 4'd0;
    end else if (take_retry) begin
      held_page <= retry_page;
      held_tag <= retry_owner;
      retries <= retry_count;
    end else if (read_retry) begin
      retries <= retries + 4'd1;
    end
  end

  // read progress
  always @(posedge clk) begin
    if (start_fill) begin
      bursts <= 4'd0;
      beats <= 7'd0;
      read_failed <= 1'b0;
    end else begin
      if (burst_grant)
        bursts <= bursts + 4'd1;
      if (filling & read_high)
        beats <= beats + 7'd1;
      if (filling & read_low & read_error)
        read_failed <= 1'b1;
    end
  end

  // The buffer is free once its page has drained, because a failed write
  // reads the page again. The write tracker counts the eight responses from
  // the start of the drain, and the next drain waits for the tracker. A
  // tracker that is done holds its outcome while the retry register is full.
  always @(posedge clk) begin
    if (!rst_n)
      tracking <= 1'b0;
    else if (drain_end)
      tracking <= 1'b1;
    else if (write_done)
      tracking <= 1'b0;
  end

  always @(posedge clk) begin
    if (drain_start) begin
      tracked_page <= held_page;
      tracked_tag <= held_tag;
      tracked_retries <= retries;
      responses <= 4'd0;
      write_failed <= 1'b0;
    end else if (write_response) begin
      responses <= responses + 4'd1;
      write_failed <= write_failed | write_error;
    end
  end

  // keep a failed write for another attempt, dropped when its bucket halts
  always @(posedge clk) begin
    if (!rst_n)
      retry_valid <= 1'b0;
    else if (write_retry)
      retry_valid <= 1'b1;
    else if (take_retry | halt[retry_owner])
      retry_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (write_retry) begin
      retry_page <= tracked_page;
      retry_owner <= tracked_tag;
      retry_count <= tracked_retries + 4'd1;
    end
  end

  // AXI does not order a read after a write of another ID, so the retry
  // waits while the other tracker still writes the same page. A page of the
  // other bucket can also sit in the other buffer on its way to a write, and
  // the retry waits for that one too. The compares are registered and
  // trusted from the second cycle of the retry.
  always @(posedge clk) begin
    retry_seen <= retry_valid;
    retry_clash <= (other_busy & (other_page == retry_page)) | (other_holding & (other_held_page == retry_page));
  end

  // Page beat k fills words 2k and 2k+1, low half first. Patches and the
  // drain use the same word order, so word w holds the PPAs of LBAs 4w to
  // 4w+3 of the page.
  assign fill_write = filling & (read_low | read_high);
  assign patch_access = patch_read | patch_write;
  assign ce = fill_write | patch_access | drain_read;
  assign we = fill_write | patch_write;
  assign address = fill_write ? {beats, read_high} : patch_access ? patch_word : drain_address;

  // replace one PPA of the word just read
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign patched_word[32*lane +: 32] = (patch_lane == lane) ? patch_ppa : sram_data[32*lane +: 32];
    end
  endgenerate

  assign write_data = ~fill_write ? patched_word : read_high ? read_data[255:128] : read_data[127:0];

  ram_256x128 u_buffer (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (write_data),
    .rdata (sram_data)
  );

  assign page = held_page;
  assign ready = (state == IDLE) & ~retry_valid;
  assign filled = state == FILLED;
  assign patched = (state == PATCHED) & ~tracking;
  assign due = (state == PASS) | (state == PATCHED);
  assign again = retries != 4'd0;
  assign holding = state != IDLE;
  assign pending = filling | (state == FILLED) | (state == PASS);
  assign page_tag = held_tag;
  assign track_busy = tracking;
  assign track_page = tracked_page;
  assign track_tag = tracked_tag;
  assign retry_busy = retry_valid;
  assign retry_tag = retry_owner;
  assign filling_now = filling;
  assign fill_ending = &beats[6:3];
  assign burst_request = filling & (bursts != 4'd8) & ~read_hold;
  assign burst = bursts[2:0];
  assign buffer_data = sram_data;
  assign written = write_done & ~write_failed;
  assign failed_read = read_fault;
  assign failed_write = write_fault;

endmodule
