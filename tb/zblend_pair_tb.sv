// Blender pair testbench

module zblend_pair_tb;
  import zblend_model_pkg::*;
  import zblend_bench_pkg::*;

  localparam int LO = 0;
  localparam int HI = 1;

  // clocks and resets
  real  clk_period_ns;
  real  pclk_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // APB, frame timing and the north edge
  logic        lo_psel;
  logic        hi_psel;
  logic [11:0] s_paddr;
  logic [2:0]  s_pprot;
  logic        s_penable;
  logic        s_pwrite;
  logic [31:0] s_pwdata;
  logic [3:0]  s_pstrb;
  wire  [31:0] s_prdata;
  wire         s_pready;
  wire         s_pslverr;
  logic        s_fsync;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        test_mode;
  wire  [11:0] n_paddr;
  wire  [2:0]  n_pprot;
  wire         n_penable;
  wire         n_pwrite;
  wire  [31:0] n_pwdata;
  wire  [3:0]  n_pstrb;
  wire         n_fsync;
  wire         n_scan_en;
  wire         n_test_mode;
  wire  [7:0]  n_scan_out;

  // south instance streams
  wire          lo_pix_in_tvalid;
  wire          lo_pix_in_tready;
  wire [19:0]   lo_pix_in_tdata;
  wire          lo_pix_in_tuser;
  wire          lo_pix_in_tlast;
  wire          lo_ref_tvalid;
  wire          lo_ref_tready;
  wire [127:0]  lo_ref_tdata;
  wire          lo_ref_tuser;
  wire          lo_ref_tlast;
  wire          lo_mv_tvalid;
  wire          lo_mv_tready;
  wire [31:0]   lo_mv_tdata;
  wire          lo_mv_tuser;
  wire          lo_mv_tlast;
  wire          lo_win_valid;
  wire          lo_win_ready;
  wire [13:0]   lo_win_x;
  wire [13:0]   lo_win_y;
  wire          lo_win_sof;
  wire          lo_pix_out_valid;
  wire [19:0]   lo_pix_out_data;
  wire          lo_pix_out_user;
  wire          lo_pix_out_last;

  // north instance streams
  wire          hi_pix_in_tvalid;
  wire          hi_pix_in_tready;
  wire [19:0]   hi_pix_in_tdata;
  wire          hi_pix_in_tuser;
  wire          hi_pix_in_tlast;
  wire          hi_ref_tvalid;
  wire          hi_ref_tready;
  wire [127:0]  hi_ref_tdata;
  wire          hi_ref_tuser;
  wire          hi_ref_tlast;
  wire          hi_mv_tvalid;
  wire          hi_mv_tready;
  wire [31:0]   hi_mv_tdata;
  wire          hi_mv_tuser;
  wire          hi_mv_tlast;
  wire          hi_win_valid;
  wire          hi_win_ready;
  wire [13:0]   hi_win_x;
  wire [13:0]   hi_win_y;
  wire          hi_win_sof;
  wire          hi_pix_out_valid;
  wire [19:0]   hi_pix_out_data;
  wire          hi_pix_out_user;
  wire          hi_pix_out_last;

  zblend_pair dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .lo_psel             (lo_psel),
    .hi_psel             (hi_psel),
    .lo_pix_in_tvalid    (lo_pix_in_tvalid),
    .lo_pix_in_tready    (lo_pix_in_tready),
    .lo_pix_in_tdata     (lo_pix_in_tdata),
    .lo_pix_in_tuser     (lo_pix_in_tuser),
    .lo_pix_in_tlast     (lo_pix_in_tlast),
    .lo_ref_tvalid       (lo_ref_tvalid),
    .lo_ref_tready       (lo_ref_tready),
    .lo_ref_tdata        (lo_ref_tdata),
    .lo_ref_tuser        (lo_ref_tuser),
    .lo_ref_tlast        (lo_ref_tlast),
    .lo_mv_tvalid        (lo_mv_tvalid),
    .lo_mv_tready        (lo_mv_tready),
    .lo_mv_tdata         (lo_mv_tdata),
    .lo_mv_tuser         (lo_mv_tuser),
    .lo_mv_tlast         (lo_mv_tlast),
    .lo_win_valid        (lo_win_valid),
    .lo_win_ready        (lo_win_ready),
    .lo_win_x            (lo_win_x),
    .lo_win_y            (lo_win_y),
    .lo_win_sof          (lo_win_sof),
    .lo_pix_out_valid    (lo_pix_out_valid),
    .lo_pix_out_data     (lo_pix_out_data),
    .lo_pix_out_user     (lo_pix_out_user),
    .lo_pix_out_last     (lo_pix_out_last),
    .hi_pix_in_tvalid    (hi_pix_in_tvalid),
    .hi_pix_in_tready    (hi_pix_in_tready),
    .hi_pix_in_tdata     (hi_pix_in_tdata),
    .hi_pix_in_tuser     (hi_pix_in_tuser),
    .hi_pix_in_tlast     (hi_pix_in_tlast),
    .hi_ref_tvalid       (hi_ref_tvalid),
    .hi_ref_tready       (hi_ref_tready),
    .hi_ref_tdata        (hi_ref_tdata),
    .hi_ref_tuser        (hi_ref_tuser),
    .hi_ref_tlast        (hi_ref_tlast),
    .hi_mv_tvalid        (hi_mv_tvalid),
    .hi_mv_tready        (hi_mv_tready),
    .hi_mv_tdata         (hi_mv_tdata),
    .hi_mv_tuser         (hi_mv_tuser),
    .hi_mv_tlast         (hi_mv_tlast),
    .hi_win_valid        (hi_win_valid),
    .hi_win_ready        (hi_win_ready),
    .hi_win_x            (hi_win_x),
    .hi_win_y            (hi_win_y),
    .hi_win_sof          (hi_win_sof),
    .hi_pix_out_valid    (hi_pix_out_valid),
    .hi_pix_out_data     (hi_pix_out_data),
    .hi_pix_out_user     (hi_pix_out_user),
    .hi_pix_out_last     (hi_pix_out_last),
    .s_paddr             (s_paddr),
    .s_pprot             (s_pprot),
    .s_penable           (s_penable),
    .s_pwrite            (s_pwrite),
    .s_pwdata            (s_pwdata),
    .s_pstrb             (s_pstrb),
    .s_prdata            (s_prdata),
    .s_pready            (s_pready),
    .s_pslverr           (s_pslverr),
    .s_fsync             (s_fsync),
    .s_scan_en           (scan_en),
    .s_test_mode         (test_mode),
    .s_scan_in           (scan_in),
    .n_paddr             (n_paddr),
    .n_pprot             (n_pprot),
    .n_penable           (n_penable),
    .n_pwrite            (n_pwrite),
    .n_pwdata            (n_pwdata),
    .n_pstrb             (n_pstrb),
    .n_fsync             (n_fsync),
    .n_scan_en           (n_scan_en),
    .n_test_mode         (n_test_mode),
    .n_scan_out          (n_scan_out)
  );

  zblend_agent #(.NAME("u_lo")) agent_lo (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_tvalid (lo_pix_in_tvalid),
    .pix_in_tready (lo_pix_in_tready),
    .pix_in_tdata  (lo_pix_in_tdata),
    .pix_in_tuser  (lo_pix_in_tuser),
    .pix_in_tlast  (lo_pix_in_tlast),
    .ref_tvalid    (lo_ref_tvalid),
    .ref_tready    (lo_ref_tready),
    .ref_tdata     (lo_ref_tdata),
    .ref_tuser     (lo_ref_tuser),
    .ref_tlast     (lo_ref_tlast),
    .mv_tvalid     (lo_mv_tvalid),
    .mv_tready     (lo_mv_tready),
    .mv_tdata      (lo_mv_tdata),
    .mv_tuser      (lo_mv_tuser),
    .mv_tlast      (lo_mv_tlast),
    .win_valid     (lo_win_valid),
    .win_ready     (lo_win_ready),
    .win_x         (lo_win_x),
    .win_y         (lo_win_y),
    .win_sof       (lo_win_sof),
    .pix_out_valid (lo_pix_out_valid),
    .pix_out_data  (lo_pix_out_data),
    .pix_out_user  (lo_pix_out_user),
    .pix_out_last  (lo_pix_out_last)
  );

  zblend_agent #(.NAME("u_hi")) agent_hi (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_tvalid (hi_pix_in_tvalid),
    .pix_in_tready (hi_pix_in_tready),
    .pix_in_tdata  (hi_pix_in_tdata),
    .pix_in_tuser  (hi_pix_in_tuser),
    .pix_in_tlast  (hi_pix_in_tlast),
    .ref_tvalid    (hi_ref_tvalid),
    .ref_tready    (hi_ref_tready),
    .ref_tdata     (hi_ref_tdata),
    .ref_tuser     (hi_ref_tuser),
    .ref_tlast     (hi_ref_tlast),
    .mv_tvalid     (hi_mv_tvalid),
    .mv_tready     (hi_mv_tready),
    .mv_tdata      (hi_mv_tdata),
    .mv_tuser      (hi_mv_tuser),
    .mv_tlast      (hi_mv_tlast),
    .win_valid     (hi_win_valid),
    .win_ready     (hi_win_ready),
    .win_x         (hi_win_x),
    .win_y         (hi_win_y),
    .win_sof       (hi_win_sof),
    .pix_out_valid (hi_pix_out_valid),
    .pix_out_data  (hi_pix_out_data),
    .pix_out_user  (hi_pix_out_user),
    .pix_out_last  (hi_pix_out_last)
  );

  // Turn the agents' output check through a core reset off while s_scan_en is 1, because the
  // output registers then pass scan data. It comes back on when s_scan_en falls.
  always @(scan_en) begin
    agent_lo.hold_in_reset = $test$plusargs("hold_in_reset") && scan_en !== 1'b1;
    agent_hi.hold_in_reset = $test$plusargs("hold_in_reset") && scan_en !== 1'b1;
  end

  localparam int STYLE_RANDOM  = 0;
  localparam int STYLE_WHITE   = 1;
  localparam int STYLE_BLACK   = 2;
  localparam int STYLE_CHECKER = 3;

  string    test_name;
  int       errors;
  zb_regs   regs[2];
  int       commits[2];
  bit [4:0] error_expected[2];
  int       mv_range;
  int       conf_fixed;
  int       pixel_style;
  bit       skip_error_check;

  string    names[2] = '{"u_lo", "u_hi"};

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR @%0t: %s", $time, text);
  endfunction

  // Clocks: clk from +period_ns, pclk at 10 ns with an offset
  initial begin
    clk_period_ns = 0.909;
    pclk_period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    clk = 0;
    pclk = 0;
  end

  realtime clk_rise;

  always begin
    real low_half;
    low_half = $floor(clk_period_ns * 500.0) / 1000.0;
    #(low_half);
    clk_rise = $realtime;
    clk = 1;
    #(clk_period_ns - low_half) clk = 0;
  end

  longint pclk_edges = 0;

  initial begin
    #4.43;
    forever begin
      pclk_edges++;
      pclk = 1;
      #(pclk_period_ns / 2);
      pclk = 0;
      #(pclk_period_ns / 2);
    end
  end

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Note when the APB reset ends, for the checks in the APB master
  realtime preset_release;
  longint  preset_release_edge = 0;
  bit      preset_release_direct = 0;
  always @(posedge presetn) begin
    preset_release = $realtime;
    preset_release_edge = pclk_edges;
    preset_release_direct = test_mode;
  end

  // Check that s_test_mode changes only while both resets are asserted
  always @(test_mode) begin
    if ($time > 0 && (rst_n !== 1'b0 || presetn !== 1'b0))
      fail($sformatf("s_test_mode changed to %0b with rst_n=%0b presetn=%0b", test_mode, rst_n,
                     presetn));
  end

  // Check when the streams of both instances open after a core reset: at the second clk edge
  // that sees rst_n high, through the synchronizers, or as rst_n rises in test mode. A release
  // that meets a clk edge exactly may be seen on either side of it, so it is not judged.
  int core_releases = 0;

  function automatic bit [5:0] stream_readies();
    return {lo_pix_in_tready, lo_ref_tready, lo_mv_tready,
            hi_pix_in_tready, hi_ref_tready, hi_mv_tready};
  endfunction

  always @(posedge rst_n) begin
    int      release_number;
    realtime rise;
    bit      on_edge;
    core_releases++;
    release_number = core_releases;
    rise = $realtime;
    on_edge = (clk_rise == rise);
    if (test_mode) begin
      @(negedge clk);
      if (clk_rise != rise && rst_n && release_number == core_releases &&
          stream_readies() != 6'b111111)
        fail($sformatf("test mode: tready (pix, ref, mv of u_lo, then u_hi) %06b in the cycle rst_n rose",
                       stream_readies()));
    end else begin
      @(posedge clk);
      on_edge |= ($realtime == rise);
      @(negedge clk);
      if (!on_edge && rst_n && release_number == core_releases && stream_readies() != 6'b000000)
        fail($sformatf("tready (pix, ref, mv of u_lo, then u_hi) %06b one clk edge after rst_n rose",
                       stream_readies()));
      @(posedge clk);
      @(negedge clk);
      if (!on_edge && rst_n && release_number == core_releases && stream_readies() != 6'b111111)
        fail($sformatf("tready (pix, ref, mv of u_lo, then u_hi) %06b two clk edges after rst_n rose",
                       stream_readies()));
    end
  end

  // Check that every reset pulse lasts two cycles of its clock
  int rst_low_cycles = 0;
  int preset_low_cycles = 0;
  always @(posedge clk) begin
    if (!rst_n)
      rst_low_cycles++;
    else if (rst_low_cycles != 0) begin
      if (rst_low_cycles < 2)
        fail($sformatf("rst_n was low for %0d clk cycles only", rst_low_cycles));
      rst_low_cycles = 0;
    end
  end
  always @(posedge pclk) begin
    if (!presetn)
      preset_low_cycles++;
    else if (preset_low_cycles != 0) begin
      if (preset_low_cycles < 2)
        fail($sformatf("presetn was low for %0d pclk cycles only", preset_low_cycles));
      preset_low_cycles = 0;
    end
  end

  // Check that frame sync passes both instances, one register each, and that the APB request
  // and the test pins pass the stack unchanged
  logic [1:0] fsync_history;
  int         clk_edges = 0;
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > 4 && n_fsync !== fsync_history[1])
      fail($sformatf("n_fsync=%0b, expected s_fsync of two cycles before (%0b)", n_fsync,
                     fsync_history[1]));
    fsync_history = {fsync_history[0], s_fsync};
    if (n_paddr !== s_paddr || n_pprot !== s_pprot || n_penable !== s_penable ||
        n_pwrite !== s_pwrite || n_pwdata !== s_pwdata || n_pstrb !== s_pstrb)
      fail("APB request at the north edge differs from the south edge");
    if (n_scan_en !== scan_en || n_test_mode !== test_mode)
      fail("scan feedthrough at the north edge differs from the south edge");
  end

  // Check that each output holds its data between pixels while the clock gates follow their
  // enables, and that the markers are 0 then. A core reset masks pix_out_valid at once, while
  // the pixels in flight may still load the output register, so the hold is judged only from
  // the second clk edge after a reset or after the gates close. The outputs are sampled at the
  // rising edge, before it updates them, because a check on the falling edge slowed every run
  // by a fifth.
  logic [19:0] lo_out_before;
  logic [19:0] hi_out_before;
  int          hold_edges = 0;
  bit          reset_fell = 0;
  always @(negedge rst_n)
    reset_fell = 1;
  always @(posedge clk) begin
    if (scan_en || !rst_n || reset_fell)
      hold_edges = 0;
    else if (hold_edges < 2)
      hold_edges++;
    reset_fell = 0;
    if (hold_edges >= 2) begin
      if (!lo_pix_out_valid && lo_pix_out_data !== lo_out_before)
        fail($sformatf("u_lo pix_out_data changed from 0x%05h to 0x%05h between pixels",
                       lo_out_before, lo_pix_out_data));
      if (!hi_pix_out_valid && hi_pix_out_data !== hi_out_before)
        fail($sformatf("u_hi pix_out_data changed from 0x%05h to 0x%05h between pixels",
                       hi_out_before, hi_pix_out_data));
    end
    if (clk_edges > 4 && (!lo_pix_out_valid && (lo_pix_out_user || lo_pix_out_last) ||
                          !hi_pix_out_valid && (hi_pix_out_user || hi_pix_out_last)))
      fail("pix_out_user or pix_out_last high between pixels");
    lo_out_before = lo_pix_out_data;
    hi_out_before = hi_pix_out_data;
  end

  // Check that no control output is unknown at a clock edge while watch_controls is set
  bit watch_controls = 0;
  int watched_clk_edges = 0;
  int watched_pclk_edges = 0;

  function automatic logic [7:0] stream_controls(int unit);
    if (unit == LO)
      return {lo_pix_in_tready, lo_ref_tready, lo_mv_tready, lo_win_valid, lo_win_sof,
              lo_pix_out_valid, lo_pix_out_user, lo_pix_out_last};
    return {hi_pix_in_tready, hi_ref_tready, hi_mv_tready, hi_win_valid, hi_win_sof,
            hi_pix_out_valid, hi_pix_out_user, hi_pix_out_last};
  endfunction

  always @(posedge clk) begin
    if (watch_controls) begin
      watched_clk_edges++;
      for (int unit = 0; unit < 2; unit++)
        if ($isunknown(stream_controls(unit)))
          fail($sformatf("%s control output unknown: tready (pix, ref, mv), win valid and sof, pix_out valid, user and last %b",
                         names[unit], stream_controls(unit)));
      if ($isunknown({n_fsync, n_scan_en, n_test_mode}))
        fail($sformatf("north control output unknown: n_fsync, n_scan_en, n_test_mode %b",
                       {n_fsync, n_scan_en, n_test_mode}));
    end
  end

  always @(posedge pclk) begin
    if (watch_controls) begin
      watched_pclk_edges++;
      if ($isunknown({s_pready, s_pslverr, n_penable, n_pwrite}))
        fail($sformatf("APB control output unknown: s_pready, s_pslverr, n_penable, n_pwrite %b",
                       {s_pready, s_pslverr, n_penable, n_pwrite}));
    end
  end

  // Agents, one for each instance

  function automatic void push_pixels(int unit, zb_stream job);
    if (unit == LO)
      agent_lo.push_pixels(job);
    else
      agent_hi.push_pixels(job);
  endfunction

  function automatic void push_fields(int unit, zb_stream job);
    if (unit == LO)
      agent_lo.push_fields(job);
    else
      agent_hi.push_fields(job);
  endfunction

  function automatic void push_window_beats(int unit, zb_stream job);
    if (unit == LO)
      agent_lo.push_window_beats(job);
    else
      agent_hi.push_window_beats(job);
  endfunction

  function automatic void add_expect(int unit, zb_expect frame);
    if (unit == LO)
      agent_lo.add_expect(frame);
    else
      agent_hi.add_expect(frame);
  endfunction

  function automatic void dma_fault(int unit, int ordinal, int kind, int arg = 0);
    if (unit == LO)
      agent_lo.dma_fault(ordinal, kind, arg);
    else
      agent_hi.dma_fault(ordinal, kind, arg);
  endfunction

  function automatic void set_stalls(int unit, int pixels, int fields, int beats, int requests);
    if (unit == LO) begin
      agent_lo.pix_stall = pixels;
      agent_lo.mv_stall = fields;
      agent_lo.ref_stall = beats;
      agent_lo.win_stall = requests;
    end else begin
      agent_hi.pix_stall = pixels;
      agent_hi.mv_stall = fields;
      agent_hi.ref_stall = beats;
      agent_hi.win_stall = requests;
    end
  endfunction

  function automatic void set_ref_stall(int unit, int beats);
    if (unit == LO)
      agent_lo.ref_stall = beats;
    else
      agent_hi.ref_stall = beats;
  endfunction

  function automatic void set_win_stall(int unit, int requests);
    if (unit == LO)
      agent_lo.win_stall = requests;
    else
      agent_hi.win_stall = requests;
  endfunction

  function automatic void set_mv_stall(int unit, int fields);
    if (unit == LO)
      agent_lo.mv_stall = fields;
    else
      agent_hi.mv_stall = fields;
  endfunction

  function automatic int frames_started(int unit);
    return unit == LO ? agent_lo.frames.size() : agent_hi.frames.size();
  endfunction

  function automatic int windows_queued(int unit);
    return unit == LO ? agent_lo.ref_jobs.size() : agent_hi.ref_jobs.size();
  endfunction

  function automatic bit sources_idle(int unit);
    return unit == LO ? agent_lo.sources_idle() : agent_hi.sources_idle();
  endfunction

  function automatic bit out_valid(int unit);
    return unit == LO ? lo_pix_out_valid : hi_pix_out_valid;
  endfunction

  function automatic bit request_waiting(int unit);
    return unit == LO ? lo_win_valid : hi_win_valid;
  endfunction

  function automatic longint cycle();
    return agent_lo.cycle;
  endfunction

  // APB master

  // One process drives every transfer, and the tests queue theirs one at a time. This keeps
  // the transfer's code out of each call, which the simulator would otherwise copy into every
  // test.
  bit          apb_busy = 0;
  int          apb_unit;
  bit          apb_write;
  int          apb_addr;
  bit [31:0]   apb_wdata;
  bit [3:0]    apb_strb;
  bit [31:0]   apb_rdata;
  bit          apb_err;

  initial forever begin
    int waits;
    bit ready;
    string kind;
    longint setup_end;
    longint release_end;
    longint expected_end;
    wait (apb_busy);
    kind = apb_write ? "write" : "read";
    @(posedge pclk);
    setup_end = pclk_edges + 1;
    lo_psel <= (apb_unit == LO);
    hi_psel <= (apb_unit == HI);
    s_penable <= 0;
    s_pwrite <= apb_write;
    s_paddr <= 12'(apb_addr);
    s_pwdata <= apb_write ? apb_wdata : 32'h0;
    s_pstrb <= apb_write ? apb_strb : 4'h0;
    s_pprot <= 3'($urandom);
    @(posedge pclk);
    s_penable <= 1;
    // Sample the response mid-cycle. A reset asserted before the edge holds the transfer.
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
      ready = s_pready;
      apb_rdata = s_prdata;
      apb_err = s_pslverr;
      if (ready && presetn !== 1'b1)
        fail($sformatf("APB %s of %s 0x%03h: pready high while presetn is low", kind,
                       names[apb_unit], apb_addr));
      @(posedge pclk);
      if (presetn !== 1'b1)
        ready = 0;
    end while (!ready && waits < 1000);
    if (!ready)
      fail($sformatf("APB %s of %s 0x%03h never completed", kind, names[apb_unit], apb_addr));
    // The synchronizer holds the APB side in reset for two edges after presetn rises. In test
    // mode it is bypassed.
    if (presetn !== 1'b1 ||
        (!preset_release_direct && $realtime - preset_release < 2 * pclk_period_ns))
      fail($sformatf("APB %s of %s 0x%03h completed in APB reset", kind, names[apb_unit],
                     apb_addr));
    // Check the access cycles. pready is registered at the first edge that finds the setup
    // phase over and the APB side out of reset, which is the third edge that sees presetn high,
    // or the first in test mode.
    release_end = preset_release_edge + (preset_release_direct ? 1 : 3);
    expected_end = ((setup_end > release_end) ? setup_end : release_end) + 1;
    if (pclk_edges != expected_end)
      fail($sformatf("APB %s of %s 0x%03h ended at pclk edge %0d, expected %0d (setup ended at %0d, presetn rose before %0d%s)",
                     kind, names[apb_unit], apb_addr, pclk_edges, expected_end, setup_end,
                     preset_release_edge + 1, preset_release_direct ? ", test mode" : ""));
    lo_psel <= 0;
    hi_psel <= 0;
    s_penable <= 0;
    apb_busy = 0;
  end

  task automatic apb(input int unit, input bit write, input int addr, input bit [31:0] wdata,
                     input bit [3:0] strb, output bit [31:0] rdata, output bit err);
    if (apb_busy)
      fail("two APB transfers at once");
    apb_unit = unit;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_strb = strb;
    apb_busy = 1;
    wait (!apb_busy);
    rdata = apb_rdata;
    err = apb_err;
  endtask

  // expect_err: 0 or 1, or -1 for either
  task automatic reg_write(int unit, int addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                           int expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb(unit, 1, addr, data, strb, rdata, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("%s write 0x%03h = 0x%08h: PSLVERR %0d, expected %0d", names[unit], addr,
                     data, err, expect_err));
    if (!err)
      regs[unit].write(addr, data, strb);
  endtask

  task automatic reg_read(int unit, int addr, output bit [31:0] data, output bit err);
    apb(unit, 0, addr, 0, 0, data, err);
  endtask

  task automatic check_read(int unit, int addr, bit [31:0] value, bit expect_err = 0);
    bit [31:0] data;
    bit err;
    reg_read(unit, addr, data, err);
    if (data !== value || err !== expect_err)
      fail($sformatf("%s read 0x%03h: 0x%08h err %0d, expected 0x%08h err %0d", names[unit],
                     addr, data, err, value, expect_err));
  endtask

  task automatic check_set_readback(int unit);
    int list[$];
    zb_regs::addresses(list);
    foreach (list[i])
      check_read(unit, list[i], regs[unit].read(list[i]));
  endtask

  task automatic check_errors(int unit, bit [4:0] value);
    check_read(unit, ADDR_ERROR, {27'd0, value});
  endtask

  task automatic check_both_errors();
    check_errors(LO, error_expected[LO]);
    check_errors(HI, error_expected[HI]);
  endtask

  task automatic clear_errors(int unit, bit [4:0] bits);
    reg_write(unit, ADDR_ERROR, {27'd0, bits});
    error_expected[unit] &= ~bits;
  endtask

  // Poll ERROR until a bit is set, then clear it
  task automatic await_error(int unit, int bit_index);
    bit [31:0] data;
    bit err;
    for (int i = 0; i < 500; i++) begin
      reg_read(unit, ADDR_ERROR, data, err);
      if (data[bit_index]) begin
        clear_errors(unit, 5'(1 << bit_index));
        return;
      end
    end
    fail($sformatf("%s: ERROR bit %0d never set", names[unit], bit_index));
  endtask

  task automatic wait_not_pending(int unit, int limit_us = 20);
    bit [31:0] data;
    bit err;
    for (int i = 0; i < limit_us * 20; i++) begin
      reg_read(unit, ADDR_STATUS, data, err);
      if (!data[0])
        return;
    end
    fail($sformatf("%s: STATUS.PENDING stayed set", names[unit]));
  endtask

  task automatic wait_both_not_pending(int limit_us = 20);
    wait_not_pending(LO, limit_us);
    wait_not_pending(HI, limit_us);
  endtask

  task automatic load_set(int unit, zb_regs target);
    int list[$];
    zb_regs::addresses(list);
    foreach (list[i])
      if (regs[unit].read(list[i]) != target.read(list[i]))
        reg_write(unit, list[i], target.read(list[i]));
  endtask

  task automatic commit(int unit, int expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb(unit, 1, ADDR_COMMIT, 1, 4'hF, rdata, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("%s COMMIT: PSLVERR %0d, expected %0d", names[unit], err, expect_err));
    if (!err)
      commits[unit]++;
  endtask

  // Program and commit a set in each instance once the last load is done
  task automatic program_sets(zb_regs lo_set, zb_regs hi_set);
    wait_not_pending(LO);
    load_set(LO, lo_set);
    commit(LO);
    wait_not_pending(HI);
    load_set(HI, hi_set);
    commit(HI);
  endtask

  // Register map, defaults and refused writes of one instance
  task automatic register_checks(int unit);
    $display("[%0t] %s: register defaults and responses", $time, names[unit]);
    check_set_readback(unit);
    check_read(unit, ADDR_COMMIT, 0);
    check_read(unit, ADDR_STATUS, 0);
    check_read(unit, ADDR_ERROR, 0);
    check_read(unit, ADDR_INFO, COEF_PHASES);
    check_read(unit, 'h00C, 0, 1);
    check_read(unit, 'h110, 0, 1);
    check_read(unit, 'h200, 0, 1);
    check_read(unit, ADDR_COEF + 4 * COEF_PHASES, 0, 1);
    reg_write(unit, ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1);
    reg_write(unit, ADDR_INFO, 32'hFFFF_FFFF, 4'hF, 1);
    reg_write(unit, 'h00C, 32'hFFFF_FFFF, 4'hF, 1);
    check_read(unit, ADDR_INFO, COEF_PHASES);

    // Check field widths, byte strobes and the ignored address bits
    reg_write(unit, ADDR_T, 32'hFFFF_FFFF);
    check_read(unit, ADDR_T, 32'h1FF);
    reg_write(unit, ADDR_A_WARP + 4 * X0, 32'h1234_5678 ^ unit, 4'b0101);
    check_read(unit, ADDR_A_WARP + 4 * X0, regs[unit].read(ADDR_A_WARP + 4 * X0));
    reg_write(unit, ADDR_FRAME | 2, 32'hFFFF_FFFF, 4'b0110);
    check_read(unit, ADDR_FRAME, regs[unit].read(ADDR_FRAME));
    reg_write(unit, ADDR_COEF + 4 * 31, 32'h80_7F_81_01);
    check_read(unit, ADDR_COEF + 4 * 31 + 1, regs[unit].read(ADDR_COEF + 4 * 31));
    reg_write(unit, ADDR_B_GAIN + 8, 32'hFFFF_FFFF);
    check_read(unit, ADDR_B_GAIN + 8, 32'hFFF);
    reg_write(unit, ADDR_CTRL, 32'hFFFF_FFFE);
    check_read(unit, ADDR_CTRL, 0);
    reg_write(unit, ADDR_CTRL, 32'h0000_0001);
    check_set_readback(unit);
  endtask

  // Resets and frame sync

  task automatic fsync();
    @(posedge clk);
    s_fsync <= 1;
    @(posedge clk);
    s_fsync <= 0;
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    lo_psel = 0;
    hi_psel = 0;
    s_penable = 0;
    s_pwrite = 0;
    s_paddr = 0;
    s_pprot = 0;
    s_pwdata = 0;
    s_pstrb = 0;
    s_fsync = 0;
    scan_en = 0;
    scan_in = 0;
    test_mode = 0;
    regs[LO] = new();
    regs[HI] = new();
    #27.7;
    presetn = 1;
    #6.1;
    rst_n = 1;
    // Wait for the reset reload, which needs no s_fsync
    wait_both_not_pending(5);
  endtask

  // Core reset alone, at an arbitrary phase; the sources of both instances share it
  task automatic core_reset(int low_cycles, real phase = 0.37);
    @(posedge clk);
    #(clk_period_ns * phase);
    rst_n = 0;
    agent_lo.flush();
    agent_hi.flush();
    $display("[%0t] core reset for %0d cycles", $time, low_cycles);
    repeat (low_cycles) @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1;
  endtask

  function automatic void apb_defaults();
    regs[LO].set_defaults();
    regs[HI].set_defaults();
    error_expected[LO] = 0;
    error_expected[HI] = 0;
  endfunction

  // APB reset alone: one access waits through it, one starts right after
  task automatic apb_reset(int unit);
    bit [31:0] data;
    bit err;
    @(posedge pclk);
    #3.1;
    presetn = 0;
    apb_defaults();
    $display("[%0t] APB reset with an access to %s waiting", $time, names[unit]);
    fork
      begin
        reg_read(unit, ADDR_FRAME, data, err);
        if (data !== regs[unit].read(ADDR_FRAME) || err)
          fail($sformatf("%s read of FRAME through APB reset: 0x%08h err %0d", names[unit],
                         data, err));
      end
      begin
        repeat (4) @(posedge pclk);
        #4.3;
        presetn = 1;
      end
    join

    @(posedge pclk);
    #6.2;
    presetn = 0;
    $display("[%0t] APB reset with an access to %s in the first cycle after it", $time,
             names[1 - unit]);
    repeat (3) @(posedge pclk);
    #1.9;
    presetn = 1;
    check_read(1 - unit, ADDR_T, regs[1 - unit].read(ADDR_T));
    check_read(unit, ADDR_WEIGHT + 4, regs[unit].read(ADDR_WEIGHT + 4));

    $display("[%0t] APB reset inside an access phase of %s", $time, names[unit]);
    fork
      begin
        reg_read(unit, ADDR_A_GAIN + 4, data, err);
        if (data !== regs[unit].read(ADDR_A_GAIN + 4) || err)
          fail($sformatf("%s read across the APB reset: 0x%08h err %0d", names[unit], data,
                         err));
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.3;
        presetn = 0;
        repeat (3) @(posedge pclk);
        #5.1;
        presetn = 1;
      end
    join
  endtask

  // Shared APB reset with a read of one instance waiting through it
  task automatic reset_with_waiting_read(int unit);
    bit [31:0] data;
    bit err;
    @(posedge pclk);
    #2.6;
    presetn = 0;
    apb_defaults();
    $display("[%0t] APB reset, %s read waits", $time, names[unit]);
    fork
      begin
        apb(unit, 0, ADDR_WEIGHT + 8, 0, 0, data, err);
        if (data !== regs[unit].read(ADDR_WEIGHT + 8) || err)
          fail($sformatf("%s read through the APB reset: 0x%08h err %0d", names[unit], data,
                         err));
      end
      begin
        repeat (5) @(posedge pclk);
        #3.9;
        presetn = 1;
      end
    join
  endtask

  // Shared APB reset, then an access in the first cycle after it
  task automatic reset_then_access(int unit);
    @(posedge pclk);
    #7.1;
    presetn = 0;
    apb_defaults();
    $display("[%0t] APB reset, %s access in the first cycle after it", $time, names[unit]);
    repeat (2) @(posedge pclk);
    #5.5;
    presetn = 1;
    check_read(unit, ADDR_FRAME, regs[unit].read(ADDR_FRAME));
  endtask

  // Shared APB reset inside the access phase of a read, which then waits
  task automatic reset_in_access(int unit);
    bit [31:0] data;
    bit err;
    $display("[%0t] APB reset inside an access phase of %s", $time, names[unit]);
    fork
      begin
        apb(unit, 0, ADDR_T, 0, 0, data, err);
        if (data !== regs[unit].read(ADDR_T) || err)
          fail($sformatf("%s read across the APB reset: 0x%08h err %0d", names[unit], data,
                         err));
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.1;
        presetn = 0;
        apb_defaults();
        repeat (3) @(posedge pclk);
        #4.4;
        presetn = 1;
      end
    join
  endtask

  // Parameter sets and frames

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic zb_regs random_set(int tiles_x, int tiles_y, bit bypass);
    zb_regs set;
    set = new();
    set.image[ADDR_CTRL] = {31'd0, bypass};
    set.set_frame(tiles_x, tiles_y);
    set.image[ADDR_T] = 32'(random_range(0, 300));
    for (int b = 0; b < 2; b++) begin
      set.set_warp(b, XX, 16384 + random_range(-2500, 2500));
      set.set_warp(b, XY, random_range(-1500, 1500));
      set.set_warp(b, X0, random_range(-20 * 16384, 20 * 16384));
      set.set_warp(b, YX, random_range(-1500, 1500));
      set.set_warp(b, YY, 16384 + random_range(-2500, 2500));
      set.set_warp(b, Y0, random_range(-12 * 16384, 12 * 16384));
      for (int c = 0; c < 3; c++)
        set.set_gain(b, c, random_range(700, 1500));
    end
    for (int i = 0; i < 16; i++)
      set.set_weight(i, random_range(0, 255));
    for (int p = 0; p < COEF_PHASES; p++) begin
      int a;
      int d;
      a = random_range(-12, 4);
      d = random_range(-12, 4);
      set.set_coef(p, a, 64 - a - d - p, p + d, 0);
    end
    return set;
  endfunction

  function automatic void add_streams(int unit, zb_expect frame);
    frame.pix = new($sformatf("%s pixels %0d", names[unit], frames_started(unit)));
    foreach (frame.current[i])
      frame.pix.add(i == 0, i % TILE_PIXELS == TILE_PIXELS - 1, {108'd0, frame.current[i]});
    frame.mv = new($sformatf("%s fields %0d", names[unit], frames_started(unit)));
    frame.mv.link = frame.pix;
    foreach (frame.fields[i])
      frame.mv.add(i == 0, i % FIELD_BEATS == FIELD_BEATS - 1, {96'd0, frame.fields[i]});
  endfunction

  function automatic zb_expect make_frame(int unit, zb_active candidates[$]);
    zb_expect frame;
    int tiles;
    frame = new();
    frame.candidates = candidates;
    tiles = frame.tiles();
    frame.current = new[tiles * TILE_PIXELS];
    frame.fields = new[tiles * FIELD_BEATS];
    foreach (frame.current[i]) begin
      int x;
      int y;
      zb_model::position(candidates[0].tiles_x, i, x, y);
      case (pixel_style)
        STYLE_WHITE:   frame.current[i] = {10'd1023, 10'd1023};
        STYLE_BLACK:   frame.current[i] = {10'd0, 10'd0};
        STYLE_CHECKER: frame.current[i] = ((x + y) % 2 == 0) ? {10'd1023, 10'd1023} : 20'd0;
        default:       frame.current[i] = 20'($urandom);
      endcase
    end
    foreach (frame.fields[i]) begin
      bit [31:0] beat;
      beat = $urandom;
      beat[9:0] = 10'(random_range(-mv_range, mv_range));
      beat[19:10] = 10'(random_range(-mv_range, mv_range));
      if (conf_fixed >= 0)
        beat[27:20] = 8'(conf_fixed);
      frame.fields[i] = beat;
    end
    add_streams(unit, frame);
    return frame;
  endfunction

  function automatic zb_expect frame_for(int unit, zb_regs set);
    zb_active candidates[$];
    candidates.push_back(zb_active::load(set, "programmed"));
    return make_frame(unit, candidates);
  endfunction

  // The same pixels and fields for the other instance
  function automatic zb_expect copy_frame(int unit, zb_expect from);
    zb_expect frame;
    frame = new();
    frame.candidates = from.candidates;
    frame.current = from.current;
    frame.fields = from.fields;
    add_streams(unit, frame);
    return frame;
  endfunction

  function automatic void start_frame(int unit, zb_expect frame);
    push_pixels(unit, frame.pix);
    push_fields(unit, frame.mv);
    add_expect(unit, frame);
  endfunction

  function automatic string describe(zb_expect frame);
    return $sformatf("%0d (%0dx%0d %s)", frame.id, frame.candidates[0].tiles_x,
                     frame.candidates[0].tiles_y, frame.candidates[0].bypass ? "bypass" : "blend");
  endfunction

  task automatic begin_frames(zb_expect lo_frame, zb_expect hi_frame, bit pulse = 1);
    start_frame(LO, lo_frame);
    start_frame(HI, hi_frame);
    $display("[%0t] frames: u_lo %s, u_hi %s", $time, describe(lo_frame), describe(hi_frame));
    if (pulse)
      fsync();
  endtask

  task automatic await_frame(int unit, zb_expect frame);
    longint limit;
    limit = cycle() + 8 * longint'(frame.pixels()) + 30000;
    while (!frame.complete() && cycle() < limit)
      @(posedge clk);
    if (!frame.complete())
      fail($sformatf("%s frame %0d: %0d of %0d pixels came out", names[unit], frame.id,
                     frame.n_out, frame.pixels()));
    if (frame.candidates[0].bypass && frame.n_win != 0)
      fail($sformatf("%s bypass frame %0d requested %0d windows", names[unit], frame.id,
                     frame.n_win));
    if (!frame.candidates[0].bypass && frame.n_win != frame.tiles())
      fail($sformatf("%s frame %0d: %0d windows requested for %0d tiles", names[unit], frame.id,
                     frame.n_win, frame.tiles()));
    frame.closed = 1;
    $display("[%0t] %s frame %0d: %0d pixels checked (%s)", $time, names[unit], frame.id,
             frame.n_out, frame.results.size() > 0 ? frame.results[0].active.label : "");
  endtask

  task automatic await_frames(zb_expect lo_frame, zb_expect hi_frame);
    fork
      await_frame(LO, lo_frame);
      await_frame(HI, hi_frame);
    join
    if (!skip_error_check)
      check_both_errors();
  endtask

  // A frame that the block ends early: wait for its beats to drain
  task automatic await_cut(int unit, zb_expect frame, int expect_out, bit flushed = 0,
                           zb_stream pix = null, zb_stream mv = null);
    longint limit;
    longint quiet;
    if (pix == null)
      pix = frame.pix;
    if (mv == null)
      mv = frame.mv;
    limit = cycle() + 8 * longint'(frame.pixels()) + 30000;
    quiet = 0;
    while (cycle() < limit && quiet < 300) begin
      @(posedge clk);
      if ((flushed || (pix.done() && mv.done() && windows_queued(unit) == 0)) && !out_valid(unit))
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 300)
      fail($sformatf("%s frame %0d: streams did not drain (pixels %0d/%0d, fields %0d/%0d, %0s%0d)",
                     names[unit], frame.id, pix.sent, pix.beats.size(), mv.sent, mv.beats.size(),
                     "windows queued ", windows_queued(unit)));
    if (expect_out >= 0 && frame.n_out != expect_out)
      fail($sformatf("%s frame %0d: %0d pixels came out, expected %0d", names[unit], frame.id,
                     frame.n_out, expect_out));
    frame.closed = 1;
    $display("[%0t] %s frame %0d ended early after %0d pixels", $time, names[unit], frame.id,
             frame.n_out);
  endtask

  task automatic await_cuts(zb_expect lo_frame, zb_expect hi_frame, int expect_out,
                            bit flushed = 0);
    fork
      await_cut(LO, lo_frame, expect_out, flushed);
      await_cut(HI, hi_frame, expect_out, flushed);
    join
  endtask

  // Wait for the frames that a held s_fsync starts when the current ones end
  task automatic await_held_frames(zb_expect lo_frame, zb_expect hi_frame);
    longint limit;
    limit = cycle() + 4000;
    while ((lo_frame.n_out == 0 && lo_frame.n_win == 0 ||
            hi_frame.n_out == 0 && hi_frame.n_win == 0) && cycle() < limit)
      @(posedge clk);
    if (lo_frame.n_out == 0 && lo_frame.n_win == 0 || hi_frame.n_out == 0 && hi_frame.n_win == 0)
    begin
      fail($sformatf("no frame started for the held s_fsync (u_lo %0d, u_hi %0d)",
                     lo_frame.n_out + lo_frame.n_win, hi_frame.n_out + hi_frame.n_win));
      // Start them with a fresh s_fsync so that the later cases stay in step
      fsync();
    end
    await_frames(lo_frame, hi_frame);
  endtask

  // Throughput of the frames run without stalls
  longint span_cycles = 0;
  int     span_tiles = 0;

  function automatic void record_span(zb_expect frame);
    span_cycles += frame.pix.accept_cycle[frame.pixels() - 1] - frame.pix.taken(0) + 1;
    span_tiles += frame.tiles();
  endfunction

  // Tests

  // Response chain, each instance in and right after the shared APB reset
  task automatic test_apb();
    for (int unit = 0; unit < 2; unit++) begin
      register_checks(unit);
      reg_write(unit, ADDR_STATUS, 1, 4'hF, 1);
    end

    // Write distinct values to each instance
    reg_write(LO, ADDR_T, 32'd101);
    reg_write(HI, ADDR_T, 32'd202);
    reg_write(LO, ADDR_A_WARP + 4 * X0, 32'h0ABC_1234);
    reg_write(HI, ADDR_A_WARP + 4 * X0, 32'h0123_4ABC);
    reg_write(HI, ADDR_COEF + 4 * 7, 32'h8081_7F01);
    reg_write(LO, ADDR_CTRL, 32'd0);
    check_set_readback(LO);
    check_set_readback(HI);

    // Check that a pending commit in one instance leaves the other writable
    commit(LO);
    reg_write(LO, ADDR_T, 32'd7, 4'hF, 1);
    reg_write(HI, ADDR_T, 32'd8);
    check_read(LO, ADDR_STATUS, 1);
    check_read(HI, ADDR_STATUS, 0);
    commit(HI);
    commit(HI, 1);
    check_read(HI, ADDR_STATUS, 1);

    // Wait through the reset, then access in the first cycle after it
    reset_with_waiting_read(LO);
    check_set_readback(LO);
    reset_with_waiting_read(HI);
    check_set_readback(HI);
    reset_then_access(LO);
    reset_then_access(HI);
    reset_in_access(LO);
    reset_in_access(HI);
    for (int unit = 0; unit < 2; unit++) begin
      wait_not_pending(unit);
      check_set_readback(unit);
      check_read(unit, ADDR_ERROR, 0);
    end

    // Alternate the instances after the reset
    for (int i = 0; i < 8; i++) begin
      int unit;
      unit = i % 2;
      reg_write(unit, ADDR_B_GAIN + 4 * (i % 3), 32'(100 * i + unit));
      check_read(1 - unit, ADDR_B_GAIN + 4 * (i % 3),
                 regs[1 - unit].read(ADDR_B_GAIN + 4 * (i % 3)));
    end
    check_set_readback(LO);
    check_set_readback(HI);

    // Pulse frame sync for the north edge check
    repeat (3) fsync();
  endtask

  task automatic run_frames(zb_regs lo_set, zb_regs hi_set, bit same, bit measure = 0);
    zb_expect lo_frame;
    zb_expect hi_frame;
    program_sets(lo_set, hi_set);
    lo_frame = frame_for(LO, lo_set);
    hi_frame = same ? copy_frame(HI, lo_frame) : frame_for(HI, hi_set);
    begin_frames(lo_frame, hi_frame);
    await_frames(lo_frame, hi_frame);
    if (measure && lo_frame.complete() && hi_frame.complete()) begin
      record_span(lo_frame);
      record_span(hi_frame);
    end
    if (same) begin
      longint lag;
      lag = hi_frame.pix.accept_cycle[0] - lo_frame.pix.accept_cycle[0];
      $display("u_hi starts %0d cycle after u_lo", lag);
      if (lag != 1)
        fail($sformatf("u_hi took its first pixel %0d cycles after u_lo, expected 1", lag));
    end
  endtask

  // Short frames through each instance, then stalls on every stream
  task automatic test_frames();
    zb_regs lo_set;
    zb_regs hi_set;
    run_frames(random_set(2, 1, 1), random_set(3, 1, 1), 0, 1);
    lo_set = random_set(2, 1, 0);
    run_frames(lo_set, lo_set, 1, 1);
    run_frames(random_set(2, 2, 0), random_set(3, 1, 0), 0, 1);
    set_stalls(LO, 20, 30, 0, 0);
    set_stalls(HI, 20, 0, 30, 40);
    run_frames(random_set(3, 1, 0), random_set(2, 1, 0), 0);
    check_read(LO, ADDR_ERROR, 0);
    check_read(HI, ADDR_ERROR, 0);

    // Report the figures of the frames without stalls
    if (span_tiles > 0) begin
      int tile_cycles;
      int latency;
      tile_cycles = int'((span_cycles + span_tiles / 2) / span_tiles);
      latency = agent_lo.latency > agent_hi.latency ? agent_lo.latency : agent_hi.latency;
      $display("FIGURE tile_cycles %0d", tile_cycles);
      $display("FIGURE latency_cycles %0d", latency);
      if (tile_cycles > 2048)
        fail($sformatf("%0d cycles a tile, more than 2048", tile_cycles));
      if (latency != 16)
        fail($sformatf("latency %0d cycles, not 16", latency));
    end else
      fail("no frame measured for the figures");
  endtask

  // Random stalls on every stream and on the window requests of both instances
  task automatic test_stalls();
    zb_regs   set[2];
    zb_expect frame[2];
    int sizes[5][2] = '{'{2, 1}, '{3, 2}, '{4, 1}, '{2, 3}, '{1, 2}};
    set_stalls(LO, 30, 40, 35, 60);
    set_stalls(HI, 40, 30, 60, 35);
    for (int f = 0; f < 5; f++) begin
      for (int unit = 0; unit < 2; unit++) begin
        int size;
        size = (f + 2 * unit) % 5;
        set[unit] = random_set(sizes[size][0], sizes[size][1], f == 3 * unit);
      end
      program_sets(set[LO], set[HI]);
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
      for (int unit = 0; unit < 2; unit++)
        set_stalls(unit, random_range(0, 60), random_range(0, 60), random_range(0, 60),
                   random_range(0, 80));
    end
    check_both_errors();
  endtask

  // Queue beats on every stream of both instances through a core reset and in the first cycle
  // after it: stale beats first, then the next frames
  task automatic stale_beats(zb_expect lo_next, zb_expect hi_next);
    zb_expect next_frame[2];
    next_frame[LO] = lo_next;
    next_frame[HI] = hi_next;
    for (int unit = 0; unit < 2; unit++) begin
      zb_stream stale;
      stale = new($sformatf("%s stale pixels", names[unit]));
      for (int i = 0; i < 3 + unit; i++)
        stale.add(0, 0, 128'($urandom));
      push_pixels(unit, stale);
      push_pixels(unit, next_frame[unit].pix);
      stale = new($sformatf("%s stale fields", names[unit]));
      for (int i = 0; i < 2; i++)
        stale.add(0, 0, 128'($urandom));
      push_fields(unit, stale);
      stale = new($sformatf("%s stale window beats", names[unit]));
      for (int i = 0; i < 5; i++)
        stale.add(0, i == 4, {$urandom, $urandom, $urandom, $urandom});
      push_window_beats(unit, stale);
      push_fields(unit, next_frame[unit].mv);
    end
  endtask

  // Each reset alone in mid-traffic, after an even and an odd number of commits
  task automatic test_resets();
    zb_regs   set[2][7];
    zb_expect frame[2];
    zb_expect next_frame[2];
    bit [31:0] data;
    bit err;

    register_checks(LO);
    register_checks(HI);
    for (int unit = 0; unit < 2; unit++)
      for (int i = 0; i < 7; i++)
        set[unit][i] = random_set(2 + (i + unit) % 2, 1, 0);

    // Refuse a COMMIT while one is pending, and keep the pending set whole
    for (int unit = 0; unit < 2; unit++) begin
      load_set(unit, set[unit][1]);
      commit(unit);
      reg_write(unit, ADDR_T, 32'd77, 4'hF, 1);
      reg_write(unit, ADDR_A_GAIN, 32'd5, 4'hF, 1);
      commit(unit, 1);
      check_read(unit, ADDR_STATUS, 1);
      check_set_readback(unit);
    end
    frame[LO] = frame_for(LO, set[LO][1]);
    frame[HI] = frame_for(HI, set[HI][1]);
    begin_frames(frame[LO], frame[HI]);
    program_sets(set[LO][2], set[HI][2]);
    await_frames(frame[LO], frame[HI]);

    // Reset the core alone after two commits, in mid-tile
    frame[LO] = frame_for(LO, set[LO][2]);
    frame[HI] = frame_for(HI, set[HI][2]);
    frame[LO].may_cut = 1;
    frame[HI].may_cut = 1;
    begin_frames(frame[LO], frame[HI]);
    while (frame[LO].n_out < 2500)
      @(posedge clk);
    next_frame[LO] = frame_for(LO, set[LO][2]);
    next_frame[HI] = frame_for(HI, set[HI][2]);
    fork
      core_reset(12);
      begin
        #(clk_period_ns * 3);
        stale_beats(next_frame[LO], next_frame[HI]);
      end
    join
    check_read(LO, ADDR_T, regs[LO].read(ADDR_T));
    check_read(HI, ADDR_T, regs[HI].read(ADDR_T));
    await_cuts(frame[LO], frame[HI], -1, 1);
    wait_both_not_pending();
    add_expect(LO, next_frame[LO]);
    add_expect(HI, next_frame[HI]);
    fsync();
    await_frames(next_frame[LO], next_frame[HI]);

    // Reset the core alone after three commits, with the set edited since
    for (int unit = 0; unit < 2; unit++) begin
      load_set(unit, set[unit][3]);
      commit(unit);
      frame[unit] = frame_for(unit, set[unit][3]);
      frame[unit].may_cut = 1;
    end
    begin_frames(frame[LO], frame[HI]);
    for (int unit = 0; unit < 2; unit++) begin
      wait_not_pending(unit);
      reg_write(unit, ADDR_A_GAIN, 32'd1400 - 300 * unit);
      reg_write(unit, ADDR_B_GAIN + 4, 32'd600 + 200 * unit);
      reg_write(unit, ADDR_A_WARP + 4 * X0, 32'd5000 + 70000 * unit);
    end
    while (frame[HI].n_out < 1000)
      @(posedge clk);
    core_reset(5, 0.83);
    reg_read(LO, ADDR_STATUS, data, err);
    await_cuts(frame[LO], frame[HI], -1, 1);
    wait_both_not_pending();
    frame[LO] = frame_for(LO, regs[LO]);
    frame[HI] = frame_for(HI, regs[HI]);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    // Reset the APB side alone after four commits, while the frames run
    for (int unit = 0; unit < 2; unit++) begin
      load_set(unit, set[unit][4]);
      commit(unit);
      frame[unit] = frame_for(unit, set[unit][4]);
    end
    begin_frames(frame[LO], frame[HI]);
    while (frame[LO].n_out < 3000)
      @(posedge clk);
    apb_reset(LO);
    check_both_errors();
    await_frames(frame[LO], frame[HI]);
    wait_both_not_pending();
    check_set_readback(LO);
    check_set_readback(HI);

    // The defaults are now active: bypass over a 61-tile row. Check two tiles, then the
    // upstream starts the next frame early, which ends this one with SOF.
    for (int unit = 0; unit < 2; unit++) begin
      zb_active candidates[$];
      zb_active defaults;
      defaults = zb_active::load(regs[unit], "defaults");
      if (!defaults.bypass || defaults.tiles_x != 61 || defaults.tiles_y != 135)
        fail($sformatf("%s: the default set is not a bypass frame of 61 by 135 tiles",
                       names[unit]));
      // Model two tiles, since bypass output does not depend on the tile position
      defaults.tiles_x = 2;
      defaults.tiles_y = 1;
      candidates.push_back(defaults);
      frame[unit] = make_frame(unit, candidates);
      frame[unit].may_cut = 1;
      for (int i = 0; i < 3 * FIELD_BEATS; i++)
        frame[unit].mv.add(0, i % FIELD_BEATS == FIELD_BEATS - 1, 128'($urandom));
      next_frame[unit] = frame_for(unit, set[unit][5]);
      start_frame(unit, frame[unit]);
      push_pixels(unit, next_frame[unit].pix);
      push_fields(unit, next_frame[unit].mv);
    end
    $display("[%0t] frames %0d and %0d: default set", $time, frame[LO].id, frame[HI].id);
    fsync();
    await_cuts(frame[LO], frame[HI], 2 * TILE_PIXELS);
    for (int unit = 0; unit < 2; unit++) begin
      error_expected[unit][ERR_SOF] = 1;
      check_errors(unit, error_expected[unit]);
      load_set(unit, set[unit][5]);
      commit(unit);
      add_expect(unit, next_frame[unit]);
    end
    fsync();
    await_frames(next_frame[LO], next_frame[HI]);

    // Reset the APB side alone after five commits, which also clears ERROR
    frame[LO] = frame_for(LO, set[LO][5]);
    frame[HI] = frame_for(HI, set[HI][5]);
    begin_frames(frame[LO], frame[HI]);
    while (frame[HI].n_out < 1500)
      @(posedge clk);
    apb_reset(HI);
    check_both_errors();
    await_frames(frame[LO], frame[HI]);
    wait_both_not_pending();
    check_set_readback(LO);
    check_set_readback(HI);
    program_sets(set[LO][6], set[HI][6]);
    frame[LO] = frame_for(LO, set[LO][6]);
    frame[HI] = frame_for(HI, set[HI][6]);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    // Check that writes are taken once STATUS.PENDING reads 0 after a reset
    for (int phase = 0; phase < 8; phase++) begin
      int unit;
      unit = phase % 2;
      @(posedge pclk);
      #4.4;
      presetn = 0;
      if (phase >= 4)
        rst_n = 0;
      apb_defaults();
      repeat (2) @(posedge pclk);
      #(1.1 + 2.5 * (phase % 4));
      presetn = 1;
      #7.9;
      rst_n = 1;
      $display("[%0t] %s: STATUS and a write right after %s", $time, names[unit],
               phase >= 4 ? "both resets" : "an APB reset");
      for (int i = 0; i < 4; i++) begin
        bit [31:0] status;
        bit [31:0] rdata;
        bit refused;
        reg_read(unit, ADDR_STATUS, status, err);
        apb(unit, 1, ADDR_T, regs[unit].read(ADDR_T), 4'hF, rdata, refused);
        if (!status[0] && refused)
          fail($sformatf("%s: write %0d after the reset refused although STATUS.PENDING read 0",
                         names[unit], i));
      end
      wait_not_pending(unit);
    end
    wait_both_not_pending();
    check_set_readback(LO);
    check_set_readback(HI);
  endtask

  // COMMIT right after a core reset never cancels the reset reload
  task automatic test_commit_reset();
    zb_regs   set[2];
    zb_expect frame[2];
    for (int unit = 0; unit < 2; unit++) begin
      set[unit] = random_set(2, 1, 0);
      load_set(unit, set[unit]);
      commit(unit);
    end
    // Check that a COMMIT waits for s_fsync
    repeat (200) @(posedge pclk);
    check_read(LO, ADDR_STATUS, 1);
    check_read(HI, ADDR_STATUS, 1);
    frame[LO] = frame_for(LO, set[LO]);
    frame[HI] = frame_for(HI, set[HI]);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    // Serve a pending COMMIT at once after a core reset
    for (int step = 0; step < 2; step++) begin
      for (int unit = 0; unit < 2; unit++) begin
        wait_not_pending(unit);
        set[unit] = random_set(2 - unit, 1 + unit, 0);
        load_set(unit, set[unit]);
        commit(unit);
      end
      repeat (step * 7) @(posedge pclk);
      core_reset(4, 0.55);
      $display("[%0t] STATUS.PENDING must clear without s_fsync", $time);
      wait_both_not_pending(4);
      frame[LO] = frame_for(LO, regs[LO]);
      frame[HI] = frame_for(HI, regs[HI]);
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
    end

    // Commit from 0 to about 40 ns after the core reset ends
    for (int step = 0; step < 8; step++) begin
      for (int unit = 0; unit < 2; unit++) begin
        wait_not_pending(unit);
        set[unit] = random_set(1 + unit, 1, step % 3 == unit);
        load_set(unit, set[unit]);
      end
      core_reset(3 + step % 4, 0.1 * step + 0.03);
      #(5.3 * step);
      commit(step % 2, -1);
      commit(1 - step % 2, -1);
      check_set_readback(LO);
      check_set_readback(HI);
      frame[LO] = frame_for(LO, regs[LO]);
      frame[HI] = frame_for(HI, regs[HI]);
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
    end
    check_both_errors();
  endtask

  // presetn within a few cycles of s_fsync with a commit pending in both instances
  task automatic test_dr3();
    zb_regs   old_set[2];
    zb_regs   new_set[2];
    zb_expect frame[2];
    int offsets[8] = '{-4, -2, -1, 0, 1, 2, 3, 5};
    foreach (offsets[k]) begin
      for (int unit = 0; unit < 2; unit++) begin
        old_set[unit] = random_set(2, 1, 0);
        new_set[unit] = old_set[unit].copy();
        new_set[unit].set_warp(0, X0, sext(old_set[unit].read(ADDR_A_WARP + 4 * X0), 28) +
                               9 * 16384);
        new_set[unit].set_warp(1, X0, sext(old_set[unit].read(ADDR_B_WARP + 4 * X0), 28) +
                               9 * 16384);
        new_set[unit].set_gain(0, 0, 1900);
        new_set[unit].set_weight(3, 17);
      end
      program_sets(old_set[LO], old_set[HI]);
      frame[LO] = frame_for(LO, old_set[LO]);
      frame[HI] = frame_for(HI, old_set[HI]);
      begin_frames(frame[LO], frame[HI]);
      program_sets(new_set[LO], new_set[HI]);
      await_frames(frame[LO], frame[HI]);

      for (int unit = 0; unit < 2; unit++) begin
        zb_active candidates[$];
        candidates.push_back(zb_active::load(old_set[unit], "old set"));
        candidates.push_back(zb_active::load(new_set[unit], "new set"));
        frame[unit] = make_frame(unit, candidates);
      end
      begin_frames(frame[LO], frame[HI], 0);
      $display("[%0t] presetn %0d cycles from s_fsync", $time, offsets[k]);
      @(posedge clk);
      fork
        begin
          repeat (offsets[k] < 0 ? -offsets[k] : 0) @(posedge clk);
          s_fsync <= 1;
          @(posedge clk);
          s_fsync <= 0;
        end
        begin
          repeat (offsets[k] > 0 ? offsets[k] : 0) @(posedge clk);
          #(clk_period_ns * 0.4);
          presetn = 0;
          apb_defaults();
          repeat (2) @(posedge pclk);
          #2.2;
          presetn = 1;
        end
      join
      await_frames(frame[LO], frame[HI]);
    end
    wait_both_not_pending();
    check_set_readback(LO);
    check_set_readback(HI);
    check_both_errors();
  endtask

  // Plant one stream fault in a frame
  function automatic void plant_fault(int unit, zb_expect frame, int fault, output int expect_out,
                                      output int bit_index);
    expect_out = -1;
    bit_index = -1;
    case (fault)
      1: begin
        // End tile 1 at pixel 1000 with an early pix_in_tlast
        bit [129:0] kept[$];
        for (int i = 0; i < frame.pix.beats.size(); i++)
          if (i <= TILE_PIXELS + 1000 || i >= 2 * TILE_PIXELS)
            kept.push_back(frame.pix.beats[i]);
        kept[TILE_PIXELS + 1000][128] = 1;
        frame.pix.beats = kept;
        expect_out = TILE_PIXELS + 1001;
        bit_index = ERR_TILE_LEN;
      end
      2: begin
        // Run tile 0 five pixels long with a late pix_in_tlast
        frame.pix.beats[TILE_PIXELS - 1][128] = 0;
        for (int i = 0; i < 5; i++)
          frame.pix.beats.insert(TILE_PIXELS, {2'b00, 128'($urandom)});
        frame.pix.beats[TILE_PIXELS + 4][128] = 1;
        expect_out = TILE_PIXELS;
        bit_index = ERR_TILE_LEN;
      end
      3: begin
        // End tile 1's field after 21 vectors with an early mv_tlast
        frame.mv.beats[FIELD_BEATS + 20][128] = 1;
        for (int i = 0; i < 11; i++) begin
          frame.mv.beats.delete(FIELD_BEATS + 21);
          frame.mv.gate.delete(FIELD_BEATS + 21);
        end
        bit_index = ERR_MV_LEN;
      end
      4: begin
        // Give tile 2's field 33 vectors with a late mv_tlast
        frame.mv.beats[3 * FIELD_BEATS - 1][128] = 0;
        frame.mv.beats.insert(3 * FIELD_BEATS, {2'b01, 96'd0, 32'($urandom)});
        frame.mv.gate.insert(3 * FIELD_BEATS, -1);
        bit_index = ERR_MV_LEN;
      end
      5: begin
        dma_fault(unit, 1, DMA_EARLY_LAST, 300);
        bit_index = ERR_WIN_LEN;
      end
      6: begin
        dma_fault(unit, 2, DMA_LATE_LAST, 2);
        bit_index = ERR_WIN_LEN;
      end
      default: ;
    endcase
  endfunction

  // Core reset in mid-tile and wrong tile, window and field lengths
  task automatic test_errors();
    zb_regs   set[2];
    zb_expect frame[2];
    zb_expect next_frame[2];
    set[LO] = random_set(3, 1, 0);
    set[HI] = random_set(3, 1, 0);
    program_sets(set[LO], set[HI]);
    frame[LO] = frame_for(LO, set[LO]);
    frame[HI] = frame_for(HI, set[HI]);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    for (int fault = 0; fault < 7; fault++) begin
      int expect_out;
      int bit_index;
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, set[unit]);
        frame[unit].may_cut = 1;
        plant_fault(unit, frame[unit], fault, expect_out, bit_index);
      end
      begin_frames(frame[LO], frame[HI]);
      if (fault == 0) begin
        // Hold tile 2's window requests so that the reset, before mid-cycle, finds them waiting
        while (frame[LO].n_win < 2 || frame[HI].n_win < 2)
          @(posedge clk);
        set_win_stall(LO, 100);
        set_win_stall(HI, 100);
        while (frame[LO].n_out < TILE_PIXELS + 700 || frame[HI].n_out < TILE_PIXELS + 700)
          @(posedge clk);
        for (int unit = 0; unit < 2; unit++)
          if (!request_waiting(unit))
            fail($sformatf("%s: no window request waiting at the core reset", names[unit]));
        next_frame[LO] = frame_for(LO, set[LO]);
        next_frame[HI] = frame_for(HI, set[HI]);
        fork
          core_reset(9, 0.3);
          begin
            #(clk_period_ns * 2);
            for (int unit = 0; unit < 2; unit++) begin
              set_win_stall(unit, 0);
              push_pixels(unit, next_frame[unit].pix);
              push_fields(unit, next_frame[unit].mv);
            end
          end
        join
        await_cuts(frame[LO], frame[HI], -1, 1);
        wait_both_not_pending();
        add_expect(LO, next_frame[LO]);
        add_expect(HI, next_frame[HI]);
        fsync();
        await_frames(next_frame[LO], next_frame[HI]);
      end else begin
        await_cuts(frame[LO], frame[HI], expect_out);
        for (int unit = 0; unit < 2; unit++) begin
          error_expected[unit][bit_index] = 1;
          check_errors(unit, error_expected[unit]);
          clear_errors(unit, error_expected[unit]);
          check_errors(unit, 0);
        end
        next_frame[LO] = frame_for(LO, set[LO]);
        next_frame[HI] = frame_for(HI, set[HI]);
        begin_frames(next_frame[LO], next_frame[HI]);
        await_frames(next_frame[LO], next_frame[HI]);
      end
    end

    // A fault in one instance leaves the other's frame and ERROR alone
    for (int unit = 0; unit < 2; unit++) begin
      int expect_out;
      int bit_index;
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      frame[unit].may_cut = 1;
      plant_fault(unit, frame[unit], unit == LO ? 2 : 5, expect_out, bit_index);
      $display("[%0t] a fault in %s alone", $time, names[unit]);
      begin_frames(frame[LO], frame[HI]);
      fork
        await_cut(unit, frame[unit], expect_out);
        await_frame(1 - unit, frame[1 - unit]);
      join
      error_expected[unit][bit_index] = 1;
      check_both_errors();
      clear_errors(unit, error_expected[unit]);
      next_frame[LO] = frame_for(LO, set[LO]);
      next_frame[HI] = frame_for(HI, set[HI]);
      begin_frames(next_frame[LO], next_frame[HI]);
      await_frames(next_frame[LO], next_frame[HI]);
    end
    check_both_errors();
  endtask

  // Start-of-frame mismatches on each stream, then recovery at the next frame
  task automatic test_sof();
    zb_regs   set;
    zb_expect frame[2];
    zb_expect next_frame[2];
    zb_expect second[2];
    zb_expect third[2];
    set = random_set(3, 1, 0);
    program_sets(set, set);
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    for (int fault = 0; fault < 5; fault++) begin
      int expect_out;
      expect_out = -1;
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, set);
        frame[unit].may_cut = 1;
        next_frame[unit] = frame_for(unit, set);
        case (fault)
          0: begin
            // Drop pix_in_tuser from the first pixel
            frame[unit].pix.beats[0][129] = 0;
            expect_out = 0;
          end
          1: begin
            // Start the next frame upstream at pixel 500 of tile 1
            frame[unit].pix.beats = frame[unit].pix.beats[0 : TILE_PIXELS + 499];
            expect_out = TILE_PIXELS + 500;
          end
          2: begin
            // Drop mv_tuser from the first vector
            frame[unit].mv.beats[0][129] = 0;
            expect_out = 0;
          end
          3: begin
            // Start the next frame's fields at tile 2
            frame[unit].mv.beats = frame[unit].mv.beats[0 : 2 * FIELD_BEATS - 1];
            frame[unit].mv.gate = frame[unit].mv.gate[0 : 2 * FIELD_BEATS - 1];
          end
          4: begin
            dma_fault(unit, 0, DMA_NO_SOF);
            expect_out = 0;
          end
          default: ;
        endcase
      end
      begin_frames(frame[LO], frame[HI]);
      for (int unit = 0; unit < 2; unit++) begin
        // Queue the next frame's beats right behind
        if (fault == 1)
          push_pixels(unit, next_frame[unit].pix);
        if (fault == 3)
          push_fields(unit, next_frame[unit].mv);
      end
      await_cuts(frame[LO], frame[HI], expect_out);
      for (int unit = 0; unit < 2; unit++) begin
        if (fault != 1)
          push_pixels(unit, next_frame[unit].pix);
        if (fault != 3)
          push_fields(unit, next_frame[unit].mv);
        error_expected[unit][ERR_SOF] = 1;
        check_errors(unit, error_expected[unit]);
        clear_errors(unit, error_expected[unit]);
        add_expect(unit, next_frame[unit]);
      end
      $display("[%0t] frames %0d and %0d after the mismatch", $time, next_frame[LO].id,
               next_frame[HI].id);
      fsync();
      await_frames(next_frame[LO], next_frame[HI]);
    end

    // Raise a second error before the late upstream has sent the first frame's pixels
    for (int unit = 0; unit < 2; unit++) begin
      frame[unit] = frame_for(unit, set);
      frame[unit].may_cut = 1;
      frame[unit].mv.beats[0][129] = 0;
      push_fields(unit, frame[unit].mv);
      add_expect(unit, frame[unit]);
    end
    $display("[%0t] frames %0d and %0d: their pixels come late", $time, frame[LO].id,
             frame[HI].id);
    fsync();
    await_error(LO, ERR_SOF);
    await_error(HI, ERR_SOF);
    for (int unit = 0; unit < 2; unit++) begin
      second[unit] = frame_for(unit, set);
      second[unit].may_cut = 1;
      dma_fault(unit, 0, DMA_NO_SOF);
      push_fields(unit, second[unit].mv);
      add_expect(unit, second[unit]);
    end
    $display("[%0t] frames %0d and %0d: the first window has no marker", $time, second[LO].id,
             second[HI].id);
    fsync();
    await_error(LO, ERR_SOF);
    await_error(HI, ERR_SOF);
    for (int unit = 0; unit < 2; unit++) begin
      third[unit] = frame_for(unit, set);
      push_pixels(unit, frame[unit].pix);
      push_pixels(unit, second[unit].pix);
      push_pixels(unit, third[unit].pix);
      push_fields(unit, third[unit].mv);
    end
    await_cuts(frame[LO], frame[HI], 0);
    for (int unit = 0; unit < 2; unit++) begin
      second[unit].closed = 1;
      if (second[unit].n_out != 0)
        fail($sformatf("%s frame %0d: %0d pixels came out, expected none", names[unit],
                       second[unit].id, second[unit].n_out));
      add_expect(unit, third[unit]);
    end
    fsync();
    await_frames(third[LO], third[HI]);

    // Raise an error before the late motion source has sent anything
    for (int unit = 0; unit < 2; unit++) begin
      frame[unit] = frame_for(unit, set);
      frame[unit].may_cut = 1;
      dma_fault(unit, 0, DMA_NO_SOF);
      push_pixels(unit, frame[unit].pix);
      add_expect(unit, frame[unit]);
    end
    $display("[%0t] frames %0d and %0d: the fields come late and the first window has no marker",
             $time, frame[LO].id, frame[HI].id);
    fsync();
    await_error(LO, ERR_SOF);
    await_error(HI, ERR_SOF);
    for (int unit = 0; unit < 2; unit++) begin
      next_frame[unit] = frame_for(unit, set);
      push_fields(unit, frame[unit].mv);
      push_pixels(unit, next_frame[unit].pix);
      push_fields(unit, next_frame[unit].mv);
    end
    await_cuts(frame[LO], frame[HI], 0);
    add_expect(LO, next_frame[LO]);
    add_expect(HI, next_frame[HI]);
    fsync();
    await_frames(next_frame[LO], next_frame[HI]);

    // Raise an error while the DMA has sent nothing of the requested windows
    for (int unit = 0; unit < 2; unit++) begin
      frame[unit] = frame_for(unit, set);
      frame[unit].may_cut = 1;
      frame[unit].mv.beats[0][129] = 0;
      set_ref_stall(unit, 100);
      push_pixels(unit, frame[unit].pix);
      add_expect(unit, frame[unit]);
    end
    $display("[%0t] frames %0d and %0d: the DMA holds its windows", $time, frame[LO].id,
             frame[HI].id);
    fsync();
    while (frame[LO].n_win < 2 || frame[HI].n_win < 2)
      @(posedge clk);
    push_fields(LO, frame[LO].mv);
    push_fields(HI, frame[HI].mv);
    await_error(LO, ERR_SOF);
    await_error(HI, ERR_SOF);
    for (int unit = 0; unit < 2; unit++) begin
      set_ref_stall(unit, 0);
      next_frame[unit] = frame_for(unit, set);
      push_pixels(unit, next_frame[unit].pix);
      push_fields(unit, next_frame[unit].mv);
    end
    await_cuts(frame[LO], frame[HI], 0);
    add_expect(LO, next_frame[LO]);
    add_expect(HI, next_frame[HI]);
    fsync();
    await_frames(next_frame[LO], next_frame[HI]);

    // Mark window 2 as a first window. The stream holds that beat, so the core reset clears it
    // with the DMA.
    for (int unit = 0; unit < 2; unit++) begin
      frame[unit] = frame_for(unit, set);
      frame[unit].may_cut = 1;
      dma_fault(unit, 2, DMA_EXTRA_SOF);
    end
    begin_frames(frame[LO], frame[HI]);
    for (int i = 0; i < 20000 && (frame[LO].n_win < 3 || frame[HI].n_win < 3); i++)
      @(posedge clk);
    repeat (3000) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      error_expected[unit][ERR_SOF] = 1;
      check_errors(unit, error_expected[unit]);
      clear_errors(unit, error_expected[unit]);
    end
    core_reset(4);
    frame[LO].closed = 1;
    frame[HI].closed = 1;
    wait_both_not_pending();
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    motion_owes_markers(3);
    motion_owes_markers(7);
  endtask

  // End several frames in a row with a short window while the motion source has sent nothing.
  // The motion stream then drops the marker of every ended frame, and all streams restart
  // together at the next one.
  task automatic motion_owes_markers(int count);
    zb_regs   one_tile;
    zb_expect ended[2][$];
    zb_expect frame[2];
    zb_expect next_frame[2];
    one_tile = random_set(1, 1, 0);
    program_sets(one_tile, one_tile);
    for (int f = 0; f < count; f++) begin
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, one_tile);
        frame[unit].may_cut = 1;
        dma_fault(unit, 0, DMA_EARLY_LAST, 20);
        push_pixels(unit, frame[unit].pix);
        add_expect(unit, frame[unit]);
      end
      $display("[%0t] frames %0d and %0d: short window, no motion field yet (%0d of %0d)",
               $time, frame[LO].id, frame[HI].id, f + 1, count);
      fsync();
      await_error(LO, ERR_WIN_LEN);
      await_error(HI, ERR_WIN_LEN);
      for (int i = 0; i < 3 * TILE_PIXELS && !(frame[LO].pix.done() && frame[HI].pix.done()); i++)
        @(posedge clk);
      repeat (100) @(posedge clk);
      for (int unit = 0; unit < 2; unit++) begin
        if (!frame[unit].pix.done())
          fail($sformatf("%s frame %0d: the pixel stream kept its beats after the error",
                         names[unit], frame[unit].id));
        frame[unit].closed = 1;
        if (frame[unit].n_out != 0)
          fail($sformatf("%s frame %0d: %0d pixels came out, expected none", names[unit],
                         frame[unit].id, frame[unit].n_out));
        ended[unit].push_back(frame[unit]);
      end
    end

    // Send the ended frames' fields, then a whole frame
    for (int unit = 0; unit < 2; unit++) begin
      next_frame[unit] = frame_for(unit, one_tile);
      for (int i = 0; i < ended[unit].size(); i++)
        push_fields(unit, ended[unit][i].mv);
      push_fields(unit, next_frame[unit].mv);
      push_pixels(unit, next_frame[unit].pix);
    end
    for (int i = 0; i < 1000 && !(ended[LO][count - 1].mv.done() && ended[HI][count - 1].mv.done());
         i++)
      @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      if (!ended[unit][count - 1].mv.done())
        fail($sformatf("%s: the motion stream holds a field of ended frame %0d", names[unit],
                       ended[unit][count - 1].id));
      add_expect(unit, next_frame[unit]);
    end
    $display("[%0t] frames %0d and %0d after %0d ended frames", $time, next_frame[LO].id,
             next_frame[HI].id, count);
    fsync();
    await_frames(next_frame[LO], next_frame[HI]);

    // Bring the sources and the block back in step, should the motion stream have slipped
    if (!sources_idle(LO) || !sources_idle(HI)) begin
      fail("beats left on the streams after the frame");
      core_reset(4);
      wait_both_not_pending();
    end
    frame[LO] = frame_for(LO, one_tile);
    frame[HI] = frame_for(HI, one_tile);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);
  endtask

  // Recovery when one stream has passed the marker and the others have not, and s_fsync
  // inside a frame. Both instances run one set, so they take their pixels in step, u_hi one
  // cycle behind u_lo as its s_fsync is.
  task automatic test_recovery();
    zb_regs   set;
    zb_expect frame[2];
    zb_expect next_frame[2];
    set = random_set(3, 1, 0);
    program_sets(set, set);
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    // End tile 0's field a vector early while the windows are still in flight
    for (int round = 0; round < 2; round++) begin
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, set);
        frame[unit].may_cut = 1;
        frame[unit].mv.beats[FIELD_BEATS - 2][128] = 1;
        frame[unit].mv.beats.delete(FIELD_BEATS - 1);
        frame[unit].mv.gate.delete(FIELD_BEATS - 1);
        set_ref_stall(unit, 90);
      end
      begin_frames(frame[LO], frame[HI]);
      await_cuts(frame[LO], frame[HI], 0);
      for (int unit = 0; unit < 2; unit++) begin
        set_ref_stall(unit, 0);
        error_expected[unit][ERR_MV_LEN] = 1;
        check_errors(unit, error_expected[unit]);
        // Check that a write of other bits leaves the bit set
        clear_errors(unit, 5'b11011);
        check_errors(unit, error_expected[unit]);
        next_frame[unit] = frame_for(unit, set);
      end
      begin_frames(next_frame[LO], next_frame[HI]);
      await_frames(next_frame[LO], next_frame[HI]);
    end

    // Pulse s_fsync twice inside the frames, which starts exactly one more frame
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    while (frame[HI].n_out < 500)
      @(posedge clk);
    fsync();
    error_expected[LO][ERR_FSYNC] = 1;
    error_expected[HI][ERR_FSYNC] = 1;
    while (frame[HI].n_out < 2500)
      @(posedge clk);
    fsync();
    next_frame[LO] = frame_for(LO, set);
    next_frame[HI] = frame_for(HI, set);
    while (!frame[LO].pix.done() || !frame[LO].mv.done() || !frame[HI].pix.done() ||
           !frame[HI].mv.done())
      @(posedge clk);
    for (int unit = 0; unit < 2; unit++)
      start_frame(unit, next_frame[unit]);
    await_frames(frame[LO], frame[HI]);
    await_frames(next_frame[LO], next_frame[HI]);
    repeat (4000) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      error_expected[unit][ERR_FSYNC] = 1;
      check_errors(unit, error_expected[unit]);
      clear_errors(unit, 5'b10000);
      check_errors(unit, 5'b00100);
      clear_errors(unit, 5'b00100);
      check_errors(unit, 0);
    end

    // Pulse s_fsync after the last pixel is taken but before it leaves
    // The drain is not between frames, so FSYNC is set and the frame is held
    // until the pipeline is empty.
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    while (!frame[LO].pix.done())
      @(posedge clk);
    repeat (3) @(posedge clk);
    next_frame[LO] = frame_for(LO, set);
    next_frame[HI] = frame_for(HI, set);
    $display("[%0t] s_fsync while the last pixels are in the pipelines", $time);
    begin_frames(next_frame[LO], next_frame[HI]);
    skip_error_check = 1;
    await_frames(frame[LO], frame[HI]);
    skip_error_check = 0;
    error_expected[LO] |= 5'b10000;
    error_expected[HI] |= 5'b10000;
    await_frames(next_frame[LO], next_frame[HI]);
    clear_errors(LO, 5'b10000);
    clear_errors(HI, 5'b10000);
    check_both_errors();

    second_fsync_cases();
    w1c_meets_event();
    two_events_one_cycle();
  endtask

  // A second s_fsync 1 to 6 cycles after the one that starts a frame has ended, first with the
  // active set and then with a COMMIT pending, so that it falls into the load and interpolation,
  // and once 21 cycles after. The frame has begun, so it is not between frames: FSYNC is set and
  // one more frame follows. A gap of one cycle lands in the cycle in which the frame has been
  // started but the core has not yet left idle.
  task automatic second_fsync_cases();
    zb_regs   set;
    zb_expect frame[2];
    zb_expect extra[2];
    int gaps[13] = '{1, 2, 3, 4, 5, 6, 1, 2, 3, 4, 5, 6, 21};
    set = random_set(1, 1, 0);
    program_sets(set, set);
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);

    foreach (gaps[g]) begin
      bit    with_commit;
      string how;
      with_commit = (g >= 6);
      how = "no COMMIT";
      if (with_commit) begin
        how = "with a COMMIT pending";
        set = random_set(1, 1, 0);
        program_sets(set, set);
        repeat (2) @(posedge pclk);
      end
      frame[LO] = frame_for(LO, set);
      frame[HI] = frame_for(HI, set);
      extra[LO] = frame_for(LO, set);
      extra[HI] = frame_for(HI, set);
      $display("[%0t] second s_fsync %0d cycles after the first ends, %s", $time, gaps[g], how);
      begin_frames(frame[LO], frame[HI]);
      repeat (gaps[g] - 1) @(posedge clk);
      fsync();
      for (int unit = 0; unit < 2; unit++) begin
        start_frame(unit, extra[unit]);
        error_expected[unit][ERR_FSYNC] = 1;
      end
      await_frames(frame[LO], frame[HI]);
      await_held_frames(extra[LO], extra[HI]);
      for (int unit = 0; unit < 2; unit++) begin
        clear_errors(unit, 5'b10000);
        check_errors(unit, 0);
      end
    end
  endtask

  // An FSYNC event and a W1C of FSYNC on the same pclk edge leave the bit set. The pclk edge
  // that takes u_hi's event may differ by one from u_lo's, so the edges are found and checked on
  // u_lo alone.
  task automatic w1c_meets_event();
    zb_regs   set;
    zb_expect frame[2];
    zb_expect extra[2];
    bit [31:0] data;
    bit        err;
    int        seen_at;
    set = random_set(4, 1, 0);
    program_sets(set, set);
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    extra[LO] = frame_for(LO, set);
    extra[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    while (frame[HI].n_out < 100)
      @(posedge clk);
    error_expected[LO][ERR_FSYNC] = 1;
    error_expected[HI][ERR_FSYNC] = 1;

    // Find the pclk edge that sets the bit. A read started k edges after the fork sees a bit
    // set by edge k + 1, and a W1C started there clears at edge k + 3.
    seen_at = -1;
    for (int k = 0; k < 12 && seen_at < 0; k++) begin
      repeat (12) @(posedge pclk);
      reg_write(LO, ADDR_ERROR, 32'h10);
      repeat (4) @(posedge pclk);
      fork
        begin
          repeat (3) @(posedge pclk);
          fsync();
        end
        begin
          repeat (k) @(posedge pclk);
          reg_read(LO, ADDR_ERROR, data, err);
        end
      join
      if (data[ERR_FSYNC])
        seen_at = k;
    end
    $display("[%0t] an FSYNC event is first seen by a read %0d pclk edges after it", $time,
             seen_at);
    if (seen_at < 4)
      fail($sformatf("FSYNC event seen at edge %0d, too early to place a W1C before it", seen_at));

    // Clear from two edges before the set edge to two after it
    for (int offset = -2; offset <= 2; offset++) begin
      bit expect_set;
      repeat (15) @(posedge pclk);
      reg_write(LO, ADDR_ERROR, 32'h10);
      repeat (4) @(posedge pclk);
      fork
        begin
          repeat (3) @(posedge pclk);
          fsync();
        end
        begin
          repeat (seen_at - 2 + offset) @(posedge pclk);
          reg_write(LO, ADDR_ERROR, 32'h10);
        end
      join
      repeat (3) @(posedge pclk);
      reg_read(LO, ADDR_ERROR, data, err);
      expect_set = (offset <= 0);
      $display("[%0t] W1C %0d edges from the FSYNC set edge: ERROR 0x%02h", $time, offset,
               data);
      if (data[ERR_FSYNC] != expect_set)
        fail($sformatf("W1C %0d edges from the FSYNC event: bit %0d, expected %0d", offset,
                       data[ERR_FSYNC], expect_set));
    end
    if (frame[LO].complete() || frame[HI].complete())
      fail("the frames ended before the W1C cases, so their s_fsync pulses were not in a frame");

    // The pulses were merged into one held frame
    start_frame(LO, extra[LO]);
    start_frame(HI, extra[HI]);
    skip_error_check = 1;
    await_frames(frame[LO], frame[HI]);
    await_held_frames(extra[LO], extra[HI]);
    skip_error_check = 0;
    for (int unit = 0; unit < 2; unit++) begin
      clear_errors(unit, 5'b10000);
      check_errors(unit, 0);
    end
  endtask

  // TILE_LEN and FSYNC raised in the same clk cycle: both bits are set
  task automatic two_events_one_cycle();
    zb_regs   set;
    zb_expect frame[2];
    zb_expect next_frame[2];
    int       bad;
    set = random_set(1, 1, 0);
    program_sets(set, set);
    frame[LO] = frame_for(LO, set);
    frame[HI] = frame_for(HI, set);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);
    bad = 300;

    for (int offset = -1; offset <= 1; offset++) begin
      longint due;
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, set);
        frame[unit].may_cut = 1;
        frame[unit].pix.beats[bad][128] = 1;
        next_frame[unit] = frame_for(unit, set);
        start_frame(unit, frame[unit]);
        start_frame(unit, next_frame[unit]);
      end
      $display("[%0t] early pix_in_tlast at pixel %0d, s_fsync sampled %0d cycles from it",
               $time, bad, offset);
      fsync();

      // Pixels flow one a clock inside the tile, so the faulty one is taken at a known cycle
      while (frame[LO].pix.sent < bad - 100)
        @(posedge clk);
      due = frame[LO].pix.accept_cycle[bad - 101] + 101 + offset;
      @(negedge clk);
      while (cycle() < due - 1)
        @(negedge clk);
      s_fsync = 1;
      @(negedge clk);
      s_fsync = 0;
      while (frame[LO].pix.sent <= bad || frame[HI].pix.sent <= bad)
        @(posedge clk);
      if (frame[LO].pix.accept_cycle[bad] + offset != due)
        fail($sformatf("u_lo pixel %0d taken at cycle %0d, not at %0d", bad,
                       frame[LO].pix.accept_cycle[bad], due - offset));
      if (frame[HI].pix.accept_cycle[bad] != frame[LO].pix.accept_cycle[bad] + 1)
        fail($sformatf("u_hi pixel %0d taken at cycle %0d, not one after u_lo's", bad,
                       frame[HI].pix.accept_cycle[bad]));

      // The held s_fsync starts the next frames once the cut ones have drained
      skip_error_check = 1;
      await_frames(next_frame[LO], next_frame[HI]);
      skip_error_check = 0;
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit].closed = 1;
        if (frame[unit].n_out != bad + 1)
          fail($sformatf("%s frame %0d: %0d pixels came out, expected %0d", names[unit],
                         frame[unit].id, frame[unit].n_out, bad + 1));
        error_expected[unit][ERR_TILE_LEN] = 1;
        error_expected[unit][ERR_FSYNC] = 1;
        check_errors(unit, error_expected[unit]);
        clear_errors(unit, error_expected[unit]);
        check_errors(unit, 0);
      end
    end
  endtask

  // Extreme taps and gains, then motion fields that arrive across a tile boundary
  task automatic test_datapath();
    zb_regs   set[2];
    zb_expect frame[2];
    int taps[6][4] = '{'{127, 127, 127, 127}, '{-128, -128, -128, -128}, '{127, -128, 127, -128},
                       '{-128, 127, -128, 127}, '{0, 0, 0, 0}, '{-128, 127, 127, -128}};
    int delays[4] = '{2030, 2045, 2048, 1990};
    conf_fixed = 255;
    for (int f = 0; f < 8; f++) begin
      case (f)
        0: pixel_style = STYLE_WHITE;
        3: pixel_style = STYLE_CHECKER;
        1: pixel_style = STYLE_BLACK;
        2: pixel_style = STYLE_WHITE;
        default: pixel_style = STYLE_RANDOM;
      endcase
      for (int unit = 0; unit < 2; unit++) begin
        set[unit] = random_set(2, 1, f == 0 || f == 3);
        for (int i = 0; i < 16; i++)
          set[unit].set_weight(i, 255);
        if (f >= 1 && f != 3) begin
          int t;
          t = (f == 1) ? 0 : (f == 2) ? 1 : (f - 2);
          for (int p = 0; p < COEF_PHASES; p++)
            set[unit].set_coef(p, taps[t][0], taps[t][1], taps[t][2], taps[t][3]);
        end
        if (f == 6) begin
          for (int c = 0; c < 3; c++) begin
            set[unit].set_gain(0, c, 0);
            set[unit].set_gain(1, c, 4095);
          end
          set[unit].image[ADDR_T] = 511;
        end
        if (f == 7) begin
          for (int c = 0; c < 3; c++) begin
            set[unit].set_gain(0, c, 4095);
            set[unit].set_gain(1, c, 0);
          end
          set[unit].image[ADDR_T] = 128;
        end
      end
      if (f == 7)
        conf_fixed = -1;
      program_sets(set[LO], set[HI]);
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
    end
    pixel_style = STYLE_RANDOM;

    // Alternate the taps between neighbouring phases, so that a position that is off by one
    // phase takes its sample from another pixel. Keep the warp near identity and the vectors
    // short, so that few positions reach the window's clamp, and let the upstream pause.
    conf_fixed = 255;
    mv_range = 12;
    set_stalls(LO, 15, 0, 0, 0);
    set_stalls(HI, 15, 0, 0, 0);
    for (int f = 0; f < 2; f++) begin
      for (int unit = 0; unit < 2; unit++) begin
        set[unit] = random_set(2 + f, 2 + unit, 0);
        for (int b = 0; b < 2; b++) begin
          set[unit].set_warp(b, XX, 16384 + random_range(-300, 300));
          set[unit].set_warp(b, XY, random_range(-200, 200));
          set[unit].set_warp(b, YX, random_range(-200, 200));
          set[unit].set_warp(b, YY, 16384 + random_range(-300, 300));
        end
        for (int p = 0; p < COEF_PHASES; p++)
          if (p % 2 == 0)
            set[unit].set_coef(p, 0, 64, 0, 0);
          else
            set[unit].set_coef(p, 0, 0, 64, 0);
        for (int i = 0; i < 16; i++)
          set[unit].set_weight(i, 128 + 127 * f);
      end
      program_sets(set[LO], set[HI]);
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
    end
    conf_fixed = -1;
    mv_range = 64;
    set_stalls(LO, 0, 0, 0, 0);
    set_stalls(HI, 0, 0, 0, 0);

    foreach (delays[d]) begin
      for (int unit = 0; unit < 2; unit++) begin
        set[unit] = random_set(4 - unit, 1 + unit, 0);
        set_mv_stall(unit, (d % 2) ? 20 : 0);
      end
      program_sets(set[LO], set[HI]);
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, set[unit]);
        // Start tile t's field after pixel delays[d] of tile t - 1
        for (int t = 1; t < frame[unit].tiles(); t++)
          frame[unit].mv.gate[t * FIELD_BEATS] = (t - 1) * TILE_PIXELS + delays[d];
      end
      $display("[%0t] fields held until pixel %0d of the previous tile", $time, delays[d]);
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
    end
    check_both_errors();
  endtask

  // Reference bypass, with every motion field taken, in one instance or both
  task automatic test_bypass();
    zb_regs   set[2];
    zb_expect frame[2];
    for (int f = 0; f < 5; f++) begin
      for (int unit = 0; unit < 2; unit++) begin
        set[unit] = random_set(f == 4 ? 2 : 3 - unit, 1, f == 0 || f == 3 || f == 1 + unit);
        set_mv_stall(unit, (f == 1) ? 50 : 0);
      end
      if (f == 3) begin
        // Double the gains, so that every bit of each current pixel shows at the output
        for (int unit = 0; unit < 2; unit++)
          for (int c = 0; c < 3; c++) begin
            set[unit].set_gain(0, c, 2048);
            set[unit].set_gain(1, c, 2048);
          end
        pixel_style = STYLE_BLACK;
      end
      program_sets(set[LO], set[HI]);
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      if (f == 3)
        for (int unit = 0; unit < 2; unit++) begin
          // Make the first pixel, which waits in the holding register, odd and small
          frame[unit].current[0] = {10'd300 + 10'(unit), 10'd257 + 10'(2 * unit)};
          frame[unit].current[1] = {10'd511, 10'd3};
          add_streams(unit, frame[unit]);
        end
      pixel_style = STYLE_RANDOM;
      begin_frames(frame[LO], frame[HI]);
      await_frames(frame[LO], frame[HI]);
      for (int unit = 0; unit < 2; unit++)
        if (!frame[unit].mv.done())
          fail($sformatf("%s frame %0d: motion field not consumed", names[unit], frame[unit].id));
    end
    check_both_errors();
  endtask

  // Windows past the frame edges
  task automatic test_edges();
    zb_regs   set[2];
    zb_expect frame[2];
    for (int f = 0; f < 9; f++) begin
      mv_range = 64;
      for (int unit = 0; unit < 2; unit++) begin
        set[unit] = random_set(f == 6 ? 4 : 2, f == 6 ? 2 : 1, f == 0);
        case (f)
          1: begin
            // Identity, so tile 0's window starts at (-8, -8)
            for (int b = 0; b < 2; b++) begin
              set[unit].set_warp(b, XX, 16384);
              set[unit].set_warp(b, XY, 0);
              set[unit].set_warp(b, X0, 0);
              set[unit].set_warp(b, YX, 0);
              set[unit].set_warp(b, YY, 16384);
              set[unit].set_warp(b, Y0, 0);
            end
            mv_range = 0;
          end
          2: begin
            // Point left of and above the frame
            for (int b = 0; b < 2; b++) begin
              set[unit].set_warp(b, X0, -300 * 16384);
              set[unit].set_warp(b, Y0, -90 * 16384);
            end
            mv_range = 511;
          end
          3: begin
            // Mirror and point below the right edge
            for (int b = 0; b < 2; b++) begin
              set[unit].set_warp(b, XX, -16384);
              set[unit].set_warp(b, X0, 400 * 16384);
              set[unit].set_warp(b, Y0, 70 * 16384);
            end
            mv_range = 511;
          end
          4: begin
            // Wrap the positions at 28 bits
            for (int b = 0; b < 2; b++) begin
              set[unit].set_warp(b, X0, 28'h7FF_C000);
              set[unit].set_warp(b, XX, 28'h7FF_0000);
              set[unit].set_warp(b, YX, 28'h0FF_0000);
            end
          end
          5: begin
            // Run one tile a row with TILES_X = 0
            set[unit].set_frame(0, 2);
          end
          7: begin
            // Run a frame of one tile, which requests one window
            set[unit].set_frame(1, 0);
          end
          8: begin
            // Run tile rows of one tile
            set[unit].set_frame(1, 5 + 2 * unit);
          end
          default: ;
        endcase
      end
      program_sets(set[LO], set[HI]);
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      begin_frames(frame[LO], frame[HI]);
      if (f == 1) begin
        while (frame[LO].n_win == 0 || frame[HI].n_win == 0)
          @(posedge clk);
        for (int unit = 0; unit < 2; unit++)
          if (frame[unit].results[0].win_x[0] != 14'h3FF8 ||
              frame[unit].results[0].win_y[0] != 14'h3FF8)
            fail($sformatf("%s identity warp: tile 0's window does not start at (-8, -8)",
                           names[unit]));
      end
      await_frames(frame[LO], frame[HI]);
    end
    mv_range = 64;
    check_both_errors();
  endtask

  // Assert both resets, set the test pins while they are low, and release them: presetn with a
  // read of one instance waiting through it, then rst_n before the falling clk edge. With the
  // gates open no APB transfer is made, because the registers behind them load on every edge.
  task automatic both_resets(bit mode, bit gates_open, int unit);
    bit [31:0] data;
    bit err;
    @(posedge pclk);
    #2.3;
    presetn = 0;
    rst_n = 0;
    agent_lo.flush();
    agent_hi.flush();
    apb_defaults();
    repeat (2) @(posedge pclk);
    test_mode = mode;
    scan_en = gates_open;
    agent_lo.direct_reset = mode;
    agent_hi.direct_reset = mode;
    $display("[%0t] s_test_mode %0b, s_scan_en %0b under both resets%s", $time, mode, gates_open,
             gates_open ? "" : $sformatf(", %s read waits", names[unit]));
    fork
      begin
        if (!gates_open) begin
          reg_read(unit, ADDR_T, data, err);
          if (data !== regs[unit].read(ADDR_T) || err)
            fail($sformatf("%s read of T through both resets: 0x%08h err %0d", names[unit],
                           data, err));
        end
      end
      begin
        repeat (3) @(posedge pclk);
        #3.7;
        presetn = 1;
        @(posedge clk);
        #(clk_period_ns * 0.41);
        rst_n = 1;
      end
    join
    if (!gates_open) begin
      wait_both_not_pending(4);
      check_set_readback(LO);
      check_set_readback(HI);
    end
  endtask

  // Program both instances and run one frame each, checked against the model
  task automatic checked_frames(zb_regs lo_set, zb_regs hi_set);
    zb_expect frame[2];
    program_sets(lo_set, hi_set);
    frame[LO] = frame_for(LO, lo_set);
    frame[HI] = frame_for(HI, hi_set);
    begin_frames(frame[LO], frame[HI]);
    await_frames(frame[LO], frame[HI]);
  endtask

  // Test mode set at the south pins reaches u_hi through u_lo. Each reset alone then acts on
  // both instances without its synchronizer, and frames and APB transfers behave as in func.
  task automatic test_mode_resets();
    zb_regs   set[2];
    zb_expect frame[2];
    zb_expect next_frame[2];

    both_resets(1, 0, LO);
    check_read(LO, ADDR_INFO, COEF_PHASES);
    check_read(HI, ADDR_INFO, COEF_PHASES);
    check_both_errors();

    // Run an APB reset alone with accesses through it and right after it
    for (int unit = 0; unit < 2; unit++) begin
      set[unit] = random_set(2, 1, 0);
      load_set(unit, set[unit]);
    end
    apb_reset(HI);
    wait_both_not_pending(4);
    check_set_readback(LO);
    check_set_readback(HI);

    // Reset the core alone in mid-tile, with beats offered on every stream at the release
    for (int unit = 0; unit < 2; unit++) begin
      load_set(unit, set[unit]);
      commit(unit);
      frame[unit] = frame_for(unit, set[unit]);
      frame[unit].may_cut = 1;
    end
    begin_frames(frame[LO], frame[HI]);
    while (frame[HI].n_out < 1200)
      @(posedge clk);
    next_frame[LO] = frame_for(LO, set[LO]);
    next_frame[HI] = frame_for(HI, set[HI]);
    fork
      core_reset(6, 0.62);
      begin
        #(clk_period_ns * 2);
        stale_beats(next_frame[LO], next_frame[HI]);
      end
    join
    check_read(LO, ADDR_T, regs[LO].read(ADDR_T));
    check_read(HI, ADDR_T, regs[HI].read(ADDR_T));
    await_cuts(frame[LO], frame[HI], -1, 1);
    wait_both_not_pending(4);
    add_expect(LO, next_frame[LO]);
    add_expect(HI, next_frame[HI]);
    fsync();
    await_frames(next_frame[LO], next_frame[HI]);

    // Stall every stream in capture, where each clock gate follows its enable
    set_stalls(LO, 25, 30, 20, 30);
    set_stalls(HI, 30, 20, 25, 30);
    checked_frames(random_set(2, 1, 0), random_set(1, 2, 0));
    set_stalls(LO, 0, 0, 0, 0);
    set_stalls(HI, 0, 0, 0, 0);

    // Leave test mode under both resets and run a frame
    both_resets(0, 0, HI);
    set[LO] = random_set(2, 1, 0);
    set[HI] = random_set(2, 1, 0);
    checked_frames(set[LO], set[HI]);
  endtask

  // Drive random data on the scan inputs, the APB pins and every stream for a number of clk
  // cycles. No beat carries a start marker and s_fsync stays low, so that each instance drops
  // the beats and starts no frame.
  task automatic shift_random(int cycles);
    for (int unit = 0; unit < 2; unit++) begin
      zb_stream junk;
      junk = new($sformatf("%s pixels in shift", names[unit]));
      for (int i = 0; i < cycles / 2; i++)
        junk.add(0, $urandom_range(1), 128'($urandom));
      push_pixels(unit, junk);
      junk = new($sformatf("%s fields in shift", names[unit]));
      for (int i = 0; i < cycles / 3; i++)
        junk.add(0, $urandom_range(1), 128'($urandom));
      push_fields(unit, junk);
      junk = new($sformatf("%s window beats in shift", names[unit]));
      for (int i = 0; i < cycles / 3; i++)
        junk.add(0, $urandom_range(1), {$urandom, $urandom, $urandom, $urandom});
      push_window_beats(unit, junk);
    end
    $display("[%0t] shift: %0d clk cycles of random scan, APB and stream inputs", $time, cycles);
    fork
      repeat (cycles) begin
        @(posedge clk);
        scan_in <= 8'($urandom);
      end
      repeat (int'(cycles * clk_period_ns / pclk_period_ns)) begin
        @(posedge pclk);
        lo_psel <= 1'($urandom);
        hi_psel <= 1'($urandom);
        s_penable <= 1'($urandom);
        s_pwrite <= 1'($urandom);
        s_paddr <= 12'($urandom);
        s_pwdata <= $urandom;
        s_pstrb <= 4'($urandom);
        s_pprot <= 3'($urandom);
      end
    join

    // Return the pins to idle
    @(posedge pclk);
    lo_psel <= 0;
    hi_psel <= 0;
    s_penable <= 0;
    s_pwrite <= 0;
    @(posedge clk);
    scan_in <= 0;
  endtask

  // Shift with every clock gate open. The registers behind the gates then load on every edge,
  // so the traffic is lost, but no control output may be unknown at any clock edge, the block
  // must leave the mode, and the first frame after a core reset must match the model.
  task automatic test_open_gates();
    zb_regs set[2];
    watch_controls = 1;
    both_resets(1, 1, HI);
    shift_random(1500);

    // Close the gates in capture, then leave test mode under both resets
    @(posedge clk);
    #(clk_period_ns * 0.1);
    scan_en = 0;
    repeat (20) @(posedge clk);
    both_resets(0, 0, LO);

    // Reset the core alone and run a checked frame with the upstream pausing between pixels
    core_reset(4, 0.66);
    wait_both_not_pending(4);
    set_stalls(LO, 30, 0, 0, 0);
    set_stalls(HI, 30, 0, 0, 0);
    for (int unit = 0; unit < 2; unit++)
      set[unit] = random_set(2 - unit, 1 + unit, 0);
    checked_frames(set[LO], set[HI]);
    set_stalls(LO, 0, 0, 0, 0);
    set_stalls(HI, 0, 0, 0, 0);
    watch_controls = 0;
    $display("[%0t] control outputs checked for unknown values at %0d clk and %0d pclk edges",
             $time, watched_clk_edges, watched_pclk_edges);
  endtask

  // The DMA sends the first beat of the next frame's first window, with tlast 0, in place of
  // window 2. Each instance ends the frame with SOF and holds that beat, which enters the next
  // frame as beat 0 of its first window. The DMA then answers that window with beats 1 to 479.
  // Full weights and vectors aimed at the window's corner block carry the held beat to the
  // output, and the second round sends its complement, so that every bit is seen at 0 and 1.
  task automatic test_held_marker();
    zb_regs   set;
    zb_expect frame[2];
    zb_expect next_frame[2];
    set = random_set(3, 1, 0);
    for (int i = 0; i < 16; i++)
      set.set_weight(i, 255);
    conf_fixed = 255;
    program_sets(set, set);
    for (int round = 0; round < 2; round++) begin
      for (int unit = 0; unit < 2; unit++) begin
        frame[unit] = frame_for(unit, set);
        frame[unit].may_cut = 1;
        dma_fault(unit, 2, DMA_NEXT_FIRST, round);
      end
      $display("[%0t] the next frame's first window beat comes in place of window 2", $time);
      begin_frames(frame[LO], frame[HI]);
      await_cuts(frame[LO], frame[HI], -1);
      for (int unit = 0; unit < 2; unit++) begin
        error_expected[unit][ERR_SOF] = 1;
        check_errors(unit, error_expected[unit]);
        clear_errors(unit, error_expected[unit]);
        next_frame[unit] = frame_for(unit, set);
        aim_at_corner(next_frame[unit]);
        dma_fault(unit, 0, DMA_SENT_EARLY);
      end
      $display("[%0t] the first window of the next frames is the held beat and beats 1 to 479",
               $time);
      begin_frames(next_frame[LO], next_frame[HI]);
      await_frames(next_frame[LO], next_frame[HI]);
    end
    conf_fixed = -1;
  endtask

  // Aim tile 0's vectors at the top-left block of its window. Each 8x8 block's first pixel lands
  // on one of columns 1 to 4 and rows 1 to 4, at one of four phases, so that the output reads
  // every sample of the window's first beat.
  function automatic void aim_at_corner(zb_expect frame);
    zb_active active;
    longint   left;
    longint   top;
    active = frame.candidates[0];
    left = 64 * sext(active.window_x(0, 0), 14);
    top = 64 * sext(active.window_y(0, 0), 14);
    for (int b = 0; b < FIELD_BEATS; b++) begin
      int     bx;
      int     by;
      longint mvx;
      longint mvy;
      bx = b % 8;
      by = b / 8;
      mvx = (64 * (1 + bx % 4) + 16 * by - ((active.pos_x(8 * bx, 8 * by) >>> 8) - left)) >>> 4;
      mvy = (64 * (1 + by % 4) + 16 * (bx / 2) - ((active.pos_y(8 * bx, 8 * by) >>> 8) - top)) >>> 4;
      frame.fields[b][9:0] = 10'(clamp(mvx, -512, 511));
      frame.fields[b][19:10] = 10'(clamp(mvy, -512, 511));
      frame.mv.beats[b][31:0] = frame.fields[b];
    end
  endfunction

  // Review case N1 in both instances: a frame sync about 5 ns, 25 ns and 30 ns after a core
  // reset of three cycles, which falls just after a pclk edge. Each instance must wait for the
  // reload of its own programmed set and run that set, checked against it alone.
  task automatic test_fsync_after_reset();
    zb_regs   set[2];
    zb_expect frame[2];
    real      delays[3] = '{5.0, 25.0, 30.0};
    set[LO] = random_set(2, 1, 0);
    set[HI] = random_set(1, 2, 0);

    // End any frame that the test before left running, such as those of apb's frame syncs
    core_reset(4);
    wait_both_not_pending();
    checked_frames(set[LO], set[HI]);

    foreach (delays[k]) begin
      realtime release_time;
      wait_both_not_pending();
      @(posedge pclk);
      core_reset(3);
      release_time = $realtime;
      frame[LO] = frame_for(LO, set[LO]);
      frame[HI] = frame_for(HI, set[HI]);
      begin_frames(frame[LO], frame[HI], 0);
      while ($realtime < release_time + delays[k] - clk_period_ns)
        @(posedge clk);
      @(negedge clk);
      s_fsync = 1;
      $display("[%0t] s_fsync %0.1f ns after rst_n rose", $time, $realtime - release_time);
      @(negedge clk);
      s_fsync = 0;
      await_frames(frame[LO], frame[HI]);

      // End frames that ran another set, and serve the reloads, so that the next delay starts
      // from the same state
      if (frame[LO].failed || frame[HI].failed) begin
        core_reset(4);
        frame[LO].closed = 1;
        frame[HI].closed = 1;
      end
    end
    wait_both_not_pending();
    check_both_errors();
  endtask

  // Review case R5.6 in both instances: s_fsync rises a few cycles before a core reset of three
  // cycles, starting frames that the reset ends, and stays high through the reset and the
  // reloads. No frame may start until s_fsync falls and rises again, and the frames after that
  // edge run the programmed sets with ERROR at 0.
  task automatic test_fsync_level();
    zb_regs   set[2];
    zb_expect frame[2];
    bit       quiet_done;
    set[LO] = random_set(1, 2, 0);
    set[HI] = random_set(2, 1, 0);
    wait_both_not_pending();
    checked_frames(set[LO], set[HI]);
    wait_both_not_pending();

    // Raise s_fsync, which starts both frames, and reset the core under it
    frame[LO] = frame_for(LO, set[LO]);
    frame[HI] = frame_for(HI, set[HI]);
    frame[LO].may_cut = 1;
    frame[HI].may_cut = 1;
    begin_frames(frame[LO], frame[HI], 0);
    @(negedge clk);
    s_fsync = 1;
    repeat (8) @(posedge clk);
    $display("[%0t] s_fsync high across the core reset", $time);
    core_reset(3);
    frame[LO].closed = 1;
    frame[HI].closed = 1;

    // Check that no frame starts in either instance while the level stays high
    frame[LO] = frame_for(LO, set[LO]);
    frame[HI] = frame_for(HI, set[HI]);
    begin_frames(frame[LO], frame[HI], 0);
    quiet_done = 0;
    fork
      begin
        wait_both_not_pending(4);
        repeat (300) @(posedge clk);
        quiet_done = 1;
      end
      while (!quiet_done) begin
        @(negedge clk);
        for (int unit = 0; unit < 2; unit++)
          if (request_waiting(unit) || out_valid(unit) || frame[unit].pix.sent > 1) begin
            fail($sformatf("%s: a frame started from the s_fsync level after the core reset (win_valid %0b, pix_out_valid %0b, %0d pixels taken)",
                           names[unit], request_waiting(unit), out_valid(unit),
                           frame[unit].pix.sent));
            quiet_done = 1;
          end
      end
    join

    // Drop s_fsync and send one rising edge
    @(negedge clk);
    s_fsync = 0;
    $display("[%0t] s_fsync falls", $time);
    repeat (20) @(posedge clk);
    fsync();
    await_frames(frame[LO], frame[HI]);
    check_both_errors();
  endtask

  // Two tile rows of one tile in each instance, whose first centres lie at y = 316 (u_lo) and
  // y = -84 (u_hi). Bit 8 of the row's first centre (256 lines), which the walker starts the
  // next row from, is then 1 in both instances, and the second request shows it.
  task automatic test_centre_rows();
    zb_regs set[2];
    int     first_y[2] = '{300, -100};
    for (int unit = 0; unit < 2; unit++) begin
      set[unit] = random_set(1, 2, 0);
      for (int b = 0; b < 2; b++) begin
        set[unit].set_warp(b, XX, 16384);
        set[unit].set_warp(b, XY, 0);
        set[unit].set_warp(b, X0, 200 * 16384);
        set[unit].set_warp(b, YX, 0);
        set[unit].set_warp(b, YY, 16384);
        set[unit].set_warp(b, Y0, first_y[unit] * 16384);
      end
    end
    checked_frames(set[LO], set[HI]);
  endtask

  // Run the tests named in +test, separated by commas, in order once both instances are out of
  // reset. Each test runs in a process of its own, so that the simulator builds it as a
  // function of its own, and prints its own result. Each process waits for an event, since a
  // wait on an expression is evaluated at every time step, and keeps its body inside a loop,
  // because the simulator may otherwise split it between a fork and its join.
  typedef enum int {
    RUN_NONE, RUN_APB, RUN_FRAMES, RUN_STALLS, RUN_RESETS, RUN_COMMIT_RESET, RUN_DR3,
    RUN_ERRORS, RUN_SOF, RUN_RECOVERY, RUN_DATAPATH, RUN_BYPASS, RUN_EDGES, RUN_TEST_MODE,
    RUN_OPEN_GATES, RUN_HELD_MARKER, RUN_N1, RUN_CENTRE_ROWS, RUN_R56
  } run_t;

  string test_list[$];
  run_t  current_test = RUN_NONE;
  bit    test_done = 0;
  bit    finished = 0;
  event  test_start;

  function automatic run_t run_of(string name);
    case (name)
      "apb": return RUN_APB;
      "frames": return RUN_FRAMES;
      "stalls": return RUN_STALLS;
      "resets": return RUN_RESETS;
      "commit_reset": return RUN_COMMIT_RESET;
      "dr3": return RUN_DR3;
      "errors": return RUN_ERRORS;
      "sof": return RUN_SOF;
      "recovery": return RUN_RECOVERY;
      "datapath": return RUN_DATAPATH;
      "bypass": return RUN_BYPASS;
      "edges": return RUN_EDGES;
      "test_mode": return RUN_TEST_MODE;
      "open_gates": return RUN_OPEN_GATES;
      "held_marker": return RUN_HELD_MARKER;
      "n1": return RUN_N1;
      "centre_rows": return RUN_CENTRE_ROWS;
      "r56": return RUN_R56;
      default: return RUN_NONE;
    endcase
  endfunction

  function automatic int total_errors();
    return errors + agent_lo.errors + agent_hi.errors;
  endfunction

  initial begin
    int seed;
    int from;
    errors = 0;
    commits[LO] = 0;
    commits[HI] = 0;
    error_expected[LO] = 0;
    error_expected[HI] = 0;
    mv_range = 64;
    conf_fixed = -1;
    pixel_style = STYLE_RANDOM;
    skip_error_check = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period_ns,
             pclk_period_ns);

    // Split the list
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    power_up();
    foreach (test_list[i]) begin
      int errors_before;
      if (run_of(test_list[i]) == RUN_NONE) begin
        fail($sformatf("unknown test %s", test_list[i]));
        continue;
      end
      errors_before = total_errors();
      $display("[%0t] test %s begins", $time, test_list[i]);
      test_done = 0;
      current_test = run_of(test_list[i]);
      -> test_start;
      wait (test_done);
      current_test = RUN_NONE;
      $display("[%0t] test %s: %s, %0d errors", $time, test_list[i],
               total_errors() == errors_before ? "passed" : "FAILED",
               total_errors() - errors_before);
    end
    finished = 1;
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_APB) begin
      test_apb();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_FRAMES) begin
      test_frames();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_STALLS) begin
      test_stalls();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_RESETS) begin
      test_resets();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_COMMIT_RESET) begin
      test_commit_reset();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_DR3) begin
      test_dr3();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_ERRORS) begin
      test_errors();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_SOF) begin
      test_sof();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_RECOVERY) begin
      test_recovery();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_DATAPATH) begin
      test_datapath();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_BYPASS) begin
      test_bypass();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_EDGES) begin
      test_edges();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_TEST_MODE) begin
      test_mode_resets();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_OPEN_GATES) begin
      test_open_gates();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_HELD_MARKER) begin
      test_held_marker();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_N1) begin
      test_fsync_after_reset();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_CENTRE_ROWS) begin
      test_centre_rows();
      test_done = 1;
    end
  end

  initial forever begin
    @(test_start);
    if (current_test == RUN_R56) begin
      test_fsync_level();
      test_done = 1;
    end
  end

  // Report when the test has ended
  initial begin
    wait (finished);
    repeat (50) @(posedge clk);

    errors += agent_lo.errors + agent_hi.errors;
    $display("%0d frames checked, %0d windows served, %0d commits, %0d errors",
             agent_lo.frames_checked + agent_hi.frames_checked,
             agent_lo.windows_served + agent_hi.windows_served, commits[LO] + commits[HI],
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
