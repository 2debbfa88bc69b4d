// L2P delta merger

module l2p_merger #(
  parameter RUNS = 4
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

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);
