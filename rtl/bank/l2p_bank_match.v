// Bank match select and insert plan

module l2p_bank_match #(
  parameter RUNS = 4
) (
  input  wire [RUNS*4*57-1:0]  data,
  input  wire [RUNS*4-1:0]     uncorrectable,
  input  wire [23:0]           tag,
  input  wire [RUNS*RUNS-1:0]  newer,
  input  wire [2:0]            active,
  input  wire                  has_active,
  input  wire                  can_advance,

  // newest match
  output wire                  found,
  output wire                  error,
  output wire [31:0]           match_ppa,

  // active row and its insert plan
  output wire [4*57-1:0]       active_data,
  output wire [3:0]            active_uncorrectable,
  output wire [3:0]            active_less,
  output wire [3:0]            active_match,
  output wire                  new_row,
  output wire                  park,
  output wire                  seal
);

  wire [RUNS*4-1:0] equal;
  wire [RUNS-1:0]   row_match;
  wire [RUNS-1:0]   row_error;
  wire [RUNS-1:0]   newer_match;
  wire [RUNS-1:0]   row_pick;
  wire [RUNS-1:0]   row_blocked;
  reg  [31:0]       pick_ppa;
  reg  [3:0]        active_equal;

  wire [3:0]        good;
  wire [3:0]        less;
  wire              overwrite;
  wire              row_full;

  genvar r;
  genvar s;

  // compare every entry with the request tag
  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_run
      for (s = 0; s < 4; s = s + 1) begin : g_slot
        wire        valid;
        wire [23:0] entry_tag;
        assign valid = data[(r*4+s)*57+56];
        assign entry_tag = data[(r*4+s)*57+32 +: 24];
        assign equal[r*4+s] = valid & ~uncorrectable[r*4+s] & (entry_tag == tag);
      end

      assign row_match[r] = |equal[r*4 +: 4];
      assign row_error[r] = |uncorrectable[r*4 +: 4];
    end
  endgenerate

  // keep the newest matching row and look for errors above it
  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_newest
      wire [RUNS-1:0] above;
      for (s = 0; s < RUNS; s = s + 1) begin : g_other
        assign above[s] = row_match[s] & newer[s*RUNS+r];
      end
      assign newer_match[r] = |above;
      assign row_pick[r] = row_match[r] & ~newer_match[r];
      assign row_blocked[r] = row_error[r] & ~row_match[r] & ~newer_match[r];
    end
  endgenerate

  assign found = |row_match;
  assign error = |row_blocked;

  // select the PPA within each row, then the row
  wire [RUNS*32-1:0] row_ppa;

  generate
    for (r = 0; r < RUNS; r = r + 1) begin : g_row_ppa
      assign row_ppa[r*32 +: 32] = ({32{equal[r*4]}} & data[(r*4)*57 +: 32])
                                 | ({32{equal[r*4+1]}} & data[(r*4+1)*57 +: 32])
                                 | ({32{equal[r*4+2]}} & data[(r*4+2)*57 +: 32])
                                 | ({32{equal[r*4+3]}} & data[(r*4+3)*57 +: 32]);
    end
  endgenerate

  integer i;
  integer j;

  always @* begin
    pick_ppa = 32'd0;
    for (i = 0; i < RUNS; i = i + 1) begin
      pick_ppa = pick_ppa | ({32{row_pick[i]}} & row_ppa[i*32 +: 32]);
    end
  end

  assign match_ppa = pick_ppa;

  // select the active row
  assign active_data = data[active*228 +: 228];
  assign active_uncorrectable = uncorrectable[active*4 +: 4];

  always @* begin
    active_equal = 4'd0;
    for (j = 0; j < RUNS; j = j + 1) begin
      if (active == j[2:0])
        active_equal = equal[j*4 +: 4];
    end
  end

  // rank the new tag among the good entries
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_rank
      assign good[s] = active_data[s*57+56] & ~active_uncorrectable[s];
      assign less[s] = good[s] & (active_data[s*57+32 +: 24] < tag);
    end
  endgenerate

  // plan the insert
  assign overwrite = |active_equal;
  assign row_full = &(good | active_uncorrectable);
  assign seal = has_active & ~overwrite & row_full;
  assign new_row = seal & can_advance;
  assign park = ~has_active | (seal & ~can_advance);
  assign active_less = less;
  assign active_match = active_equal;

endmodule
