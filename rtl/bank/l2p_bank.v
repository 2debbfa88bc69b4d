// L2P journal bank

module l2p_bank #(
  parameter RUNS = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  // crossbar requests
  input  wire         xb_req_valid,
  input  wire [2:0]   xb_req_op,
  input  wire [4:0]   xb_req_slot,
  input  wire [31:2]  xb_req_lba,
  input  wire [31:0]  xb_req_ppa,
  input  wire [31:0]  xb_req_old_ppa,
  output wire         xb_req_credit,
  output wire         xb_req_open,

  // crossbar responses
  output wire         xb_rsp_valid,
  output wire [4:0]   xb_rsp_slot,
  output wire [2:0]   xb_rsp_status,
  output wire [31:0]  xb_rsp_ppa,

  // merge port
  output wire         mg_full_valid,
  output wire [5:0]   mg_full_bucket,
  input  wire         mg_read_valid,
  input  wire [5:0]   mg_read_bucket,
  output wire         mg_row_valid,
  output wire         mg_row_last,
  output wire         mg_row_empty,
  output wire [2:0]   mg_row_run,
  output wire [255:0] mg_row_data,
  input  wire         mg_retire_valid,
  input  wire [5:0]   mg_retire_bucket,
  input  wire [2:0]   mg_retire_count,
  input  wire         mg_retire_aside,

  // settings
  input  wire [2:0]   cfg_full_threshold,
  input  wire         cfg_inject_valid,
  input  wire [1:0]   cfg_inject_flip,
  input  wire [5:0]   cfg_inject_bit0,
  input  wire [5:0]   cfg_inject_bit1,
  input  wire         cfg_aside_clear,

  // events
  output wire         evt_inject_done,
  output wire [4:0]   evt_ecc_corrected,
  output wire         evt_park,
  output wire         evt_flush_done,
  output wire         evt_aside,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  localparam [2:0] RUN_COUNT = RUNS[2:0];
  localparam [2:0] RUN_LAST = RUN_COUNT - 3'd1;
  localparam [3:0] RUN_WRAP = {1'b0, RUN_COUNT};

  localparam SIDE_RETIRE = 2'd0;
  localparam SIDE_PARKED = 2'd1;
  localparam SIDE_STOPPED = 2'd2;
  localparam SIDE_MERGE = 2'd3;

  // settings
  reg  [2:0]          full_threshold;
  reg                 inject_armed;
  reg  [1:0]          inject_flip;
  reg  [5:0]          inject_bit0;
  reg  [5:0]          inject_bit1;

  // SRAM clear after reset
  reg                 clearing;
  reg  [5:0]          clear_row;
  reg                 open;

  // SRAM inputs
  reg  [RUNS-1:0]     ram_ce;
  reg                 ram_we;
  reg  [5:0]          ram_addr;
  reg  [255:0]        ram_wdata;
  wire [RUNS*256-1:0] ram_rdata;
  reg                 request_slot;

  // queue head
  wire                head_valid;
  wire [2:0]          head_op;
  wire [4:0]          head_slot;
  wire [5:0]          head_bucket;
  wire [23:0]         head_tag;
  wire [31:0]         head_ppa;
  wire [31:0]         head_old_ppa;
  wire                next_valid;
  wire                next_fence;
  wire [5:0]          next_bucket;
  wire [2:0]          head_oldest;
  wire [2:0]          head_sealed;

  // edge 5: SRAM read
  reg                 stage5_valid;
  reg  [1:0]          stage5_op;
  reg  [4:0]          stage5_slot;
  reg  [5:0]          stage5_bucket;
  reg  [23:0]         stage5_tag;
  reg  [31:0]         stage5_ppa;
  reg  [31:0]         stage5_old_ppa;
  reg  [2:0]          stage5_oldest;
  reg  [2:0]          stage5_sealed;
  reg                 stage5_probe;
  reg                 stage5_aside;

  // edge 6: corrected data
  reg                 stage6_valid;
  reg  [1:0]          stage6_op;
  reg  [4:0]          stage6_slot;
  reg  [5:0]          stage6_bucket;
  reg  [63:0]         stage6_new_code;
  reg  [31:0]         stage6_old_ppa;
  reg  [RUNS*4*57-1:0] stage6_data;
  reg  [RUNS*4-1:0]   stage6_corrected;
  reg  [RUNS*4-1:0]   stage6_uncorrectable;
  reg  [27:0]         stage6_active_check;
  reg  [RUNS*RUNS-1:0] stage6_newer;
  reg  [2:0]          stage6_active;
  reg  [2:0]          stage6_next;
  reg                 stage6_has_active;
  reg                 stage6_can_advance;
  reg                 stage6_near_full;
  reg                 stage6_probe;
  reg                 stage6_aside;

  // edge 7: match and insert plan
  reg                 stage7_valid;
  reg  [1:0]          stage7_op;
  reg  [4:0]          stage7_slot;
  reg  [5:0]          stage7_bucket;
  reg  [63:0]         stage7_new_code;
  reg  [31:0]         stage7_old_ppa;
  reg                 stage7_found;
  reg                 stage7_error;
  reg  [31:0]         stage7_match_ppa;
  reg  [227:0]        stage7_active_data;
  reg  [27:0]         stage7_active_check;
  reg  [3:0]          stage7_active_uncorrectable;
  reg  [3:0]          stage7_active_less;
  reg  [3:0]          stage7_active_match;
  reg                 stage7_new_row;
  reg                 stage7_park;
  reg                 stage7_seal;
  reg  [2:0]          stage7_run;
  reg                 stage7_near_full;
  reg  [RUNS*3-1:0]   stage7_corrected;
  reg                 stage7_probe;
  reg                 stage7_refuse;

  // edge 8: response
  reg                 response_valid;
  reg  [4:0]          response_slot;
  reg  [2:0]          response_status;
  reg  [31:0]         response_ppa;

  // held inserts
  reg                 parked_valid;
  reg  [5:0]          parked_bucket;
  reg  [63:0]         parked_code;
  reg                 parked_flush;
  reg                 stopped_flush;
  reg                 stopped_valid;
  reg  [5:0]          stopped_bucket;
  reg  [63:0]         stopped_code;
  wire                parked_room;
  wire                stopped_room;

  // merge port
  reg                 retire_arrived;
  reg                 read_arrived;
  reg                 retire_pending;
  reg  [5:0]          retire_bucket;
  reg  [2:0]          retire_count;
  reg                 retire_aside;
  reg                 merge_pending;
  reg  [5:0]          merge_bucket;
  reg                 merge_started;
  reg                 merge_open;
  reg  [2:0]          merge_run;
  reg  [2:0]          merge_left;
  reg                 side_valid;
  reg  [1:0]          side_kind;
  reg  [5:0]          side_bucket;
  reg  [63:0]         side_select;
  reg                 beat_valid;
  reg                 beat_last;
  reg                 beat_empty;
  reg  [2:0]          beat_run;
  reg                 row_pending;
  reg                 row_last;
  reg                 row_empty;
  reg  [2:0]          row_run;
  reg                 row_valid;
  reg                 row_last_out;
  reg                 row_empty_out;
  reg  [2:0]          row_run_out;
  reg  [255:0]        row_data;
  wire                full_valid;
  wire [5:0]          full_bucket;

  // flush and events
  reg                 flush_active;
  wire                flush_pending;
  reg                 inject_done;
  reg  [4:0]          ecc_corrected;
  reg                 park_event;
  reg                 flush_done;
  reg                 aside_clear;
  reg                 aside_event;

  // Register the reset once, so that its fan-out starts inside the bank and the port sees a single load.
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // register the settings
  always @(posedge clk) begin
    if (~reset_n)
      full_threshold <= 3'd2;
    else
      full_threshold <= cfg_full_threshold;
  end

  // edge 3: register the crossbar request
  reg         req_valid;
  reg  [2:0]  req_op;
  reg  [4:0]  req_slot;
  reg  [31:2] req_lba;
  reg  [31:0] req_ppa;
  reg  [31:0] req_old_ppa;

  always @(posedge clk) begin
    if (~reset_n)
      req_valid <= 1'b0;
    else
      req_valid <= xb_req_valid;
  end

  always @(posedge clk) begin
    req_op <= xb_req_op;
    req_slot <= xb_req_slot;
    req_lba <= xb_req_lba;
    req_ppa <= xb_req_ppa;
    req_old_ppa <= xb_req_old_ppa;
  end

  // A request in the input register already holds a credit, so with eight
  // credits the seven queue entries and the head never overflow.
  wire take;

  l2p_bank_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (req_valid),
    .in_op        (req_op),
    .in_slot      (req_slot),
    .in_lba       (req_lba),
    .in_ppa       (req_ppa),
    .in_old_ppa   (req_old_ppa),
    .take         (take),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_slot    (head_slot),
    .head_bucket  (head_bucket),
    .head_tag     (head_tag),
    .head_ppa     (head_ppa),
    .head_old_ppa (head_old_ppa),
    .next_valid   (next_valid),
    .next_fence   (next_fence),
    .next_bucket  (next_bucket),
    .credit       (xb_req_credit)
  );

  // SRAM slot owner
  wire insert_turn;
  wire side_live;
  wire side_turn;
  wire request_turn;
  wire side_retire;
  wire side_parked;
  wire side_stopped;
  wire side_merge;
  wire side_land;

  assign insert_turn = ~clearing & stage7_valid & (stage7_op != 2'd0);
  assign side_retire = side_kind == SIDE_RETIRE;
  assign side_parked = side_kind == SIDE_PARKED;
  assign side_stopped = side_kind == SIDE_STOPPED;
  assign side_merge = side_kind == SIDE_MERGE;
  assign side_live = (side_retire & retire_pending) | (side_parked & parked_valid) | (side_stopped & stopped_valid) | (side_merge & merge_pending);
  assign side_turn = ~clearing & ~insert_turn & side_valid & side_live;
  assign side_land = side_parked | side_stopped;
  assign request_turn = ~clearing & ~insert_turn & ~side_turn;

  // ordering check on the queue head, then stall select
  wire insert5;
  wire insert6;
  wire insert7;
  wire near_full5;
  wire head_insert;
  wire head_fence;
  wire head_aside;
  wire parked_aside;
  wire stopped_aside;
  wire stop_blocking;
  wire no_place;
  wire conflict;
  wire crowded;
  wire advance;
  wire fence_go;

  assign insert5 = stage5_valid & (stage5_op != 2'd0);
  assign insert6 = stage6_valid & (stage6_op != 2'd0);
  assign insert7 = stage7_valid & (stage7_op != 2'd0);
  assign near_full5 = (stage5_sealed >= RUN_LAST);

  // op 4 is a fence, op 5 a probe that reads like a lookup
  assign head_fence = head_op[2] & ~head_op[0];
  assign head_insert = ~head_op[2] & (head_op[1:0] != 2'd0);

  // A held insert of a set-aside bucket cannot land until the bucket is
  // merged again. Requests on that bucket therefore take its entry from the
  // held register instead of waiting, and a stopped one stops nothing.
  assign conflict = (insert5 & (stage5_bucket == head_bucket))
                  | (insert6 & (stage6_bucket == head_bucket))
                  | (insert7 & (stage7_bucket == head_bucket))
                  | (parked_valid & ~head_aside & (parked_bucket == head_bucket));
  assign stop_blocking = stopped_valid & ~stopped_aside;

  // With both held registers taken, an insert that may need a place waits
  // until its own bucket is merged or set aside.
  assign no_place = head_insert & parked_valid & stopped_valid & (head_sealed >= RUN_LAST) & ~head_aside;

  // Let only one insert that may need a parking place be in flight, so that a third full bucket never finds both the park and stop registers taken.
  assign crowded = head_insert & ((insert5 & near_full5) | (insert6 & stage6_near_full) | (insert7 & stage7_near_full));

  // The slot is granted as a read before this check, so a head that stalls leaves its slot unused.
  assign advance = head_valid & ~head_fence & request_slot & ~stop_blocking & ~conflict & ~crowded & ~no_place;
  // run a fence once no insert is between its read and its write
  assign fence_go = request_turn & head_valid & head_fence & ~stop_blocking & ~insert5 & ~insert6 & ~insert7;
  assign take = advance | fence_go;

  // run control table
  wire [2:0] side_oldest;
  wire [2:0] side_sealed;
  wire       insert_happens;
  wire       table_insert;
  wire       table_retire;
  wire       table_land;

  assign table_insert = insert_turn & insert_happens;
  assign table_retire = side_turn & side_retire;
  assign table_land = side_turn & side_land;

  wire       any_aside;

  l2p_bank_table #(
    .RUNS (RUNS)
  ) u_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_bucket    (head_bucket),
    .head_oldest    (head_oldest),
    .head_sealed    (head_sealed),
    .insert_valid   (table_insert),
    .insert_bucket  (stage7_bucket),
    .insert_seal    (stage7_seal),
    .insert_used    (~stage7_park),
    .side_select    (side_select),
    .side_oldest    (side_oldest),
    .side_sealed    (side_sealed),
    .retire_valid   (table_retire),
    .retire_count   (retire_count),
    .land_valid     (table_land),
    .land_reseal    ((side_parked & parked_flush) | (side_stopped & stopped_flush)),
    .fence          (fence_go),
    .aside_set      (retire_arrived & retire_aside),
    .aside_bucket   (retire_bucket),
    .aside_clear    (aside_clear),
    .head_aside     (head_aside),
    .parked_aside   (parked_aside),
    .stopped_aside  (stopped_aside),
    .any_aside      (any_aside),
    .parked_bucket  (parked_bucket),
    .parked_room    (parked_room),
    .stopped_bucket (stopped_bucket),
    .stopped_room   (stopped_room),
    .stopped_wait   (stopped_valid),
    .parked_wait    (parked_valid),
    .full_threshold (full_threshold),
    .retire_pending (retire_pending),
    .retire_bucket  (retire_bucket),
    .merge_open     (merge_open),
    .merge_bucket   (merge_bucket),
    .full_valid     (full_valid),
    .full_bucket    (full_bucket),
    .flush_pending  (flush_pending)
  );

  // edge 5: start the read
  always @(posedge clk) begin
    if (~reset_n)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= advance;
  end

  always @(posedge clk) begin
    stage5_op <= head_op[1:0] & {2{~head_op[2]}};
    stage5_probe <= head_op[2];
    stage5_aside <= head_aside;
    stage5_slot <= head_slot;
    stage5_bucket <= head_bucket;
    stage5_tag <= head_tag;
    stage5_ppa <= head_ppa;
    stage5_old_ppa <= head_old_ppa;
    stage5_oldest <= head_oldest;
    stage5_sealed <= head_sealed;
  end

  // find the active and next runs and the age order
  wire [63:0]        new_code;
  wire [3:0]         active_sum;
  wire [2:0]         active;
  wire [2:0]         next;
  wire [RUNS*RUNS-1:0] newer;
  wire [RUNS*3-1:0]  age;

  ecc_encode u_new_code (
    .data ({1'b1, stage5_tag, stage5_ppa}),
    .code (new_code)
  );

  assign active_sum = {1'b0, stage5_oldest} + {1'b0, stage5_sealed};
  assign active = (active_sum >= RUN_WRAP) ? active_sum[2:0] - RUN_COUNT : active_sum[2:0];
  assign next = (active == RUN_LAST) ? 3'd0 : active + 3'd1;

  genvar r;
  genvar q;
  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_age
      assign age[r*3 +: 3] = (r >= stage5_oldest) ? r[2:0] - stage5_oldest : r[2:0] + RUN_COUNT - stage5_oldest;
    end
    for (r = 0; r < RUNS; r = r + 1) begin : g_newer
      for (q = 0; q < RUNS; q = q + 1) begin : g_pair
        assign newer[r*RUNS+q] = age[r*3 +: 3] > age[q*3 +: 3];
      end
    end
  endgenerate

  // edge 6: correct every entry of every run
  wire [RUNS*4*57-1:0] decoded;
  wire [RUNS*4-1:0]    corrected;
  wire [RUNS*4-1:0]    uncorrectable;
  wire [27:0]          active_check;

  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_decode
      for (q = 0; q < 4; q = q + 1) begin : g_entry
        ecc_decode u_decode (
          .code          (ram_rdata[r*256+q*64 +: 64]),
          .data          (decoded[(r*4+q)*57 +: 57]),
          .corrected     (corrected[r*4+q]),
          .uncorrectable (uncorrectable[r*4+q])
        );
      end
    end
  endgenerate

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_check
      assign active_check[q*7 +: 7] = ram_rdata[active*256+q*64+57 +: 7];
    end
  endgenerate

  always @(posedge clk) begin
    if (~reset_n)
      stage6_valid <= 1'b0;
    else
      stage6_valid <= stage5_valid;
  end

  always @(posedge clk) begin
    stage6_op <= stage5_op;
    stage6_slot <= stage5_slot;
    stage6_bucket <= stage5_bucket;
    stage6_new_code <= new_code;
    stage6_old_ppa <= stage5_old_ppa;
    stage6_data <= decoded;
    stage6_corrected <= corrected;
    stage6_uncorrectable <= uncorrectable;
    stage6_active_check <= active_check;
    stage6_newer <= newer;
    stage6_active <= active;
    stage6_next <= next;
    stage6_has_active <= (stage5_sealed != RUN_COUNT);
    stage6_can_advance <= (stage5_sealed < RUN_LAST);
    stage6_near_full <= near_full5;
    stage6_probe <= stage5_probe;
    stage6_aside <= stage5_aside;
  end

  // edge 7: newest match and insert plan
  wire              found;
  wire              error;
  wire [31:0]       match_ppa;
  wire [227:0]      active_data;
  wire [3:0]        active_uncorrectable;
  wire [3:0]        active_less;
  wire [3:0]        active_match;
  wire              new_row;
  wire              park;
  wire              seal;
  wire [RUNS*3-1:0] corrected_rows;

  l2p_bank_match #(
    .RUNS (RUNS)
  ) u_match (
    .data                 (stage6_data),
    .uncorrectable        (stage6_uncorrectable),
    .tag                  (stage6_new_code[55:32]),
    .newer                (stage6_newer),
    .active               (stage6_active),
    .has_active           (stage6_has_active),
    .can_advance          (stage6_can_advance),
    .found                (found),
    .error                (error),
    .match_ppa            (match_ppa),
    .active_data          (active_data),
    .active_uncorrectable (active_uncorrectable),
    .active_less          (active_less),
    .active_match         (active_match),
    .new_row              (new_row),
    .park                 (park),
    .seal                 (seal)
  );

  // take the entry of a held insert in a set-aside bucket
  wire        parked_same;
  wire        stopped_same;
  wire        held_hit;
  wire [31:0] held_ppa;

  assign parked_same = parked_valid & (parked_bucket == stage6_bucket) & (parked_code[55:32] == stage6_new_code[55:32]);
  assign stopped_same = stopped_valid & (stopped_bucket == stage6_bucket) & (stopped_code[55:32] == stage6_new_code[55:32]);
  assign held_hit = stage6_aside & (parked_same | stopped_same);
  assign held_ppa = parked_same ? parked_code[31:0] : stopped_code[31:0];

  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_count
      wire [3:0] flags;
      assign flags = stage6_corrected[r*4 +: 4] & {4{stage6_valid}};
      assign corrected_rows[r*3 +: 3] = {2'b00, flags[0]} + {2'b00, flags[1]} + {2'b00, flags[2]} + {2'b00, flags[3]};
    end
  endgenerate

  always @(posedge clk) begin
    if (~reset_n)
      stage7_valid <= 1'b0;
    else
      stage7_valid <= stage6_valid;
  end

  always @(posedge clk) begin
    stage7_op <= stage6_op;
    stage7_slot <= stage6_slot;
    stage7_bucket <= stage6_bucket;
    stage7_new_code <= stage6_new_code;
    stage7_old_ppa <= stage6_old_ppa;
    stage7_found <= found | held_hit;
    stage7_error <= error & ~held_hit;
    stage7_match_ppa <= held_hit ? held_ppa : match_ppa;
    stage7_active_data <= active_data;
    stage7_active_check <= stage6_active_check;
    stage7_active_uncorrectable <= active_uncorrectable;
    stage7_active_less <= active_less;
    stage7_active_match <= active_match;
    stage7_new_row <= new_row;
    stage7_park <= park;
    stage7_seal <= seal;
    stage7_run <= new_row ? stage6_next : stage6_active;
    stage7_near_full <= stage6_near_full;
    stage7_corrected <= corrected_rows;
    stage7_probe <= stage6_probe;
    stage7_refuse <= stage6_aside & (seal | park);
  end

  // edge 8: relocation compare, response and insert row
  wire        same_ppa;
  wire        applied;
  wire        insert_write;
  wire [63:0] inject_mask;
  wire [63:0] inject_flips;
  wire [63:0] insert_code;
  wire [255:0] insert_row;
  wire        entry_reply;
  wire        stop_error;
  reg  [2:0]  status;
  reg  [4:0]  corrected_sum;
  integer     k;

  // A refused insert writes nothing and leaves run control as it was.
  assign same_ppa = (stage7_match_ppa == stage7_old_ppa);
  assign applied = stage7_found & ~stage7_error & same_ppa;
  assign insert_happens = ((stage7_op != 2'd2) | applied) & ~stage7_refuse;
  assign insert_write = insert_happens & ~stage7_park;

  generate
    for (r = 0; r < 64; r = r + 1) begin : g_inject
      assign inject_mask[r] = (inject_flip[0] & (inject_bit0 == r)) | (inject_flip[1] & (inject_bit1 == r));
    end
  endgenerate

  assign inject_flips = inject_mask & {64{inject_armed}};
  assign insert_code = stage7_new_code ^ inject_flips;

  l2p_bank_row u_row (
    .active_data          (stage7_active_data),
    .active_check         (stage7_active_check),
    .active_uncorrectable (stage7_active_uncorrectable),
    .active_less          (stage7_active_less),
    .active_match         (stage7_active_match),
    .new_row              (stage7_new_row),
    .new_code             (insert_code),
    .row                  (insert_row)
  );

  // Inserts and probes answer the front end with 6 (go on) or 7 (stop), and
  // slot bit 4 tells an error from a delta found.
  always @* begin
    case (stage7_op)
      2'd0: begin
        if (stage7_probe)
          status = (stage7_error | stage7_found) ? 3'd7 : 3'd6;
        else
          status = stage7_error ? 3'd5 : (stage7_found ? 3'd0 : 3'd1);
      end
      2'd1: status = stage7_refuse ? 3'd5 : 3'd2;
      2'd2: status = stage7_error ? 3'd5 : (~stage7_found ? 3'd1 : (~same_ppa ? 3'd4 : (stage7_refuse ? 3'd5 : 3'd3)));
      default: status = stage7_refuse ? 3'd7 : 3'd6;
    endcase
  end

  assign entry_reply = stage7_probe | (stage7_op == 2'd3);
  assign stop_error = (stage7_probe & stage7_error) | ((stage7_op == 2'd3) & stage7_refuse);

  always @* begin
    corrected_sum = 5'd0;
    for (k = 0; k < RUNS; k = k + 1) begin
      corrected_sum = corrected_sum + {2'b00, stage7_corrected[k*3 +: 3]};
    end
  end

  always @(posedge clk) begin
    if (~reset_n) begin
      response_valid <= 1'b0;
      response_slot <= 5'd0;
      response_status <= 3'd0;
    end else begin
      response_valid <= stage7_valid;
      if (stage7_valid) begin
        response_slot <= {entry_reply ? stop_error : stage7_slot[4], stage7_slot[3:0]};
        response_status <= status;
      end
    end
  end

  always @(posedge clk) begin
    if (stage7_valid) begin
      if (status == 3'd3)
        response_ppa <= stage7_new_code[31:0];
      else if ((status == 3'd0) | (status == 3'd4))
        response_ppa <= stage7_match_ppa;
      else
        response_ppa <= 32'd0;
    end
  end

  // run arithmetic for the side operations
  wire [RUNS-1:0] retire_mask;
  wire [3:0]      land_sum;
  wire [2:0]      land_run;
  wire            merge_first;
  wire            merge_empty;
  wire            merge_last;
  wire [2:0]      merge_run_now;
  wire [2:0]      merge_rows;

  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_retire
      wire [2:0] run_age;
      assign run_age = (r >= side_oldest) ? r[2:0] - side_oldest : r[2:0] + RUN_COUNT - side_oldest;
      assign retire_mask[r] = (run_age < retire_count);
    end
  endgenerate

  assign land_sum = {1'b0, side_oldest} + {1'b0, side_sealed};
  assign land_run = (land_sum >= RUN_WRAP) ? land_sum[2:0] - RUN_COUNT : land_sum[2:0];

  assign merge_first = ~merge_started;
  assign merge_rows = merge_first ? side_sealed : merge_left;
  assign merge_empty = merge_first & (side_sealed == 3'd0);
  assign merge_last = (merge_rows <= 3'd1);
  assign merge_run_now = merge_first ? side_oldest : merge_run;

  // load the SRAM inputs for the next slot
  reg [RUNS-1:0] ce_next;
  reg [5:0]      addr_next;
  reg [255:0]    wdata_next;
  wire [2:0]     write_run;
  wire [RUNS-1:0] write_select;

  assign write_run = insert_turn ? stage7_run : (side_merge ? merge_run_now : land_run);

  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_select
      assign write_select[r] = (write_run == r);
    end
  endgenerate

  always @* begin
    ce_next = {RUNS{1'b0}};
    addr_next = next_bucket;
    wdata_next = 256'd0;
    if (clearing) begin
      ce_next = {RUNS{1'b1}};
      addr_next = clear_row;
    end else if (insert_turn) begin
      if (insert_write)
        ce_next = write_select;
      addr_next = stage7_bucket;
      wdata_next = insert_row;
    end else if (side_turn) begin
      addr_next = side_bucket;
      if (side_retire)
        ce_next = retire_mask;
      else if (side_land | ~merge_empty)
        ce_next = write_select;
      if (side_parked)
        wdata_next[63:0] = parked_code ^ inject_flips;
      if (side_stopped)
        wdata_next[63:0] = stopped_code ^ inject_flips;
    end else if (next_valid & ~next_fence) begin
      ce_next = {RUNS{1'b1}};
    end
  end

  always @(posedge clk) begin
    if (~reset_n) begin
      ram_ce <= {RUNS{1'b0}};
      request_slot <= 1'b0;
    end else begin
      ram_ce <= ce_next;
      request_slot <= request_turn;
    end
  end

  always @(posedge clk) begin
    ram_we <= ~request_turn & ~(side_turn & side_merge);
    ram_addr <= addr_next;
    ram_wdata <= wdata_next;
  end

  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_ram
      ram_64x256 u_ram (
        .clk   (clk),
        .ce    (ram_ce[r]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata[r*256 +: 256])
      );
    end
  endgenerate

  // clear every row after reset
  always @(posedge clk) begin
    if (~reset_n) begin
      clearing <= 1'b1;
      clear_row <= 6'd0;
      open <= 1'b0;
    end else begin
      if (clearing)
        clear_row <= clear_row + 6'd1;
      if (clearing & (clear_row == 6'd63))
        clearing <= 1'b0;
      open <= ~clearing;
    end
  end

  // park or stop an insert that finds no row
  wire park_now;
  wire stop_now;

  assign park_now = table_insert & stage7_park & ~parked_valid;
  assign stop_now = table_insert & stage7_park & parked_valid;

  always @(posedge clk) begin
    if (~reset_n) begin
      parked_valid <= 1'b0;
      parked_flush <= 1'b0;
      stopped_valid <= 1'b0;
      stopped_flush <= 1'b0;
    end else begin
      if (park_now)
        parked_valid <= 1'b1;
      else if (side_turn & side_parked)
        parked_valid <= 1'b0;
      if (fence_go & parked_valid)
        parked_flush <= 1'b1;
      else if (side_turn & side_parked)
        parked_flush <= 1'b0;
      if (stop_now)
        stopped_valid <= 1'b1;
      else if (side_turn & side_stopped)
        stopped_valid <= 1'b0;

      // A fence passes a stopped insert only when its bucket is set aside.
      if (fence_go & stopped_valid)
        stopped_flush <= 1'b1;
      else if (side_turn & side_stopped)
        stopped_flush <= 1'b0;
    end
  end

  // Load the held entry without waiting for the relocation compare, which is on the critical path. The valid bit alone decides whether the entry counts.
  wire hold_load;

  assign hold_load = insert_turn & stage7_park;

  always @(posedge clk) begin
    if (hold_load & ~parked_valid) begin
      parked_bucket <= stage7_bucket;
      parked_code <= stage7_new_code;
    end
    if (hold_load & parked_valid & ~stopped_valid) begin
      stopped_bucket <= stage7_bucket;
      stopped_code <= stage7_new_code;
    end
  end

  // Register the merge valids at the pins and load the bucket and count
  // beside them. The count check then runs a cycle later from the register,
  // and a read still arrives a cycle after the retire it follows.
  always @(posedge clk) begin
    if (~reset_n) begin
      retire_arrived <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      retire_arrived <= mg_retire_valid;
      read_arrived <= mg_read_valid;
    end
  end

  // step the offer past the bucket under merge until its retire
  always @(posedge clk) begin
    if (~reset_n)
      merge_open <= 1'b0;
    else if (read_arrived)
      merge_open <= 1'b1;
    else if (retire_arrived & (retire_bucket == merge_bucket))
      merge_open <= 1'b0;
  end

  // take merge reads and retires
  always @(posedge clk) begin
    if (~reset_n) begin
      retire_pending <= 1'b0;
      merge_pending <= 1'b0;
      merge_started <= 1'b0;
    end else begin
      if (retire_arrived & ~retire_aside & (retire_count != 3'd0))
        retire_pending <= 1'b1;
      else if (side_turn & side_retire)
        retire_pending <= 1'b0;
      if (read_arrived) begin
        merge_pending <= 1'b1;
        merge_started <= 1'b0;
      end else if (side_turn & side_merge) begin
        merge_pending <= ~merge_last;
        merge_started <= ~merge_last;
      end
    end
  end

  always @(posedge clk) begin
    if (mg_retire_valid) begin
      retire_bucket <= mg_retire_bucket;
      retire_count <= mg_retire_count;
      retire_aside <= mg_retire_aside;
    end
    if (mg_read_valid)
      merge_bucket <= mg_read_bucket;
    if (side_turn & side_merge) begin
      merge_run <= (merge_run_now == RUN_LAST) ? 3'd0 : merge_run_now + 3'd1;
      merge_left <= merge_rows - 3'd1;
    end
  end

  // choose the next side operation a cycle ahead
  reg [5:0]  side_next;
  reg [63:0] side_decode;
  integer    m;

  always @* begin
    if (retire_pending)
      side_next = retire_bucket;
    else if (parked_valid & parked_room)
      side_next = parked_bucket;
    else if (stopped_valid & stopped_room)
      side_next = stopped_bucket;
    else
      side_next = merge_bucket;
  end

  always @* begin
    for (m = 0; m < 64; m = m + 1) begin
      side_decode[m] = (side_next == m[5:0]);
    end
  end

  always @(posedge clk) begin
    if (~reset_n)
      side_valid <= 1'b0;
    else
      side_valid <= retire_pending | (parked_valid & parked_room) | (stopped_valid & stopped_room) | merge_pending;
  end

  always @(posedge clk) begin
    side_select <= side_decode;
    side_bucket <= side_next;
    if (retire_pending)
      side_kind <= SIDE_RETIRE;
    else if (parked_valid & parked_room)
      side_kind <= SIDE_PARKED;
    else if (stopped_valid & stopped_room)
      side_kind <= SIDE_STOPPED;
    else
      side_kind <= SIDE_MERGE;
  end

  // send merge rows two edges after their slot
  always @(posedge clk) begin
    if (~reset_n) begin
      beat_valid <= 1'b0;
      row_pending <= 1'b0;
      row_valid <= 1'b0;
      row_last_out <= 1'b0;
      row_empty_out <= 1'b0;
      row_run_out <= 3'd0;
    end else begin
      beat_valid <= side_turn & side_merge;
      row_pending <= beat_valid;
      row_valid <= row_pending;
      if (row_pending) begin
        row_last_out <= row_last;
        row_empty_out <= row_empty;
        row_run_out <= row_run;
      end
    end
  end

  always @(posedge clk) begin
    beat_last <= merge_last;
    beat_empty <= merge_empty;
    beat_run <= merge_run_now;
    row_last <= beat_last;
    row_empty <= beat_empty;
    row_run <= beat_run;
    if (row_pending & ~row_empty)
      row_data <= ram_rdata[row_run*256 +: 256];
  end

  // arm and use the ECC injection
  wire inject_used;

  assign inject_used = (insert_turn & insert_write) | (side_turn & side_land);

  always @(posedge clk) begin
    if (~reset_n) begin
      inject_armed <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      if (cfg_inject_valid)
        inject_armed <= 1'b1;
      else if (inject_used)
        inject_armed <= 1'b0;
      inject_done <= inject_armed & inject_used;
    end
  end

  always @(posedge clk) begin
    if (cfg_inject_valid) begin
      inject_flip <= cfg_inject_flip;
      inject_bit0 <= cfg_inject_bit0;
      inject_bit1 <= cfg_inject_bit1;
    end
  end

  // finish a flush when its buckets and held inserts are merged or set aside
  wire flush_finished;

  assign flush_finished = flush_active & ~flush_pending & ~(parked_flush & ~parked_aside) & ~(stopped_flush & ~stopped_aside);

  always @(posedge clk) begin
    if (~reset_n) begin
      flush_active <= 1'b0;
      flush_done <= 1'b0;
      park_event <= 1'b0;
      ecc_corrected <= 5'd0;
      aside_clear <= 1'b0;
      aside_event <= 1'b0;
    end else begin
      flush_active <= fence_go | (flush_active & ~flush_finished);
      flush_done <= flush_finished;
      park_event <= park_now;
      ecc_corrected <= corrected_sum;
      aside_clear <= cfg_aside_clear;
      aside_event <= any_aside;
    end
  end

  // outputs
  assign xb_req_open = open;
  assign xb_rsp_valid = response_valid;
  assign xb_rsp_slot = response_slot;
  assign xb_rsp_status = response_status;
  assign xb_rsp_ppa = response_ppa;
  assign mg_full_valid = full_valid;
  assign mg_full_bucket = full_bucket;
  assign mg_row_valid = row_valid;
  assign mg_row_last = row_last_out;
  assign mg_row_empty = row_empty_out;
  assign mg_row_run = row_run_out;
  assign mg_row_data = row_data;
  assign evt_inject_done = inject_done;
  assign evt_ecc_corrected = ecc_corrected;
  assign evt_park = park_event;
  assign evt_flush_done = flush_done;
  assign evt_aside = aside_event;
  assign scan_out = 8'd0;

endmodule
