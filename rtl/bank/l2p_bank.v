// L2P journal bank

module l2p_bank #(
  parameter RUNS = 4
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

  // settings
  input  wire [2:0]   cfg_full_threshold,
  input  wire         cfg_inject_valid,
  input  wire [1:0]   cfg_inject_flip,
  input  wire [5:0]   cfg_inject_bit0,
  input  wire [5:0]   cfg_inject_bit1,

  // events
  output wire         evt_inject_done,
  output wire [4:0]   evt_ecc_corrected,
  output wire         evt_park,
  output wire         evt_flush_done,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);
