// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter CHAINS = 8;
  parameter MARGIN = 128;

  reg               clk;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [31:0]       expected [0:2*CHAINS-1];
  reg  [8*256-1:0]  table_file;
  integer           longest;
  integer           cycles;
  integer           cycle;
  integer           chain;
  integer           length;
  integer           checked [0:CHAINS-1];
  integer           mismatches [0:CHAINS-1];
  integer           unknowns [0:CHAINS-1];
  integer           first_bad [0:CHAINS-1];
  integer           failures;

  scan_dut u_dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Return the bit that enters a chain in a cycle. A hash keeps the
  // chains apart, so that swapped chains show too.
  function pattern_bit;
    input integer chain_index;
    input integer cycle_index;
    reg [31:0] mix;
    begin
      mix = cycle_index * 32'h9e3779b1 + chain_index * 32'h85ebca6b + 32'h1234567;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2c1b3c6d;
      mix = mix ^ (mix >> 12);
      pattern_bit = mix[9];
    end
  endfunction

  initial begin
    failures = 0;
    scan_in = {CHAINS{1'b0}};

    // read the chain lengths and polarities from the database
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: FAIL no +chains= table");
      $finish;
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1)
      expected[chain] = 32'hffffffff;
    $readmemh(table_file, expected);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected[2*chain] === 32'hffffffff || expected[2*chain] == 0 || expected[2*chain+1] > 1) begin
        $display("scan_shift: FAIL chain %0d has no valid entry in the table", chain);
        failures = failures + 1;
      end
      if (expected[2*chain] > longest && expected[2*chain] !== 32'hffffffff)
        longest = expected[2*chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
    cycles = longest + MARGIN;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drive each bit on the falling edge and compare the output there.
    // After cycle shifts, the output carries the bit that entered length
    // shifts earlier, inverted on a chain with an odd count of inversions.
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected[2*chain];
        if (cycle >= length) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end else if (scan_out[chain] !== (pattern_bit(chain, cycle - length) ^ expected[2*chain+1][0])) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      if (cycle % 100 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
    end

    // report every chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (checked[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("scan_shift: chain %0d ok, %0d flops, %0s, %0d bits compared",
                 chain, expected[2*chain], expected[2*chain+1][0] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        $display("scan_shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 chain, expected[2*chain], mismatches[chain], checked[chain], unknowns[chain], first_bad[chain]);
        failures = failures + 1;
      end
    end
    if (failures == 0)
      $display("scan_shift: PASS %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL %0d chains", failures);
    $finish;
  end

endmodule
