// Clock divider and resets

module l2p_clock_unit (
  input  wire clk,
  input  wire rst_n,
  input  wire csr_rst_n,
  input  wire scan_en,
  output wire csr_clk,
  output wire csr_phase,
  output wire core_rst_n,
  output wire csr_domain_rst_n,
  output wire joint_rst_n,
  output wire csr_channel_rst_n,
  output wire csr_channels_closed,
  output wire tracker_rst_n
);

  reg  rst_sample_n;
  reg  csr_rst_sample_n;
  reg  phase;
  reg  joint_hold_first;
  reg  joint_hold;
  wire both_in_reset;

  // sample the core reset pin
  always @(posedge clk) begin
    rst_sample_n <= rst_n;
  end

  // sample the CSR reset pin
  always @(posedge csr_clk) begin
    csr_rst_sample_n <= csr_rst_n;
  end

  assign both_in_reset = ~rst_sample_n & ~csr_rst_sample_n;

  // Hold the divider with its gate closed in a joint reset. csr_clk then
  // has no edges, so a rise of csr_rst_n is seen only after rst_n rises.
  always @(posedge clk) begin
    phase <= ~phase & ~both_in_reset;
  end

  // The CSR registers get no edge in a joint reset, so they may hold stale
  // or unknown values. Both domains therefore stay in reset until the second
  // csr_clk edge after it, and the AXI4-Lite outputs stay closed meanwhile.
  // joint_hold changes only at an edge after which csr_phase is low, which
  // the multicycle path in the functional constraints relies on.
  always @(posedge clk) begin
    if (both_in_reset) begin
      joint_hold_first <= 1'b1;
      joint_hold <= 1'b1;
    end else if (phase) begin
      joint_hold_first <= 1'b0;
      joint_hold <= joint_hold_first;
    end
  end

  // gate every second core edge
  clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  assign csr_phase = phase;
  assign core_rst_n = rst_sample_n & ~joint_hold;
  assign csr_domain_rst_n = csr_rst_sample_n & ~joint_hold;
  assign joint_rst_n = ~joint_hold;
  assign csr_channel_rst_n = csr_rst_n & ~joint_hold_first;
  assign csr_channels_closed = joint_hold;
  assign tracker_rst_n = ~both_in_reset;

endmodule
