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
