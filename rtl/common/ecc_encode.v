// Entry SEC-DED encoder

module ecc_encode (
  input  wire [56:0] data,
  output wire [63:0] code
);

  // Hsiao columns, one mask per check bit
  localparam [56:0] MASK0 = 57'h103fff800007fff;
  localparam [56:0] MASK1 = 57'h17c1ff801ff801f;
  localparam [56:0] MASK2 = 57'h1bde1f87e0781e1;
  localparam [56:0] MASK3 = 57'h1deee3b8e388e22;
  localparam [56:0] MASK4 = 57'h1ef76cdb2c93244;
  localparam [56:0] MASK5 = 57'h1f7bb56d5525488;
  localparam [56:0] MASK6 = 57'h1fbdda769a46910;

  wire [6:0] check;

  // compute check bits
  assign check[0] = ^(data & MASK0);
  assign check[1] = ^(data & MASK1);
  assign check[2] = ^(data & MASK2);
  assign check[3] = ^(data & MASK3);
  assign check[4] = ^(data & MASK4);
  assign check[5] = ^(data & MASK5);
  assign check[6] = ^(data & MASK6);

  assign code = {check, data};

endmodule
