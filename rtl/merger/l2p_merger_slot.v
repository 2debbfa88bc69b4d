// Merger page slot

module l2p_merger_slot (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         halt,
  input  wire [3:0]   retry_limit,

  // page assignment
  input  wire         take,
  input  wire [21:0]  take_page,
  output wire [21:0]  page,
  output wire         idle,
  output wire         filled,
  output wire         patched,

  // page read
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
  output wire         failed
);

  localparam IDLE    = 3'd0;
  localparam FILL    = 3'd1;
  localparam FILLED  = 3'd2;
  localparam PASS    = 3'd3;
  localparam PATCHED = 3'd4;
  localparam DRAIN   = 3'd5;
  localparam WAIT    = 3'd6;

  reg  [2:0]   state;
  reg  [21:0]  held_page;
  reg  [3:0]   retries;
  reg  [3:0]   bursts;
  reg  [6:0]   beats;
  reg          read_failed;
  reg  [3:0]   responses;
  reg          write_failed;

  wire         filling;
  wire         fill_done;
  wire         write_done;
  wire         attempt_failed;
  wire         retry;
  wire         start_fill;

  wire         fill_write;
  wire         patch_access;
  wire         ce;
  wire         we;
  wire [7:0]   address;
  wire [127:0] patched_word;
  wire [127:0] write_data;
  wire [127:0] sram_data;

  // attempt outcome
  assign filling = state == FILL;
  assign fill_done = filling & read_high & (beats == 7'd127);
  assign write_done = (state == WAIT) & (responses == 4'd8);
  assign attempt_failed = (fill_done & read_failed) | (write_done & write_failed);
  assign retry = attempt_failed & (retries != retry_limit) & ~halt;
  assign start_fill = take | retry;

  // slot sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= FILL;
        end
        FILL: begin
          if (fill_done & ~read_failed)
            state <= FILLED;
          else if (fill_done & ~retry)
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
            state <= WAIT;
        end
        WAIT: begin
          if (retry)
            state <= FILL;
          else if (write_done)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // page and retry count
  always @(posedge clk) begin
    if (take) begin
      held_page <= take_page;
      retries <= 4'd0;
    end else if (retry) begin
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

  // write responses
  always @(posedge clk) begin
    if (drain_start) begin
      responses <= 4'd0;
      write_failed <= 1'b0;
    end else if (write_response) begin
      responses <= responses + 4'd1;
      write_failed <= write_failed | write_error;
    end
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
  assign idle = state == IDLE;
  assign filled = state == FILLED;
  assign patched = state == PATCHED;
  assign burst_request = filling & (bursts != 4'd8);
  assign burst = bursts[2:0];
  assign buffer_data = sram_data;
  assign written = write_done & ~write_failed;
  assign failed = attempt_failed & (retries == retry_limit);

endmodule
