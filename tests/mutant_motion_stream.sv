// Motion stream handshake cases

module mutant_motion_stream_tb;

  localparam int TILE_PIXELS = 2048;
  localparam int FIELD_BEATS = 32;
  localparam int TILES = 4;
  localparam int LATENCY = 16;
  localparam int DROPPED_BEATS = 3;
  localparam int IDLE_MARKER_CYCLES = 3;
  localparam int FIELD_WAIT_CYCLES = 200;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_FRAME  = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h104;
  localparam logic [11:0] ADDR_ERROR  = 12'h108;

  real clk_period_ns;
  real clk_low_ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  // Clocks: clk from +period_ns as the block bench takes it, pclk at 10 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.909;
    end
    clk_low_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    $display("mutant_motion_stream: clk period %.3f ns", clk_period_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_period_ns - clk_low_ns) clk = 1'b0;
    end
  end

  always #5 pclk = !pclk;

  logic        psel = 1'b0;
  logic [11:0] paddr = '0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic        fsync = 1'b0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic        pix_in_tvalid = 1'b0;
  wire         pix_in_tready;
  logic [19:0] pix_in_tdata = '0;
  logic        pix_in_tuser = 1'b0;
  logic        pix_in_tlast = 1'b0;
  logic        mv_tvalid = 1'b0;
  wire         mv_tready;
  logic [31:0] mv_tdata = '0;
  logic        mv_tuser = 1'b0;
  logic        mv_tlast = 1'b0;
  wire         ref_tready;
  wire         win_valid;
  wire         pix_out_valid;
  wire         pix_out_user;
  wire         pix_out_last;

  int errors = 0;

  // Bypass frames need no window, so the reference stream stays idle
  /* verilator lint_off PINCONNECTEMPTY */
  zblend dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .pix_in_tvalid (pix_in_tvalid),
    .pix_in_tready (pix_in_tready),
    .pix_in_tdata  (pix_in_tdata),
    .pix_in_tuser  (pix_in_tuser),
    .pix_in_tlast  (pix_in_tlast),
    .ref_tvalid    (1'b0),
    .ref_tready    (ref_tready),
    .ref_tdata     (128'd0),
    .ref_tuser     (1'b0),
    .ref_tlast     (1'b0),
    .mv_tvalid     (mv_tvalid),
    .mv_tready     (mv_tready),
    .mv_tdata      (mv_tdata),
    .mv_tuser      (mv_tuser),
    .mv_tlast      (mv_tlast),
    .win_valid     (win_valid),
    .win_ready     (1'b1),
    .win_x         (),
    .win_y         (),
    .win_sof       (),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (),
    .pix_out_user  (pix_out_user),
    .pix_out_last  (pix_out_last),
    .s_paddr       (paddr),
    .s_pprot       (3'd0),
    .s_penable     (penable),
    .s_pwrite      (pwrite),
    .s_pwdata      (pwdata),
    .s_pstrb       (pstrb),
    .s_prdata      (prdata),
    .s_pready      (pready),
    .s_pslverr     (pslverr),
    .s_fsync       (fsync),
    .s_scan_en     (1'b0),
    .s_test_mode   (test_mode),
    .s_scan_in     (8'd0),
    .n_paddr       (),
    .n_pprot       (),
    .n_penable     (),
    .n_pwrite      (),
    .n_pwdata      (),
    .n_pstrb       (),
    .n_prdata      (32'd0),
    .n_pready      (1'b1),
    .n_pslverr     (1'b0),
    .n_fsync       (),
    .n_scan_en     (),
    .n_test_mode   (),
    .n_scan_out    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic void fail(string message);
    $display("mutant_motion_stream: %s", message);
    errors++;
  endfunction

  // One APB transfer with every strobe set on a write
  // Inputs change 1 ns after a pclk edge and the response is sampled at the
  // falling edge, so that no input races the edge that samples it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'd0;
    pstrb   = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(negedge pclk);
      waits++;
    end while (!pready && waits < 100);
    read_data = prdata;
    error     = pslverr;
    if (!pready) begin
      fail($sformatf("transfer to 0x%03h never completed", address));
    end
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write 0x%03h = 0x%08h answered with PSLVERR", address, data));
    end
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read 0x%03h answered with PSLVERR", address));
    end
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_word(ADDR_STATUS, status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fail("STATUS.PENDING stayed set");
  endtask

  // Count clk edges, takes and output pixels
  // A take or output seen at a falling edge belongs to the rising edge
  // before it for outputs and to the one after it for takes.
  longint cycle = 0;
  longint second_pixel_cycle = -1;
  longint last_pixel_cycle = -1;
  longint first_output_cycle = -1;
  longint beat_cycles[$];
  int     pixels_taken = 0;
  int     beats_taken = 0;
  int     outputs = 0;
  int     tile_ends = 0;
  int     frame_starts = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (pix_in_tvalid && pix_in_tready) begin
      if (pixels_taken == 1) begin
        second_pixel_cycle = cycle + 1;
      end
      last_pixel_cycle = cycle + 1;
      pixels_taken++;
    end
    if (mv_tvalid && mv_tready) begin
      beat_cycles.push_back(cycle + 1);
      beats_taken++;
    end
    if (pix_out_valid) begin
      if (outputs == 0) begin
        first_output_cycle = cycle;
      end
      outputs++;
      tile_ends += int'(pix_out_last);
      frame_starts += int'(pix_out_user);
    end
  end

  task automatic clear_counts();
    second_pixel_cycle = -1;
    last_pixel_cycle = -1;
    first_output_cycle = -1;
    beat_cycles.delete();
    pixels_taken = 0;
    beats_taken = 0;
    outputs = 0;
    tile_ends = 0;
    frame_starts = 0;
  endtask

  // Step to just after a clk edge, where every input of the block changes
  task automatic align();
    @(posedge clk);
    #0.1;
  endtask

  // Offer one motion beat and wait for its take, or give up after a bound
  task automatic send_beat(logic user, logic last, int bound, output bit taken);
    int waits = 0;
    mv_tvalid = 1'b1;
    mv_tdata  = $urandom & 32'h0FFF_FFFF;
    mv_tuser  = user;
    mv_tlast  = last;
    taken     = 1'b0;
    forever begin
      @(negedge clk);
      if (mv_tready) begin
        taken = 1'b1;
        break;
      end
      waits++;
      if (waits >= bound) begin
        break;
      end
    end
    @(posedge clk);
    #0.1;
    mv_tvalid = 1'b0;
    mv_tuser  = 1'b0;
    mv_tlast  = 1'b0;
  endtask

  // Send the fields of tiles first to last of a frame, back to back
  task automatic send_fields(int first, int last);
    bit taken;
    align();
    for (int tile = first; tile <= last; tile++) begin
      for (int beat = 0; beat < FIELD_BEATS; beat++) begin
        send_beat((tile == 0) && (beat == 0), beat == FIELD_BEATS - 1, 1_000_000, taken);
      end
    end
  endtask

  // Offer the pixels back to back, so that any gap in the takes is a stall
  task automatic send_pixels(int tiles);
    align();
    for (int tile = 0; tile < tiles; tile++) begin
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
        pix_in_tvalid = 1'b1;
        pix_in_tdata  = 20'($urandom);
        pix_in_tuser  = (tile == 0) && (pixel == 0);
        pix_in_tlast  = (pixel == TILE_PIXELS - 1);
        do @(negedge clk); while (!pix_in_tready);
        @(posedge clk);
        #0.1;
      end
    end
    pix_in_tvalid = 1'b0;
    pix_in_tuser  = 1'b0;
    pix_in_tlast  = 1'b0;
  endtask

  task automatic frame_sync();
    @(posedge clk);
    #0.1;
    fsync = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    fsync = 1'b0;
  endtask

  task automatic program_bypass(int tiles);
    write_word(ADDR_CTRL, 32'd1);
    write_word(ADDR_FRAME, 32'(tiles) | (32'd1 << 16));
    write_word(ADDR_COMMIT, 32'd1);
  endtask

  // Hold the core reset for some cycles, changing it just after clk edges
  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  // Check the outputs of a frame and its error flags
  task automatic check_frame(string name, int tiles);
    logic [31:0] data;
    if (pixels_taken != tiles * TILE_PIXELS || outputs != tiles * TILE_PIXELS) begin
      fail($sformatf("%s: %0d pixels taken and %0d produced, expected %0d", name, pixels_taken,
                     outputs, tiles * TILE_PIXELS));
    end
    if (beats_taken != tiles * FIELD_BEATS) begin
      fail($sformatf("%s: %0d motion beats taken, expected %0d", name, beats_taken,
                     tiles * FIELD_BEATS));
    end
    if (tile_ends != tiles || frame_starts != 1) begin
      fail($sformatf("%s: %0d outputs with pix_out_last and %0d with pix_out_user, expected %0d and 1",
                     name, tile_ends, frame_starts, tiles));
    end
    read_word(ADDR_ERROR, data);
    $display("mutant_motion_stream: %s: ERROR reads 0x%02h", name, data);
    if (data !== 32'd0) begin
      fail($sformatf("%s: ERROR reads 0x%02h after the frame", name, data));
    end
  endtask

  // Run a frame of tiles with every pixel offered at once, and stop it
  // after a bound if it hangs
  task automatic run_frame(string name, int tiles, bit fields_at_once);
    fork
      begin
        fork
          send_pixels(tiles);
          if (fields_at_once) begin
            send_fields(0, tiles - 1);
          end else begin
            // Hold tile 1's field back until tile 0 has left its macro
            send_fields(0, 0);
            wait (pixels_taken >= TILE_PIXELS);
            repeat (4) @(posedge clk);
            send_fields(1, tiles - 1);
          end
        join
      end
      begin
        repeat (4 * tiles * TILE_PIXELS) @(posedge clk);
        fail($sformatf("%s did not end", name));
      end
    join_any
    disable fork;
    pix_in_tvalid = 1'b0;
    mv_tvalid = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  initial begin
    longint release_cycle;
    longint ready_cycle;
    longint span;
    longint take_delay;
    longint field_end;
    bit taken;
    int dropped;

    // Switch off the design's own assertions, so that the mutants are judged
    // at the ports alone, as the sign-off draw judges them
    $assertoff;

    // Release the APB reset, then the core reset just after a clk edge
    $display("mutant_motion_stream: resets");
    repeat (4) @(posedge pclk);
    #3.1 presetn = 1'b1;
    repeat (10) @(posedge clk);
    #0.1 rst_n = 1'b1;
    release_cycle = cycle;

    // Check that the three tready rise after the second edge that sees
    // rst_n high, with no frame running
    ready_cycle = -1;
    for (int edges = 1; edges <= 6; edges++) begin
      @(negedge clk);
      if (mv_tready && pix_in_tready && ref_tready) begin
        ready_cycle = cycle - release_cycle;
        break;
      end
    end
    $display("mutant_motion_stream: after the core reset the three tready are high from edge %0d (expected 2)",
             ready_cycle);
    if (ready_cycle != 2) begin
      fail($sformatf("tready after the core reset: pix %b, ref %b, mv %b at edge %0d", pix_in_tready,
                     ref_tready, mv_tready, cycle - release_cycle));
    end
    wait_not_pending();

    // Offer beats of an earlier frame, which the stream must take and drop
    dropped = 0;
    align();
    for (int beat = 0; beat < DROPPED_BEATS; beat++) begin
      send_beat(1'b0, 1'b0, 20, taken);
      dropped += int'(taken);
    end
    $display("mutant_motion_stream: %0d of %0d motion beats of an earlier frame taken between frames",
             dropped, DROPPED_BEATS);
    if (dropped != DROPPED_BEATS) begin
      fail("mv_tready low while the motion stream drops beats after a core reset");
    end

    // Raise mv_tuser with mv_tvalid low, which the dropping stream must
    // ignore. An odd count of such cycles shows a marker count that moves.
    @(posedge clk);
    #0.1;
    mv_tuser = 1'b1;
    repeat (IDLE_MARKER_CYCLES) @(posedge clk);
    #0.1;
    mv_tuser = 1'b0;
    $display("mutant_motion_stream: mv_tuser high for %0d cycles with mv_tvalid low", IDLE_MARKER_CYCLES);

    // Run a bypass frame with every pixel and vector offered at once
    $display("mutant_motion_stream: bypass frame of %0d tiles, fields offered at once", TILES);
    program_bypass(TILES);
    clear_counts();
    frame_sync();
    run_frame("the first bypass frame", TILES, 1'b1);

    // Pixel 0 waits in the holding register until the frame opens, so the
    // takes are counted from pixel 1, which must follow it without a gap
    span = last_pixel_cycle - second_pixel_cycle + 1;
    $display("mutant_motion_stream: pixels 1 to %0d taken in %0d cycles, %0d motion beats, %0d outputs",
             pixels_taken - 1, span, beats_taken, outputs);
    if (span != TILES * TILE_PIXELS - 1) begin
      fail($sformatf("the pixel stream stalled: %0d cycles for %0d pixels offered back to back", span,
                     TILES * TILE_PIXELS - 1));
    end
    check_frame("the first bypass frame", TILES);

    // Run a frame whose second field comes after tile 0 has freed its macro
    // Both macros are then free, so fields 1 and 2 must be taken back to back.
    $display("mutant_motion_stream: bypass frame of %0d tiles, field 1 after tile 0", TILES);
    clear_counts();
    frame_sync();
    run_frame("the second bypass frame", TILES, 1'b0);
    if (beat_cycles.size() >= 3 * FIELD_BEATS) begin
      span = beat_cycles[3 * FIELD_BEATS - 1] - beat_cycles[FIELD_BEATS] + 1;
      $display("mutant_motion_stream: fields 1 and 2 taken in %0d cycles (expected %0d)", span,
               2 * FIELD_BEATS);
      if (span != 2 * FIELD_BEATS) begin
        fail($sformatf("fields 1 and 2 offered back to back with both macros free took %0d cycles",
                       span));
      end
    end
    check_frame("the second bypass frame", TILES);

    // Enter test mode, in which the core reset pin acts directly
    $display("mutant_motion_stream: test mode");
    @(posedge pclk);
    #1 presetn = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    test_mode = 1'b1;
    repeat (2) @(posedge pclk);
    #3.1 presetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    wait_not_pending();
    program_bypass(1);

    // Measure the edge at which the held marker pixel enters a frame
    // After a core reset the pixel stream takes the marker and holds it. It
    // enters at a fixed number of edges after the last beat of field 0, which
    // the output shows 16 edges later.
    clear_counts();
    fork
      send_pixels(1);
    join_none
    frame_sync();
    repeat (FIELD_WAIT_CYCLES) @(posedge clk);
    send_fields(0, 0);
    field_end = beat_cycles[$];
    wait (first_output_cycle >= 0);
    take_delay = first_output_cycle - LATENCY - field_end;
    $display("mutant_motion_stream: held pixel 0 enters %0d edges after the last beat of field 0",
             take_delay);
    wait (pixels_taken == TILE_PIXELS);
    repeat (40) @(posedge clk);
    disable fork;
    check_frame("the test mode frame", 1);
    if (take_delay < 2) begin
      fail("no room to place a reset before the held pixel enters");
    end

    // Repeat the frame after a core reset, and pulse the reset for the one
    // edge at which the held pixel enters. The three tready must rise with
    // rst_n, so a beat can be taken at the first edge that sees it high.
    core_reset(4);
    wait_not_pending();
    clear_counts();
    fork
      send_pixels(1);
    join_none
    frame_sync();
    repeat (FIELD_WAIT_CYCLES) @(posedge clk);
    send_fields(0, 0);
    field_end = beat_cycles[$];
    repeat (take_delay - 1) @(posedge clk);
    #0.1 rst_n = 1'b0;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    @(negedge clk);
    $display("mutant_motion_stream: after a one-edge core reset at edge %0d: pix %b, ref %b, mv %b",
             cycle - field_end, pix_in_tready, ref_tready, mv_tready);
    if (!(pix_in_tready && ref_tready && mv_tready)) begin
      fail("the three tready did not rise with rst_n after a one-edge core reset in test mode");
    end
    disable fork;
    pix_in_tvalid = 1'b0;

    if (errors == 0) begin
      $display("mutant_motion_stream: PASS");
    end else begin
      $display("mutant_motion_stream: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("mutant_motion_stream: FAIL, timed out at cycle %0d with %0d pixels taken, %0d outputs, %0d motion beats",
             cycle, pixels_taken, outputs, beats_taken);
    $finish;
  end

endmodule
