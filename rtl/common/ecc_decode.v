// Entry SEC-DED decoder

module ecc_decode (
  input  wire [63:0] code,
  output wire [56:0] data,
  output wire        corrected,
  output wire        uncorrectable
);

  // Hsiao columns, one mask per check bit
  localparam [56:0] MASK0 = 57'h103fff800007fff;
  localparam [56:0] MASK1 = 57'h17c1ff801ff801f;
  localparam [56:0] MASK2 = 57'h1bde1f87e0781e1;
  localparam [56:0] MASK3 = 57'h1deee3b8e388e22;
  localparam [56:0] MASK4 = 57'h1ef76cdb2c93244;
  localparam [56:0] MASK5 = 57'h1f7bb56d5525488;
  localparam [56:0] MASK6 = 57'h1fbdda769a46910;

  wire [6:0]  syndrome;
  wire [56:0] flip;
  wire        odd;

  // form syndrome
  assign syndrome[0] = ^(code[56:0] & MASK0) ^ code[57];
  assign syndrome[1] = ^(code[56:0] & MASK1) ^ code[58];
  assign syndrome[2] = ^(code[56:0] & MASK2) ^ code[59];
  assign syndrome[3] = ^(code[56:0] & MASK3) ^ code[60];
  assign syndrome[4] = ^(code[56:0] & MASK4) ^ code[61];
  assign syndrome[5] = ^(code[56:0] & MASK5) ^ code[62];
  assign syndrome[6] = ^(code[56:0] & MASK6) ^ code[63];

  // locate and flip the failing data bit
  genvar i;
  generate
    for (i = 0; i < 57; i = i + 1) begin : g_bit
      assign flip[i] = (syndrome == {MASK6[i], MASK5[i], MASK4[i], MASK3[i], MASK2[i], MASK1[i], MASK0[i]});
    end
  endgenerate

  assign data = code[56:0] ^ flip;

  // classify the error
  // Take the parity from the whole codeword rather than the syndrome. Every column has odd weight, so both are equal, and this tree is shallower.
  assign odd = ^code;
  assign corrected = odd;
  assign uncorrectable = (syndrome != 7'd0) & ~odd;

endmodule
