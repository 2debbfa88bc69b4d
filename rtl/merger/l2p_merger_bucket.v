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
  output wire [3:0]    retire_valid,
  output wire [3:0]    retire_aside,
  output wire [23:0]   bank_bucket,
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
  input  wire          fault,
  input  wire          pages_idle,
  input  wire          next_valid,
  input  wire          scan_running,
  output wire          sweep_start,
  input  wire          sweep_done,

  // events
  output wire          evt_busy,
  output wire          evt_bucket_merged,
  output wire          evt_bucket_aside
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
  reg           retiring;
  reg           setting_aside;
  reg           sweeping;
  reg           busy;
  reg  [3:0]    port_read;
  reg  [3:0]    port_retire;
  reg  [3:0]    port_aside;
  reg  [23:0]   port_bucket;
  reg  [11:0]   port_count;

  wire [7:0]    offer_twice;
  wire [2:0]    offer_turn;
  wire [1:0]    offer_step;
  wire [1:0]    pick;
  wire [3:0]    finished_next;
  wire          start;
  wire          finish;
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

  // pick the next offering bank after the last one served
  assign offer_twice = {in_full_valid, in_full_valid};
  assign offer_turn = offer_twice[{1'b0, pointer} +: 3];
  assign offer_step = offer_turn[0] ? 2'd0 : offer_turn[1] ? 2'd1 : offer_turn[2] ? 2'd2 : 2'd3;
  assign pick = pointer + offer_step;

  assign start = (state == IDLE) & (|in_full_valid) & ~merge_pause & (settle == 3'd0);

  // take rows while the read is open
  assign load = in_row_valid & ~in_row_empty & {4{state == READ}};
  assign finished_next = finished | (in_row_valid & in_row_last);
  // A bucket with a failed page is set aside instead of retired, once the
  // pages already started have finished. A pass reports to its slot before
  // the ring has turned back, so the end also waits for the scan.
  assign finish = (state == PAGES) & pages_idle & ~scan_running & (~next_valid | fault);
  assign retire_now = finish & ~fault & (|count);
  assign aside_now = finish & fault;

  // bucket sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sweeping <= 1'b0;
      busy <= 1'b0;
    end else begin
      sweeping <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            busy <= 1'b1;
          end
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
          if (finish) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // The banks still offer a bucket for a few cycles after its retire or
  // set-aside mark is sent, so wait until those offers have passed rather
  // than read the bucket again.
  always @(posedge clk) begin
    if (!rst_n)
      settle <= 3'd0;
    else if (finish)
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

  always @(posedge clk) begin
    if (start) begin
      count <= 12'd0;
      finished <= 4'd0;
    end else if (state == READ) begin
      count[2:0] <= count[2:0] + {2'd0, load[0]};
      count[5:3] <= count[5:3] + {2'd0, load[1]};
      count[8:6] <= count[8:6] + {2'd0, load[2]};
      count[11:9] <= count[11:9] + {2'd0, load[3]};
      finished <= finished_next;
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
  end

  // Drive each bank's port from its own registers, because the four port
  // groups lie up to 110 um apart on the west edge. Each copy has its own
  // process with the keep attribute, so synthesis neither merges the equal
  // copies nor folds them as a replicated bit.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_port
      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          port_read[b] <= 1'b0;
          port_retire[b] <= 1'b0;
          port_aside[b] <= 1'b0;
        end else begin
          port_read[b] <= start;
          port_retire[b] <= retire_now | aside_now;
          port_aside[b] <= aside_now;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (start)
          port_bucket[6*b +: 6] <= in_full_bucket[6*pick +: 6];
        port_count[3*b +: 3] <= count[3*b +: 3];
      end
    end
  endgenerate

  assign read_valid = port_read;
  assign retire_valid = port_retire;
  assign retire_aside = port_aside;
  assign bank_bucket = port_bucket;
  assign retire_count = port_count;
  assign bucket = chosen;
  assign row_count = count;
  assign load_data = in_row_data;
  assign load_run = in_row_run;
  assign filling = state == READ;
  assign sweep_start = sweeping;
  assign evt_busy = busy;
  assign evt_bucket_merged = retiring;
  assign evt_bucket_aside = setting_aside;

endmodule
