// Timing figures of the documents, measured on the RTL
//
// A measurement, not a check: each case prints FIGURE lines, which
// scripts/doc_timing.sh gathers and runs/ records. Edges are counted on the
// rising edge of the clock named. An input is driven a quarter period after
// an edge and every output and internal net is sampled at the falling edge,
// so a value sampled before edge E is the one that edge E takes, and one
// sampled after edge E is the one that edge E launched.
//
// Cases (+case=NAME, +period_ns=P):
//   reload    a three-cycle core reset, then a frame sync two to four cycles
//             after rst_n rises: the load edge and the edge that puts tile 0's
//             request on win_valid, over pclk phases
//   latency   blend frames of 10 by 1 tiles with the DMA answering every
//             request a fixed number of cycles after the edge that takes it:
//             cycles a tile, frame start after a frame sync with and without
//             a load, request for tile n + 2 after tile n's last read, and
//             the window corner after the frame's last request
//   apb       an APB read around the release of presetn, in func and test mode
//   commit    a COMMIT whose write ends k clk edges before a frame sync, and
//             before the end of a frame that holds a frame sync: loaded by
//             that frame or by the next; PENDING after the load
//   preset    an APB reset while a frame holds a frame sync: the set that the
//             held frame runs, by the cycles from the rise of presetn to the
//             end of the frame in progress
//   errors    a motion length error: pclk cycles from the edge that takes
//             the faulty beat to ERROR, and pixels taken against pixels out;
//             then an FSYNC event that meets the handshake of an earlier one,
//             with a W1C between: pclk cycles until it sets the bit again
//
// The time precision is 1 fs, so that half of a 909 ps period is not
// rounded to a whole picosecond.

