// Test register load for the block bench

module macro_test_load_tb;

  zblend_tb bench ();

  // Deposit 1 in the test register when the bench asks, as a scan load would. The register
  // keeps it, since only the core reset loads it again.
  initial forever begin
    @(bench.macro_test_load);
    @(negedge bench.clk);
    bench.dut.macro_test_q = 1'b1;
    @(negedge bench.clk);
    $display("[%0t] macro_test_load: macro_test_q %b, bypass select %b", $time,
             bench.dut.macro_test_q, bench.dut.macro_test);
    if (bench.dut.macro_test !== 1'b1)
      $error("macro_test_load: the bypass select did not follow the test register");
    bench.macro_test_loaded = 1;
  end

endmodule
