// Bench messages and verdict

package bench_log_pkg;

  int errors = 0;
  int error_limit = 20;
  longint cycle = 0;
  bit finished = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= error_limit && !finished) begin
      finished = 1;
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void verdict();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endfunction

endpackage
