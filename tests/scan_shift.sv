// Scan shift through a netlist

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter bit PAIR = 0
);

  `include "scan_chains.svh"

  function automatic int longest();
    int length = 0;
    foreach (SCAN_LENGTH[i])
      if (SCAN_LENGTH[i] > length)
        length = SCAN_LENGTH[i];
    return length;
  endfunction

  localparam int INSTANCES = PAIR ? 2 : 1;
  localparam int LONGEST = INSTANCES * longest();
  localparam int HALF = LONGEST + 256;
  localparam int CYCLES = 2 * HALF;

  logic       clk = 0;
  logic       pclk = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_en = 1;
  logic       test_mode = 1;
  logic       test_state [INSTANCES];

  // Shift at 100 MHz on both clocks, in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Hold every functional input idle
  if (PAIR) begin : g_pair
    zblend_pair dut (
      .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
      .lo_psel(1'b0), .lo_pix_in_tvalid(1'b0), .lo_pix_in_tready(), .lo_pix_in_tdata('0),
      .lo_pix_in_tuser(1'b0), .lo_pix_in_tlast(1'b0), .lo_ref_tvalid(1'b0), .lo_ref_tready(),
      .lo_ref_tdata('0), .lo_ref_tuser(1'b0), .lo_ref_tlast(1'b0), .lo_mv_tvalid(1'b0),
      .lo_mv_tready(), .lo_mv_tdata('0), .lo_mv_tuser(1'b0), .lo_mv_tlast(1'b0),
      .lo_win_valid(), .lo_win_ready(1'b0), .lo_win_x(), .lo_win_y(), .lo_win_sof(),
      .lo_pix_out_valid(), .lo_pix_out_data(), .lo_pix_out_user(), .lo_pix_out_last(),
      .hi_psel(1'b0), .hi_pix_in_tvalid(1'b0), .hi_pix_in_tready(), .hi_pix_in_tdata('0),
      .hi_pix_in_tuser(1'b0), .hi_pix_in_tlast(1'b0), .hi_ref_tvalid(1'b0), .hi_ref_tready(),
      .hi_ref_tdata('0), .hi_ref_tuser(1'b0), .hi_ref_tlast(1'b0), .hi_mv_tvalid(1'b0),
      .hi_mv_tready(), .hi_mv_tdata('0), .hi_mv_tuser(1'b0), .hi_mv_tlast(1'b0),
      .hi_win_valid(), .hi_win_ready(1'b0), .hi_win_x(), .hi_win_y(), .hi_win_sof(),
      .hi_pix_out_valid(), .hi_pix_out_data(), .hi_pix_out_user(), .hi_pix_out_last(),
      .s_paddr('0), .s_pprot('0), .s_penable(1'b0), .s_pwrite(1'b0), .s_pwdata('0),
      .s_pstrb('0), .s_prdata(), .s_pready(), .s_pslverr(), .s_fsync(1'b0),
      .s_scan_en(scan_en), .s_test_mode(test_mode), .s_scan_in(scan_in),
      .n_paddr(), .n_pprot(), .n_penable(), .n_pwrite(), .n_pwdata(), .n_pstrb(),
      .n_fsync(), .n_scan_en(), .n_test_mode(), .n_scan_out(scan_out)
    );
    assign test_state[0] = `SCAN_TEST_STATE(dut.u_lo);
    assign test_state[1] = `SCAN_TEST_STATE(dut.u_hi);
  end else begin : g_block
    zblend dut (
      .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1), .psel(1'b0),
      .pix_in_tvalid(1'b0), .pix_in_tready(), .pix_in_tdata('0), .pix_in_tuser(1'b0),
      .pix_in_tlast(1'b0), .ref_tvalid(1'b0), .ref_tready(), .ref_tdata('0),
      .ref_tuser(1'b0), .ref_tlast(1'b0), .mv_tvalid(1'b0), .mv_tready(), .mv_tdata('0),
      .mv_tuser(1'b0), .mv_tlast(1'b0), .win_valid(), .win_ready(1'b0), .win_x(),
      .win_y(), .win_sof(), .pix_out_valid(), .pix_out_data(), .pix_out_user(),
      .pix_out_last(), .s_paddr('0), .s_pprot('0), .s_penable(1'b0), .s_pwrite(1'b0),
      .s_pwdata('0), .s_pstrb('0), .s_prdata(), .s_pready(), .s_pslverr(),
      .s_fsync(1'b0), .s_scan_en(scan_en), .s_test_mode(test_mode), .s_scan_in(scan_in),
      .n_paddr(), .n_pprot(), .n_penable(), .n_pwrite(), .n_pwdata(), .n_pstrb(),
      .n_prdata('0), .n_pready(1'b1), .n_pslverr(1'b0), .n_fsync(), .n_scan_en(),
      .n_test_mode(), .n_scan_out(scan_out)
    );
    assign test_state[0] = `SCAN_TEST_STATE(dut);
  end

  bit   pattern [CYCLES];
  logic seen [SCAN_CHAINS][CYCLES];
  int   test_followed [INSTANCES];
  int   test_wrong [INSTANCES];

  // Follow the test register of each instance through the shift
  // After edge k a flop at position p from the chain input holds the bit
  // driven before edge k - p. In the pair the upper instance's register sits
  // a whole block chain further on, behind that chain's inversions.
  task automatic follow_test_register(int k);
    for (int copy = 0; copy < INSTANCES; copy++) begin
      int position;
      bit inverts;
      position = copy * SCAN_LENGTH[TEST_CHAIN] + TEST_POSITION;
      inverts = TEST_LOAD_INVERTS ^ (copy == 1 && SCAN_INVERTS[TEST_CHAIN]);
      if (k < position)
        continue;
      if (test_state[copy] === (pattern[k - position] ^ inverts)) begin
        test_followed[copy]++;
      end else begin
        if (test_wrong[copy] < 5)
          $display("scan_shift: test register of instance %0d holds %b after edge %0d, expected %b",
                   copy, test_state[copy], k, pattern[k - position] ^ inverts);
        test_wrong[copy]++;
      end
    end
  endtask

  // Compare a chain's output after edge k with the bit driven before edge
  // k - length + 1, complemented if the chain inverts
  function automatic bit echoes(int chain, int length, bit inverts, int first);
    for (int k = first; k < CYCLES; k++) begin
      if (seen[chain][k] !== (pattern[k - length + 1] ^ inverts))
        return 0;
    end
    return 1;
  endfunction

  initial begin
    int errors;
    int test_errors;
    logic [14:0] lfsr;

    // Build a PRBS-15 half and its complement
    lfsr = 15'h7fff;
    for (int k = 0; k < HALF; k++) begin
      pattern[k] = lfsr[14];
      pattern[k + HALF] = ~lfsr[14];
      lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
    end
    $display("scan_shift: %s, %0d chains, longest %0d, %0d shift cycles",
             PAIR ? "pair" : "block", SCAN_CHAINS, LONGEST, CYCLES);

    // Shift the same pattern into every chain and record the outputs
    for (int i = 0; i < SCAN_CHAINS; i++)
      scan_in[i] = pattern[0];
    for (int k = 0; k < CYCLES; k++) begin
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        seen[i][k] = scan_out[i];
        if (k + 1 < CYCLES)
          scan_in[i] = pattern[k + 1];
      end
      follow_test_register(k);
      if (k % 1000 == 999)
        $display("scan_shift: %0d cycles shifted", k + 1);
    end

    // Check each chain at its netlist length, then find the delay it shows
    errors = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      int length;
      bit inverts;
      int found;
      bit found_inverts;

      length = INSTANCES * SCAN_LENGTH[i];
      inverts = PAIR ? 0 : SCAN_INVERTS[i];
      found = 0;
      for (int delay = 1; delay <= HALF && found == 0; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (found == 0 && echoes(i, delay, polarity, delay - 1)) begin
            found = delay;
            found_inverts = polarity;
          end
        end
      end

      if (found == length && found_inverts == inverts) begin
        $display("scan_shift: chain %0d: %0d flops, pattern back after %0d cycles%s, %0d bits compared",
                 i, length, found, inverts ? " inverted" : "", CYCLES - length + 1);
      end else if (found == 0) begin
        $error("scan_shift: chain %0d: expected %0d cycles, pattern never came back", i, length);
        errors++;
      end else begin
        $error("scan_shift: chain %0d: expected %0d cycles%s, came back after %0d%s", i, length,
               inverts ? " inverted" : "", found, found_inverts ? " inverted" : "");
        errors++;
      end
    end

    // Require the test register to have followed the shift in each instance
    test_errors = 0;
    for (int copy = 0; copy < INSTANCES; copy++) begin
      if (test_wrong[copy] == 0 && test_followed[copy] > 0) begin
        $display("scan_shift: test register of instance %0d on chain %0d at position %0d: held the shifted bit on all %0d cycles",
                 copy, TEST_CHAIN, copy * SCAN_LENGTH[TEST_CHAIN] + TEST_POSITION, test_followed[copy]);
      end else begin
        $error("scan_shift: test register of instance %0d on chain %0d at position %0d: wrong on %0d of %0d cycles",
               copy, TEST_CHAIN, copy * SCAN_LENGTH[TEST_CHAIN] + TEST_POSITION, test_wrong[copy],
               test_wrong[copy] + test_followed[copy]);
        test_errors++;
      end
    end

    if (errors == 0 && test_errors == 0)
      $display("scan_shift: PASS, %0d chains", SCAN_CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains, %0d of %0d test registers", errors, SCAN_CHAINS,
               test_errors, INSTANCES);
    $finish;
  end

endmodule
