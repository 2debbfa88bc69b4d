// L2P delta merger

module l2p_merger #(
  parameter RUNS = 3
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tracker_rst_n,

  // bank 0 merge port
  input  wire         bank0_full_valid,
  input  wire [5:0]   bank0_full_bucket,
  output wire         bank0_read_valid,
  output wire [5:0]   bank0_read_bucket,
  input  wire         bank0_row_valid,
  input  wire         bank0_row_last,
  input  wire         bank0_row_empty,
  input  wire [2:0]   bank0_row_run,
  input  wire [255:0] bank0_row_data,
  output wire         bank0_retire_valid,
  output wire [5:0]   bank0_retire_bucket,
  output wire [2:0]   bank0_retire_count,
  output wire         bank0_retire_aside,

  // bank 1 merge port
  input  wire         bank1_full_valid,
  input  wire [5:0]   bank1_full_bucket,
  output wire         bank1_read_valid,
  output wire [5:0]   bank1_read_bucket,
  input  wire         bank1_row_valid,
  input  wire         bank1_row_last,
  input  wire         bank1_row_empty,
  input  wire [2:0]   bank1_row_run,
  input  wire [255:0] bank1_row_data,
  output wire         bank1_retire_valid,
  output wire [5:0]   bank1_retire_bucket,
  output wire [2:0]   bank1_retire_count,
  output wire         bank1_retire_aside,

  // bank 2 merge port
  input  wire         bank2_full_valid,
  input  wire [5:0]   bank2_full_bucket,
  output wire         bank2_read_valid,
  output wire [5:0]   bank2_read_bucket,
  input  wire         bank2_row_valid,
  input  wire         bank2_row_last,
  input  wire         bank2_row_empty,
  input  wire [2:0]   bank2_row_run,
  input  wire [255:0] bank2_row_data,
  output wire         bank2_retire_valid,
  output wire [5:0]   bank2_retire_bucket,
  output wire [2:0]   bank2_retire_count,
  output wire         bank2_retire_aside,

  // bank 3 merge port
  input  wire         bank3_full_valid,
  input  wire [5:0]   bank3_full_bucket,
  output wire         bank3_read_valid,
  output wire [5:0]   bank3_read_bucket,
  input  wire         bank3_row_valid,
  input  wire         bank3_row_last,
  input  wire         bank3_row_empty,
  input  wire [2:0]   bank3_row_run,
  input  wire [255:0] bank3_row_data,
  output wire         bank3_retire_valid,
  output wire [5:0]   bank3_retire_bucket,
  output wire [2:0]   bank3_retire_count,
  output wire         bank3_retire_aside,

  // miss reads from the front end
  input  wire         miss_req_valid,
  input  wire [3:0]   miss_req_id,
  input  wire [31:0]  miss_req_lba,
  output wire         miss_rsp_valid,
  output wire [3:0]   miss_rsp_id,
  output wire [31:0]  miss_rsp_ppa,
  output wire         miss_rsp_error,

  // AXI4 master to DRAM
  output wire [4:0]   dram_awid,
  output wire [39:0]  dram_awaddr,
  output wire [7:0]   dram_awlen,
  output wire [2:0]   dram_awsize,
  output wire [1:0]   dram_awburst,
  output wire         dram_awvalid,
  input  wire         dram_awready,
  output wire [255:0] dram_wdata,
  output wire [31:0]  dram_wstrb,
  output wire         dram_wlast,
  output wire         dram_wvalid,
  input  wire         dram_wready,
  input  wire [4:0]   dram_bid,
  input  wire [1:0]   dram_bresp,
  input  wire         dram_bvalid,
  output wire         dram_bready,
  output wire [4:0]   dram_arid,
  output wire [39:0]  dram_araddr,
  output wire [7:0]   dram_arlen,
  output wire [2:0]   dram_arsize,
  output wire [1:0]   dram_arburst,
  output wire         dram_arvalid,
  input  wire         dram_arready,
  input  wire [4:0]   dram_rid,
  input  wire [255:0] dram_rdata,
  input  wire [1:0]   dram_rresp,
  input  wire         dram_rlast,
  input  wire         dram_rvalid,
  output wire         dram_rready,

  // settings
  input  wire [39:12] cfg_map_base,
  input  wire [3:0]   cfg_retry_limit,
  input  wire         cfg_merge_pause,

  // events
  output wire         evt_busy,
  output wire         evt_bucket_merged,
  output wire         evt_page_written,
  output wire         evt_dram_error,
  output wire         evt_entry_dropped,
  output wire [13:0]  evt_drop_location,
  output wire         evt_fault,
  output wire [21:0]  evt_fault_page,
  output wire [5:0]   evt_fault_bucket,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  reg  [39:12]  map_base;
  reg  [3:0]    retry_limit;
  reg           merge_pause;

  wire [3:0]    read_valid;
  wire [23:0]   read_bucket;
  wire [3:0]    retire_valid;
  wire [3:0]    retire_aside;
  wire [23:0]   retire_bucket;
  wire [11:0]   retire_count;
  wire [5:0]    bucket;
  wire [11:0]   row_count;
  wire [3:0]    load;
  wire [1023:0] load_data;
  wire [11:0]   load_run;
  wire          filling;
  wire          sweep_start;
  wire          sweep_done;
  wire          redo;
  wire          tag;
  wire [1:0]    drop;
  wire          taking;
  wire          leave;
  wire          ring_pending;
  wire          ring_fault;
  wire          wait_busy;
  wire          wait_retry;
  wire          wait_fault;

  wire          rotate;
  wire [255:0]  head_data;
  wire [2:0]    head_run;

  wire          scan_running;
  wire          pass_start;
  wire          pass_slot;
  wire          pass_again;
  wire [1:0]    pass_done;
  wire          next_valid;
  wire [21:0]   next_page;
  wire          take_next;
  wire          patch_read;
  wire          patch_write;
  wire          patch_slot;
  wire [7:0]    patch_word;
  wire [1:0]    patch_lane;
  wire [31:0]   patch_ppa;
  wire [21:0]   page_a;
  wire [21:0]   page_b;
  wire          busy_a;
  wire          busy_b;

  wire [21:0]   check_page;
  wire          check_slot;
  wire          check_capture;
  wire          check_blocked;
  wire          miss_request;
  wire [3:0]    miss_id;
  wire [21:0]   miss_page;
  wire [6:0]    miss_offset;
  wire          miss_grant;
  wire          page_request;
  wire          page_slot;
  wire [21:0]   page_number;
  wire [2:0]    page_burst;
  wire          page_grant;
  wire          write_request;
  wire          write_slot;
  wire [21:0]   write_page;
  wire [2:0]    write_burst;
  wire          write_grant;
  wire          beat_free;
  wire          beat_load;
  wire [255:0]  beat_data;
  wire          read_first;
  wire          read_second;
  wire [4:0]    read_id;
  wire          read_error;
  wire [255:0]  read_data;
  wire          write_response;
  wire [4:0]    write_id;
  wire          write_error;

  reg           core_rst_n;
  reg           tracker_sample_rst_n;

  // register both resets at the pins
  always @(posedge clk) begin
    core_rst_n <= rst_n;
    tracker_sample_rst_n <= tracker_rst_n;
  end

  // register the settings
  always @(posedge clk) begin
    map_base <= cfg_map_base;
    retry_limit <= cfg_retry_limit;
    merge_pause <= cfg_merge_pause;
  end

  // bucket choice, bank reads and retires
  l2p_merger_bucket u_bucket (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .full_valid        ({bank3_full_valid, bank2_full_valid, bank1_full_valid, bank0_full_valid}),
    .full_bucket       ({bank3_full_bucket, bank2_full_bucket, bank1_full_bucket, bank0_full_bucket}),
    .row_valid         ({bank3_row_valid, bank2_row_valid, bank1_row_valid, bank0_row_valid}),
    .row_last          ({bank3_row_last, bank2_row_last, bank1_row_last, bank0_row_last}),
    .row_empty         ({bank3_row_empty, bank2_row_empty, bank1_row_empty, bank0_row_empty}),
    .row_run           ({bank3_row_run, bank2_row_run, bank1_row_run, bank0_row_run}),
    .row_data          ({bank3_row_data, bank2_row_data, bank1_row_data, bank0_row_data}),
    .read_valid        (read_valid),
    .read_bucket       (read_bucket),
    .retire_valid      (retire_valid),
    .retire_aside      (retire_aside),
    .retire_bucket     (retire_bucket),
    .retire_count      (retire_count),
    .bucket            (bucket),
    .row_count         (row_count),
    .load              (load),
    .load_data         (load_data),
    .load_run          (load_run),
    .filling           (filling),
    .merge_pause       (merge_pause),
    .next_valid        (next_valid),
    .scan_running      (scan_running),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .redo              (redo),
    .tag               (tag),
    .drop              (drop),
    .taking            (taking),
    .leave             (leave),
    .ring_pending      (ring_pending),
    .ring_fault        (ring_fault),
    .wait_busy         (wait_busy),
    .wait_retry        (wait_retry),
    .wait_fault        (wait_fault),
    .evt_busy          (evt_busy),
    .evt_bucket_merged (evt_bucket_merged),
    .evt_bucket_aside  (evt_fault),
    .evt_fault_bucket  (evt_fault_bucket)
  );

  // each bank's read and retire carry their own bucket registers
  assign bank0_read_valid = read_valid[0];
  assign bank1_read_valid = read_valid[1];
  assign bank2_read_valid = read_valid[2];
  assign bank3_read_valid = read_valid[3];
  assign bank0_read_bucket = read_bucket[5:0];
  assign bank1_read_bucket = read_bucket[11:6];
  assign bank2_read_bucket = read_bucket[17:12];
  assign bank3_read_bucket = read_bucket[23:18];
  assign bank0_retire_valid = retire_valid[0];
  assign bank1_retire_valid = retire_valid[1];
  assign bank2_retire_valid = retire_valid[2];
  assign bank3_retire_valid = retire_valid[3];
  assign bank0_retire_bucket = retire_bucket[5:0];
  assign bank1_retire_bucket = retire_bucket[11:6];
  assign bank2_retire_bucket = retire_bucket[17:12];
  assign bank3_retire_bucket = retire_bucket[23:18];
  assign bank0_retire_count = retire_count[2:0];
  assign bank1_retire_count = retire_count[5:3];
  assign bank2_retire_count = retire_count[8:6];
  assign bank3_retire_count = retire_count[11:9];
  assign bank0_retire_aside = retire_aside[0];
  assign bank1_retire_aside = retire_aside[1];
  assign bank2_retire_aside = retire_aside[2];
  assign bank3_retire_aside = retire_aside[3];

  // entry ring
  l2p_merger_ring #(
    .RUNS (RUNS)
  ) u_ring (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (load),
    .load_data (load_data),
    .load_run  (load_run),
    .filling   (filling),
    .rotate    (rotate),
    .head_data (head_data),
    .head_run  (head_run)
  );

  // decode, sweep and patch passes
  l2p_merger_scan #(
    .RUNS (RUNS)
  ) u_scan (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bucket            (bucket),
    .row_count         (row_count),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .redo              (redo),
    .pass_start        (pass_start),
    .pass_slot         (pass_slot),
    .pass_again        (pass_again),
    .pass_done         (pass_done),
    .running           (scan_running),
    .page_a            (page_a),
    .page_b            (page_b),
    .busy_a            (busy_a),
    .busy_b            (busy_b),
    .take_next         (take_next),
    .next_valid        (next_valid),
    .next_page         (next_page),
    .head_data         (head_data),
    .head_run          (head_run),
    .rotate            (rotate),
    .patch_read        (patch_read),
    .patch_write       (patch_write),
    .patch_slot        (patch_slot),
    .patch_word        (patch_word),
    .patch_lane        (patch_lane),
    .patch_ppa         (patch_ppa),
    .evt_entry_dropped (evt_entry_dropped),
    .evt_drop_location (evt_drop_location)
  );

  // staging buffers and page sequence
  l2p_merger_page u_page (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .retry_limit      (retry_limit),
    .tag              (tag),
    .drop             (drop),
    .taking           (taking),
    .leave            (leave),
    .ring_pending     (ring_pending),
    .ring_fault       (ring_fault),
    .wait_busy        (wait_busy),
    .wait_retry       (wait_retry),
    .wait_fault       (wait_fault),
    .next_valid       (next_valid),
    .next_page        (next_page),
    .take_next        (take_next),
    .scan_running     (scan_running),
    .pass_start       (pass_start),
    .pass_slot        (pass_slot),
    .pass_again       (pass_again),
    .pass_done        (pass_done),
    .patch_read       (patch_read),
    .patch_write      (patch_write),
    .patch_slot       (patch_slot),
    .patch_word       (patch_word),
    .patch_lane       (patch_lane),
    .patch_ppa        (patch_ppa),
    .page_a           (page_a),
    .page_b           (page_b),
    .busy_a           (busy_a),
    .busy_b           (busy_b),
    .check_page       (check_page),
    .check_slot       (check_slot),
    .check_capture    (check_capture),
    .check_blocked    (check_blocked),
    .read_request     (page_request),
    .read_slot        (page_slot),
    .read_page        (page_number),
    .read_burst       (page_burst),
    .read_grant       (page_grant),
    .read_first       (read_first),
    .read_second      (read_second),
    .read_id          (read_id),
    .read_error       (read_error),
    .read_data        (read_data),
    .write_request    (write_request),
    .write_slot       (write_slot),
    .write_page       (write_page),
    .write_burst      (write_burst),
    .write_grant      (write_grant),
    .beat_free        (beat_free),
    .beat_load        (beat_load),
    .beat_data        (beat_data),
    .write_response   (write_response),
    .write_id         (write_id),
    .write_error      (write_error),
    .evt_page_written (evt_page_written),
    .evt_fault_page   (evt_fault_page)
  );

  // miss reads from the front end
  l2p_merger_miss u_miss (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .miss_req_valid (miss_req_valid),
    .miss_req_id    (miss_req_id),
    .miss_req_lba   (miss_req_lba),
    .miss_rsp_valid (miss_rsp_valid),
    .miss_rsp_id    (miss_rsp_id),
    .miss_rsp_ppa   (miss_rsp_ppa),
    .miss_rsp_error (miss_rsp_error),
    .request        (miss_request),
    .request_id     (miss_id),
    .request_page   (miss_page),
    .request_offset (miss_offset),
    .grant          (miss_grant),
    .read_first     (read_first),
    .read_id        (read_id),
    .read_error     (read_error),
    .read_data      (read_data),
    .check_page     (check_page),
    .check_slot     (check_slot),
    .check_capture  (check_capture),
    .check_blocked  (check_blocked)
  );

  // AXI4 master and transaction tracker
  l2p_merger_axi u_axi (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tracker_rst_n  (tracker_sample_rst_n),
    .scan_en        (scan_en),
    .map_base       (map_base),
    .miss_request   (miss_request),
    .miss_id        (miss_id),
    .miss_page      (miss_page),
    .miss_offset    (miss_offset),
    .miss_grant     (miss_grant),
    .page_request   (page_request),
    .page_slot      (page_slot),
    .page_number    (page_number),
    .page_burst     (page_burst),
    .page_grant     (page_grant),
    .write_request  (write_request),
    .write_slot     (write_slot),
    .write_page     (write_page),
    .write_burst    (write_burst),
    .write_grant    (write_grant),
    .beat_free      (beat_free),
    .beat_load      (beat_load),
    .beat_data      (beat_data),
    .read_first     (read_first),
    .read_second    (read_second),
    .read_id        (read_id),
    .read_error     (read_error),
    .read_data      (read_data),
    .write_response (write_response),
    .write_id       (write_id),
    .write_error    (write_error),
    .evt_dram_error (evt_dram_error),
    .dram_awid      (dram_awid),
    .dram_awaddr    (dram_awaddr),
    .dram_awlen     (dram_awlen),
    .dram_awsize    (dram_awsize),
    .dram_awburst   (dram_awburst),
    .dram_awvalid   (dram_awvalid),
    .dram_awready   (dram_awready),
    .dram_wdata     (dram_wdata),
    .dram_wstrb     (dram_wstrb),
    .dram_wlast     (dram_wlast),
    .dram_wvalid    (dram_wvalid),
    .dram_wready    (dram_wready),
    .dram_bid       (dram_bid),
    .dram_bresp     (dram_bresp),
    .dram_bvalid    (dram_bvalid),
    .dram_bready    (dram_bready),
    .dram_arid      (dram_arid),
    .dram_araddr    (dram_araddr),
    .dram_arlen     (dram_arlen),
    .dram_arsize    (dram_arsize),
    .dram_arburst   (dram_arburst),
    .dram_arvalid   (dram_arvalid),
    .dram_arready   (dram_arready),
    .dram_rid       (dram_rid),
    .dram_rdata     (dram_rdata),
    .dram_rresp     (dram_rresp),
    .dram_rlast     (dram_rlast),
    .dram_rvalid    (dram_rvalid),
    .dram_rready    (dram_rready)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 12'd0;

endmodule
