// Zizania-L2P top

module l2p_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         csr_rst_n,
  output wire         csr_phase,

  // requests
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [127:0] req_data,

  // responses
  output wire         rsp_valid,
  input  wire         rsp_ready,
  output wire [63:0]  rsp_data,

  // AXI4-Lite register slave on csr_clk
  input  wire [11:0]  csr_awaddr,
  input  wire         csr_awvalid,
  output wire         csr_awready,
  input  wire [31:0]  csr_wdata,
  input  wire [3:0]   csr_wstrb,
  input  wire         csr_wvalid,
  output wire         csr_wready,
  output wire [1:0]   csr_bresp,
  output wire         csr_bvalid,
  input  wire         csr_bready,
  input  wire [11:0]  csr_araddr,
  input  wire         csr_arvalid,
  output wire         csr_arready,
  output wire [31:0]  csr_rdata,
  output wire [1:0]   csr_rresp,
  output wire         csr_rvalid,
  input  wire         csr_rready,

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

  // pass-through bus
  input  wire [511:0] pt_in_data,
  input  wire         pt_in_valid,
  output wire [511:0] pt_out_data,
  output wire         pt_out_valid,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [55:0]  scan_in,
  output wire [55:0]  scan_out
);

  // clocks and resets
  wire          csr_clk;
  wire          core_rst_n;
  wire          csr_domain_rst_n;
  wire          joint_rst_n;
  wire          csr_channel_rst_n;
  wire          csr_channels_closed;
  wire          tracker_rst_n;

  // settings, commands and status
  wire [2:0]    cfg_full_threshold;
  wire [3:0]    cfg_retry_limit;
  wire [39:12]  cfg_map_base;
  wire          cfg_merge_pause;
  wire [5:0]    cfg_inject_bit0;
  wire [5:0]    cfg_inject_bit1;
  wire [1:0]    cfg_inject_flip;
  wire [1:0]    cfg_inject_bank;
  wire [3:0]    cfg_inject_valid;
  wire          cmd_flush;
  wire          cmd_counter_clear;
  wire [2:0]    cmd_status_clear;
  wire          cmd_inject;
  wire          cmd_retry;
  wire          aside_clear;
  wire          flush_start;
  wire          flush_busy;
  wire          init_busy;
  wire [7:0]    status_bits;
  wire [13:0]   drop_log;
  wire [27:0]   fault_log;
  wire [447:0]  counter_values;

  // front end events
  wire          evt_accept_valid;
  wire [2:0]    evt_accept_op;
  wire          evt_rsp_valid;
  wire [2:0]    evt_rsp_status;

  // front end to crossbar
  wire [3:0]    send_valid;
  wire [2:0]    send_op;
  wire [4:0]    send_slot;
  wire [31:2]   send_lba;
  wire [31:0]   send_ppa;
  wire [31:0]   send_old_ppa;
  wire [3:0]    send_credit;
  wire [3:0]    bank_open;
  wire [3:0]    return_valid;
  wire [19:0]   return_slot;
  wire [11:0]   return_status;
  wire [127:0]  return_ppa;

  // miss reads
  wire          miss_req_valid;
  wire [3:0]    miss_req_id;
  wire [31:0]   miss_req_lba;
  wire          miss_rsp_valid;
  wire [3:0]    miss_rsp_id;
  wire [31:0]   miss_rsp_ppa;
  wire          miss_rsp_error;

  // crossbar to bank 0
  wire          xb0_req_valid;
  wire [2:0]    xb0_req_op;
  wire [4:0]    xb0_req_slot;
  wire [31:2]   xb0_req_lba;
  wire [31:0]   xb0_req_ppa;
  wire [31:0]   xb0_req_old_ppa;
  wire          xb0_req_credit;
  wire          xb0_req_open;
  wire          xb0_rsp_valid;
  wire [4:0]    xb0_rsp_slot;
  wire [2:0]    xb0_rsp_status;
  wire [31:0]   xb0_rsp_ppa;

  // crossbar to bank 1
  wire          xb1_req_valid;
  wire [2:0]    xb1_req_op;
  wire [4:0]    xb1_req_slot;
  wire [31:2]   xb1_req_lba;
  wire [31:0]   xb1_req_ppa;
  wire [31:0]   xb1_req_old_ppa;
  wire          xb1_req_credit;
  wire          xb1_req_open;
  wire          xb1_rsp_valid;
  wire [4:0]    xb1_rsp_slot;
  wire [2:0]    xb1_rsp_status;
  wire [31:0]   xb1_rsp_ppa;

  // crossbar to bank 2
  wire          xb2_req_valid;
  wire [2:0]    xb2_req_op;
  wire [4:0]    xb2_req_slot;
  wire [31:2]   xb2_req_lba;
  wire [31:0]   xb2_req_ppa;
  wire [31:0]   xb2_req_old_ppa;
  wire          xb2_req_credit;
  wire          xb2_req_open;
  wire          xb2_rsp_valid;
  wire [4:0]    xb2_rsp_slot;
  wire [2:0]    xb2_rsp_status;
  wire [31:0]   xb2_rsp_ppa;

  // crossbar to bank 3
  wire          xb3_req_valid;
  wire [2:0]    xb3_req_op;
  wire [4:0]    xb3_req_slot;
  wire [31:2]   xb3_req_lba;
  wire [31:0]   xb3_req_ppa;
  wire [31:0]   xb3_req_old_ppa;
  wire          xb3_req_credit;
  wire          xb3_req_open;
  wire          xb3_rsp_valid;
  wire [4:0]    xb3_rsp_slot;
  wire [2:0]    xb3_rsp_status;
  wire [31:0]   xb3_rsp_ppa;

  // bank 0 merge port
  wire          mg0_full_valid;
  wire [5:0]    mg0_full_bucket;
  wire          mg0_read_valid;
  wire [5:0]    mg0_read_bucket;
  wire          mg0_row_valid;
  wire          mg0_row_last;
  wire          mg0_row_empty;
  wire [2:0]    mg0_row_run;
  wire [255:0]  mg0_row_data;
  wire          mg0_retire_valid;
  wire [5:0]    mg0_retire_bucket;
  wire [2:0]    mg0_retire_count;
  wire          mg0_retire_aside;

  // bank 1 merge port
  wire          mg1_full_valid;
  wire [5:0]    mg1_full_bucket;
  wire          mg1_read_valid;
  wire [5:0]    mg1_read_bucket;
  wire          mg1_row_valid;
  wire          mg1_row_last;
  wire          mg1_row_empty;
  wire [2:0]    mg1_row_run;
  wire [255:0]  mg1_row_data;
  wire          mg1_retire_valid;
  wire [5:0]    mg1_retire_bucket;
  wire [2:0]    mg1_retire_count;
  wire          mg1_retire_aside;

  // bank 2 merge port
  wire          mg2_full_valid;
  wire [5:0]    mg2_full_bucket;
  wire          mg2_read_valid;
  wire [5:0]    mg2_read_bucket;
  wire          mg2_row_valid;
  wire          mg2_row_last;
  wire          mg2_row_empty;
  wire [2:0]    mg2_row_run;
  wire [255:0]  mg2_row_data;
  wire          mg2_retire_valid;
  wire [5:0]    mg2_retire_bucket;
  wire [2:0]    mg2_retire_count;
  wire          mg2_retire_aside;

  // bank 3 merge port
  wire          mg3_full_valid;
  wire [5:0]    mg3_full_bucket;
  wire          mg3_read_valid;
  wire [5:0]    mg3_read_bucket;
  wire          mg3_row_valid;
  wire          mg3_row_last;
  wire          mg3_row_empty;
  wire [2:0]    mg3_row_run;
  wire [255:0]  mg3_row_data;
  wire          mg3_retire_valid;
  wire [5:0]    mg3_retire_bucket;
  wire [2:0]    mg3_retire_count;
  wire          mg3_retire_aside;

  // bank 0 merge port at the merger
  wire          relay0_full_valid;
  wire [5:0]    relay0_full_bucket;
  wire          relay0_read_valid;
  wire [5:0]    relay0_read_bucket;
  wire          relay0_row_valid;
  wire          relay0_row_last;
  wire          relay0_row_empty;
  wire [2:0]    relay0_row_run;
  wire [255:0]  relay0_row_data;
  wire          relay0_retire_valid;
  wire [5:0]    relay0_retire_bucket;
  wire [2:0]    relay0_retire_count;
  wire          relay0_retire_aside;

  // bank 2 merge port at the merger
  wire          relay2_full_valid;
  wire [5:0]    relay2_full_bucket;
  wire          relay2_read_valid;
  wire [5:0]    relay2_read_bucket;
  wire          relay2_row_valid;
  wire          relay2_row_last;
  wire          relay2_row_empty;
  wire [2:0]    relay2_row_run;
  wire [255:0]  relay2_row_data;
  wire          relay2_retire_valid;
  wire [5:0]    relay2_retire_bucket;
  wire [2:0]    relay2_retire_count;
  wire          relay2_retire_aside;

  // bank events
  wire [19:0]   evt_ecc_corrected;
  wire [3:0]    evt_park;
  wire [3:0]    evt_inject_done;
  wire [3:0]    evt_flush_done;
  wire [3:0]    evt_aside;

  // merger events
  wire          merge_busy;
  wire          merge_bucket_merged;
  wire          merge_page_written;
  wire          merge_dram_error;
  wire          merge_entry_dropped;
  wire [13:0]   merge_drop_location;
  wire          merge_fault;
  wire [21:0]   merge_fault_page;
  wire [5:0]    merge_fault_bucket;

  // clock divider and reset registers
  l2p_clock_unit u_clock_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .csr_rst_n           (csr_rst_n),
    .scan_en             (scan_en),
    .csr_clk             (csr_clk),
    .csr_phase           (csr_phase),
    .core_rst_n          (core_rst_n),
    .csr_domain_rst_n    (csr_domain_rst_n),
    .joint_rst_n         (joint_rst_n),
    .csr_channel_rst_n   (csr_channel_rst_n),
    .csr_channels_closed (csr_channels_closed),
    .tracker_rst_n       (tracker_rst_n)
  );

  // register slave
  l2p_csr u_csr (
    .csr_clk            (csr_clk),
    .channel_rst_n      (csr_channel_rst_n),
    .csr_domain_rst_n   (csr_domain_rst_n),
    .joint_rst_n        (joint_rst_n),
    .channels_closed    (csr_channels_closed),
    .csr_awaddr         (csr_awaddr),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_wdata          (csr_wdata),
    .csr_wstrb          (csr_wstrb),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_bresp          (csr_bresp),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_araddr         (csr_araddr),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_rdata          (csr_rdata),
    .csr_rresp          (csr_rresp),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .cfg_full_threshold (cfg_full_threshold),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_map_base       (cfg_map_base),
    .cfg_merge_pause    (cfg_merge_pause),
    .cfg_inject_bit0    (cfg_inject_bit0),
    .cfg_inject_bit1    (cfg_inject_bit1),
    .cfg_inject_flip    (cfg_inject_flip),
    .cfg_inject_bank    (cfg_inject_bank),
    .cmd_flush          (cmd_flush),
    .cmd_counter_clear  (cmd_counter_clear),
    .cmd_status_clear   (cmd_status_clear),
    .cmd_inject         (cmd_inject),
    .cmd_retry          (cmd_retry),
    .status_bits        (status_bits),
    .drop_log           (drop_log),
    .fault_log          (fault_log),
    .counter_values     (counter_values)
  );

  // event counters and status
  l2p_counters u_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .csr_phase          (csr_phase),
    .cmd_flush          (cmd_flush),
    .cmd_counter_clear  (cmd_counter_clear),
    .cmd_status_clear   (cmd_status_clear),
    .cmd_inject         (cmd_inject),
    .cmd_retry          (cmd_retry),
    .inject_bank        (cfg_inject_bank),
    .evt_accept_valid   (evt_accept_valid),
    .evt_accept_op      (evt_accept_op),
    .evt_rsp_valid      (evt_rsp_valid),
    .evt_rsp_status     (evt_rsp_status),
    .flush_busy         (flush_busy),
    .init_busy          (init_busy),
    .flush_start        (flush_start),
    .bank_ecc_corrected (evt_ecc_corrected),
    .bank_park          (evt_park),
    .bank_inject_done   (evt_inject_done),
    .bank_aside         (evt_aside),
    .inject_valid       (cfg_inject_valid),
    .aside_clear        (aside_clear),
    .merge_busy         (merge_busy),
    .entry_dropped      (merge_entry_dropped),
    .drop_location      (merge_drop_location),
    .bucket_merged      (merge_bucket_merged),
    .page_written       (merge_page_written),
    .dram_error         (merge_dram_error),
    .fault              (merge_fault),
    .fault_page         (merge_fault_page),
    .fault_bucket       (merge_fault_bucket),
    .status_bits        (status_bits),
    .drop_log           (drop_log),
    .fault_log          (fault_log),
    .counter_values     (counter_values)
  );

  // request front end
  l2p_front_end u_front_end (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .miss_req_valid   (miss_req_valid),
    .miss_req_id      (miss_req_id),
    .miss_req_lba     (miss_req_lba),
    .miss_rsp_valid   (miss_rsp_valid),
    .miss_rsp_id      (miss_rsp_id),
    .miss_rsp_ppa     (miss_rsp_ppa),
    .miss_rsp_error   (miss_rsp_error),
    .ctl_flush_start  (flush_start),
    .ctl_flush_busy   (flush_busy),
    .bank_flush_done  (evt_flush_done),
    .ctl_init_busy    (init_busy),
    .evt_accept_valid (evt_accept_valid),
    .evt_accept_op    (evt_accept_op),
    .evt_rsp_valid    (evt_rsp_valid),
    .evt_rsp_status   (evt_rsp_status),
    .send_valid       (send_valid),
    .send_op          (send_op),
    .send_slot        (send_slot),
    .send_lba         (send_lba),
    .send_ppa         (send_ppa),
    .send_old_ppa     (send_old_ppa),
    .send_credit      (send_credit),
    .bank_open        (bank_open),
    .return_valid     (return_valid),
    .return_slot      (return_slot),
    .return_status    (return_status),
    .return_ppa       (return_ppa)
  );

  // bank crossbar
  l2p_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .send_valid      (send_valid),
    .send_op         (send_op),
    .send_slot       (send_slot),
    .send_lba        (send_lba),
    .send_ppa        (send_ppa),
    .send_old_ppa    (send_old_ppa),
    .send_credit     (send_credit),
    .bank_open       (bank_open),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .return_status   (return_status),
    .return_ppa      (return_ppa),
    .xb0_req_valid   (xb0_req_valid),
    .xb0_req_op      (xb0_req_op),
    .xb0_req_slot    (xb0_req_slot),
    .xb0_req_lba     (xb0_req_lba),
    .xb0_req_ppa     (xb0_req_ppa),
    .xb0_req_old_ppa (xb0_req_old_ppa),
    .xb0_req_credit  (xb0_req_credit),
    .xb0_req_open    (xb0_req_open),
    .xb0_rsp_valid   (xb0_rsp_valid),
    .xb0_rsp_slot    (xb0_rsp_slot),
    .xb0_rsp_status  (xb0_rsp_status),
    .xb0_rsp_ppa     (xb0_rsp_ppa),
    .xb1_req_valid   (xb1_req_valid),
    .xb1_req_op      (xb1_req_op),
    .xb1_req_slot    (xb1_req_slot),
    .xb1_req_lba     (xb1_req_lba),
    .xb1_req_ppa     (xb1_req_ppa),
    .xb1_req_old_ppa (xb1_req_old_ppa),
    .xb1_req_credit  (xb1_req_credit),
    .xb1_req_open    (xb1_req_open),
    .xb1_rsp_valid   (xb1_rsp_valid),
    .xb1_rsp_slot    (xb1_rsp_slot),
    .xb1_rsp_status  (xb1_rsp_status),
    .xb1_rsp_ppa     (xb1_rsp_ppa),
    .xb2_req_valid   (xb2_req_valid),
    .xb2_req_op      (xb2_req_op),
    .xb2_req_slot    (xb2_req_slot),
    .xb2_req_lba     (xb2_req_lba),
    .xb2_req_ppa     (xb2_req_ppa),
    .xb2_req_old_ppa (xb2_req_old_ppa),
    .xb2_req_credit  (xb2_req_credit),
    .xb2_req_open    (xb2_req_open),
    .xb2_rsp_valid   (xb2_rsp_valid),
    .xb2_rsp_slot    (xb2_rsp_slot),
    .xb2_rsp_status  (xb2_rsp_status),
    .xb2_rsp_ppa     (xb2_rsp_ppa),
    .xb3_req_valid   (xb3_req_valid),
    .xb3_req_op      (xb3_req_op),
    .xb3_req_slot    (xb3_req_slot),
    .xb3_req_lba     (xb3_req_lba),
    .xb3_req_ppa     (xb3_req_ppa),
    .xb3_req_old_ppa (xb3_req_old_ppa),
    .xb3_req_credit  (xb3_req_credit),
    .xb3_req_open    (xb3_req_open),
    .xb3_rsp_valid   (xb3_rsp_valid),
    .xb3_rsp_slot    (xb3_rsp_slot),
    .xb3_rsp_status  (xb3_rsp_status),
    .xb3_rsp_ppa     (xb3_rsp_ppa)
  );

  // bank 0
  l2p_bank u_bank0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .xb_req_valid       (xb0_req_valid),
    .xb_req_op          (xb0_req_op),
    .xb_req_slot        (xb0_req_slot),
    .xb_req_lba         (xb0_req_lba),
    .xb_req_ppa         (xb0_req_ppa),
    .xb_req_old_ppa     (xb0_req_old_ppa),
    .xb_req_credit      (xb0_req_credit),
    .xb_req_open        (xb0_req_open),
    .xb_rsp_valid       (xb0_rsp_valid),
    .xb_rsp_slot        (xb0_rsp_slot),
    .xb_rsp_status      (xb0_rsp_status),
    .xb_rsp_ppa         (xb0_rsp_ppa),
    .mg_full_valid      (mg0_full_valid),
    .mg_full_bucket     (mg0_full_bucket),
    .mg_read_valid      (mg0_read_valid),
    .mg_read_bucket     (mg0_read_bucket),
    .mg_row_valid       (mg0_row_valid),
    .mg_row_last        (mg0_row_last),
    .mg_row_empty       (mg0_row_empty),
    .mg_row_run         (mg0_row_run),
    .mg_row_data        (mg0_row_data),
    .mg_retire_valid    (mg0_retire_valid),
    .mg_retire_bucket   (mg0_retire_bucket),
    .mg_retire_count    (mg0_retire_count),
    .mg_retire_aside    (mg0_retire_aside),
    .cfg_full_threshold (cfg_full_threshold),
    .cfg_inject_valid   (cfg_inject_valid[0]),
    .cfg_inject_flip    (cfg_inject_flip),
    .cfg_inject_bit0    (cfg_inject_bit0),
    .cfg_inject_bit1    (cfg_inject_bit1),
    .cfg_aside_clear    (aside_clear),
    .evt_inject_done    (evt_inject_done[0]),
    .evt_ecc_corrected  (evt_ecc_corrected[4:0]),
    .evt_park           (evt_park[0]),
    .evt_flush_done     (evt_flush_done[0]),
    .evt_aside          (evt_aside[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:12]),
    .scan_out           (scan_out[19:12])
  );

  // bank 1
  l2p_bank u_bank1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .xb_req_valid       (xb1_req_valid),
    .xb_req_op          (xb1_req_op),
    .xb_req_slot        (xb1_req_slot),
    .xb_req_lba         (xb1_req_lba),
    .xb_req_ppa         (xb1_req_ppa),
    .xb_req_old_ppa     (xb1_req_old_ppa),
    .xb_req_credit      (xb1_req_credit),
    .xb_req_open        (xb1_req_open),
    .xb_rsp_valid       (xb1_rsp_valid),
    .xb_rsp_slot        (xb1_rsp_slot),
    .xb_rsp_status      (xb1_rsp_status),
    .xb_rsp_ppa         (xb1_rsp_ppa),
    .mg_full_valid      (mg1_full_valid),
    .mg_full_bucket     (mg1_full_bucket),
    .mg_read_valid      (mg1_read_valid),
    .mg_read_bucket     (mg1_read_bucket),
    .mg_row_valid       (mg1_row_valid),
    .mg_row_last        (mg1_row_last),
    .mg_row_empty       (mg1_row_empty),
    .mg_row_run         (mg1_row_run),
    .mg_row_data        (mg1_row_data),
    .mg_retire_valid    (mg1_retire_valid),
    .mg_retire_bucket   (mg1_retire_bucket),
    .mg_retire_count    (mg1_retire_count),
    .mg_retire_aside    (mg1_retire_aside),
    .cfg_full_threshold (cfg_full_threshold),
    .cfg_inject_valid   (cfg_inject_valid[1]),
    .cfg_inject_flip    (cfg_inject_flip),
    .cfg_inject_bit0    (cfg_inject_bit0),
    .cfg_inject_bit1    (cfg_inject_bit1),
    .cfg_aside_clear    (aside_clear),
    .evt_inject_done    (evt_inject_done[1]),
    .evt_ecc_corrected  (evt_ecc_corrected[9:5]),
    .evt_park           (evt_park[1]),
    .evt_flush_done     (evt_flush_done[1]),
    .evt_aside          (evt_aside[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:20]),
    .scan_out           (scan_out[27:20])
  );

  // bank 2
  l2p_bank u_bank2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .xb_req_valid       (xb2_req_valid),
    .xb_req_op          (xb2_req_op),
    .xb_req_slot        (xb2_req_slot),
    .xb_req_lba         (xb2_req_lba),
    .xb_req_ppa         (xb2_req_ppa),
    .xb_req_old_ppa     (xb2_req_old_ppa),
    .xb_req_credit      (xb2_req_credit),
    .xb_req_open        (xb2_req_open),
    .xb_rsp_valid       (xb2_rsp_valid),
    .xb_rsp_slot        (xb2_rsp_slot),
    .xb_rsp_status      (xb2_rsp_status),
    .xb_rsp_ppa         (xb2_rsp_ppa),
    .mg_full_valid      (mg2_full_valid),
    .mg_full_bucket     (mg2_full_bucket),
    .mg_read_valid      (mg2_read_valid),
    .mg_read_bucket     (mg2_read_bucket),
    .mg_row_valid       (mg2_row_valid),
    .mg_row_last        (mg2_row_last),
    .mg_row_empty       (mg2_row_empty),
    .mg_row_run         (mg2_row_run),
    .mg_row_data        (mg2_row_data),
    .mg_retire_valid    (mg2_retire_valid),
    .mg_retire_bucket   (mg2_retire_bucket),
    .mg_retire_count    (mg2_retire_count),
    .mg_retire_aside    (mg2_retire_aside),
    .cfg_full_threshold (cfg_full_threshold),
    .cfg_inject_valid   (cfg_inject_valid[2]),
    .cfg_inject_flip    (cfg_inject_flip),
    .cfg_inject_bit0    (cfg_inject_bit0),
    .cfg_inject_bit1    (cfg_inject_bit1),
    .cfg_aside_clear    (aside_clear),
    .evt_inject_done    (evt_inject_done[2]),
    .evt_ecc_corrected  (evt_ecc_corrected[14:10]),
    .evt_park           (evt_park[2]),
    .evt_flush_done     (evt_flush_done[2]),
    .evt_aside          (evt_aside[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[35:28]),
    .scan_out           (scan_out[35:28])
  );

  // bank 3
  l2p_bank u_bank3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .xb_req_valid       (xb3_req_valid),
    .xb_req_op          (xb3_req_op),
    .xb_req_slot        (xb3_req_slot),
    .xb_req_lba         (xb3_req_lba),
    .xb_req_ppa         (xb3_req_ppa),
    .xb_req_old_ppa     (xb3_req_old_ppa),
    .xb_req_credit      (xb3_req_credit),
    .xb_req_open        (xb3_req_open),
    .xb_rsp_valid       (xb3_rsp_valid),
    .xb_rsp_slot        (xb3_rsp_slot),
    .xb_rsp_status      (xb3_rsp_status),
    .xb_rsp_ppa         (xb3_rsp_ppa),
    .mg_full_valid      (mg3_full_valid),
    .mg_full_bucket     (mg3_full_bucket),
    .mg_read_valid      (mg3_read_valid),
    .mg_read_bucket     (mg3_read_bucket),
    .mg_row_valid       (mg3_row_valid),
    .mg_row_last        (mg3_row_last),
    .mg_row_empty       (mg3_row_empty),
    .mg_row_run         (mg3_row_run),
    .mg_row_data        (mg3_row_data),
    .mg_retire_valid    (mg3_retire_valid),
    .mg_retire_bucket   (mg3_retire_bucket),
    .mg_retire_count    (mg3_retire_count),
    .mg_retire_aside    (mg3_retire_aside),
    .cfg_full_threshold (cfg_full_threshold),
    .cfg_inject_valid   (cfg_inject_valid[3]),
    .cfg_inject_flip    (cfg_inject_flip),
    .cfg_inject_bit0    (cfg_inject_bit0),
    .cfg_inject_bit1    (cfg_inject_bit1),
    .cfg_aside_clear    (aside_clear),
    .evt_inject_done    (evt_inject_done[3]),
    .evt_ecc_corrected  (evt_ecc_corrected[19:15]),
    .evt_park           (evt_park[3]),
    .evt_flush_done     (evt_flush_done[3]),
    .evt_aside          (evt_aside[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[43:36]),
    .scan_out           (scan_out[43:36])
  );

  // register bank 0 merge port in the centre column
  l2p_merge_relay u_merge_relay0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bank_full_valid      (mg0_full_valid),
    .bank_full_bucket     (mg0_full_bucket),
    .bank_read_valid      (mg0_read_valid),
    .bank_read_bucket     (mg0_read_bucket),
    .bank_row_valid       (mg0_row_valid),
    .bank_row_last        (mg0_row_last),
    .bank_row_empty       (mg0_row_empty),
    .bank_row_run         (mg0_row_run),
    .bank_row_data        (mg0_row_data),
    .bank_retire_valid    (mg0_retire_valid),
    .bank_retire_bucket   (mg0_retire_bucket),
    .bank_retire_count    (mg0_retire_count),
    .bank_retire_aside    (mg0_retire_aside),
    .merger_full_valid    (relay0_full_valid),
    .merger_full_bucket   (relay0_full_bucket),
    .merger_read_valid    (relay0_read_valid),
    .merger_read_bucket   (relay0_read_bucket),
    .merger_row_valid     (relay0_row_valid),
    .merger_row_last      (relay0_row_last),
    .merger_row_empty     (relay0_row_empty),
    .merger_row_run       (relay0_row_run),
    .merger_row_data      (relay0_row_data),
    .merger_retire_valid  (relay0_retire_valid),
    .merger_retire_bucket (relay0_retire_bucket),
    .merger_retire_count  (relay0_retire_count),
    .merger_retire_aside  (relay0_retire_aside)
  );

  // register bank 2 merge port in the centre column
  l2p_merge_relay u_merge_relay2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bank_full_valid      (mg2_full_valid),
    .bank_full_bucket     (mg2_full_bucket),
    .bank_read_valid      (mg2_read_valid),
    .bank_read_bucket     (mg2_read_bucket),
    .bank_row_valid       (mg2_row_valid),
    .bank_row_last        (mg2_row_last),
    .bank_row_empty       (mg2_row_empty),
    .bank_row_run         (mg2_row_run),
    .bank_row_data        (mg2_row_data),
    .bank_retire_valid    (mg2_retire_valid),
    .bank_retire_bucket   (mg2_retire_bucket),
    .bank_retire_count    (mg2_retire_count),
    .bank_retire_aside    (mg2_retire_aside),
    .merger_full_valid    (relay2_full_valid),
    .merger_full_bucket   (relay2_full_bucket),
    .merger_read_valid    (relay2_read_valid),
    .merger_read_bucket   (relay2_read_bucket),
    .merger_row_valid     (relay2_row_valid),
    .merger_row_last      (relay2_row_last),
    .merger_row_empty     (relay2_row_empty),
    .merger_row_run       (relay2_row_run),
    .merger_row_data      (relay2_row_data),
    .merger_retire_valid  (relay2_retire_valid),
    .merger_retire_bucket (relay2_retire_bucket),
    .merger_retire_count  (relay2_retire_count),
    .merger_retire_aside  (relay2_retire_aside)
  );

  // merger and DRAM port
  l2p_merger u_merger (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tracker_rst_n       (tracker_rst_n),
    .bank0_full_valid    (relay0_full_valid),
    .bank0_full_bucket   (relay0_full_bucket),
    .bank0_read_valid    (relay0_read_valid),
    .bank0_read_bucket   (relay0_read_bucket),
    .bank0_row_valid     (relay0_row_valid),
    .bank0_row_last      (relay0_row_last),
    .bank0_row_empty     (relay0_row_empty),
    .bank0_row_run       (relay0_row_run),
    .bank0_row_data      (relay0_row_data),
    .bank0_retire_valid  (relay0_retire_valid),
    .bank0_retire_bucket (relay0_retire_bucket),
    .bank0_retire_count  (relay0_retire_count),
    .bank0_retire_aside  (relay0_retire_aside),
    .bank1_full_valid    (mg1_full_valid),
    .bank1_full_bucket   (mg1_full_bucket),
    .bank1_read_valid    (mg1_read_valid),
    .bank1_read_bucket   (mg1_read_bucket),
    .bank1_row_valid     (mg1_row_valid),
    .bank1_row_last      (mg1_row_last),
    .bank1_row_empty     (mg1_row_empty),
    .bank1_row_run       (mg1_row_run),
    .bank1_row_data      (mg1_row_data),
    .bank1_retire_valid  (mg1_retire_valid),
    .bank1_retire_bucket (mg1_retire_bucket),
    .bank1_retire_count  (mg1_retire_count),
    .bank1_retire_aside  (mg1_retire_aside),
    .bank2_full_valid    (relay2_full_valid),
    .bank2_full_bucket   (relay2_full_bucket),
    .bank2_read_valid    (relay2_read_valid),
    .bank2_read_bucket   (relay2_read_bucket),
    .bank2_row_valid     (relay2_row_valid),
    .bank2_row_last      (relay2_row_last),
    .bank2_row_empty     (relay2_row_empty),
    .bank2_row_run       (relay2_row_run),
    .bank2_row_data      (relay2_row_data),
    .bank2_retire_valid  (relay2_retire_valid),
    .bank2_retire_bucket (relay2_retire_bucket),
    .bank2_retire_count  (relay2_retire_count),
    .bank2_retire_aside  (relay2_retire_aside),
    .bank3_full_valid    (mg3_full_valid),
    .bank3_full_bucket   (mg3_full_bucket),
    .bank3_read_valid    (mg3_read_valid),
    .bank3_read_bucket   (mg3_read_bucket),
    .bank3_row_valid     (mg3_row_valid),
    .bank3_row_last      (mg3_row_last),
    .bank3_row_empty     (mg3_row_empty),
    .bank3_row_run       (mg3_row_run),
    .bank3_row_data      (mg3_row_data),
    .bank3_retire_valid  (mg3_retire_valid),
    .bank3_retire_bucket (mg3_retire_bucket),
    .bank3_retire_count  (mg3_retire_count),
    .bank3_retire_aside  (mg3_retire_aside),
    .miss_req_valid      (miss_req_valid),
    .miss_req_id         (miss_req_id),
    .miss_req_lba        (miss_req_lba),
    .miss_rsp_valid      (miss_rsp_valid),
    .miss_rsp_id         (miss_rsp_id),
    .miss_rsp_ppa        (miss_rsp_ppa),
    .miss_rsp_error      (miss_rsp_error),
    .dram_awid           (dram_awid),
    .dram_awaddr         (dram_awaddr),
    .dram_awlen          (dram_awlen),
    .dram_awsize         (dram_awsize),
    .dram_awburst        (dram_awburst),
    .dram_awvalid        (dram_awvalid),
    .dram_awready        (dram_awready),
    .dram_wdata          (dram_wdata),
    .dram_wstrb          (dram_wstrb),
    .dram_wlast          (dram_wlast),
    .dram_wvalid         (dram_wvalid),
    .dram_wready         (dram_wready),
    .dram_bid            (dram_bid),
    .dram_bresp          (dram_bresp),
    .dram_bvalid         (dram_bvalid),
    .dram_bready         (dram_bready),
    .dram_arid           (dram_arid),
    .dram_araddr         (dram_araddr),
    .dram_arlen          (dram_arlen),
    .dram_arsize         (dram_arsize),
    .dram_arburst        (dram_arburst),
    .dram_arvalid        (dram_arvalid),
    .dram_arready        (dram_arready),
    .dram_rid            (dram_rid),
    .dram_rdata          (dram_rdata),
    .dram_rresp          (dram_rresp),
    .dram_rlast          (dram_rlast),
    .dram_rvalid         (dram_rvalid),
    .dram_rready         (dram_rready),
    .cfg_map_base        (cfg_map_base),
    .cfg_retry_limit     (cfg_retry_limit),
    .cfg_merge_pause     (cfg_merge_pause),
    .evt_busy            (merge_busy),
    .evt_bucket_merged   (merge_bucket_merged),
    .evt_page_written    (merge_page_written),
    .evt_dram_error      (merge_dram_error),
    .evt_entry_dropped   (merge_entry_dropped),
    .evt_drop_location   (merge_drop_location),
    .evt_fault           (merge_fault),
    .evt_fault_page      (merge_fault_page),
    .evt_fault_bucket    (merge_fault_bucket),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[55:44]),
    .scan_out            (scan_out[55:44])
  );

  // pass-through bus
  l2p_passthrough u_passthrough (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[11:0] = 12'd0;

endmodule
