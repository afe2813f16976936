// Pair frames for the pair's surviving mutants

module mutant_pair_tb;

  localparam int LO = 0;
  localparam int HI = 1;
  localparam int TILE_PIXELS = 2048;
  localparam int WINDOW_BEATS = 480;
  localparam int FIELD_BEATS = 32;
  localparam int UNITY = 16384;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_FRAME  = 12'h004;
  localparam logic [11:0] ADDR_T      = 12'h008;
  localparam logic [11:0] ADDR_A_WARP = 12'h010;
  localparam logic [11:0] ADDR_B_WARP = 12'h030;
  localparam logic [11:0] ADDR_COMMIT = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h104;

  string names[2] = '{"u_lo", "u_hi"};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4545 clk = !clk;
  always #5 pclk = !pclk;

  // APB request and response at the south edge
  logic [1:0]  psel = '0;
  logic [11:0] paddr = '0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic        fsync = 1'b0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  // Streams of each instance
  logic [1:0]   pix_in_tvalid = '0;
  wire  [1:0]   pix_in_tready;
  logic [19:0]  pix_in_tdata [2] = '{default: '0};
  logic [1:0]   pix_in_tuser = '0;
  logic [1:0]   pix_in_tlast = '0;
  logic [1:0]   ref_tvalid = '0;
  wire  [1:0]   ref_tready;
  logic [127:0] ref_tdata [2] = '{default: '0};
  logic [1:0]   ref_tuser = '0;
  logic [1:0]   ref_tlast = '0;
  logic [1:0]   mv_tvalid = '0;
  wire  [1:0]   mv_tready;
  logic [31:0]  mv_tdata [2] = '{default: '0};
  logic [1:0]   mv_tuser = '0;
  logic [1:0]   mv_tlast = '0;
  wire  [1:0]   win_valid;
  logic [1:0]   win_ready = 2'b11;
  wire  [13:0]  win_x [2];
  wire  [13:0]  win_y [2];
  wire  [1:0]   win_sof;
  wire  [1:0]   pix_out_valid;
  wire  [19:0]  pix_out_data [2];
  wire  [1:0]   pix_out_user;
  wire  [1:0]   pix_out_last;

  int errors = 0;

  /* verilator lint_off PINCONNECTEMPTY */
  zblend_pair dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .lo_psel          (psel[LO]),
    .lo_pix_in_tvalid (pix_in_tvalid[LO]),
    .lo_pix_in_tready (pix_in_tready[LO]),
    .lo_pix_in_tdata  (pix_in_tdata[LO]),
    .lo_pix_in_tuser  (pix_in_tuser[LO]),
    .lo_pix_in_tlast  (pix_in_tlast[LO]),
    .lo_ref_tvalid    (ref_tvalid[LO]),
    .lo_ref_tready    (ref_tready[LO]),
    .lo_ref_tdata     (ref_tdata[LO]),
    .lo_ref_tuser     (ref_tuser[LO]),
    .lo_ref_tlast     (ref_tlast[LO]),
    .lo_mv_tvalid     (mv_tvalid[LO]),
    .lo_mv_tready     (mv_tready[LO]),
    .lo_mv_tdata      (mv_tdata[LO]),
    .lo_mv_tuser      (mv_tuser[LO]),
    .lo_mv_tlast      (mv_tlast[LO]),
    .lo_win_valid     (win_valid[LO]),
    .lo_win_ready     (win_ready[LO]),
    .lo_win_x         (win_x[LO]),
    .lo_win_y         (win_y[LO]),
    .lo_win_sof       (win_sof[LO]),
    .lo_pix_out_valid (pix_out_valid[LO]),
    .lo_pix_out_data  (pix_out_data[LO]),
    .lo_pix_out_user  (pix_out_user[LO]),
    .lo_pix_out_last  (pix_out_last[LO]),
    .hi_psel          (psel[HI]),
    .hi_pix_in_tvalid (pix_in_tvalid[HI]),
    .hi_pix_in_tready (pix_in_tready[HI]),
    .hi_pix_in_tdata  (pix_in_tdata[HI]),
    .hi_pix_in_tuser  (pix_in_tuser[HI]),
    .hi_pix_in_tlast  (pix_in_tlast[HI]),
    .hi_ref_tvalid    (ref_tvalid[HI]),
    .hi_ref_tready    (ref_tready[HI]),
    .hi_ref_tdata     (ref_tdata[HI]),
    .hi_ref_tuser     (ref_tuser[HI]),
    .hi_ref_tlast     (ref_tlast[HI]),
    .hi_mv_tvalid     (mv_tvalid[HI]),
    .hi_mv_tready     (mv_tready[HI]),
    .hi_mv_tdata      (mv_tdata[HI]),
    .hi_mv_tuser      (mv_tuser[HI]),
    .hi_mv_tlast      (mv_tlast[HI]),
    .hi_win_valid     (win_valid[HI]),
    .hi_win_ready     (win_ready[HI]),
    .hi_win_x         (win_x[HI]),
    .hi_win_y         (win_y[HI]),
    .hi_win_sof       (win_sof[HI]),
    .hi_pix_out_valid (pix_out_valid[HI]),
    .hi_pix_out_data  (pix_out_data[HI]),
    .hi_pix_out_user  (pix_out_user[HI]),
    .hi_pix_out_last  (pix_out_last[HI]),
    .s_paddr          (paddr),
    .s_pprot          (3'd0),
    .s_penable        (penable),
    .s_pwrite         (pwrite),
    .s_pwdata         (pwdata),
    .s_pstrb          (pstrb),
    .s_prdata         (prdata),
    .s_pready         (pready),
    .s_pslverr        (pslverr),
    .s_fsync          (fsync),
    .s_scan_en        (1'b0),
    .s_test_mode      (1'b0),
    .s_scan_in        (8'd0),
    .n_paddr          (),
    .n_pprot          (),
    .n_penable        (),
    .n_pwrite         (),
    .n_pwdata         (),
    .n_pstrb          (),
    .n_fsync          (),
    .n_scan_en        (),
    .n_test_mode      (),
    .n_scan_out       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic void fail(string message);
    $display("mutant_pair: %s", message);
    errors++;
  endfunction

  // One APB transfer to one instance, every strobe set on a write
  // Inputs change 1 ns after a pclk edge and the response is sampled at the
  // falling edge, so that no input races the edge that samples it.
  task automatic transfer(int unit, bit write, logic [11:0] address, logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel[unit] = 1'b1;
    penable    = 1'b0;
    pwrite     = write;
    paddr      = address;
    pwdata     = write ? data : 32'd0;
    pstrb      = write ? 4'hF : 4'h0;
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
      fail($sformatf("%s: transfer to 0x%03h never completed", names[unit], address));
    end
    @(posedge pclk);
    #1;
    psel    = '0;
    penable = 1'b0;
  endtask

  task automatic write_word(int unit, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    transfer(unit, 1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: write 0x%03h = 0x%08h answered with PSLVERR", names[unit], address, data));
    end
  endtask

  task automatic read_word(int unit, logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(unit, 1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read 0x%03h answered with PSLVERR", names[unit], address));
    end
  endtask

  task automatic wait_not_pending(int unit);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_word(unit, ADDR_STATUS, status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.PENDING stayed set", names[unit]));
  endtask

  // Warps of one instance, the same in sets A and B, in Q14.14
  typedef struct {
    longint xx;
    longint xy;
    longint x0;
    longint yx;
    longint yy;
    longint y0;
  } warp_t;

  warp_t active[2];

  function automatic warp_t shifted(int x_pixels, int y_pixels);
    warp_t warp;
    warp.xx = UNITY;
    warp.xy = 0;
    warp.x0 = longint'(x_pixels) * UNITY;
    warp.yx = 0;
    warp.yy = UNITY;
    warp.y0 = longint'(y_pixels) * UNITY;
    return warp;
  endfunction

  // Program a blend frame and request its load
  task automatic commit_set(int unit, int tiles_x, int tiles_y, warp_t warp);
    longint terms[6];
    terms = '{warp.xx, warp.xy, warp.x0, warp.yx, warp.yy, warp.y0};
    write_word(unit, ADDR_CTRL, 32'd0);
    write_word(unit, ADDR_FRAME, 32'(tiles_x) | (32'(tiles_y) << 16));
    write_word(unit, ADDR_T, 32'd0);
    foreach (terms[k]) begin
      write_word(unit, ADDR_A_WARP + 12'(4 * k), 32'(terms[k]) & 32'h0FFF_FFFF);
      write_word(unit, ADDR_B_WARP + 12'(4 * k), 32'(terms[k]) & 32'h0FFF_FFFF);
    end
    write_word(unit, ADDR_COMMIT, 32'd1);
    active[unit] = warp;
  endtask

  // Window corner of tile (tx, ty) from the specification
  function automatic logic [13:0] corner(longint step_x, longint step_y, longint offset, int tx,
                                         int ty, int margin);
    longint position;
    longint centre;
    position = (step_x * (64 * tx + 32) + step_y * (32 * ty + 16) + offset) & 64'h0FFF_FFFF;
    if (position >= 64'h0800_0000) begin
      position -= 64'h1000_0000;
    end
    centre = position >>> 14;
    return 14'(((centre - margin) >>> 2) * 4);
  endfunction

  function automatic logic [13:0] corner_x(warp_t warp, int tx, int ty);
    return corner(warp.xx, warp.xy, warp.x0, tx, ty, 40);
  endfunction

  function automatic logic [13:0] corner_y(warp_t warp, int tx, int ty);
    return corner(warp.yx, warp.yy, warp.y0, tx, ty, 24);
  endfunction

  // Record every window request and count every output pixel
  typedef struct {
    logic [13:0] x;
    logic [13:0] y;
    logic        sof;
  } request_t;

  request_t requests[2][$];
  int       outputs[2] = '{0, 0};

  for (genvar unit = 0; unit < 2; unit++) begin : g_monitor
    always @(negedge clk) begin
      if (win_valid[unit] && win_ready[unit]) begin
        requests[unit].push_back('{x: win_x[unit], y: win_y[unit], sof: win_sof[unit]});
      end
      if (pix_out_valid[unit]) begin
        outputs[unit]++;
      end
    end
  end

  // Answer the frame's window requests in order
  task automatic send_windows(int unit, int tiles, int first_request);
    for (int tile = 0; tile < tiles; tile++) begin
      while (requests[unit].size() <= first_request + tile) begin
        @(posedge clk);
      end
      #0.1;
      for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
        ref_tvalid[unit] = 1'b1;
        ref_tdata[unit]  = {$urandom, $urandom, $urandom, $urandom};
        ref_tuser[unit]  = (beat == 0) && requests[unit][first_request + tile].sof;
        ref_tlast[unit]  = (beat == WINDOW_BEATS - 1);
        do @(negedge clk); while (!ref_tready[unit]);
        @(posedge clk);
        #0.1;
      end
      ref_tvalid[unit] = 1'b0;
    end
  endtask

  task automatic send_fields(int unit, int tiles);
    for (int tile = 0; tile < tiles; tile++) begin
      for (int beat = 0; beat < FIELD_BEATS; beat++) begin
        mv_tvalid[unit] = 1'b1;
        mv_tdata[unit]  = '0;
        mv_tuser[unit]  = (tile == 0) && (beat == 0);
        mv_tlast[unit]  = (beat == FIELD_BEATS - 1);
        do @(negedge clk); while (!mv_tready[unit]);
        @(posedge clk);
        #0.1;
      end
    end
    mv_tvalid[unit] = 1'b0;
  endtask

  task automatic send_pixels(int unit, int tiles);
    for (int tile = 0; tile < tiles; tile++) begin
      for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
        pix_in_tvalid[unit] = 1'b1;
        pix_in_tdata[unit]  = 20'($urandom);
        pix_in_tuser[unit]  = (tile == 0) && (pixel == 0);
        pix_in_tlast[unit]  = (pixel == TILE_PIXELS - 1);
        do @(negedge clk); while (!pix_in_tready[unit]);
        @(posedge clk);
        #0.1;
      end
    end
    pix_in_tvalid[unit] = 1'b0;
  endtask

  // Start a frame in both instances with one frame sync at the south edge
  task automatic frame_sync();
    @(posedge clk);
    #0.1;
    fsync = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    fsync = 1'b0;
  endtask

  // Run one frame of tiles_x by tiles_y tiles in both instances
  task automatic run_frames(int tiles);
    int first_request[2];
    int first_output[2];
    for (int unit = 0; unit < 2; unit++) begin
      first_request[unit] = requests[unit].size();
      first_output[unit]  = outputs[unit];
    end
    frame_sync();
    for (int unit = 0; unit < 2; unit++) begin
      fork
        automatic int u = unit;
        send_windows(u, tiles, first_request[u]);
        send_fields(u, tiles);
        send_pixels(u, tiles);
      join_none
    end
    wait fork;
    repeat (40) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      if (outputs[unit] - first_output[unit] != tiles * TILE_PIXELS) begin
        fail($sformatf("%s: %0d output pixels, expected %0d", names[unit],
                       outputs[unit] - first_output[unit], tiles * TILE_PIXELS));
      end
      if (requests[unit].size() - first_request[unit] != tiles) begin
        fail($sformatf("%s: %0d window requests, expected %0d", names[unit],
                       requests[unit].size() - first_request[unit], tiles));
      end
    end
  endtask

  // Check the requests of a frame of one tile a row against the specification
  task automatic check_column(int unit, int tiles, int first_request);
    for (int row = 0; row < tiles; row++) begin
      request_t request;
      logic [13:0] x;
      logic [13:0] y;
      request = requests[unit][first_request + row];
      x = corner_x(active[unit], 0, row);
      y = corner_y(active[unit], 0, row);
      $display("mutant_pair: %s tile (0, %0d): window (%0d, %0d), expected (%0d, %0d)", names[unit],
               row, $signed(request.x), $signed(request.y), $signed(x), $signed(y));
      if (request.x !== x || request.y !== y || request.sof !== (row == 0)) begin
        fail($sformatf("%s tile (0, %0d): window request (0x%04h, 0x%04h, sof %b) differs",
                       names[unit], row, request.x, request.y, request.sof));
      end
    end
  endtask

  initial begin
    int first_request[2];
    int tiles;

    // Release both resets and wait for the reset reload
    $display("mutant_pair: resets");
    repeat (4) @(posedge pclk);
    #3.1 presetn = 1'b1;
    #2.3 rst_n = 1'b1;
    wait_not_pending(LO);
    wait_not_pending(HI);

    // Run a blend frame of one tile in both instances, which opens every
    // stage gate of the resamplers while the gate checks watch them
    $display("mutant_pair: one tile in each instance, gate checks bound");
    commit_set(LO, 1, 1, shifted(0, 0));
    commit_set(HI, 1, 1, shifted(0, 0));
    run_frames(1);
    wait_not_pending(LO);
    wait_not_pending(HI);

    // Run two tile rows whose first centres lie at y = 316 and y = -84, so
    // that bit 22 of the row's first centre, which the next row starts
    // from, is 1 in both instances
    $display("mutant_pair: two tile rows from centres with bit 22 set");
    tiles = 2;
    commit_set(LO, 1, tiles, shifted(200, 300));
    commit_set(HI, 1, tiles, shifted(200, -100));
    for (int unit = 0; unit < 2; unit++) begin
      first_request[unit] = requests[unit].size();
    end
    run_frames(tiles);
    for (int unit = 0; unit < 2; unit++) begin
      check_column(unit, tiles, first_request[unit]);
    end

    // Reset the core for three cycles and send a frame sync at once, so
    // that it may come before the reload of the programmed set (review case
    // N1). The frame then runs the default set, a bypass frame that sends
    // no request, and win_x and win_y show tile 0's corner of that set.
    $display("mutant_pair: frame sync right after a short core reset");
    for (int unit = 0; unit < 2; unit++) begin
      first_request[unit] = requests[unit].size();
    end
    @(posedge pclk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    frame_sync();
    repeat (100) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      if (requests[unit].size() > first_request[unit]) begin
        $display("mutant_pair: %s: the frame runs the programmed set", names[unit]);
        check_column(unit, 1, first_request[unit]);
      end else begin
        $display("mutant_pair: %s: the frame runs the default set, window (%0d, %0d), expected (-8, -8)",
                 names[unit], $signed(win_x[unit]), $signed(win_y[unit]));
        if (win_x[unit] !== corner_x(shifted(0, 0), 0, 0) || win_y[unit] !== corner_y(shifted(0, 0), 0, 0)) begin
          fail($sformatf("%s: win_x and win_y are not tile 0's corner of the default set",
                         names[unit]));
        end
      end
    end

    if (errors == 0) begin
      $display("mutant_pair: PASS");
    end else begin
      $display("mutant_pair: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("mutant_pair: FAIL, timed out");
    $finish;
  end

endmodule
