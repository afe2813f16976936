// Scan capture through the clock gates of a netlist

`timescale 1ns / 1ps

module scan_capture_tb #(
  parameter int          PATTERNS = 8,
  parameter int          BIASED = 0,
  parameter logic [31:0] SEED = 32'h2f6b_91c3
);

  `include "scan_chains.svh"
  `include "scan_capture.svh"

  function automatic int longest();
    int length = 0;
    foreach (SCAN_LENGTH[i])
      if (SCAN_LENGTH[i] > length)
        length = SCAN_LENGTH[i];
    return length;
  endfunction

  localparam int LONGEST = longest();

  // The biased patterns follow the random ones, and the last capture is
  // taken with the core reset asserted
  localparam int LOADED = PATTERNS + BIASED;
  localparam int CAPTURES = LOADED + 1;

  typedef enum int {FREE, OPEN, CLOSED, UNKNOWN} kind_t;

  logic       clk = 0;
  logic       pclk = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_en = 1;
  logic       test_mode = 1;
  logic       rst_n = 1;

  // Functional inputs, drawn afresh for each pattern
  typedef struct packed {
    logic         psel;
    logic         pix_valid;
    logic [19:0]  pix_data;
    logic         pix_user;
    logic         pix_last;
    logic         ref_valid;
    logic [127:0] ref_data;
    logic         ref_user;
    logic         ref_last;
    logic         mv_valid;
    logic [31:0]  mv_data;
    logic         mv_user;
    logic         mv_last;
    logic         win_ready;
    logic [11:0]  paddr;
    logic [2:0]   pprot;
    logic         penable;
    logic         pwrite;
    logic [31:0]  pwdata;
    logic [3:0]   pstrb;
    logic         fsync;
    logic [31:0]  north_rdata;
    logic         north_ready;
    logic         north_error;
  } inputs_t;

  inputs_t in = '0;

  // Biased patterns, which set the input struct
  `include "scan_bias.svh"

  // Keep the APB reset released
  zblend dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(1'b1), .psel(in.psel),
    .pix_in_tvalid(in.pix_valid), .pix_in_tready(), .pix_in_tdata(in.pix_data),
    .pix_in_tuser(in.pix_user), .pix_in_tlast(in.pix_last), .ref_tvalid(in.ref_valid),
    .ref_tready(), .ref_tdata(in.ref_data), .ref_tuser(in.ref_user), .ref_tlast(in.ref_last),
    .mv_tvalid(in.mv_valid), .mv_tready(), .mv_tdata(in.mv_data), .mv_tuser(in.mv_user),
    .mv_tlast(in.mv_last), .win_valid(), .win_ready(in.win_ready), .win_x(), .win_y(),
    .win_sof(), .pix_out_valid(), .pix_out_data(), .pix_out_user(), .pix_out_last(),
    .s_paddr(in.paddr), .s_pprot(in.pprot), .s_penable(in.penable), .s_pwrite(in.pwrite),
    .s_pwdata(in.pwdata), .s_pstrb(in.pstrb), .s_prdata(), .s_pready(), .s_pslverr(),
    .s_fsync(in.fsync), .s_scan_en(scan_en), .s_test_mode(test_mode), .s_scan_in(scan_in),
    .n_paddr(), .n_pprot(), .n_penable(), .n_pwrite(), .n_pwdata(), .n_pstrb(),
    .n_prdata(in.north_rdata), .n_pready(in.north_ready), .n_pslverr(in.north_error),
    .n_fsync(), .n_scan_en(), .n_test_mode(), .n_scan_out(scan_out)
  );

  bit    load_bits [SCAN_CHAINS][LONGEST];
  logic  seen [SCAN_CHAINS][LONGEST];
  logic  expected [FLOPS];
  kind_t kind [FLOPS];
  int    changing [GATES];
  int    wrong [GATES];
  int    closings [GATES];
  int    openings [GATES];
  int    closed_moving [GATES];
  int    open_moving [GATES];
  int    open_changing [GATES];
  int    checked [4];
  int    failed [4];
  int    unknown_unloaded;
  int    unknown_expected;
  logic  test_unloaded [CAPTURES];
  logic  test_loaded [CAPTURES];
  int    gates_closed;
  int    gates_open;
  int    gates_unknown;
  int    changing_closed;
  int    load_errors;
  int    shown;
  int    unload_file;
  int    bias_flop [BIAS_FLOPS];
  int    bias_gate;
  int    bias_open;
  int    bias_motion;
  int    open_gate [BIAS_OPENINGS > 0 ? BIAS_OPENINGS : 1];
  int    open_seen;
  int    open_expected;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift one cycle at 100 MHz, both clocks in phase
  // The output is read and the next input set in the low phase, well away
  // from either edge.
  task automatic shift_cycle(input int cycle, input bit unload, input bit load);
    #2;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (unload)
        seen[chain][cycle] = scan_out[chain];
      scan_in[chain] = load ? load_bits[chain][cycle] : 1'b0;
    end
    #3 clk = 1;
    pclk = 1;
    #5 clk = 0;
    pclk = 0;
  endtask

  // Predict one clock's flops from the nets just before its capture edge
  task automatic predict(input int pattern, input bit clock);
    int open_here = 0;
    int closed_here = 0;
    int unknown_here = 0;
    bit moved_closed [GATES];
    bit moved_open [GATES];

    sample_nets(clock);
    foreach (gate_enable[gate]) begin
      if (GATE_CLOCK[gate] != clock)
        continue;
      if (gate_enable[gate] === 1'b1) begin
        open_here++;
        openings[gate]++;
      end else if (gate_enable[gate] === 1'b0) begin
        closed_here++;
        closings[gate]++;
      end else begin
        unknown_here++;
      end
    end
    gates_open += open_here;
    gates_closed += closed_here;
    gates_unknown += unknown_here;

    for (int flop = 0; flop < FLOPS; flop++) begin
      int   gate;
      int   chain;
      bit   loaded;
      logic enable;

      if (FLOP_CLOCK[flop] != clock)
        continue;
      chain = FLOP_CHAIN[flop];
      loaded = load_bits[chain][LONGEST - 1 - FLOP_POSITION[flop]] ^ FLOP_LOAD_INVERTS[flop];
      if (flop == TEST_FLOP)
        test_loaded[pattern] = flop_state[flop];
      if (flop_state[flop] !== loaded) begin
        if (load_errors < 10)
          $display("scan_capture: pattern %0d: %s loaded %b, shifted in %b", pattern,
                   FLOP_NAME[flop], flop_state[flop], loaded);
        load_errors++;
      end

      gate = FLOP_GATE[flop];
      enable = gate < 0 ? 1'b1 : gate_enable[gate];
      if (enable === 1'b1) begin
        kind[flop] = gate < 0 ? FREE : OPEN;
        expected[flop] = flop_data[flop];
        if (gate >= 0 && !$isunknown(flop_data[flop]) && flop_data[flop] !== loaded) begin
          open_changing[gate]++;
          moved_open[gate] = 1;
        end
      end else if (enable === 1'b0) begin
        kind[flop] = CLOSED;
        expected[flop] = loaded;
        if (!$isunknown(flop_data[flop]) && flop_data[flop] !== loaded) begin
          changing[gate]++;
          changing_closed++;
          moved_closed[gate] = 1;
        end
      end else begin
        kind[flop] = UNKNOWN;
      end
    end
    foreach (moved_open[gate]) begin
      open_moving[gate] += moved_open[gate];
      closed_moving[gate] += moved_closed[gate];
    end
    $display("scan_capture: pattern %0d: %s gates closed %0d, open %0d, unknown %0d", pattern,
             clock ? "pclk" : "clk", closed_here, open_here, unknown_here);
  endtask

  // Compare every unloaded flop with its prediction
  task automatic compare(input int pattern);
    int counts [4] = '{0, 0, 0, 0};
    int misses [4] = '{0, 0, 0, 0};
    int unknown_here = 0;

    for (int flop = 0; flop < FLOPS; flop++) begin
      int   chain;
      logic unloaded;
      int   gate;

      chain = FLOP_CHAIN[flop];
      unloaded = seen[chain][SCAN_LENGTH[chain] - 1 - FLOP_POSITION[flop]] ^ FLOP_UNLOAD_INVERTS[flop];
      counts[kind[flop]]++;
      if (unload_file != 0)
        $fwrite(unload_file, "%b", unloaded);
      if (flop == TEST_FLOP)
        test_unloaded[pattern] = unloaded;

      // Count every unknown bit, since a match of two unknowns proves nothing
      if ($isunknown(unloaded) || (kind[flop] != UNKNOWN && $isunknown(expected[flop]))) begin
        unknown_here++;
        unknown_unloaded += $isunknown(unloaded);
        unknown_expected += kind[flop] != UNKNOWN && $isunknown(expected[flop]);
        if (shown < 20)
          $display("scan_capture: pattern %0d: %s unloaded %b, expected %b", pattern,
                   FLOP_NAME[flop], unloaded, expected[flop]);
        shown++;
      end
      if (kind[flop] == UNKNOWN || unloaded === expected[flop])
        continue;
      misses[kind[flop]]++;
      gate = FLOP_GATE[flop];
      if (gate >= 0)
        wrong[gate]++;
      if (shown < 20)
        $display("scan_capture: pattern %0d: %s behind %s (%s) unloaded %b, expected %b", pattern,
                 FLOP_NAME[flop], gate < 0 ? "no gate" : GATE_NAME[gate],
                 kind[flop] == CLOSED ? "closed" : kind[flop] == OPEN ? "open" : "free",
                 unloaded, expected[flop]);
      shown++;
    end
    if (unload_file != 0)
      $fwrite(unload_file, "\n");
    foreach (counts[i]) begin
      checked[i] += counts[i];
      failed[i] += misses[i];
    end
    $display("scan_capture: pattern %0d: flops free %0d, open %0d, closed %0d, unknown %0d; wrong %0d, %0d, %0d; unknown bits %0d",
             pattern, counts[FREE], counts[OPEN], counts[CLOSED], counts[UNKNOWN],
             misses[FREE], misses[OPEN], misses[CLOSED], unknown_here);
  endtask

  initial begin
    logic [31:0] random;
    int          witness;
    int          leaking;
    int          holding;
    int          never_closed;
    int          test_held;
    bit          passed;
    string       unload_path;

    $display("scan_capture: %0d chains, longest %0d, %0d flops, %0d clock gates, %0d patterns, %0d biased and one under core reset",
             SCAN_CHAINS, LONGEST, FLOPS, GATES, PATTERNS, BIASED);
    $display("scan_capture: test register %s on chain %0d at position %0d", FLOP_NAME[TEST_FLOP],
             FLOP_CHAIN[TEST_FLOP], FLOP_POSITION[TEST_FLOP]);
    random = SEED;

    // Find the biased flops and the vector register's gate in the tables
    if (BIASED > BIAS_PATTERNS) begin
      $display("scan_capture: FAIL, %0d biased patterns asked for and %0d written", BIASED, BIAS_PATTERNS);
      $fatal(1, "scan_capture: too many biased patterns");
    end
    for (int index = 0; index < BIAS_USED_FLOPS; index++) begin
      bias_flop[index] = -1;
      for (int flop = 0; flop < FLOPS; flop++)
        if (FLOP_NAME[flop] == BIAS_FLOP_NAME[index])
          bias_flop[index] = flop;
      if (bias_flop[index] < 0)
        $fatal(1, "scan_capture: biased flop %s is on no chain", BIAS_FLOP_NAME[index]);
    end
    bias_gate = -1;
    foreach (GATE_NAME[gate])
      if (GATE_NAME[gate] == BIAS_GATE)
        bias_gate = gate;
    if (BIASED > 0 && bias_gate < 0)
      $fatal(1, "scan_capture: no clock gate %s", BIAS_GATE);
    for (int index = 0; index < BIAS_OPENINGS; index++) begin
      open_gate[index] = -1;
      foreach (GATE_NAME[gate])
        if (GATE_NAME[gate] == BIAS_OPEN_GATE[index])
          open_gate[index] = gate;
      if (open_gate[index] < 0)
        $fatal(1, "scan_capture: no clock gate %s", BIAS_OPEN_GATE[index]);
    end
    if (BIASED > 0 && BIAS_USED_FLOPS == 0)
      $display("scan_capture: the biased patterns leave the cone of %s random", BIAS_GATE);

    // Write every unloaded bit when asked, a line per pattern in flop order
    if ($value$plusargs("unload=%s", unload_path)) begin
      unload_file = $fopen(unload_path, "w");
      if (unload_file == 0)
        $error("scan_capture: cannot write %s", unload_path);
    end

    // Load each pattern while the one before unloads
    // Every load sets the test register, so that each macro wrapper returns
    // its test word in place of the macro's unknown read data.
    for (int pattern = 0; pattern <= CAPTURES; pattern++) begin
      if (pattern < CAPTURES) begin
        foreach (load_bits[chain, cycle]) begin
          random = next_random(random);
          load_bits[chain][cycle] = random[31];
        end

        // Overwrite the random fill on the cone of the vector register's load
        if (pattern >= PATTERNS && pattern < LOADED) begin
          for (int index = 0; index < BIAS_USED_FLOPS; index++) begin
            int flop;
            flop = bias_flop[index];
            load_bits[FLOP_CHAIN[flop]][LONGEST - 1 - FLOP_POSITION[flop]] =
                BIAS_STATE[pattern - PATTERNS][index] ^ FLOP_LOAD_INVERTS[flop];
          end
        end
        load_bits[FLOP_CHAIN[TEST_FLOP]][LONGEST - 1 - FLOP_POSITION[TEST_FLOP]] = 1'b1 ^ FLOP_LOAD_INVERTS[TEST_FLOP];
      end
      for (int cycle = 0; cycle < LONGEST; cycle++)
        shift_cycle(cycle, pattern > 0, pattern < CAPTURES);
      if (pattern > 0)
        compare(pattern - 1);
      if (pattern == CAPTURES)
        break;

      // Draw the inputs for this capture
      for (int bit_index = 0; bit_index < $bits(inputs_t); bit_index++) begin
        random = next_random(random);
        in[bit_index] = random[31];
      end
      if (pattern >= PATTERNS && pattern < LOADED)
        bias_inputs(pattern - PATTERNS);

      // Capture with each clock alone, clk first, then pclk
      // Each clock's D pins and enables are read 3 ns before its edge, and the
      // pclk edge comes after clk has settled, so that no flop of one clock
      // samples a value that the other clock's edge is changing. Within one
      // clock the tree's levels differ by at most one cell, which the chain
      // tracer prints, so no flop sees a neighbour's new value in zero delay.
      // The last pattern holds rst_n low across both edges. In test mode the
      // core reset acts directly, so the test register must unload 0.
      #2 scan_en = 0;
      rst_n = pattern < LOADED;
      #3 predict(pattern, 0);
      if (pattern >= PATTERNS && pattern < LOADED && BIAS_MACRO[pattern - PATTERNS] != "") begin
        bias_motion++;
        bias_open += gate_enable[bias_gate] === 1'b1;
        $display("scan_capture: biased pattern %0d for %s: %s enable %b", pattern - PATTERNS,
                 BIAS_MACRO[pattern - PATTERNS], BIAS_GATE, gate_enable[bias_gate]);
      end

      // Check the gates that the bias writer expects open in this pattern
      for (int index = 0; index < BIAS_OPENINGS; index++) begin
        if (BIAS_OPEN_PATTERN[index] != pattern - PATTERNS || pattern < PATTERNS || pattern >= LOADED)
          continue;
        open_expected++;
        open_seen += gate_enable[open_gate[index]] === 1'b1;
        if (gate_enable[open_gate[index]] !== 1'b1)
          $display("scan_capture: biased pattern %0d: %s enable %b, expected 1", pattern - PATTERNS,
                   BIAS_OPEN_GATE[index], gate_enable[open_gate[index]]);
      end
      clk = 1;
      #5 clk = 0;
      #3 predict(pattern, 1);
      pclk = 1;
      #5 pclk = 0;
      #2 scan_en = 1;
      rst_n = 1;
    end

    // Name the gates that a closed enable kept from loading a new value
    witness = 0;
    holding = 0;
    never_closed = 0;
    foreach (changing[gate]) begin
      if (closings[gate] == 0)
        never_closed++;
      if (changing[gate] > 0) begin
        $display("scan_capture: closed gate %s held %0d flops whose D differed from Q",
                 GATE_NAME[gate], changing[gate]);
        holding++;
        if (witness == 0 || changing[gate] > changing[witness - 1])
          witness = gate + 1;
      end
    end
    if (witness > 0)
      $display("scan_capture: witness %s", GATE_NAME[witness - 1]);

    // Give each gate's activity over the patterns
    // A pattern counts as moving where some flop of the group has D different
    // from Q at the edge, and the flop counts add over the patterns.
    foreach (openings[gate]) begin
      int members;
      members = 0;
      foreach (FLOP_GATE[flop])
        members += FLOP_GATE[flop] == gate;
      $display("scan_capture: enable of %s: %0d flops, open %0d, open and moving %0d (%0d flops), closed %0d, closed and moving %0d (%0d flops)",
               GATE_NAME[gate], members, openings[gate], open_moving[gate], open_changing[gate],
               closings[gate], closed_moving[gate], changing[gate]);
    end
    leaking = 0;
    foreach (wrong[gate]) begin
      if (wrong[gate] > 0) begin
        $display("scan_capture: gate %s: %0d flops wrong", GATE_NAME[gate], wrong[gate]);
        leaking++;
      end
    end

    $display("scan_capture: gates over %0d captures: closed %0d, open %0d, unknown enable %0d",
             CAPTURES, gates_closed, gates_open, gates_unknown);
    $display("scan_capture: flops checked: free-running %0d, open gate %0d, closed gate %0d (D differs from Q in %0d), unknown enable %0d",
             checked[FREE], checked[OPEN], checked[CLOSED], changing_closed, checked[UNKNOWN]);
    $display("scan_capture: wrong after capture: free-running %0d, open gate %0d, closed gate %0d; wrong after load %0d",
             failed[FREE], failed[OPEN], failed[CLOSED], load_errors);
    $display("scan_capture: gates closed in some pattern with a flop whose D differed from Q: %0d of %0d",
             holding, GATES);
    $display("scan_capture: gates closed only with D equal to Q: %0d, never closed: %0d",
             GATES - holding - never_closed, never_closed);
    $display("scan_capture: gates with flops wrong after capture: %0d of %0d", leaking, GATES);
    $display("scan_capture: unknown bits: unloaded %0d, predicted %0d, flops behind an unknown enable %0d",
             unknown_unloaded, unknown_expected, checked[UNKNOWN]);

    // Check the test register: loaded with 1, held through every capture
    // with rst_n high, and cleared by the capture under core reset
    test_held = 0;
    for (int pattern = 0; pattern < LOADED; pattern++)
      test_held += test_loaded[pattern] === 1'b1 && test_unloaded[pattern] === 1'b1;
    $display("scan_capture: test register loaded with 1 and unloaded 1 in %0d of %0d patterns with rst_n high",
             test_held, LOADED);
    $display("scan_capture: test register loaded with %b and unloaded %b after the capture under core reset",
             test_loaded[LOADED], test_unloaded[LOADED]);
    if (BIASED > 0) begin
      $display("scan_capture: biased patterns with %s open: %0d of %0d", BIAS_GATE, bias_open, bias_motion);
      $display("scan_capture: rarely opened gates seen open where the bias writer expects them: %0d of %0d",
               open_seen, open_expected);
    end

    passed = 1;
    if (load_errors > 0 || failed[FREE] + failed[OPEN] + failed[CLOSED] > 0)
      passed = 0;
    if (unknown_unloaded + unknown_expected + checked[UNKNOWN] > 0) begin
      $display("scan_capture: unknown bits in the capture, so some flops are not checked");
      passed = 0;
    end
    if (test_held != LOADED) begin
      $display("scan_capture: the test register did not hold 1 through every capture with rst_n high");
      passed = 0;
    end
    if (test_loaded[LOADED] !== 1'b1 || test_unloaded[LOADED] !== 1'b0) begin
      $display("scan_capture: the core reset did not clear the test register (review case R5.1)");
      passed = 0;
    end
    if (BIAS_USED_FLOPS > 0 && bias_open != bias_motion) begin
      $display("scan_capture: a biased pattern left %s closed, so it loads no motion vector", BIAS_GATE);
      passed = 0;
    end
    if (BIAS_USED_FLOPS > 0 && open_seen != open_expected) begin
      $display("scan_capture: a biased pattern left a rarely opened gate closed");
      passed = 0;
    end
    if (changing_closed == 0) begin
      $display("scan_capture: no closed gate held a flop whose D differed from Q, so no pattern tests an enable");
      passed = 0;
    end
    if (unload_file != 0)
      $fclose(unload_file);
    if (passed) begin
      $display("scan_capture: PASS, %0d patterns, %0d biased and one under core reset", PATTERNS, BIASED);
    end else begin
      $display("scan_capture: FAIL");
      $error("scan_capture: capture check failed");
    end
    $finish;
  end

endmodule
