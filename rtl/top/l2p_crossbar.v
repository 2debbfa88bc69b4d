// Bank crossbar

module l2p_crossbar (
  input  wire         clk,
  input  wire         rst_n,

  // requests from the front end
  input  wire [3:0]   send_valid,
  input  wire [2:0]   send_op,
  input  wire [4:0]   send_slot,
  input  wire [31:2]  send_lba,
  input  wire [31:0]  send_ppa,
  input  wire [31:0]  send_old_ppa,
  output wire [3:0]   send_credit,
  output wire [3:0]   bank_open,

  // responses to the front end
  output wire [3:0]   return_valid,
  output wire [19:0]  return_slot,
  output wire [11:0]  return_status,
  output wire [127:0] return_ppa,

  // bank 0
  output wire         xb0_req_valid,
  output wire [2:0]   xb0_req_op,
  output wire [4:0]   xb0_req_slot,
  output wire [31:2]  xb0_req_lba,
  output wire [31:0]  xb0_req_ppa,
  output wire [31:0]  xb0_req_old_ppa,
  input  wire         xb0_req_credit,
  input  wire         xb0_req_open,
  input  wire         xb0_rsp_valid,
  input  wire [4:0]   xb0_rsp_slot,
  input  wire [2:0]   xb0_rsp_status,
  input  wire [31:0]  xb0_rsp_ppa,

  // bank 1
  output wire         xb1_req_valid,
  output wire [2:0]   xb1_req_op,
  output wire [4:0]   xb1_req_slot,
  output wire [31:2]  xb1_req_lba,
  output wire [31:0]  xb1_req_ppa,
  output wire [31:0]  xb1_req_old_ppa,
  input  wire         xb1_req_credit,
  input  wire         xb1_req_open,
  input  wire         xb1_rsp_valid,
  input  wire [4:0]   xb1_rsp_slot,
  input  wire [2:0]   xb1_rsp_status,
  input  wire [31:0]  xb1_rsp_ppa,

  // bank 2
  output wire         xb2_req_valid,
  output wire [2:0]   xb2_req_op,
  output wire [4:0]   xb2_req_slot,
  output wire [31:2]  xb2_req_lba,
  output wire [31:0]  xb2_req_ppa,
  output wire [31:0]  xb2_req_old_ppa,
  input  wire         xb2_req_credit,
  input  wire         xb2_req_open,
  input  wire         xb2_rsp_valid,
  input  wire [4:0]   xb2_rsp_slot,
  input  wire [2:0]   xb2_rsp_status,
  input  wire [31:0]  xb2_rsp_ppa,

  // bank 3
  output wire         xb3_req_valid,
  output wire [2:0]   xb3_req_op,
  output wire [4:0]   xb3_req_slot,
  output wire [31:2]  xb3_req_lba,
  output wire [31:0]  xb3_req_ppa,
  output wire [31:0]  xb3_req_old_ppa,
  input  wire         xb3_req_credit,
  input  wire         xb3_req_open,
  input  wire         xb3_rsp_valid,
  input  wire [4:0]   xb3_rsp_slot,
  input  wire [2:0]   xb3_rsp_status,
  input  wire [31:0]  xb3_rsp_ppa
);

  // One request goes out in a cycle and a bank samples only with its valid,
  // so a single data register serves all four banks.
  reg [3:0]  request_valid;
  reg [2:0]  request_op;
  reg [4:0]  request_slot;
  reg [31:2] request_lba;
  reg [31:0] request_ppa;
  reg [31:0] request_old_ppa;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 4'b0000;
    end else begin
      request_valid <= send_valid;
    end
  end

  always @(posedge clk) begin
    request_op <= send_op;
    request_slot <= send_slot;
    request_lba <= send_lba;
    request_ppa <= send_ppa;
    request_old_ppa <= send_old_ppa;
  end

  assign xb0_req_valid = request_valid[0];
  assign xb1_req_valid = request_valid[1];
  assign xb2_req_valid = request_valid[2];
  assign xb3_req_valid = request_valid[3];

  assign xb0_req_op = request_op;
  assign xb1_req_op = request_op;
  assign xb2_req_op = request_op;
  assign xb3_req_op = request_op;

  assign xb0_req_slot = request_slot;
  assign xb1_req_slot = request_slot;
  assign xb2_req_slot = request_slot;
  assign xb3_req_slot = request_slot;

  assign xb0_req_lba = request_lba;
  assign xb1_req_lba = request_lba;
  assign xb2_req_lba = request_lba;
  assign xb3_req_lba = request_lba;

  assign xb0_req_ppa = request_ppa;
  assign xb1_req_ppa = request_ppa;
  assign xb2_req_ppa = request_ppa;
  assign xb3_req_ppa = request_ppa;

  assign xb0_req_old_ppa = request_old_ppa;
  assign xb1_req_old_ppa = request_old_ppa;
  assign xb2_req_old_ppa = request_old_ppa;
  assign xb3_req_old_ppa = request_old_ppa;

  // count the input queue credits
  wire [3:0] credit_pulse;

  assign credit_pulse = {xb3_req_credit, xb2_req_credit, xb1_req_credit, xb0_req_credit};
  assign bank_open = {xb3_req_open, xb2_req_open, xb1_req_open, xb0_req_open};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : credit
      reg [3:0] count;

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 4'd8;
        end else if (send_valid[b] != credit_pulse[b]) begin
          if (credit_pulse[b]) begin
            count <= count + 4'd1;
          end else begin
            count <= count - 4'd1;
          end
        end
      end

      assign send_credit[b] = count != 4'd0;
    end
  endgenerate

  // Register each bank's answer. The front end writes all four into their
  // slots in the same cycle, so one register for each bank loses nothing.
  reg [3:0]   response_valid;
  reg [19:0]  response_slot;
  reg [11:0]  response_status;
  reg [127:0] response_ppa;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 4'b0000;
    end else begin
      response_valid <= {xb3_rsp_valid, xb2_rsp_valid, xb1_rsp_valid, xb0_rsp_valid};
    end
  end

  always @(posedge clk) begin
    response_slot <= {xb3_rsp_slot, xb2_rsp_slot, xb1_rsp_slot, xb0_rsp_slot};
    response_status <= {xb3_rsp_status, xb2_rsp_status, xb1_rsp_status, xb0_rsp_status};
    response_ppa <= {xb3_rsp_ppa, xb2_rsp_ppa, xb1_rsp_ppa, xb0_rsp_ppa};
  end

  assign return_valid = response_valid;
  assign return_slot = response_slot;
  assign return_status = response_status;
  assign return_ppa = response_ppa;

endmodule
