// Request port driver

module request_driver (
  input  wire          clk,
  output logic         req_valid,
  input  wire          req_ready,
  output logic [127:0] req_data
);

  typedef struct {
    bit [2:0] op;
    bit [31:0] lba;
    bit [31:0] ppa;
    bit [31:0] old_ppa;
    int gap;
    longint id;
  } request_t;

  request_t queue[$];
  longint pushed = 0;
  longint sent = 0;

  // Idle cycle chance in percent
  int idle_percent = 0;

  bit presenting = 0;
  bit taken = 0;
  int gap_left = 0;
  bit gap_started = 0;

  initial begin
    req_valid = 0;
    req_data = 0;
  end

  // Queue a request, tagged with the low byte of its id
  function automatic longint push(bit [2:0] op, bit [31:0] lba, bit [31:0] ppa, bit [31:0] old_ppa, int gap = 0);
    request_t request;
    request.op = op;
    request.lba = lba;
    request.ppa = ppa;
    request.old_ppa = old_ppa;
    request.gap = gap;
    request.id = pushed;
    pushed++;
    queue.push_back(request);
    return request.id;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting;
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  // Withdraw every request
  function automatic void discard(ref longint dropped[$]);
    dropped.delete();
    foreach (queue[i]) begin
      dropped.push_back(queue[i].id);
    end
    queue.delete();
    presenting = 0;
    taken = 0;
    gap_started = 0;
    req_valid = 0;
  endfunction

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      taken = 1;
    end
  end

  always @(negedge clk) begin
    request_t request;
    if (taken) begin
      void'(queue.pop_front());
      presenting = 0;
      taken = 0;
      sent++;
      gap_started = 0;
    end
    if (!presenting && queue.size() > 0) begin
      if (!gap_started) begin
        gap_left = queue[0].gap;
        if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
          gap_left++;
        end
        gap_started = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end
      else begin
        request = queue[0];
        presenting = 1;
        req_data[2:0] <= request.op;
        req_data[7:3] <= 5'($urandom);
        req_data[15:8] <= request.id[7:0];
        req_data[31:16] <= 16'($urandom);
        req_data[63:32] <= request.lba;
        req_data[95:64] <= request.ppa;
        req_data[127:96] <= request.old_ppa;
      end
    end
    req_valid <= presenting;
  end

endmodule
