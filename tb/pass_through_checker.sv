// Pass-through bus stream and check

module pass_through_checker (
  input  wire          clk,
  output logic [511:0] pt_in_data,
  output logic         pt_in_valid,
  input  wire  [511:0] pt_out_data,
  input  wire          pt_out_valid
);
  import bench_log_pkg::*;

  bit [512:0] sent[$];
  longint checked = 0;
  longint mismatches = 0;

  initial begin
    pt_in_data = 0;
    pt_in_valid = 0;
  end

  always @(negedge clk) begin
    bit [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    pt_in_data <= data;
    pt_in_valid <= 1'($urandom);
  end

  // Compare with the input two edges back
  always @(posedge clk) begin
    if (sent.size() == 2) begin
      if ({pt_out_valid, pt_out_data} !== sent[0]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("pass-through bus: valid %b data %h..., expected valid %b data %h...",
                         pt_out_valid, pt_out_data[63:0], sent[0][512], sent[0][63:0]));
        end
      end
      checked++;
      void'(sent.pop_front());
    end
    sent.push_back({pt_in_valid, pt_in_data});
  end

endmodule
