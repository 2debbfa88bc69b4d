// Request and response port monitor

module response_monitor (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          req_valid,
  input  wire          req_ready,
  input  wire [127:0]  req_data,
  input  wire          rsp_valid,
  output logic         rsp_ready,
  input  wire [63:0]   rsp_data
);
  import bench_log_pkg::*;
  import l2p_model_pkg::*;
  import l2p_scoreboard_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;

  l2p_model model;
  l2p_scoreboard board;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int stretch_low = 200;
  int stretch_high = 60;
  int stretch_left = 0;
  bit stretch_on = 1;

  longint now = 0;
  bit started = 0;
  int reset_edges = 0;
  bit [3:0] low_history = 4'b0000;
  longint first_ready = -1;
  bit ready_seen = 1;
  bit offered_before = 0;
  bit [63:0] data_before = 0;
  longint ready_low_cycles = 0;
  longint full_cycles = 0;

  initial begin
    model = new();
    board = new(model);
    rsp_ready = 0;
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: rsp_ready <= started && ($urandom_range(99) < ready_percent);
      READY_STRETCHES: begin
        if (stretch_left <= 0) begin
          stretch_on = !stretch_on;
          stretch_left = stretch_on ? 1 + int'($urandom_range(stretch_high)) : 1 + int'($urandom_range(stretch_low));
        end
        stretch_left--;
        rsp_ready <= started && stretch_on;
      end
      default: rsp_ready <= started;
    endcase
  end

  always @(posedge clk) begin
    now++;
    if (!started) begin
      started = rst_n && reset_edges >= 3;
    end

    // The block enters reset one edge after the pin, because the pin is
    // registered, and leaves it one edge late. The last four samples also
    // follow a reset pin that is low at a single edge.
    if (!rst_n) begin
      reset_edges++;
    end
    else begin
      reset_edges = 0;
    end
    low_history = {low_history[2:0], !rst_n};

    // Check a held response
    if (offered_before && low_history == 4'b0000) begin
      if (!rsp_valid) begin
        fail("rsp_valid fell before the response was taken");
      end
      else if (rsp_data != data_before) begin
        fail($sformatf("rsp_data changed from %016h to %016h before it was taken", data_before, rsp_data));
      end
    end
    offered_before = rsp_valid && !rsp_ready;
    data_before = rsp_data;

    // Check quiet ports in reset
    if (!started) begin
      offered_before = 0;
    end
    else if (reset_edges > 2) begin
      if (req_valid && req_ready) begin
        fail("request accepted while the core is in reset");
      end
      if (rsp_valid) begin
        fail("rsp_valid high while the core is in reset");
      end
    end
    else begin
      if (rsp_valid && rsp_ready) begin
        board.respond(now, rsp_data);
      end
      if (req_valid && req_ready) begin
        board.accept(now, req_data);
      end
    end
    if (low_history[2:1] == 2'b01 && started) begin
      board.core_reset();
      ready_seen = 0;
    end
    if (low_history[2:0] == 3'b000 && !ready_seen && req_ready) begin
      ready_seen = 1;
      first_ready = now;
    end
    if (!req_ready && board.outstanding() >= SLOTS_IN_BLOCK) begin
      full_cycles++;
    end
  end

endmodule
