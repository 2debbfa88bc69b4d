// Merger entry ring

module l2p_merger_ring #(
  parameter RUNS = 4
) (
  input  wire          clk,
  input  wire          scan_en,
  input  wire [3:0]    load,
  input  wire [1023:0] load_data,
  input  wire [11:0]   load_run,
  input  wire          filling,
  input  wire          rotate,
  output wire [255:0]  head_data,
  output wire [2:0]    head_run
);

  localparam ROWS = 4 * RUNS;
  localparam WIDTH = 259;

  wire [ROWS*WIDTH-1:0] rows;

  // Each bank owns RUNS rows in a chain that a new row enters at its tail,
  // so the rows of a bank stay oldest first toward the head. A rotation
  // moves every row one place toward the head and wraps the head to the end.
  // Rows are taken and rotated in separate phases, so the tail select comes
  // from the phase register and not from the rotate enable.
  genvar p;
  generate
    for (p = 0; p < ROWS; p = p + 1) begin : g_row
      wire [WIDTH-1:0] follow;
      wire [WIDTH-1:0] shift_in;
      wire             gated_clk;
      reg  [WIDTH-1:0] row;

      assign follow = rows[((p + 1) % ROWS)*WIDTH +: WIDTH];

      if ((p % RUNS) == RUNS - 1) begin : g_tail
        assign shift_in = filling ? {load_run[3*(p/RUNS) +: 3], load_data[256*(p/RUNS) +: 256]} : follow;
      end else begin : g_body
        assign shift_in = follow;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rotate | load[p/RUNS]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        row <= shift_in;
      end

      assign rows[p*WIDTH +: WIDTH] = row;
    end
  endgenerate

  assign head_data = rows[255:0];
  assign head_run = rows[258:256];

endmodule
