// Pass-through bus

module l2p_passthrough (
  input  wire         clk,
  input  wire [511:0] pt_in_data,
  input  wire         pt_in_valid,
  output wire [511:0] pt_out_data,
  output wire         pt_out_valid
);

  reg [511:0] north_data;
  reg         north_valid;
  reg [511:0] south_data;
  reg         south_valid;

  // Neither stage has a reset, so the bus keeps flowing through a reset of
  // either domain. The floorplan places each group by its name.
  always @(posedge clk) begin
    north_data <= pt_in_data;
    north_valid <= pt_in_valid;
  end

  always @(posedge clk) begin
    south_data <= north_data;
    south_valid <= north_valid;
  end

  assign pt_out_data = south_data;
  assign pt_out_valid = south_valid;

endmodule
