// Register slave

module l2p_csr #(
  // must equal the default RUNS of l2p_bank, which the top never overrides
  parameter RUNS = 3
) (
  input  wire         csr_clk,
  input  wire         channel_rst_n,
  input  wire         csr_domain_rst_n,
  input  wire         joint_rst_n,
  input  wire         channels_closed,

  // AXI4-Lite slave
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

  // settings
  output wire [2:0]   cfg_full_threshold,
  output wire [3:0]   cfg_retry_limit,
  output wire [39:12] cfg_map_base,
  output wire         cfg_merge_pause,
  output wire [5:0]   cfg_inject_bit0,
  output wire [5:0]   cfg_inject_bit1,
  output wire [1:0]   cfg_inject_flip,
  output wire [1:0]   cfg_inject_bank,

  // commands, high for one csr_clk cycle
  output wire         cmd_flush,
  output wire         cmd_counter_clear,
  output wire [2:0]   cmd_status_clear,
  output wire         cmd_inject,
  output wire         cmd_retry,

  // core-domain values
  input  wire [7:0]   status_bits,
  input  wire [13:0]  drop_log,
  input  wire [27:0]  fault_log,
  input  wire [447:0] counter_values
);

  localparam [2:0] THRESHOLD_MAX = RUNS - 1;
  localparam [3:0] RUNS_FIELD = RUNS;

  localparam [9:0] WORD_ID           = 10'h000;
  localparam [9:0] WORD_CTRL         = 10'h001;
  localparam [9:0] WORD_STATUS       = 10'h002;
  localparam [9:0] WORD_THRESHOLD    = 10'h003;
  localparam [9:0] WORD_RETRY        = 10'h004;
  localparam [9:0] WORD_MAP_BASE_LO  = 10'h005;
  localparam [9:0] WORD_MAP_BASE_HI  = 10'h006;
  localparam [9:0] WORD_ECC_INJECT   = 10'h007;
  localparam [9:0] WORD_ECC_DROP_LOG = 10'h008;
  localparam [9:0] WORD_FAULT_LOG    = 10'h009;
  localparam [5:0] COUNTER_BLOCK     = 6'h01;
  localparam [3:0] COUNTERS          = 4'd14;

  // channel handshake registers
  reg         awready;
  reg         wready;
  reg         bvalid;
  reg         arready;
  reg         rvalid;

  // captured requests
  reg  [11:2] write_address;
  reg  [31:0] write_data;
  reg  [3:0]  write_strobe;
  reg  [11:2] read_address;
  reg  [31:0] read_data;

  // register fields
  reg         merge_pause;
  reg  [2:0]  full_threshold;
  reg  [3:0]  retry_limit;
  reg  [31:12] map_base_low;
  reg  [7:0]  map_base_high;
  reg  [5:0]  inject_bit0;
  reg  [5:0]  inject_bit1;
  reg  [1:0]  inject_flip;
  reg  [1:0]  inject_bank;

  // command pulses
  reg         flush_pulse;
  reg         counter_clear_pulse;
  reg  [2:0]  status_clear_pulse;
  reg         inject_pulse;
  reg         retry_pulse;

  wire        write_fire;
  wire        read_fire;
  wire [2:0]  threshold_clamped;
  reg  [31:0] read_value;

  // decide the write and the read of this cycle
  assign write_fire = ~awready & ~wready & ~bvalid & csr_domain_rst_n;
  assign read_fire = ~arready & ~rvalid & csr_domain_rst_n;

  // The handshake flops take the reset pin itself, one edge ahead of the
  // register fields. The channels then close on the first edge that sees
  // the pin low and open on the first edge that sees it high. After a joint
  // reset the clock unit holds this reset over the first csr_clk edge too.
  always @(posedge csr_clk) begin
    if (!channel_rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      awready <= ~csr_domain_rst_n | (awready & ~csr_awvalid) | (bvalid & csr_bready);
      wready <= ~csr_domain_rst_n | (wready & ~csr_wvalid) | (bvalid & csr_bready);
      bvalid <= (bvalid & ~csr_bready) | write_fire;
      arready <= ~csr_domain_rst_n | (arready & ~csr_arvalid) | (rvalid & csr_rready);
      rvalid <= (rvalid & ~csr_rready) | read_fire;
    end
  end

  // capture address and data
  always @(posedge csr_clk) begin
    if (awready & csr_awvalid) begin
      write_address <= csr_awaddr[11:2];
    end
    if (wready & csr_wvalid) begin
      write_data <= csr_wdata;
      write_strobe <= csr_wstrb;
    end
    if (arready & csr_arvalid) begin
      read_address <= csr_araddr[11:2];
    end
  end

  // clamp the threshold into 1 to RUNS - 1
  assign threshold_clamped = (write_data[2:0] == 3'd0) ? 3'd1 :
                             (write_data[2:0] > THRESHOLD_MAX) ? THRESHOLD_MAX :
                             write_data[2:0];

  // write the fields
  always @(posedge csr_clk) begin
    if (!csr_domain_rst_n) begin
      full_threshold <= 3'd2;
      retry_limit <= 4'd3;
      inject_bit0 <= 6'd0;
      inject_bit1 <= 6'd0;
      inject_flip <= 2'd0;
      inject_bank <= 2'd0;
    end else if (write_fire) begin
      if (write_address == WORD_CTRL && write_strobe[0]) begin
        merge_pause <= write_data[2];
      end
      if (write_address == WORD_THRESHOLD && write_strobe[0]) begin
        full_threshold <= threshold_clamped;
      end
      if (write_address == WORD_RETRY && write_strobe[0]) begin
        retry_limit <= write_data[3:0];
      end
      if (write_address == WORD_MAP_BASE_LO && write_strobe[1]) begin
        map_base_low[15:12] <= write_data[15:12];
      end
      if (write_address == WORD_MAP_BASE_LO && write_strobe[2]) begin
        map_base_low[23:16] <= write_data[23:16];
      end
      if (write_address == WORD_MAP_BASE_LO && write_strobe[3]) begin
        map_base_low[31:24] <= write_data[31:24];
      end
      if (write_address == WORD_MAP_BASE_HI && write_strobe[0]) begin
        map_base_high <= write_data[7:0];
      end
      if (write_address == WORD_ECC_INJECT && write_strobe[0]) begin
        inject_bit0 <= write_data[5:0];
      end
      if (write_address == WORD_ECC_INJECT && write_strobe[1]) begin
        inject_bit1 <= write_data[13:8];
      end
      if (write_address == WORD_ECC_INJECT && write_strobe[2]) begin
        inject_flip <= write_data[17:16];
        inject_bank <= write_data[21:20];
      end
    end

    // MAP_BASE and merge_pause take only the joint reset, because the merger
    // forms its DRAM addresses from MAP_BASE during a merge and firmware
    // pauses merges to change it.
    if (!joint_rst_n) begin
      merge_pause <= 1'b0;
      map_base_low <= 20'd0;
      map_base_high <= 8'd0;
    end
  end

  // The core domain takes each pulse in the first of its two core cycles.
  always @(posedge csr_clk) begin
    flush_pulse <= write_fire & (write_address == WORD_CTRL) & write_strobe[0] & write_data[0];
    counter_clear_pulse <= write_fire & (write_address == WORD_CTRL) & write_strobe[0] & write_data[1];
    status_clear_pulse <= {3{write_fire & (write_address == WORD_STATUS) & write_strobe[1]}} & write_data[10:8];
    inject_pulse <= write_fire & (write_address == WORD_ECC_INJECT) & write_strobe[2] & (write_data[16] | write_data[17]);
    retry_pulse <= write_fire & (write_address == WORD_CTRL) & write_strobe[0] & write_data[3];
  end

  // select the read word
  always @(*) begin
    read_value = 32'd0;
    case (read_address)
      WORD_ID: begin
        read_value = {16'h4C32, 12'd0, RUNS_FIELD};
      end
      WORD_CTRL: begin
        read_value = {29'd0, merge_pause, 2'd0};
      end
      WORD_STATUS: begin
        read_value = {15'd0, status_bits[6], 5'd0, status_bits[5:3], 4'd0, status_bits[7], status_bits[2:0]};
      end
      WORD_THRESHOLD: begin
        read_value = {29'd0, full_threshold};
      end
      WORD_RETRY: begin
        read_value = {28'd0, retry_limit};
      end
      WORD_MAP_BASE_LO: begin
        read_value = {map_base_low, 12'd0};
      end
      WORD_MAP_BASE_HI: begin
        read_value = {24'd0, map_base_high};
      end
      WORD_ECC_INJECT: begin
        read_value = {10'd0, inject_bank, 2'd0, inject_flip, 2'd0, inject_bit1, 2'd0, inject_bit0};
      end
      WORD_ECC_DROP_LOG: begin
        read_value = {drop_log[13], 17'd0, drop_log[12:11], 1'b0, drop_log[10:0]};
      end
      WORD_FAULT_LOG: begin
        read_value = {2'd0, fault_log[27:22], 2'd0, fault_log[21:0]};
      end
      default: begin
        if (read_address[11:6] == COUNTER_BLOCK && read_address[5:2] < COUNTERS) begin
          read_value = counter_values[read_address[5:2] * 32 +: 32];
        end
      end
    endcase
  end

  // register the read word
  always @(posedge csr_clk) begin
    if (read_fire) begin
      read_data <= read_value;
    end
  end

  // Close the channels while the clock unit holds a joint reset, because
  // the handshake flops have no clock then.
  assign csr_awready = awready & ~channels_closed;
  assign csr_wready = wready & ~channels_closed;
  assign csr_bvalid = bvalid & ~channels_closed;
  assign csr_bresp = 2'b00;
  assign csr_arready = arready & ~channels_closed;
  assign csr_rvalid = rvalid & ~channels_closed;
  assign csr_rdata = read_data;
  assign csr_rresp = 2'b00;

  assign cfg_full_threshold = full_threshold;
  assign cfg_retry_limit = retry_limit;
  assign cfg_map_base = {map_base_high, map_base_low};
  assign cfg_merge_pause = merge_pause;
  assign cfg_inject_bit0 = inject_bit0;
  assign cfg_inject_bit1 = inject_bit1;
  assign cfg_inject_flip = inject_flip;
  assign cfg_inject_bank = inject_bank;

  assign cmd_flush = flush_pulse;
  assign cmd_counter_clear = counter_clear_pulse;
  assign cmd_status_clear = status_clear_pulse;
  assign cmd_inject = inject_pulse;
  assign cmd_retry = retry_pulse;

endmodule
