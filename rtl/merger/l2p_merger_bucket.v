// Merger bucket control

module l2p_merger_bucket (
  input  wire          clk,
  input  wire          rst_n,

  // bank merge ports, bank 0 in the low bits
  input  wire [3:0]    full_valid,
  input  wire [23:0]   full_bucket,
  input  wire [3:0]    row_valid,
  input  wire [3:0]    row_last,
  input  wire [3:0]    row_empty,
  input  wire [11:0]   row_run,
  input  wire [1023:0] row_data,
  output wire [3:0]    read_valid,
  output wire [23:0]   read_bucket,
  output wire [3:0]    retire_valid,
  output wire [3:0]    retire_aside,
  output wire [23:0]   retire_bucket,
  output wire [11:0]   retire_count,
  output wire [5:0]    bucket,
  output wire [11:0]   row_count,

  // ring fill
  output wire [3:0]    load,
  output wire [1023:0] load_data,
  output wire [11:0]   load_run,
  output wire          filling,

  // merge progress
  input  wire          merge_pause,
  input  wire          next_valid,
  input  wire          scan_running,
  output wire          sweep_start,
  input  wire          sweep_done,
  output wire          redo,

  // bucket tags
  output wire          tag,
  output wire [1:0]    drop,
  output wire          taking,
  output wire          leave,
  input  wire          ring_pending,
  input  wire          ring_fault,
  input  wire          wait_busy,
  input  wire          wait_retry,
  input  wire          wait_fault,

  // events
  output wire          evt_busy,
  output wire          evt_bucket_merged,
  output wire          evt_bucket_aside,
  output wire [5:0]    evt_fault_bucket
);

  localparam IDLE  = 2'd0;
  localparam READ  = 2'd1;
  localparam SWEEP = 2'd2;
  localparam PAGES = 2'd3;

  reg  [3:0]    in_full_valid;
  reg  [23:0]   in_full_bucket;
  reg  [3:0]    in_row_valid;
  reg  [3:0]    in_row_last;
  reg  [3:0]    in_row_empty;
  reg  [11:0]   in_row_run;
  reg  [1023:0] in_row_data;

  reg  [1:0]    state;
  reg  [2:0]    settle;
  reg  [1:0]    pointer;
  reg  [5:0]    chosen;
  reg  [11:0]   count;
  reg  [3:0]    finished;
  reg           reloaded;
  reg  [11:0]   quota;
  reg  [3:0]    capped;
  reg           ring_tag;
  reg           ring_drop;
  reg           waiting;
  reg           wait_drop;
  reg  [5:0]    wait_bucket;
  reg  [11:0]   wait_count;
  reg           retiring;
  reg           setting_aside;
  reg           sweeping;
  reg           busy;
  reg  [3:0]    port_read;
  reg  [3:0]    port_retire;
  reg  [3:0]    port_aside;
  reg  [23:0]   port_read_bucket;
  reg  [23:0]   port_retire_bucket;
  reg  [11:0]   port_count;

  wire          guard;
  wire [3:0]    eligible;
  wire [7:0]    offer_twice;
  wire [2:0]    offer_turn;
  wire [1:0]    offer_step;
  wire [1:0]    pick;
  wire [3:0]    finished_next;
  wire [11:0]   count_next;
  wire          ring_over;
  wire          free_ring;
  wire          exchange;
  wire          start;
  wire          begin_read;
  wire          leave_now;
  wire          retire_now;
  wire          aside_now;

  // register the bank ports
  always @(posedge clk) begin
    if (!rst_n) begin
      in_full_valid <= 4'd0;
      in_row_valid <= 4'd0;
    end else begin
      in_full_valid <= full_valid;
      in_row_valid <= row_valid;
    end
  end

  always @(posedge clk) begin
    in_full_bucket <= full_bucket;
    in_row_last <= row_last;
    in_row_empty <= row_empty;
    in_row_run <= row_run;
    in_row_data <= row_data;
  end

  // The banks offer a bucket until its retire or set-aside mark reaches
  // their offer register, which takes up to seven cycles. An offer of the
  // waiting bucket, or of the bucket just retired, is therefore passed over.
  assign guard = waiting | (settle != 3'd0);

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_offer
      assign eligible[b] = in_full_valid[b] & ~(guard & (in_full_bucket[6*b +: 6] == wait_bucket));
    end
  endgenerate

  // pick the next offering bank after the last one served
  assign offer_twice = {eligible, eligible};
  assign offer_turn = offer_twice[{1'b0, pointer} +: 3];
  assign offer_step = offer_turn[0] ? 2'd0 : offer_turn[1] ? 2'd1 : offer_turn[2] ? 2'd2 : 2'd3;
  assign pick = pointer + offer_step;

  // The ring is free once the last pass of its bucket is over. A pass
  // reports to its slot before the ring has turned back, so this also waits
  // for the scan. A failed or dropped bucket frees the ring with its pages
  // untaken.
  assign ring_over = (state == PAGES) & ~scan_running & (~next_valid | ring_fault | ring_drop) & ~ring_pending;

  // move buckets between the ring and the waiting place
  assign free_ring = ring_over & ~waiting & (settle == 3'd0);
  assign exchange = waiting & wait_retry & ((state == IDLE) | ring_over);
  assign start = (state == IDLE) & ~exchange & (|eligible) & ~merge_pause;
  assign begin_read = start | exchange;

  // take rows while the read is open
  assign load = in_row_valid & ~in_row_empty & {4{state == READ}} & ~capped;
  assign finished_next = finished | (in_row_valid & in_row_last);
  assign count_next[2:0] = count[2:0] + {2'd0, load[0]};
  assign count_next[5:3] = count[5:3] + {2'd0, load[1]};
  assign count_next[8:6] = count[8:6] + {2'd0, load[2]};
  assign count_next[11:9] = count[11:9] + {2'd0, load[3]};

  // A bucket with a failed page is set aside instead of retired, once its
  // pages already started have finished. A dropped bucket is neither, so
  // the banks offer it again.
  assign leave_now = waiting & ~wait_busy;
  assign retire_now = leave_now & ~wait_fault & ~wait_drop & (|wait_count);
  assign aside_now = leave_now & wait_fault;

  // ring sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sweeping <= 1'b0;
      ring_tag <= 1'b0;
    end else begin
      sweeping <= 1'b0;
      if (free_ring | exchange)
        ring_tag <= ~ring_tag;
      case (state)
        IDLE: begin
          if (begin_read)
            state <= READ;
        end
        READ: begin
          if (&finished_next) begin
            state <= SWEEP;
            sweeping <= 1'b1;
          end
        end
        SWEEP: begin
          if (sweep_done)
            state <= PAGES;
        end
        PAGES: begin
          if (exchange)
            state <= READ;
          else if (free_ring)
            state <= IDLE;
        end
      endcase
    end
  end

  // hold the waiting bucket
  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (free_ring | (exchange & (state == PAGES)))
        waiting <= 1'b1;
      else if (leave_now | exchange)
        waiting <= 1'b0;
      busy <= begin_read | ((state != IDLE) & ~free_ring) | free_ring
            | (waiting & ~leave_now & ~(exchange & (state == IDLE)));
    end
  end

  always @(posedge clk) begin
    if (free_ring | (exchange & (state == PAGES))) begin
      wait_bucket <= chosen;
      wait_count <= count;
    end
  end

  // Drop the ring's bucket while the waiting bucket has a page to write
  // again, because a slot with a full retry register takes no other page.
  // A dropped bucket leaves without a retire and is merged again when offered.
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_drop <= 1'b0;
      wait_drop <= 1'b0;
    end else begin
      if (free_ring | exchange)
        wait_drop <= ring_drop;
      else if (leave_now)
        wait_drop <= 1'b0;
      if (free_ring | exchange)
        ring_drop <= 1'b0;
      else if (waiting & wait_retry & (state != IDLE))
        ring_drop <= 1'b1;
    end
  end

  // Wait out the banks' offers after every retire or set-aside mark.
  always @(posedge clk) begin
    if (!rst_n)
      settle <= 3'd0;
    else if (leave_now)
      settle <= 3'd7;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  // bucket choice and row counts
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (start) begin
      pointer <= pick + 2'd1;
    end
  end

  // A bucket read again takes only as many rows as its first read, since
  // rows sealed after that were not merged and must not be retired.
  always @(posedge clk) begin
    if (begin_read) begin
      count <= 12'd0;
      finished <= 4'd0;
      reloaded <= exchange;
      quota <= wait_count;
      capped[0] <= exchange & (wait_count[2:0] == 3'd0);
      capped[1] <= exchange & (wait_count[5:3] == 3'd0);
      capped[2] <= exchange & (wait_count[8:6] == 3'd0);
      capped[3] <= exchange & (wait_count[11:9] == 3'd0);
    end else if (state == READ) begin
      count <= count_next;
      finished <= finished_next;
      capped[0] <= reloaded & (count_next[2:0] == quota[2:0]);
      capped[1] <= reloaded & (count_next[5:3] == quota[5:3]);
      capped[2] <= reloaded & (count_next[8:6] == quota[8:6]);
      capped[3] <= reloaded & (count_next[11:9] == quota[11:9]);
    end
  end

  // Keep the working bucket and the merge event apart from the port copies.
  // Synthesis would otherwise fold them into one copy and load its pin with
  // the scan logic and the event wire.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      retiring <= 1'b0;
      setting_aside <= 1'b0;
    end else begin
      retiring <= retire_now;
      setting_aside <= aside_now;
    end
    if (start)
      chosen <= in_full_bucket[6*pick +: 6];
    else if (exchange)
      chosen <= wait_bucket;
  end

  // Drive each bank's port from its own registers, because the four port
  // groups lie up to 110 um apart on the west edge. Each copy has its own
  // process with the keep attribute, so synthesis neither merges the equal
  // copies nor folds them as a replicated bit.
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_port
      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          port_read[b] <= 1'b0;
          port_retire[b] <= 1'b0;
          port_aside[b] <= 1'b0;
        end else begin
          port_read[b] <= begin_read;
          port_retire[b] <= retire_now | aside_now;
          port_aside[b] <= aside_now;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (start)
          port_read_bucket[6*b +: 6] <= in_full_bucket[6*pick +: 6];
        else if (exchange)
          port_read_bucket[6*b +: 6] <= wait_bucket;
        port_retire_bucket[6*b +: 6] <= wait_bucket;
        port_count[3*b +: 3] <= wait_count[3*b +: 3];
      end
    end
  endgenerate

  assign read_valid = port_read;
  assign read_bucket = port_read_bucket;
  assign retire_valid = port_retire;
  assign retire_aside = port_aside;
  assign retire_bucket = port_retire_bucket;
  assign retire_count = port_count;
  assign bucket = chosen;
  assign row_count = count;
  assign load_data = in_row_data;
  assign load_run = in_row_run;
  assign filling = state == READ;
  assign sweep_start = sweeping;
  assign redo = reloaded;
  assign tag = ring_tag;
  assign drop = ring_tag ? {ring_drop, wait_drop} : {wait_drop, ring_drop};
  assign taking = (state == PAGES) | ((state == SWEEP) & ~sweeping);
  assign leave = leave_now;
  assign evt_busy = busy;
  assign evt_bucket_merged = retiring;
  assign evt_bucket_aside = setting_aside;
  assign evt_fault_bucket = wait_bucket;

endmodule
