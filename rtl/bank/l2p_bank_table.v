// Bank run control table

module l2p_bank_table #(
  parameter RUNS = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  // bucket at the head of the request queue
  input  wire [5:0]  head_bucket,
  output wire [2:0]  head_oldest,
  output wire [2:0]  head_sealed,

  // insert in its write slot
  input  wire        insert_valid,
  input  wire [5:0]  insert_bucket,
  input  wire        insert_seal,
  input  wire        insert_used,

  // side operation in its slot
  input  wire [63:0] side_select,
  output wire [2:0]  side_oldest,
  output wire [2:0]  side_sealed,
  input  wire        retire_valid,
  input  wire [2:0]  retire_count,
  input  wire        land_valid,
  input  wire        land_reseal,

  // flush fence
  input  wire        fence,

  // set-aside marks
  input  wire        aside_set,
  input  wire [5:0]  aside_bucket,
  input  wire        aside_clear,
  output wire        head_aside,
  output wire        parked_aside,
  output wire        stopped_aside,
  output wire        any_aside,

  // room for held inserts
  input  wire [5:0]  parked_bucket,
  output wire        parked_room,
  input  wire [5:0]  stopped_bucket,
  output wire        stopped_room,
  input  wire        stopped_wait,
  input  wire        parked_wait,

  // merge offers
  input  wire [2:0]  full_threshold,
  input  wire        retire_pending,
  input  wire [5:0]  retire_bucket,
  input  wire        merge_open,
  input  wire [5:0]  merge_bucket,
  output reg         full_valid,
  output reg  [5:0]  full_bucket,
  output wire        flush_pending
);

  localparam [2:0] RUN_COUNT = RUNS[2:0];
  localparam [3:0] RUN_WRAP = {1'b0, RUN_COUNT};

  reg  [191:0] oldest;
  reg  [191:0] sealed;
  reg  [63:0]  used;
  reg  [191:0] flush_rows;
  reg  [63:0]  aside;

  wire         side_used;
  wire [2:0]   side_rows;
  wire [3:0]   oldest_sum;
  wire [2:0]   oldest_new;
  wire [2:0]   sealed_new;
  wire         used_new;
  wire [2:0]   rows_new;
  wire         side_write;
  wire         reseal;
  wire [63:0]  room;
  wire [63:0]  need;
  wire [63:0]  flush_left;
  wire         offer_retiring;
  wire         offer;
  wire         jump;
  wire [5:0]   held_bucket;

  // read the head and side ports
  assign head_oldest = oldest[head_bucket*3 +: 3];
  assign head_sealed = sealed[head_bucket*3 +: 3];
  reg  [2:0]   side_oldest_read;
  reg  [2:0]   side_sealed_read;
  reg          side_used_read;
  reg  [2:0]   side_rows_read;
  integer      k;

  always @* begin
    side_oldest_read = 3'd0;
    side_sealed_read = 3'd0;
    side_used_read = 1'b0;
    side_rows_read = 3'd0;
    for (k = 0; k < 64; k = k + 1) begin
      side_oldest_read = side_oldest_read | (oldest[k*3 +: 3] & {3{side_select[k]}});
      side_sealed_read = side_sealed_read | (sealed[k*3 +: 3] & {3{side_select[k]}});
      side_used_read = side_used_read | (used[k] & side_select[k]);
      side_rows_read = side_rows_read | (flush_rows[k*3 +: 3] & {3{side_select[k]}});
    end
  end

  assign side_oldest = side_oldest_read;
  assign side_sealed = side_sealed_read;
  assign side_used = side_used_read;
  assign side_rows = side_rows_read;

  // form the new state of the side bucket
  assign reseal = land_valid & land_reseal;
  assign oldest_sum = {1'b0, side_oldest} + {1'b0, retire_count};
  assign oldest_new = ~retire_valid ? side_oldest : ((oldest_sum >= RUN_WRAP) ? oldest_sum[2:0] - RUN_COUNT : oldest_sum[2:0]);
  assign sealed_new = retire_valid ? side_sealed - retire_count : side_sealed + {2'b00, reseal};
  assign used_new = land_valid ? ~land_reseal : side_used;
  assign rows_new = retire_valid ? ((side_rows > retire_count) ? side_rows - retire_count : 3'd0) : side_rows + {2'b00, reseal};
  assign side_write = retire_valid | land_valid;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : g_bucket
      wire [2:0] sealed_fence;
      wire       insert_hit;
      wire       side_hit;

      // seal a non-empty active row on a fence
      assign sealed_fence = sealed[b*3 +: 3] + {2'b00, used[b]};
      assign insert_hit = insert_valid & (insert_bucket == b);
      assign side_hit = side_write & side_select[b];

      always @(posedge clk) begin
        if (~rst_n) begin
          oldest[b*3 +: 3] <= 3'd0;
          sealed[b*3 +: 3] <= 3'd0;
          used[b] <= 1'b0;
          flush_rows[b*3 +: 3] <= 3'd0;
        end else if (fence) begin
          sealed[b*3 +: 3] <= sealed_fence;
          used[b] <= 1'b0;
          flush_rows[b*3 +: 3] <= sealed_fence;
        end else if (insert_hit) begin
          sealed[b*3 +: 3] <= sealed[b*3 +: 3] + {2'b00, insert_seal};
          used[b] <= insert_used;
        end else if (side_hit) begin
          oldest[b*3 +: 3] <= oldest_new;
          sealed[b*3 +: 3] <= sealed_new;
          used[b] <= used_new;
          flush_rows[b*3 +: 3] <= rows_new;
        end
      end

      // A mark set in the same cycle as a clear wins, because it comes
      // from a merge that failed after the clear was written.
      always @(posedge clk) begin
        if (~rst_n)
          aside[b] <= 1'b0;
        else
          aside[b] <= (aside[b] & ~aside_clear) | (aside_set & (aside_bucket == b));
      end

      // leave a set-aside bucket out of offers and flushes
      assign room[b] = (sealed[b*3 +: 3] != RUN_COUNT);
      assign need[b] = ((sealed[b*3 +: 3] >= full_threshold) | (flush_rows[b*3 +: 3] != 3'd0)) & ~aside[b];
      assign flush_left[b] = (flush_rows[b*3 +: 3] != 3'd0) & ~aside[b];
    end
  endgenerate

  assign parked_room = room[parked_bucket];
  assign stopped_room = room[stopped_bucket];
  assign flush_pending = |flush_left;
  assign head_aside = aside[head_bucket];
  assign parked_aside = aside[parked_bucket];
  assign stopped_aside = aside[stopped_bucket];
  assign any_aside = |aside;

  // offer one bucket at a time, stepping on when it needs no merge
  assign offer_retiring = retire_pending & (retire_bucket == full_bucket);
  assign offer = need[full_bucket] & ~offer_retiring & ~(merge_open & (merge_bucket == full_bucket));

  assign held_bucket = (stopped_wait & need[stopped_bucket]) ? stopped_bucket : parked_bucket;
  assign jump = ((stopped_wait & need[stopped_bucket]) | (parked_wait & need[parked_bucket]))
              & (full_bucket != held_bucket) & ~(retire_pending & (retire_bucket == held_bucket))
              & ~(merge_open & (merge_bucket == held_bucket));

  always @(posedge clk) begin
    if (~rst_n) begin
      full_valid <= 1'b0;
      full_bucket <= 6'd0;
    end else begin
      full_valid <= offer & ~jump;
      if (jump)
        full_bucket <= held_bucket;
      else if (~offer)
        full_bucket <= full_bucket + 6'd1;
    end
  end

endmodule
