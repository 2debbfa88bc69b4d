// Merger DRAM port and transaction tracker

module l2p_merger_axi (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tracker_rst_n,
  input  wire         scan_en,
  input  wire [39:12] map_base,

  // read requests
  input  wire         miss_request,
  input  wire [3:0]   miss_id,
  input  wire [21:0]  miss_page,
  input  wire [6:0]   miss_offset,
  output wire         miss_grant,
  input  wire         page_request,
  input  wire         page_slot,
  input  wire [21:0]  page_number,
  input  wire [2:0]   page_burst,
  output wire         page_grant,

  // write requests and data
  input  wire         write_request,
  input  wire         write_slot,
  input  wire [21:0]  write_page,
  input  wire [2:0]   write_burst,
  output wire         write_grant,
  output wire         beat_free,
  input  wire         beat_load,
  input  wire [255:0] beat_data,

  // responses
  output wire         read_first,
  output wire         read_second,
  output wire [4:0]   read_id,
  output wire         read_error,
  output wire [255:0] read_data,
  output wire         write_response,
  output wire [4:0]   write_id,
  output wire         write_error,
  output wire         evt_dram_error,

  // AXI4 master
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
  output wire         dram_rready
);

  // tracker, kept through a core reset
  reg          holding;
  reg  [5:0]   reads_open;
  reg  [4:0]   writes_open;
  reg  [5:0]   beats_owed;
  reg  [3:0]   beat_index;

  // read request stage, cleared by a core reset
  reg          staged;
  reg  [4:0]   staged_id;
  reg  [21:0]  staged_page;
  reg  [6:0]   staged_offset;
  reg          staged_long;

  // channel registers
  reg          ar_valid;
  reg  [4:0]   ar_id;
  reg  [39:0]  ar_addr;
  reg          ar_long;
  reg          aw_valid;
  reg  [4:0]   aw_id;
  reg  [39:0]  aw_addr;
  reg          w_valid;
  reg          w_strobe;
  reg          w_last;
  reg  [255:0] w_data;
  reg          r_ready;
  reg          r_captured;
  reg  [4:0]   r_id;
  reg          r_error;
  reg          r_last;
  reg  [255:0] r_data;
  reg          b_ready;
  reg          b_captured;
  reg  [4:0]   b_id;
  reg          b_error;

  reg          second;
  reg          dram_error;

  wire         permit;
  wire         quiet;
  wire         stage_move;
  wire         stage_load;
  wire [27:0]  read_base;
  wire [27:0]  write_base;
  wire         filler;
  wire         beat_enter;
  wire         read_capture;
  wire         write_capture;
  wire         w_gated_clk;
  wire         r_gated_clk;

  // The map base plus a page number is added in 7-bit pieces, each formed
  // for both carries, so no carry ripples through all 28 bits.
  function [27:0] page_address;
    input [27:0] base;
    input [21:0] page;
    reg   [27:0] addend;
    reg   [7:0]  sum_low;
    reg   [7:0]  sum_high;
    reg          carry;
    integer      piece;
    begin
      addend = {6'd0, page};
      carry = 1'b0;
      for (piece = 0; piece < 4; piece = piece + 1) begin
        sum_low = {1'b0, base[7*piece +: 7]} + {1'b0, addend[7*piece +: 7]};
        sum_high = {1'b0, base[7*piece +: 7]} + {1'b0, addend[7*piece +: 7]} + 8'd1;
        page_address[7*piece +: 7] = carry ? sum_high[6:0] : sum_low[6:0];
        carry = carry ? sum_high[7] : sum_low[7];
      end
    end
  endfunction

  // After a core reset the port issues nothing until every response of the
  // earlier requests is in, so no answer can reach the wrong request. A
  // request decided in the cycle before the reset edge still goes out and is
  // counted, which keeps the reset input off the counter logic.
  assign permit = ~holding;
  assign quiet = (reads_open == 6'd0) & (writes_open == 5'd0);

  always @(posedge clk) begin
    if (!tracker_rst_n)
      holding <= 1'b0;
    else
      holding <= ~rst_n | (holding & ~quiet);
  end

  // miss reads go ahead of page bursts
  assign stage_move = staged & ~ar_valid & permit;
  assign stage_load = (~staged | stage_move) & (miss_request | page_request);
  assign miss_grant = stage_load & miss_request;
  assign page_grant = stage_load & ~miss_request;

  always @(posedge clk) begin
    if (!rst_n)
      staged <= 1'b0;
    else if (stage_load)
      staged <= 1'b1;
    else if (stage_move)
      staged <= 1'b0;
  end

  always @(posedge clk) begin
    if (stage_load) begin
      staged_id <= miss_request ? {1'b0, miss_id} : {4'b1000, page_slot};
      staged_page <= miss_request ? miss_page : page_number;
      staged_offset <= miss_request ? miss_offset : {page_burst, 4'd0};
      staged_long <= ~miss_request;
    end
  end

  // read address
  assign read_base = page_address(map_base, staged_page);

  always @(posedge clk) begin
    if (!tracker_rst_n) begin
      ar_valid <= 1'b0;
      ar_long <= 1'b0;
    end else if (stage_move) begin
      ar_valid <= 1'b1;
      ar_long <= staged_long;
    end else if (dram_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (stage_move) begin
      ar_id <= staged_id;
      ar_addr <= {read_base, staged_offset, 5'd0};
    end
  end

  // Grant a write address while earlier bursts owe at most 16 beats. A beat
  // stops being owed when it enters the W register, so up to three bursts
  // can be open, the oldest waiting only for its last beat to be taken.
  assign write_base = page_address(map_base, write_page);
  assign write_grant = write_request & ~aw_valid & permit & (beats_owed <= 6'd16);

  always @(posedge clk) begin
    if (!tracker_rst_n)
      aw_valid <= 1'b0;
    else if (write_grant)
      aw_valid <= 1'b1;
    else if (dram_awready)
      aw_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (write_grant) begin
      aw_id <= {4'b1000, write_slot};
      aw_addr <= {write_base, write_burst, 9'd0};
    end
  end

  // While the core is in reset, owed beats go out with every strobe low.
  assign beat_free = ~w_valid & (beats_owed != 6'd0) & permit;
  assign filler = ~w_valid & (beats_owed != 6'd0) & holding;
  assign beat_enter = beat_load | filler;

  always @(posedge clk) begin
    if (!tracker_rst_n) begin
      w_valid <= 1'b0;
      w_strobe <= 1'b0;
      w_last <= 1'b0;
      beat_index <= 4'd0;
    end else if (beat_enter) begin
      w_valid <= 1'b1;
      w_strobe <= beat_load;
      w_last <= beat_index == 4'd15;
      beat_index <= beat_index + 4'd1;
    end else if (dram_wready) begin
      w_valid <= 1'b0;
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (w_gated_clk)
  );

  always @(posedge w_gated_clk) begin
    w_data <= beat_data;
  end

  // Read data is taken at most every second cycle, because a page beat
  // goes into the staging buffer as two 128-bit words.
  assign read_capture = dram_rvalid & r_ready;

  always @(posedge clk) begin
    if (!tracker_rst_n) begin
      r_ready <= 1'b0;
      r_captured <= 1'b0;
    end else begin
      r_ready <= ~read_capture;
      r_captured <= read_capture;
    end
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (r_gated_clk)
  );

  always @(posedge r_gated_clk) begin
    r_id <= dram_rid;
    r_error <= dram_rresp[1];
    r_last <= dram_rlast;
    r_data <= dram_rdata;
  end

  // write responses are always taken
  assign write_capture = dram_bvalid & b_ready;

  always @(posedge clk) begin
    if (!tracker_rst_n) begin
      b_ready <= 1'b0;
      b_captured <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      b_captured <= write_capture;
    end
  end

  always @(posedge clk) begin
    if (write_capture) begin
      b_id <= dram_bid;
      b_error <= dram_bresp[1];
    end
  end

  // count what is outstanding
  always @(posedge clk) begin
    if (!tracker_rst_n) begin
      reads_open <= 6'd0;
      writes_open <= 5'd0;
      beats_owed <= 6'd0;
    end else begin
      reads_open <= reads_open + {5'd0, stage_move} - {5'd0, r_captured & r_last};
      writes_open <= writes_open + {4'd0, write_grant} - {4'd0, b_captured};
      beats_owed <= beats_owed + (write_grant ? 6'd16 : 6'd0) - {5'd0, beat_enter};
    end
  end

  // responses to the core, none while held
  always @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
      dram_error <= 1'b0;
    end else begin
      second <= read_first;
      dram_error <= (read_first & r_error) | (write_response & b_error);
    end
  end

  assign read_first = r_captured & ~holding;
  assign read_second = second;
  assign read_id = r_id;
  assign read_error = r_error;
  assign read_data = r_data;
  assign write_response = b_captured & ~holding;
  assign write_id = b_id;
  assign write_error = b_error;
  assign evt_dram_error = dram_error;

  assign dram_awid = aw_id;
  assign dram_awaddr = aw_addr;
  assign dram_awlen = 8'd15;
  assign dram_awsize = 3'd5;
  assign dram_awburst = 2'b01;
  assign dram_awvalid = aw_valid;
  assign dram_wdata = w_data;
  assign dram_wstrb = {32{w_strobe}};
  assign dram_wlast = w_last;
  assign dram_wvalid = w_valid;
  assign dram_bready = b_ready;
  assign dram_arid = ar_id;
  assign dram_araddr = ar_addr;
  assign dram_arlen = {4'd0, {4{ar_long}}};
  assign dram_arsize = 3'd5;
  assign dram_arburst = 2'b01;
  assign dram_arvalid = ar_valid;
  assign dram_rready = r_ready;

endmodule
