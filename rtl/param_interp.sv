// Parameter interpolator

module param_interp
  import zblend_pkg::*;
(
  input  logic                         clk,
  input  logic                         gates_open,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [8:0]                   t_in,
  input  logic [TERMS*WARP_BITS-1:0]   a_terms,
  input  logic [TERMS*WARP_BITS-1:0]   b_terms,
  output logic                         busy,
  output logic                         wr_en,
  output logic [3:0]                   wr_index,
  output logic [WARP_BITS-1:0]         wr_value
);

  // Issue state
  logic                        issue_q;
  logic [3:0]                  index_q;
  logic [TERMS-1:0]            select_q;
  logic [8:0]                  t_q;

  // Pipeline registers
  logic                        valid1_q;
  logic                        valid2_q;
  logic                        valid3_q;
  logic                        valid4_q;
  logic [3:0]                  index1_q;
  logic [3:0]                  index2_q;
  logic [3:0]                  index3_q;
  logic [3:0]                  index4_q;
  logic signed [WARP_BITS-1:0] a1_q;
  logic signed [WARP_BITS-1:0] a2_q;
  logic signed [WARP_BITS-1:0] a3_q;
  logic signed [WARP_BITS:0]   diff1_q;
  logic signed [WARP_BITS+4:0] low2_q;
  logic signed [WARP_BITS+5:0] high2_q;
  // The low byte of the sum is rounded away
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [WARP_BITS+7:0] sum3_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WARP_BITS-1:0]        value4_q;

  logic signed [WARP_BITS-1:0] a_pick;
  logic signed [WARP_BITS-1:0] b_pick;

  // Gated clocks
  logic                        issue_clk;
  logic                        valid_clk;
  logic                        stage1_clk;
  logic                        stage2_clk;
  logic                        stage3_clk;
  logic                        stage4_clk;

  // Gate the issue state from the start until the last term
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (~rst_n | start | issue_q),
    .test_enable (gates_open),
    .gated_clk   (issue_clk)
  );

  // Keep the holds of the issue bit and the index, which stop at the last
  // term. They cost less than a gate.
  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      index_q <= '0;
    end else if (start) begin
      issue_q <= 1'b1;
      index_q <= '0;
    end else if (issue_q) begin
      if (index_q == 4'(TERMS - 1)) begin
        issue_q <= 1'b0;
      end else begin
        index_q <= index_q + 4'd1;
      end
    end
  end

  // Step a one-hot select beside the index, to keep the term mux shallow
  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (start) begin
      select_q <= TERMS'(1);
    end else begin
      select_q <= select_q << 1;
    end
  end

  // Limit T to 256
  logic factor_clk;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (gates_open),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    t_q <= t_in[8] ? 9'd256 : t_in;
  end

  // Track the terms in flight
  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~rst_n | busy),
    .test_enable (gates_open),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
    end else begin
      valid1_q <= issue_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
    end
  end

  // Pick a term and subtract
  always_comb begin
    a_pick = '0;
    b_pick = '0;
    for (int k = 0; k < TERMS; k++) begin
      a_pick = a_pick | (a_terms[WARP_BITS * k +: WARP_BITS] & {WARP_BITS{select_q[k]}});
      b_pick = b_pick | (b_terms[WARP_BITS * k +: WARP_BITS] & {WARP_BITS{select_q[k]}});
    end
  end

  // Clock each stage only for a term from the stage before
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue_q),
    .test_enable (gates_open),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    index1_q <= index_q;
    a1_q     <= a_pick;
    diff1_q  <= (WARP_BITS+1)'(b_pick) - (WARP_BITS+1)'(a_pick);
  end

  // Multiply by t in two four-bit halves
  // t[8] is set only for t = 256, where the high half is 16.
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q),
    .test_enable (gates_open),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    index2_q <= index1_q;
    a2_q     <= a1_q;
    low2_q   <= (WARP_BITS+5)'(diff1_q) * $signed({1'b0, t_q[3:0]});
    if (t_q[8]) begin
      high2_q <= (WARP_BITS+6)'(diff1_q) <<< 4;
    end else begin
      high2_q <= (WARP_BITS+6)'(diff1_q) * $signed({1'b0, t_q[7:4]});
    end
  end

  // Add the halves and the rounding constant
  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2_q),
    .test_enable (gates_open),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    index3_q <= index2_q;
    a3_q     <= a2_q;
    sum3_q   <= ((WARP_BITS+8)'(high2_q) <<< 4) + (WARP_BITS+8)'(low2_q) + (WARP_BITS+8)'(128);
  end

  // Shift and add to the set A term
  // The result lies between a and b, so 28 bits of the sum are enough.
  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3_q),
    .test_enable (gates_open),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    index4_q <= index3_q;
    value4_q <= a3_q + sum3_q[WARP_BITS+7:8];
  end

  assign busy     = issue_q | valid1_q | valid2_q | valid3_q | valid4_q;
  assign wr_en    = valid4_q;
  assign wr_index = index4_q;
  assign wr_value = value4_q;

endmodule
