// ASAP7 256x128 SRAM model

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // store the word on a write
  always @(posedge clk) begin
    if (ce_in & we_in)
      mem[addr_in] <= wd_in;
  end

  // return the word on a read, hold it otherwise
  always @(posedge clk) begin
    if (ce_in & ~we_in)
      rd_out <= mem[addr_in];
  end

endmodule
