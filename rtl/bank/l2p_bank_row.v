// Bank row builder

module l2p_bank_row (
  input  wire [4*57-1:0] active_data,
  input  wire [4*7-1:0]  active_check,
  input  wire [3:0]      active_uncorrectable,
  input  wire [3:0]      active_less,
  input  wire [3:0]      active_match,
  input  wire            new_row,
  input  wire [63:0]     new_code,
  output wire [255:0]    row
);

  wire [255:0] fresh;
  wire [3:0]   good;
  wire [3:0]   first_free;
  wire [3:0]   after_less;
  wire         overwrite;
  wire         sorted;
  wire [3:0]   take_keep;
  wire [3:0]   take_new;
  wire [3:1]   take_shift;
  wire [2:0]   from2;
  wire [2:0]   from3;

  genvar s;

  // rewrite correctable entries with fresh check bits, keep the others as read
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_fresh
      wire [63:0] code;

      ecc_encode u_encode (
        .data (active_data[s*57 +: 57]),
        .code (code)
      );

      assign fresh[s*64 +: 64] = active_uncorrectable[s] ? {active_check[s*7 +: 7], active_data[s*57 +: 57]} : code;
      assign good[s] = active_data[s*57+56] & ~active_uncorrectable[s];
    end
  endgenerate

  // find the previous movable slot of each slot
  assign first_free[0] = 1'b1;
  assign first_free[1] = active_uncorrectable[0];
  assign first_free[2] = &active_uncorrectable[1:0];
  assign first_free[3] = &active_uncorrectable[2:0];

  assign after_less[0] = 1'b0;
  assign after_less[1] = ~active_uncorrectable[0] & active_less[0];
  assign after_less[2] = active_uncorrectable[1] ? after_less[1] : active_less[1];
  assign after_less[3] = active_uncorrectable[2] ? after_less[2] : active_less[2];

  assign from2 = ~active_uncorrectable[1] ? 3'b010 : {2'b00, ~active_uncorrectable[0]};
  assign from3 = ~active_uncorrectable[2] ? 3'b100 : from2;

  // pick each output slot: keep, new entry, or shift from an earlier slot
  assign overwrite = |active_match;
  assign sorted = ~overwrite & ~&(good | active_uncorrectable);

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_plan
      wire movable;
      assign movable = ~active_uncorrectable[s];
      assign take_new[s] = new_row ? (s == 0) : (overwrite ? active_match[s] : sorted & movable & ~active_less[s] & (first_free[s] | after_less[s]));
      assign take_keep[s] = ~new_row & (overwrite ? ~active_match[s] : (~movable | active_less[s] | ~sorted));
    end
    for (s = 1; s < 4; s = s + 1) begin : g_shift
      assign take_shift[s] = ~new_row & sorted & ~active_uncorrectable[s] & ~active_less[s] & ~first_free[s] & ~after_less[s];
    end
  endgenerate

  // place the entries
  assign row[63:0] = ({64{take_keep[0]}} & fresh[63:0])
                   | ({64{take_new[0]}} & new_code);

  assign row[127:64] = ({64{take_keep[1]}} & fresh[127:64])
                     | ({64{take_new[1]}} & new_code)
                     | ({64{take_shift[1]}} & fresh[63:0]);

  assign row[191:128] = ({64{take_keep[2]}} & fresh[191:128])
                      | ({64{take_new[2]}} & new_code)
                      | ({64{take_shift[2] & from2[0]}} & fresh[63:0])
                      | ({64{take_shift[2] & from2[1]}} & fresh[127:64]);

  assign row[255:192] = ({64{take_keep[3]}} & fresh[255:192])
                      | ({64{take_new[3]}} & new_code)
                      | ({64{take_shift[3] & from3[0]}} & fresh[63:0])
                      | ({64{take_shift[3] & from3[1]}} & fresh[127:64])
                      | ({64{take_shift[3] & from3[2]}} & fresh[191:128]);

endmodule