`timescale 1ns / 1fs

module doc_timing_tb;

  localparam int TILE_PIXELS = 2048;
  localparam int FIELD_BEATS = 32;
  localparam int WINDOW_BEATS = 480;
  localparam real PCLK_NS = 10.0;

  localparam int ADDR_CTRL   = 'h000;
  localparam int ADDR_FRAME  = 'h004;
  localparam int ADDR_T      = 'h008;
  localparam int ADDR_COMMIT = 'h100;
  localparam int ADDR_STATUS = 'h104;
  localparam int ADDR_ERROR  = 'h108;

  real clk_ns = 0.8;
  string case_name = "reload";

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever #(clk_ns / 2) clk = ~clk;
  end

  always #(PCLK_NS / 2) pclk = ~pclk;

  // Ports
  logic         psel = 0;
  logic [11:0]  paddr = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [31:0]  pwdata = 0;
  logic [3:0]   pstrb = 0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         s_fsync = 0;

  logic         pix_in_tvalid = 0;
  logic         pix_in_tready;
  logic         pix_in_tuser = 0;
  logic         pix_in_tlast = 0;
  logic         mv_tvalid = 0;
  logic         mv_tready;
  logic         mv_tuser = 0;
  logic         mv_tlast = 0;
  logic         ref_tvalid = 0;
  logic         ref_tready;
  logic         ref_tuser = 0;
  logic         ref_tlast = 0;
  logic         win_valid;
  logic [13:0]  win_x;
  logic [13:0]  win_y;
  logic         win_sof;
  logic         pix_out_valid;
  logic [19:0]  pix_out_data;
  logic         pix_out_user;
  logic         pix_out_last;

  /* verilator lint_off PINCONNECTEMPTY */
  zblend dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .psel(psel),
    .pix_in_tvalid(pix_in_tvalid), .pix_in_tready(pix_in_tready), .pix_in_tdata(20'h12345),
    .pix_in_tuser(pix_in_tuser), .pix_in_tlast(pix_in_tlast),
    .ref_tvalid(ref_tvalid), .ref_tready(ref_tready), .ref_tdata({4{32'h1357_9BDF}}),
    .ref_tuser(ref_tuser), .ref_tlast(ref_tlast),
    .mv_tvalid(mv_tvalid), .mv_tready(mv_tready), .mv_tdata(32'h0F00_0000),
    .mv_tuser(mv_tuser), .mv_tlast(mv_tlast),
    .win_valid(win_valid), .win_ready(1'b1), .win_x(win_x), .win_y(win_y), .win_sof(win_sof),
    .pix_out_valid(pix_out_valid), .pix_out_data(pix_out_data),
    .pix_out_user(pix_out_user), .pix_out_last(pix_out_last),
    .s_paddr(paddr), .s_pprot(3'h0), .s_penable(penable), .s_pwrite(pwrite),
    .s_pwdata(pwdata), .s_pstrb(pstrb), .s_prdata(prdata), .s_pready(pready),
    .s_pslverr(pslverr), .s_fsync(s_fsync), .s_scan_en(1'b0), .s_test_mode(test_mode),
    .s_scan_in(8'h00),
    .n_paddr(), .n_pprot(), .n_penable(), .n_pwrite(), .n_pwdata(), .n_pstrb(),
    .n_prdata(32'h0), .n_pready(1'b1), .n_pslverr(1'b0),
    .n_fsync(), .n_scan_en(), .n_test_mode(), .n_scan_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("doc_timing: ERROR %s", text);
  endfunction

  // Edge counts and what each edge took or launched
  longint cyc = 0;
  longint pcyc = 0;
  realtime clk_edge_time [longint];

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  always @(posedge pclk) begin
    pcyc <= pcyc + 1;
  end

  // Source state
  longint pix_index = 0;
  longint pix_total = 0;
  longint mv_index = 0;
  longint mv_total = 0;
  int     mv_fault_beat = -1;
  longint dma_latency = 500;
  longint dma_start[$];
  bit     dma_sof[$];
  int     dma_beat = 0;

  // Edge numbers of what was seen
  longint load_edges[$];
  longint go_edges[$];
  longint request_edges[$];
  longint fsync_edges[$];
  longint last_pixel_edges[$];
  longint idle_edges[$];
  longint pix_taken = 0;
  longint pix_out = 0;
  longint pix_taken_at[longint];
  bit     win_valid_q = 0;
  bit     fsync_q = 0;
  bit     idle_q = 1;
  bit     pix_out_valid_q = 0;
  longint out_fall_edges[$];
  bit     pix_step = 0;
  bit     pix_accept = 0;
  bit     mv_step = 0;
  bit     ref_step = 0;
  bit     win_step = 0;
  bit     win_sof_step = 0;
  longint mv_error_edge = -1;
  realtime mv_error_time = 0;
  bit     mv_error_pixel = 0;

  always @(negedge clk) begin
    // Sampled before edge cyc + 1
    clk_edge_time[cyc] = $realtime - clk_ns / 2;
    if (dut.u_shadow_regs.load)
      load_edges.push_back(cyc + 1);
    if (dut.u_shadow_regs.go)
      go_edges.push_back(cyc + 1);
    if (s_fsync && !fsync_q)
      fsync_edges.push_back(cyc + 1);
    fsync_q = s_fsync;
    pix_step = pix_in_tvalid && pix_in_tready;
    pix_accept = dut.u_frame_ctrl.pix_take;
    mv_step = mv_tvalid && mv_tready;
    ref_step = ref_tvalid && ref_tready;
    win_step = win_valid;
    win_sof_step = win_sof;
    if (pix_accept) begin
      pix_taken++;
      pix_taken_at[cyc + 1] = 1;
      if (pix_in_tlast)
        last_pixel_edges.push_back(cyc + 1);
    end
    if (mv_step && mv_tlast && mv_index % FIELD_BEATS != FIELD_BEATS - 1 && mv_error_edge < 0) begin
      mv_error_edge = cyc + 1;
      mv_error_time = $realtime + clk_ns / 2;
    end
    // Launched by edge cyc
    if (win_valid && !win_valid_q)
      request_edges.push_back(cyc);
    win_valid_q = win_valid;
    if (pix_out_valid)
      pix_out++;
    if (!pix_out_valid && pix_out_valid_q)
      out_fall_edges.push_back(cyc);
    pix_out_valid_q = pix_out_valid;
    if (dut.u_frame_ctrl.core_idle && !idle_q)
      idle_edges.push_back(cyc);
    idle_q = dut.u_frame_ctrl.core_idle;
  end

  // Sources
  // The pixel and motion sources offer every beat of the armed frame at
  // once. The DMA answers each request whose handshake completes at edge e
  // with beat 0 taken at edge e + latency at the earliest.

  task automatic arm_frame(int tiles, int fault_beat = -1);
    pix_index = 0;
    pix_total = longint'(tiles) * TILE_PIXELS;
    mv_index = 0;
    mv_total = longint'(tiles) * FIELD_BEATS;
    mv_fault_beat = fault_beat;
    mv_error_edge = -1;
  endtask

  task automatic disarm();
    pix_total = 0;
    mv_total = 0;
    pix_index = 0;
    mv_index = 0;
    dma_start.delete();
    dma_sof.delete();
    dma_beat = 0;
  endtask

  always @(posedge clk) begin
    #(clk_ns / 4);
    if (pix_step)
      pix_index++;
    if (mv_step)
      mv_index++;
    if (win_step) begin
      dma_start.push_back(cyc + dma_latency);
      dma_sof.push_back(win_sof_step);
    end
    if (ref_step) begin
      if (dma_beat == WINDOW_BEATS - 1) begin
        dma_beat = 0;
        void'(dma_start.pop_front());
        void'(dma_sof.pop_front());
      end else begin
        dma_beat++;
      end
    end
    pix_in_tvalid = pix_index < pix_total;
    pix_in_tuser = pix_index == 0;
    pix_in_tlast = pix_index % TILE_PIXELS == TILE_PIXELS - 1;
    mv_tvalid = mv_index < mv_total;
    mv_tuser = mv_index == 0;
    mv_tlast = (mv_index % FIELD_BEATS == FIELD_BEATS - 1) || (mv_index == longint'(mv_fault_beat));
    // Beat 0 is offered after edge start - 1, so that edge start takes it
    ref_tvalid = dma_start.size() != 0 && (dma_beat != 0 || cyc + 1 >= dma_start[0]);
    ref_tuser = ref_tvalid && dma_beat == 0 && dma_sof[0];
    ref_tlast = dma_beat == WINDOW_BEATS - 1;
  end

  // APB
  longint apb_end_edge;
  realtime apb_end_time;

  task automatic apb(bit write, int addr, bit [31:0] wdata, output bit [31:0] rdata,
                     output bit err);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = 12'(addr);
    pwdata = wdata;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to 0x%03h never completed", addr));
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(posedge pclk);
    apb_end_edge = pcyc + 1;
    apb_end_time = $realtime;
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    apb(1, addr, data, rdata, err);
    if (err)
      fail($sformatf("write of 0x%08h to 0x%03h refused", data, addr));
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    bit err;
    apb(0, addr, 0, data, err);
  endtask

  task automatic wait_not_pending();
    bit [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, data);
      if (!data[0])
        return;
    end
    fail("PENDING stayed set");
  endtask

  task automatic commit();
    bit [31:0] rdata;
    bit err;
    apb(1, ADDR_COMMIT, 1, rdata, err);
    if (err)
      fail("COMMIT refused");
  endtask

  // A frame sync whose rising edge the next clk edge takes
  task automatic fsync_now();
    s_fsync = 1;
    @(posedge clk);
    @(posedge clk);
    #(clk_ns / 4);
    s_fsync = 0;
  endtask

  task automatic power_up();
    #31.3;
    presetn = 1;
    #7.9;
    rst_n = 1;
    repeat (3) @(posedge pclk);
    wait_not_pending();
  endtask

  // Wait for the armed frame's pixels and the pipeline's drain
  task automatic await_frame_end();
    int guard = 0;
    while (pix_index < pix_total && guard < 10_000_000) begin
      @(posedge clk);
      guard++;
    end
    repeat (40) @(posedge clk);
    if (pix_index < pix_total)
      fail("frame did not end");
  endtask

  task automatic clear_queues();
    load_edges.delete();
    go_edges.delete();
    request_edges.delete();
    fsync_edges.delete();
    last_pixel_edges.delete();
    idle_edges.delete();
    out_fall_edges.delete();
  endtask

  function automatic longint first_at_or_after(longint list[$], longint edge_no);
    foreach (list[i])
      if (list[i] >= edge_no)
        return list[i];
    return -1;
  endfunction

  // Case reload: edges counted from the one that first sees rst_n high
  task automatic case_reload();
    longint release_edge;
    longint load_min = 1 << 30, load_max = -1;
    longint req_min = 1 << 30, req_max = -1;
    longint from_sync_max = -1, from_sync_min = 1 << 30;
    longint load_edge;
    longint request_edge;
    longint sync_edge;
    int trials = 0;
    reg_write(ADDR_FRAME, {8'd0, 8'd1, 9'd0, 7'd2});
    reg_write(ADDR_CTRL, 0);
    for (int phase = 0; phase < 50; phase++) begin
      for (int delay = 2; delay <= 4; delay++) begin
        wait_not_pending();
        @(posedge pclk);
        #(phase * 2.0 * PCLK_NS / 50.0);
        disarm();
        @(posedge clk);
        #(clk_ns * 0.37);
        rst_n = 0;
        repeat (3) @(posedge clk);
        #(clk_ns * 0.37);
        rst_n = 1;
        release_edge = cyc + 1;
        clear_queues();
        repeat (delay) @(posedge clk);
        #(clk_ns * 0.37);
        fsync_now();
        repeat (200) @(posedge clk);
        load_edge = first_at_or_after(load_edges, release_edge);
        request_edge = first_at_or_after(request_edges, release_edge);
        sync_edge = first_at_or_after(fsync_edges, release_edge);
        if (load_edge < 0 || request_edge < 0 || sync_edge < 0) begin
          fail($sformatf("reload: phase %0d delay %0d: load %0d, request %0d, frame sync %0d",
                         phase, delay, load_edge, request_edge, sync_edge));
          continue;
        end
        // Edge k after the rise is the k-th edge that sees rst_n high
        load_edge = load_edge - release_edge + 1;
        request_edge = request_edge - release_edge + 1;
        sync_edge = sync_edge - release_edge + 1;
        load_min = load_edge < load_min ? load_edge : load_min;
        load_max = load_edge > load_max ? load_edge : load_max;
        req_min = request_edge < req_min ? request_edge : req_min;
        req_max = request_edge > req_max ? request_edge : req_max;
        if (request_edge - sync_edge > from_sync_max)
          from_sync_max = request_edge - sync_edge;
        if (request_edge - sync_edge < from_sync_min)
          from_sync_min = request_edge - sync_edge;
        if (delay == 2 || delay == 4)
          $display("doc_timing: reload phase %0d delay %0d: frame sync at edge %0d, load at %0d, request on win_valid from %0d",
                   phase, delay, sync_edge, load_edge, request_edge);
        trials++;
      end
    end
    $display("FIGURE reload_trials %0d", trials);
    $display("FIGURE reload_load_edge %0d %0d", load_min, load_max);
    $display("FIGURE reload_request_edge %0d %0d", req_min, req_max);
    $display("FIGURE reload_request_from_sync %0d %0d", from_sync_min, from_sync_max);
  endtask

  // Case latency
  task automatic run_blend_frame(int tiles, longint latency, output real tile_cycles,
                                 output longint start_after_sync, output longint go_after_sync,
                                 output longint worst_request);
    longint first_take[$];
    longint sync_edge;
    longint reads[$];
    dma_latency = latency;
    clear_queues();
    pix_taken_at.delete();
    arm_frame(tiles);
    @(posedge clk);
    #(clk_ns / 4);
    fsync_now();
    await_frame_end();
    sync_edge = fsync_edges[0];
    start_after_sync = request_edges[0] - sync_edge;
    go_after_sync = first_at_or_after(go_edges, sync_edge) - sync_edge;
    // First pixel of each tile: the edge after the previous tile's last
    first_take.delete();
    foreach (pix_taken_at[e]) begin
      if (first_take.size() == 0)
        first_take.push_back(e);
    end
    foreach (last_pixel_edges[i]) begin
      longint e = last_pixel_edges[i] + 1;
      while (!pix_taken_at.exists(e) && e < last_pixel_edges[i] + 1_000_000)
        e++;
      if (i + 1 < tiles)
        first_take.push_back(e);
    end
    tile_cycles = real'(first_take[tiles - 1] - first_take[3]) / real'(tiles - 4);
    // Tile n's last read is at edge n + 3 of its last pixel, and the request
    // for tile n + 2 follows it
    worst_request = -1;
    for (int n = 0; n + 2 < tiles; n++) begin
      longint gap = request_edges[n + 2] - (last_pixel_edges[n] + 3);
      if (gap > worst_request)
        worst_request = gap;
    end
    if (request_edges.size() != tiles)
      fail($sformatf("latency %0d: %0d requests for %0d tiles", latency, request_edges.size(), tiles));
  endtask

  task automatic case_latency();
    longint latencies[] = '{500, 1560, 1562, 1563, 1564, 1565, 1566, 1567, 1568, 1570};
    real tile_cycles;
    longint start_after_sync;
    longint go_after_sync;
    longint worst_request;
    longint worst_all = -1;
    reg_write(ADDR_FRAME, {8'd0, 8'd1, 9'd0, 7'd10});
    reg_write(ADDR_T, 128);
    reg_write(ADDR_CTRL, 0);
    commit();
    repeat (20) @(posedge pclk);
    foreach (latencies[i]) begin
      run_blend_frame(10, latencies[i], tile_cycles, start_after_sync, go_after_sync, worst_request);
      $display("FIGURE latency %0d tile_cycles %0.2f", latencies[i], tile_cycles);
      if (i == 0) begin
        $display("FIGURE start_with_load %0d go_with_load %0d", start_after_sync, go_after_sync);
        if (load_edges.size() != 1)
          fail($sformatf("the first frame loaded %0d times", load_edges.size()));
      end else if (i == 1) begin
        $display("FIGURE start_without_load %0d go_without_load %0d", start_after_sync, go_after_sync);
        if (load_edges.size() != 0)
          fail("a frame without COMMIT loaded");
      end
      if (worst_request > worst_all)
        worst_all = worst_request;
      if (i == 0)
        $display("FIGURE corner_after_last_request %0d %0d", $signed(win_x), $signed(win_y));
    end
    $display("FIGURE request_after_read %0d", worst_all);
  endtask

  // Case apb: pclk edges counted from the first that sees presetn high
  task automatic case_apb();
    for (int mode = 0; mode < 2; mode++) begin
      for (int setup_cycle = 1; setup_cycle <= 2; setup_cycle++) begin
        int ends[$];
        int waits_seen[$];
        for (int phase = 1; phase < 10; phase++) begin
          longint release_edge;
          longint end_edge;
          int waits;
          // Change test mode with both resets low
          @(posedge pclk);
          #1;
          presetn = 0;
          rst_n = 0;
          #1;
          test_mode = mode;
          repeat (3) @(posedge pclk);
          #(real'(phase));
          presetn = 1;
          rst_n = 1;
          release_edge = pcyc + 1;
          // Setup phase in the cycle that ends at edge release_edge + setup_cycle - 1
          if (setup_cycle == 2)
            @(posedge pclk);
          if (setup_cycle == 2)
            #1;
          psel = 1;
          penable = 0;
          pwrite = 0;
          paddr = ADDR_STATUS;
          @(posedge pclk);
          #1;
          penable = 1;
          waits = 0;
          forever begin
            @(negedge pclk);
            if (pready === 1'b1)
              break;
            waits++;
          end
          @(posedge pclk);
          end_edge = pcyc + 1 - release_edge + 1;
          #1;
          psel = 0;
          penable = 0;
          ends.push_back(int'(end_edge));
          waits_seen.push_back(waits);
        end
        ends.sort();
        waits_seen.sort();
        $display("FIGURE apb test_mode %0d setup_ends_at_edge %0d: ends at edge %0d to %0d, wait states %0d to %0d",
                 mode, setup_cycle, ends[0], ends[$], waits_seen[0], waits_seen[$]);
      end
    end
    @(posedge pclk);
    #1;
    presetn = 0;
    rst_n = 0;
    #1;
    test_mode = 0;
    repeat (3) @(posedge pclk);
    #3.1;
    presetn = 1;
    rst_n = 1;
    repeat (3) @(posedge pclk);
    wait_not_pending();
  endtask

  // Run frames until no load is pending
  task automatic serve_pending(int tiles);
    bit [31:0] data;
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_STATUS, data);
      if (!data[0])
        return;
      arm_frame(tiles);
      @(posedge clk);
      #(clk_ns / 4);
      fsync_now();
      await_frame_end();
      repeat (20) @(posedge pclk);
    end
    fail("PENDING stayed set over four frames");
  endtask

  // Time of edge E of clk
  function automatic realtime edge_time(longint edge_no);
    return clk_edge_time[edge_no];
  endfunction

  // Case commit
  // A bypass frame of one tile runs 2,048 pixels. The COMMIT's write ends at
  // pclk edge W, and the frame sync is taken at the k-th clk edge after W.
  // Gaps are in clk periods from W to the edge that takes the frame sync.
  task automatic case_commit();
    real nearest_loaded = 1e9;
    real farthest_missed = -1e9;
    real held_nearest_loaded = 1e9;
    real held_farthest_missed = -1e9;
    real pending_max = 0;
    int next_missed = 0;
    int trials = 0;
    int held_trials = 0;
    int held_idle_not_fall = 0;
    real offsets[12] = '{-12.0, -9.0, -6.0, -4.0, -3.0, -2.0, -1.0, 0.0, 1.0, 2.0, 4.0, 8.0};
    bit [31:0] data;
    reg_write(ADDR_FRAME, {8'd0, 8'd1, 9'd0, 7'd1});
    reg_write(ADDR_CTRL, 1);
    commit();
    serve_pending(1);
    for (int phase = 0; phase < 25; phase++) begin
      for (int k = 0; k < 12; k++) begin
        longint sync_edge;
        longint load_edge;
        longint go_edge;
        real gap;
        wait_not_pending();
        repeat (phase) @(posedge clk);
        reg_write(ADDR_T, 32'(phase * 9 + k));
        clear_queues();
        arm_frame(1);
        // The write's setup phase starts 1 ns after a pclk edge, and its
        // access phase ends two edges later, at W. The frame sync rises a
        // quarter period after the first clk edge that follows W + offset.
        fork
          commit();
          begin
            realtime w;
            @(posedge psel);
            w = $realtime - 1.0 + 2.0 * PCLK_NS;
            #(w - $realtime + offsets[k] + (phase % 5) * 0.23);
            @(posedge clk);
            #(clk_ns / 4);
            fsync_now();
          end
        join
        sync_edge = fsync_edges[0];
        repeat (40) @(posedge clk);
        go_edge = first_at_or_after(go_edges, sync_edge);
        load_edge = first_at_or_after(load_edges, sync_edge);
        gap = (edge_time(sync_edge) - apb_end_time) / clk_ns;
        trials++;
        if (load_edge >= 0 && go_edge >= 0 && load_edge < go_edge) begin
          realtime t = edge_time(load_edge);
          real cycles;
          if (gap < nearest_loaded)
            nearest_loaded = gap;
          // PENDING falls at a pclk edge after the load
          do
            @(negedge pclk);
          while (dut.u_apb_regs.pending);
          cycles = ($realtime - PCLK_NS / 2 - t) / PCLK_NS;
          if (cycles > pending_max)
            pending_max = cycles;
          await_frame_end();
        end else begin
          if (gap > farthest_missed)
            farthest_missed = gap;
          await_frame_end();
          // Loaded by the next frame sync
          clear_queues();
          arm_frame(1);
          @(posedge clk);
          #(clk_ns / 4);
          fsync_now();
          repeat (40) @(posedge clk);
          if (load_edges.size() == 0 || go_edges.size() == 0 || load_edges[0] > go_edges[0]) begin
            next_missed++;
            fail($sformatf("commit phase %0d k %0d: not loaded by the next frame sync", phase, k));
          end
          await_frame_end();
        end
      end
    end
    $display("FIGURE commit_trials %0d", trials);
    $display("FIGURE commit_nearest_loaded_clk %0.2f", nearest_loaded);
    $display("FIGURE commit_farthest_missed_clk %0.2f", farthest_missed);
    $display("FIGURE commit_not_loaded_by_next %0d", next_missed);
    $display("FIGURE pending_after_load_pclk %0.2f", pending_max);

    // Held frame sync: a frame of two bypass tiles holds a frame sync, and
    // the COMMIT's write ends near the edge at which the frame's core goes
    // idle. Gaps are in clk periods from W to that edge.
    reg_write(ADDR_FRAME, {8'd0, 8'd1, 9'd0, 7'd2});
    commit();
    serve_pending(2);
    for (int trial = 0; trial < 200; trial++) begin
      longint idle_edge;
      longint load_edge;
      longint go_edge;
      realtime end_time;
      int margin = 8 + (trial / 25) * 4;
      wait_not_pending();
      reg_write(ADDR_T, 32'(trial + 1));
      clear_queues();
      arm_frame(2);
      // Move the frame's end against pclk
      repeat (trial % 25) @(posedge clk);
      #(clk_ns / 4);
      fsync_now();
      repeat (100) @(posedge clk);
      #(clk_ns / 4);
      fsync_now();
      while (pix_index < pix_total - margin)
        @(posedge clk);
      commit();
      end_time = apb_end_time;
      repeat (200) @(posedge clk);
      if (idle_edges.size() == 0) begin
        fail("held: no idle edge");
        continue;
      end
      idle_edge = idle_edges[0];
      go_edge = first_at_or_after(go_edges, idle_edge);
      load_edge = first_at_or_after(load_edges, idle_edge);
      // The core goes idle at the edge at which pix_out_valid falls after
      // the frame's last pixel
      if (out_fall_edges.size() == 0 || out_fall_edges[$] != idle_edge)
        held_idle_not_fall++;
      begin
        real gap = (edge_time(idle_edge) - end_time) / clk_ns;
        if (load_edge >= 0 && go_edge >= 0 && load_edge < go_edge) begin
          if (gap < held_nearest_loaded)
            held_nearest_loaded = gap;
        end else if (gap > held_farthest_missed) begin
          held_farthest_missed = gap;
        end
      end
      held_trials++;
      // Run the held frame, then any frame that the COMMIT still waits for
      arm_frame(2);
      await_frame_end();
      serve_pending(2);
      reg_read(ADDR_ERROR, data);
      reg_write(ADDR_ERROR, 32'h1F);
    end
    $display("FIGURE held_trials %0d", held_trials);
    $display("FIGURE held_idle_not_at_output_fall %0d", held_idle_not_fall);
    $display("FIGURE held_nearest_loaded_clk %0.2f", held_nearest_loaded);
    $display("FIGURE held_farthest_missed_clk %0.2f", held_farthest_missed);
  endtask

  // Case preset: the frame in progress holds a frame sync, and presetn is
  // low for three pclk cycles and rises near the edge at which the core goes
  // idle. Gaps are in clk periods from the rise to that edge.
  task automatic case_preset();
    real nearest_defaults = 1e9;
    real farthest_old = -1e9;
    int trials = 0;
    for (int trial = 0; trial < 80; trial++) begin
      longint idle_edge;
      longint load_edge;
      longint go_edge;
      realtime rise_time;
      bit [31:0] data;
      int margin = (trial * 11) % 160;
      wait_not_pending();
      reg_write(ADDR_FRAME, {8'd0, 8'd1, 9'd0, 7'd2});
      reg_write(ADDR_CTRL, 1);
      commit();
      serve_pending(2);
      clear_queues();
      arm_frame(2);
      fsync_now();
      repeat (100) @(posedge clk);
      #(clk_ns / 4);
      fsync_now();
      while (pix_index < pix_total - margin)
        @(posedge clk);
      presetn = 0;
      repeat (3) @(posedge pclk);
      #(1.3 + (trial % 9) * 0.97);
      presetn = 1;
      rise_time = $realtime;
      repeat (400) @(posedge clk);
      if (idle_edges.size() == 0) begin
        fail("preset: no idle edge");
        continue;
      end
      idle_edge = idle_edges[0];
      go_edge = first_at_or_after(go_edges, idle_edge);
      load_edge = first_at_or_after(load_edges, idle_edge);
      begin
        real gap = (edge_time(idle_edge) - rise_time) / clk_ns;
        bit defaults = load_edge >= 0 && go_edge >= 0 && load_edge < go_edge
                     && dut.u_shadow_regs.act_tiles_x == 7'd61;
        if (defaults && gap < nearest_defaults)
          nearest_defaults = gap;
        if (!defaults && gap > farthest_old)
          farthest_old = gap;
        $display("doc_timing: preset: presetn rose %0.2f clk periods before idle: the held frame runs %s",
                 gap, defaults ? "the defaults" : "the set from before the reset");
      end
      trials++;
      // End the held frame with a core reset
      disarm();
      @(posedge clk);
      #(clk_ns * 0.37);
      rst_n = 0;
      repeat (3) @(posedge clk);
      #(clk_ns * 0.37);
      rst_n = 1;
      repeat (3) @(posedge pclk);
      wait_not_pending();
      reg_read(ADDR_ERROR, data);
      reg_write(ADDR_ERROR, 32'h1F);
    end
    $display("FIGURE preset_trials %0d", trials);
    $display("FIGURE preset_nearest_defaults_clk %0.2f", nearest_defaults);
    $display("FIGURE preset_farthest_old_clk %0.2f", farthest_old);
  endtask

  // Case errors: a motion length error on beat 37 (beat 5 of tile 1's field)
  // of a four-tile bypass frame, while tile 0's pixels stream
  task automatic case_errors();
    real latency_max = 0;
    real latency_min = 1e9;
    int same_edge = 0;
    int trials = 0;
    bit [31:0] data;
    reg_write(ADDR_FRAME, {8'd0, 8'd1, 9'd0, 7'd4});
    reg_write(ADDR_CTRL, 1);
    commit();
    serve_pending(4);
    for (int phase = 0; phase < 40; phase++) begin
      realtime event_time;
      longint taken_before;
      longint out_before;
      wait_not_pending();
      reg_write(ADDR_ERROR, 32'h1F);
      @(posedge pclk);
      #(phase * 2.0 * PCLK_NS / 40.0);
      @(posedge clk);
      #(clk_ns / 4);
      clear_queues();
      taken_before = pix_taken;
      out_before = pix_out;
      arm_frame(4, FIELD_BEATS + 5 + phase % 20);
      fsync_now();
      while (mv_error_edge < 0)
        @(posedge clk);
      event_time = mv_error_time;
      if (pix_taken_at.exists(mv_error_edge))
        same_edge++;
      // ERROR.MV_LEN
      while (!dut.u_apb_regs.error_q[2])
        @(negedge pclk);
      begin
        real cycles = ($realtime - PCLK_NS / 2 - event_time) / PCLK_NS;
        latency_max = cycles > latency_max ? cycles : latency_max;
        latency_min = cycles < latency_min ? cycles : latency_min;
      end
      repeat (40) @(posedge clk);
      if (pix_taken - taken_before != pix_out - out_before)
        fail($sformatf("errors phase %0d: %0d pixels taken, %0d out", phase,
                       pix_taken - taken_before, pix_out - out_before));
      trials++;
      // Back to a frame boundary by a core reset
      disarm();
      @(posedge clk);
      #(clk_ns * 0.37);
      rst_n = 0;
      repeat (3) @(posedge clk);
      #(clk_ns * 0.37);
      rst_n = 1;
      repeat (3) @(posedge pclk);
      wait_not_pending();
      reg_read(ADDR_ERROR, data);
    end
    $display("FIGURE errors_trials %0d", trials);
    $display("FIGURE error_to_register_pclk %0.2f %0.2f", latency_min, latency_max);
    $display("FIGURE errors_pixel_at_error_edge %0d", same_edge);

    // An FSYNC event B that meets the handshake of an earlier event A of the
    // same bit: A's bit is cleared by a W1C as soon as it is set, and B
    // sets it again once A's handshake ends. pclk cycles from the edge that
    // takes B's frame sync at the pin to the edge that sets the bit again.
    latency_max = 0;
    latency_min = 1e9;
    trials = 0;
    for (int phase = 0; phase < 40; phase++) begin
      realtime b_time;
      bit again;
      wait_not_pending();
      reg_write(ADDR_ERROR, 32'h1F);
      arm_frame(4);
      @(posedge pclk);
      #(phase * 2.0 * PCLK_NS / 40.0);
      @(posedge clk);
      #(clk_ns / 4);
      fsync_now();
      repeat (200) @(posedge clk);
      #(clk_ns / 4);
      clear_queues();
      fsync_now();
      repeat (1 + phase % 8) @(posedge clk);
      #(clk_ns / 4);
      fsync_now();
      b_time = edge_time(fsync_edges[1]);
      while (!dut.u_apb_regs.error_q[4])
        @(negedge pclk);
      reg_write(ADDR_ERROR, 32'h10);
      again = 0;
      for (int i = 0; i < 40 && !again; i++) begin
        @(negedge pclk);
        again = dut.u_apb_regs.error_q[4];
      end
      if (!again) begin
        fail($sformatf("errors phase %0d: the second FSYNC event did not set ERROR again", phase));
      end else begin
        real cycles = ($realtime - PCLK_NS / 2 - b_time) / PCLK_NS;
        latency_max = cycles > latency_max ? cycles : latency_max;
        latency_min = cycles < latency_min ? cycles : latency_min;
      end
      trials++;
      disarm();
      @(posedge clk);
      #(clk_ns * 0.37);
      rst_n = 0;
      repeat (3) @(posedge clk);
      #(clk_ns * 0.37);
      rst_n = 1;
      repeat (3) @(posedge pclk);
      wait_not_pending();
      reg_write(ADDR_ERROR, 32'h1F);
    end
    $display("FIGURE errors_owed_trials %0d", trials);
    $display("FIGURE error_owed_to_register_pclk %0.2f %0.2f", latency_min, latency_max);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("doc_timing: case %s at %0.3f ns", case_name, clk_ns);
    power_up();
    case (case_name)
      "reload":  case_reload();
      "latency": case_latency();
      "apb":     case_apb();
      "commit":  case_commit();
      "preset":  case_preset();
      "errors":  case_errors();
      default:   fail($sformatf("unknown case %s", case_name));
    endcase
    if (failures == 0)
      $display("doc_timing: DONE %s", case_name);
    else
      $display("doc_timing: FAIL %s, %0d errors", case_name, failures);
    $finish;
  end

endmodule
