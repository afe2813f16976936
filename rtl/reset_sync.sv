// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once and release after two edges. These are the only flops of
  // the design with an asynchronous reset.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that the pin controls the reset directly
  // Each leg is kept as its own AND, so that s_test_mode at 0 visibly cuts
  // the pin from the output. A plain mux was built with a consensus term that
  // left the raw reset on the output for the timer and the crossing search.
  (* keep *) logic from_stages;
  (* keep *) logic from_pin;

  assign from_stages = stage2 & ~test_mode;
  assign from_pin    = arst_n & test_mode;
  assign rst_n       = from_stages | from_pin;

endmodule
