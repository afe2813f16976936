// Blender block testbench

module zblend_tb;
  import zblend_model_pkg::*;
  import zblend_bench_pkg::*;

  localparam int STYLE_RANDOM  = 0;
  localparam int STYLE_WHITE   = 1;
  localparam int STYLE_BLACK   = 2;
  localparam int STYLE_CHECKER = 3;

  // 1.1 GHz over 60 Hz
  localparam longint FRAME_PERIOD = 18333333;

  // clocks and resets
  real  clk_period_ns;
  real  pclk_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic test_mode;

  // APB and frame timing
  logic        psel;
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

  // streams
  wire         pix_in_tvalid;
  wire         pix_in_tready;
  wire [19:0]  pix_in_tdata;
  wire         pix_in_tuser;
  wire         pix_in_tlast;
  wire         ref_tvalid;
  wire         ref_tready;
  wire [127:0] ref_tdata;
  wire         ref_tuser;
  wire         ref_tlast;
  wire         mv_tvalid;
  wire         mv_tready;
  wire [31:0]  mv_tdata;
  wire         mv_tuser;
  wire         mv_tlast;
  wire         win_valid;
  wire         win_ready;
  wire [13:0]  win_x;
  wire [13:0]  win_y;
  wire         win_sof;
  wire         pix_out_valid;
  wire [19:0]  pix_out_data;
  wire         pix_out_user;
  wire         pix_out_last;

  // response of the instance above, which the bench plays
  logic [31:0] above_prdata;
  logic        above_pready;
  logic        above_pslverr;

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
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tuser     (ref_tuser),
    .ref_tlast     (ref_tlast),
    .mv_tvalid     (mv_tvalid),
    .mv_tready     (mv_tready),
    .mv_tdata      (mv_tdata),
    .mv_tuser      (mv_tuser),
    .mv_tlast      (mv_tlast),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_x         (win_x),
    .win_y         (win_y),
    .win_sof       (win_sof),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_user  (pix_out_user),
    .pix_out_last  (pix_out_last),
    .s_paddr       (s_paddr),
    .s_pprot       (s_pprot),
    .s_penable     (s_penable),
    .s_pwrite      (s_pwrite),
    .s_pwdata      (s_pwdata),
    .s_pstrb       (s_pstrb),
    .s_prdata      (s_prdata),
    .s_pready      (s_pready),
    .s_pslverr     (s_pslverr),
    .s_fsync       (s_fsync),
    .s_scan_en     (1'b0),
    .s_test_mode   (test_mode),
    .s_scan_in     (8'd0),
    .n_paddr       (n_paddr),
    .n_pprot       (n_pprot),
    .n_penable     (n_penable),
    .n_pwrite      (n_pwrite),
    .n_pwdata      (n_pwdata),
    .n_pstrb       (n_pstrb),
    .n_prdata      (above_prdata),
    .n_pready      (above_pready),
    .n_pslverr     (above_pslverr),
    .n_fsync       (n_fsync),
    .n_scan_en     (n_scan_en),
    .n_test_mode   (n_test_mode),
    .n_scan_out    (n_scan_out)
  );

  zblend_agent #(.NAME("dut")) agent (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_tvalid (pix_in_tvalid),
    .pix_in_tready (pix_in_tready),
    .pix_in_tdata  (pix_in_tdata),
    .pix_in_tuser  (pix_in_tuser),
    .pix_in_tlast  (pix_in_tlast),
    .ref_tvalid    (ref_tvalid),
    .ref_tready    (ref_tready),
    .ref_tdata     (ref_tdata),
    .ref_tuser     (ref_tuser),
    .ref_tlast     (ref_tlast),
    .mv_tvalid     (mv_tvalid),
    .mv_tready     (mv_tready),
    .mv_tdata      (mv_tdata),
    .mv_tuser      (mv_tuser),
    .mv_tlast      (mv_tlast),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_x         (win_x),
    .win_y         (win_y),
    .win_sof       (win_sof),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_user  (pix_out_user),
    .pix_out_last  (pix_out_last)
  );

  string    test_name;
  int       errors;
  zb_regs   regs;
  int       commits;
  bit [4:0] error_expected;
  int       mv_range;
  int       conf_fixed;
  int       pixel_style;
  longint   span_cycles;
  int       span_tiles;
  longint   gap_max;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR @%0t: %s", $time, text);
  endfunction

  // Verdict of one case within a run
  string case_name;
  int    case_start_errors;

  function automatic void case_begin(string name);
    case_name = name;
    case_start_errors = errors + agent.errors;
    $display("[%0t] CASE %s", $time, name);
  endfunction

  function automatic void case_end();
    int count;
    count = errors + agent.errors - case_start_errors;
    $display("[%0t] CASE %s %s, %0d errors", $time, case_name, (count == 0) ? "PASS" : "FAIL",
             count);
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

  // Count pclk edges ahead of the edge, so that a process woken by an edge reads its number
  longint pclk_edges = 0;

  always begin
    real low_half;
    low_half = $floor(clk_period_ns * 500.0) / 1000.0;
    #(low_half) clk = 1;
    #(clk_period_ns - low_half) clk = 0;
  end

  initial begin
    #3.217;
    forever begin
      pclk_edges++;
      pclk = 1;
      #(pclk_period_ns / 2);
      pclk = 0;
      #(pclk_period_ns / 2);
    end
  end

  // Watchdog, which a test of a large frame moves out
  realtime watchdog_ns = 2.0e6;
  initial begin
    #2ms;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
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

  // Check when the streams open after a core reset: at the second clk edge that sees rst_n
  // high, through the synchronizer, or as rst_n rises in test mode
  int core_releases = 0;
  always @(posedge rst_n) begin
    int release_number;
    core_releases++;
    release_number = core_releases;
    if (test_mode) begin
      @(negedge clk);
      if (rst_n && release_number == core_releases &&
          !(pix_in_tready && ref_tready && mv_tready))
        fail($sformatf("test mode: tready pix %0b ref %0b mv %0b in the cycle rst_n rose",
                       pix_in_tready, ref_tready, mv_tready));
    end else begin
      @(posedge clk);
      @(negedge clk);
      if (rst_n && release_number == core_releases && (pix_in_tready || ref_tready || mv_tready))
        fail($sformatf("tready pix %0b ref %0b mv %0b one clk edge after rst_n rose",
                       pix_in_tready, ref_tready, mv_tready));
      @(posedge clk);
      @(negedge clk);
      if (rst_n && release_number == core_releases &&
          !(pix_in_tready && ref_tready && mv_tready))
        fail($sformatf("tready pix %0b ref %0b mv %0b two clk edges after rst_n rose",
                       pix_in_tready, ref_tready, mv_tready));
    end
  end

  // Check that every reset pulse lasts two cycles of its clock
  // The constraints leave a reset's assertion untimed to the data pins, which
  // holds only while each reset stays low for several cycles. The one case
  // that asks for a core reset of one edge, in test mode, sets one_edge_reset
  // and is held to exactly one edge instead.
  int rst_low_cycles = 0;
  int preset_low_cycles = 0;
  bit one_edge_reset = 0;
  always @(posedge clk) begin
    if (!rst_n)
      rst_low_cycles++;
    else if (rst_low_cycles != 0) begin
      if (one_edge_reset && (rst_low_cycles != 1 || !test_mode))
        fail($sformatf("rst_n was low for %0d clk edges with s_test_mode %0b, expected one edge in test mode",
                       rst_low_cycles, test_mode));
      if (!one_edge_reset && rst_low_cycles < 2)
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

  // Check the feedthroughs and the registered frame sync
  // The pin register has no reset, so judge it from its second edge on
  logic fsync_seen;
  int   fsync_edges = 0;
  always @(posedge clk) begin
    if (fsync_edges < 2)
      fsync_edges++;
    if (fsync_edges == 2 && n_fsync !== fsync_seen)
      fail($sformatf("n_fsync=%0b, expected s_fsync of the previous cycle (%0b)", n_fsync,
                     fsync_seen));
    fsync_seen = s_fsync;
    if (n_paddr !== s_paddr || n_pprot !== s_pprot || n_penable !== s_penable ||
        n_pwrite !== s_pwrite || n_pwdata !== s_pwdata || n_pstrb !== s_pstrb)
      fail("APB request feedthrough differs from its south pins");
    if (n_scan_en !== 1'b0 || n_test_mode !== test_mode)
      fail("scan feedthrough differs from its south pins");
  end

  // APB master

  task automatic apb(input bit write, input int addr, input bit [31:0] wdata, input bit [3:0] strb,
                     output bit [31:0] rdata, output bit err);
    int waits;
    bit ready;
    string kind;
    longint setup_end;
    longint release_end;
    longint expected_end;
    kind = write ? "write" : "read";
    @(posedge pclk);
    setup_end = pclk_edges + 1;
    psel <= 1;
    s_penable <= 0;
    s_pwrite <= write;
    s_paddr <= 12'(addr);
    s_pwdata <= write ? wdata : 32'h0;
    s_pstrb <= write ? strb : 4'h0;
    s_pprot <= 3'($urandom);
    @(posedge pclk);
    s_penable <= 1;
    // Sample the response mid-cycle. A reset asserted before the edge holds the transfer.
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
      ready = s_pready;
      rdata = s_prdata;
      err = s_pslverr;
      if (ready && presetn !== 1'b1)
        fail($sformatf("APB %s of 0x%03h: pready high while presetn is low", kind, addr));
      @(posedge pclk);
      if (presetn !== 1'b1)
        ready = 0;
    end while (!ready && waits < 1000);
    if (!ready)
      fail($sformatf("APB %s 0x%03h never completed", kind, addr));
    // The synchronizer holds the APB side in reset for two edges after presetn rises. In test
    // mode it is bypassed.
    if (presetn !== 1'b1 || (!preset_release_direct && $realtime - preset_release < 2 * pclk_period_ns))
      fail($sformatf("APB %s of 0x%03h completed in APB reset", kind, addr));
    // Check the access cycles. pready is registered at the first edge that finds the setup
    // phase over and the APB side out of reset, which is the third edge that sees presetn high,
    // or the first in test mode.
    release_end = preset_release_edge + (preset_release_direct ? 1 : 3);
    expected_end = ((setup_end > release_end) ? setup_end : release_end) + 1;
    if (pclk_edges != expected_end)
      fail($sformatf("APB %s of 0x%03h ended at pclk edge %0d, expected %0d (setup ended at %0d, presetn rose before %0d%s)",
                     kind, addr, pclk_edges, expected_end, setup_end, preset_release_edge + 1,
                     preset_release_direct ? ", test mode" : ""));
    psel <= 0;
    s_penable <= 0;
  endtask

  // A transfer to the instance above passes its response, wait states included
  task automatic apb_above(int waits, bit [31:0] data, bit err);
    bit [31:0] rdata;
    bit rerr;
    int cycles;
    @(posedge pclk);
    psel <= 0;
    s_penable <= 0;
    s_pwrite <= 0;
    s_paddr <= 12'($urandom);
    s_pstrb <= 0;
    above_pready <= 0;
    above_prdata <= 32'($urandom);
    above_pslverr <= 1'($urandom);
    @(posedge pclk);
    s_penable <= 1;
    cycles = 0;
    forever begin
      if (cycles == waits) begin
        above_pready <= 1;
        above_prdata <= data;
        above_pslverr <= err;
      end
      @(negedge pclk);
      cycles++;
      rdata = s_prdata;
      rerr = s_pslverr;
      if (s_pready || cycles >= 100) begin
        @(posedge pclk);
        break;
      end
      @(posedge pclk);
    end
    if (cycles != waits + 1 || rdata !== data || rerr !== err)
      fail($sformatf("transfer above: %0d cycles, 0x%08h err %0d; expected %0d, 0x%08h err %0d",
                     cycles, rdata, rerr, waits + 1, data, err));
    s_penable <= 0;
    above_pready <= 1;
    above_pslverr <= 1;
    above_prdata <= 32'hA5C3_0F69;
  endtask

  // expect_err: 0 or 1, or -1 for either
  task automatic reg_write(int addr, bit [31:0] data, bit [3:0] strb = 4'hF, int expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb(1, addr, data, strb, rdata, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("write 0x%03h = 0x%08h: PSLVERR %0d, expected %0d", addr, data, err,
                     expect_err));
    if (!err)
      regs.write(addr, data, strb);
  endtask

  task automatic reg_read(int addr, output bit [31:0] data, output bit err);
    apb(0, addr, 0, 0, data, err);
  endtask

  task automatic check_read(int addr, bit [31:0] value, bit expect_err = 0);
    bit [31:0] data;
    bit err;
    reg_read(addr, data, err);
    if (data !== value || err !== expect_err)
      fail($sformatf("read 0x%03h: 0x%08h err %0d, expected 0x%08h err %0d", addr, data, err, value,
                     expect_err));
  endtask

  task automatic check_set_readback();
    int list[$];
    zb_regs::addresses(list);
    foreach (list[i])
      check_read(list[i], regs.read(list[i]));
  endtask

  task automatic check_errors(bit [4:0] value);
    check_read(ADDR_ERROR, {27'd0, value});
  endtask

  task automatic clear_errors(bit [4:0] bits);
    reg_write(ADDR_ERROR, {27'd0, bits});
    error_expected &= ~bits;
  endtask

  // Poll ERROR until a bit is set, then clear it
  task automatic await_error(int bit_index);
    bit [31:0] data;
    bit err;
    for (int i = 0; i < 500; i++) begin
      reg_read(ADDR_ERROR, data, err);
      if (data[bit_index]) begin
        clear_errors(5'(1 << bit_index));
        return;
      end
    end
    fail($sformatf("ERROR bit %0d never set", bit_index));
  endtask

  task automatic wait_not_pending(int limit_us = 20);
    bit [31:0] data;
    bit err;
    for (int i = 0; i < limit_us * 20; i++) begin
      reg_read(ADDR_STATUS, data, err);
      if (!data[0])
        return;
    end
    fail("STATUS.PENDING stayed set");
  endtask

  task automatic load_set(zb_regs target);
    int list[$];
    zb_regs::addresses(list);
    foreach (list[i])
      if (regs.read(list[i]) != target.read(list[i]))
        reg_write(list[i], target.read(list[i]));
  endtask

  task automatic commit(int expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb(1, ADDR_COMMIT, 1, 4'hF, rdata, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("COMMIT: PSLVERR %0d, expected %0d", err, expect_err));
    if (!err)
      commits++;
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
    test_mode = 0;
    psel = 0;
    s_penable = 0;
    s_pwrite = 0;
    s_paddr = 0;
    s_pprot = 0;
    s_pwdata = 0;
    s_pstrb = 0;
    s_fsync = 0;
    above_prdata = 32'hA5C3_0F69;
    above_pready = 1;
    above_pslverr = 1;
    regs = new();
    #31.3;
    presetn = 1;
    #7.9;
    rst_n = 1;
    // Wait for the reset reload, which needs no s_fsync
    wait_not_pending(5);
  endtask

  // Core reset alone, at an arbitrary phase; the sources share it
  task automatic core_reset(int low_cycles, real phase = 0.37);
    @(posedge clk);
    #(clk_period_ns * phase);
    rst_n = 0;
    agent.flush();
    $display("[%0t] core reset for %0d cycles", $time, low_cycles);
    repeat (low_cycles) @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1;
  endtask

  // APB reset alone: one access waits through it, one starts right after
  task automatic apb_reset();
    bit [31:0] data;
    bit err;
    @(posedge pclk);
    #3.1;
    presetn = 0;
    regs.set_defaults();
    error_expected = 0;
    $display("[%0t] APB reset with an access waiting", $time);
    fork
      begin
        reg_read(ADDR_FRAME, data, err);
        if (data !== regs.read(ADDR_FRAME) || err)
          fail($sformatf("read of FRAME through APB reset: 0x%08h err %0d", data, err));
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
    $display("[%0t] APB reset with an access in the first cycle after it", $time);
    repeat (3) @(posedge pclk);
    #1.9;
    presetn = 1;
    check_read(ADDR_T, regs.read(ADDR_T));
    check_read(ADDR_WEIGHT + 4, regs.read(ADDR_WEIGHT + 4));

    $display("[%0t] APB reset inside an access phase", $time);
    fork
      begin
        reg_read(ADDR_A_GAIN + 4, data, err);
        if (data !== regs.read(ADDR_A_GAIN + 4) || err)
          fail($sformatf("read across the APB reset: 0x%08h err %0d", data, err));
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

  function automatic zb_expect make_frame(zb_active candidates[$]);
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
    frame.pix = new($sformatf("pixels %0d", agent.frames.size()));
    foreach (frame.current[i]) begin
      bit [19:0] pixel;
      pixel = frame.current[i];
      frame.pix.add(i == 0, i % TILE_PIXELS == TILE_PIXELS - 1, {108'd0, pixel});
    end
    frame.mv = new($sformatf("fields %0d", agent.frames.size()));
    frame.mv.link = frame.pix;
    foreach (frame.fields[i])
      frame.mv.add(i == 0, i % FIELD_BEATS == FIELD_BEATS - 1, {96'd0, frame.fields[i]});
    return frame;
  endfunction

  function automatic zb_expect frame_for(zb_regs set);
    zb_active candidates[$];
    candidates.push_back(zb_active::load(set, "programmed"));
    return make_frame(candidates);
  endfunction

  task automatic begin_frame(zb_expect frame, bit pulse = 1);
    agent.push_pixels(frame.pix);
    agent.push_fields(frame.mv);
    agent.add_expect(frame);
    $display("[%0t] frame %0d: %0dx%0d tiles, %s", $time, frame.id, frame.candidates[0].tiles_x,
             frame.candidates[0].tiles_y, frame.candidates[0].bypass ? "bypass" : "blend");
    if (pulse)
      fsync();
  endtask

  bit skip_error_check;

  task automatic await_frame(zb_expect frame);
    longint limit;
    limit = agent.cycle + 8 * longint'(frame.pixels()) + 30000;
    while (!frame.complete() && agent.cycle < limit)
      @(posedge clk);
    if (!frame.complete())
      fail($sformatf("frame %0d: %0d of %0d pixels came out", frame.id, frame.n_out,
                     frame.pixels()));
    if (frame.candidates[0].bypass && frame.n_win != 0)
      fail($sformatf("bypass frame %0d requested %0d windows", frame.id, frame.n_win));
    if (!frame.candidates[0].bypass && frame.n_win != frame.tiles())
      fail($sformatf("frame %0d: %0d windows requested for %0d tiles", frame.id, frame.n_win,
                     frame.tiles()));
    frame.closed = 1;
    $display("[%0t] frame %0d: %0d pixels checked (%s)", $time, frame.id, frame.n_out,
             frame.results.size() > 0 ? frame.results[0].active.label : "");
    if (!skip_error_check)
      check_errors(error_expected);
  endtask

  // A frame that the block ends early: wait for its beats to drain
  task automatic await_cut(zb_expect frame, int expect_out, bit flushed = 0, zb_stream pix = null,
                           zb_stream mv = null);
    longint limit;
    longint quiet;
    if (pix == null)
      pix = frame.pix;
    if (mv == null)
      mv = frame.mv;
    limit = agent.cycle + 8 * longint'(frame.pixels()) + 30000;
    quiet = 0;
    while (agent.cycle < limit && quiet < 300) begin
      @(posedge clk);
      if ((flushed || (pix.done() && mv.done() && agent.ref_jobs.size() == 0)) && !pix_out_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 300)
      fail($sformatf("frame %0d: streams did not drain (pixels %0d/%0d, fields %0d/%0d, %0s%0d)",
                     frame.id, pix.sent, pix.beats.size(), mv.sent, mv.beats.size(),
                     "windows queued ", agent.ref_jobs.size()));
    if (expect_out >= 0 && frame.n_out != expect_out)
      fail($sformatf("frame %0d: %0d pixels came out, expected %0d", frame.id, frame.n_out,
                     expect_out));
    frame.closed = 1;
    $display("[%0t] frame %0d ended early after %0d pixels", $time, frame.id, frame.n_out);
  endtask

  // Wait for the frame that a held s_fsync starts when the current one ends
  task automatic await_held_frame(zb_expect frame);
    longint limit;
    limit = agent.cycle + 4000;
    while (frame.n_out == 0 && frame.n_win == 0 && agent.cycle < limit)
      @(posedge clk);
    if (frame.n_out == 0 && frame.n_win == 0) begin
      fail($sformatf("frame %0d: no frame started for the held s_fsync", frame.id));
      // Start it with a fresh s_fsync so that the later cases stay in step
      fsync();
    end
    await_frame(frame);
  endtask

  function automatic void record_figures(zb_expect frame, zb_expect previous);
    longint span;
    // Count the block's own cycles, without the idle cycles of the source's line blanking
    span = frame.pix.accept_cycle[frame.pixels() - 1] - frame.pix.taken(0) + 1;
    span_cycles += span - frame.pix.blanked;
    span_tiles += frame.tiles();
    if (previous != null) begin
      longint gap;
      gap = frame.pix.taken(0) - previous.pix.accept_cycle[previous.pixels() - 1];
      if (gap > gap_max)
        gap_max = gap;
    end
  endfunction

  // Tests

  // Sustained frames of full-width tile rows with 8% line blanking on the pixel input and 500
  // cycles of fill latency, which still deliver windows and fields on time
  task automatic test_workload();
    zb_regs   next;
    zb_expect frame;
    zb_expect previous;
    agent.blank_permille = 80;
    agent.fill_latency = 500;
    next = random_set(61, 1, 0);
    load_set(next);
    commit();
    previous = null;
    // Start each frame once the last one has left, and read ERROR while it runs
    skip_error_check = 1;
    for (int f = 0; f < 2; f++) begin
      frame = frame_for(next);
      begin_frame(frame);
      check_errors(error_expected);
      wait_not_pending();
      if (f < 1) begin
        next = random_set(61, 1, 0);
        load_set(next);
        commit();
      end
      await_frame(frame);
      record_figures(frame, previous);
      previous = frame;
    end
    check_errors(0);
  endtask

  // Random stalls on every stream and the window request
  task automatic test_stalls();
    zb_regs   next;
    zb_expect frame;
    int sizes[5][2] = '{'{2, 1}, '{3, 2}, '{4, 1}, '{2, 3}, '{3, 1}};
    agent.pix_stall = 30;
    agent.mv_stall = 40;
    agent.ref_stall = 35;
    agent.win_stall = 60;
    for (int f = 0; f < 5; f++) begin
      next = random_set(sizes[f][0], sizes[f][1], f == 0);
      wait_not_pending();
      load_set(next);
      commit();
      frame = frame_for(next);
      begin_frame(frame);
      await_frame(frame);
      agent.pix_stall = random_range(0, 60);
      agent.mv_stall = random_range(0, 60);
      agent.ref_stall = random_range(0, 60);
      agent.win_stall = random_range(0, 80);
    end
    check_errors(0);
  endtask

  // Register map, defaults and refused writes
  task automatic register_checks();
    bit [31:0] data;
    bit err;
    $display("[%0t] register defaults and responses", $time);
    check_set_readback();
    check_read(ADDR_COMMIT, 0);
    check_read(ADDR_STATUS, 0);
    check_read(ADDR_ERROR, 0);
    check_read(ADDR_INFO, COEF_PHASES);
    check_read('h00C, 0, 1);
    check_read('h110, 0, 1);
    check_read('h200, 0, 1);
    check_read(ADDR_COEF + 4 * COEF_PHASES, 0, 1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1);
    reg_write(ADDR_INFO, 32'hFFFF_FFFF, 4'hF, 1);
    reg_write('h00C, 32'hFFFF_FFFF, 4'hF, 1);
    check_read(ADDR_INFO, COEF_PHASES);

    // Check field widths, byte strobes and the ignored address bits
    reg_write(ADDR_T, 32'hFFFF_FFFF);
    check_read(ADDR_T, 32'h1FF);
    reg_write(ADDR_A_WARP + 4 * X0, 32'h1234_5678, 4'b0101);
    check_read(ADDR_A_WARP + 4 * X0, regs.read(ADDR_A_WARP + 4 * X0));
    reg_write(ADDR_FRAME | 2, 32'hFFFF_FFFF, 4'b0110);
    check_read(ADDR_FRAME, regs.read(ADDR_FRAME));
    reg_write(ADDR_COEF + 4 * 31, 32'h80_7F_81_01);
    check_read(ADDR_COEF + 4 * 31 + 1, regs.read(ADDR_COEF + 4 * 31));
    reg_write(ADDR_B_GAIN + 8, 32'hFFFF_FFFF);
    check_read(ADDR_B_GAIN + 8, 32'hFFF);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    check_read(ADDR_CTRL, 0);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    check_set_readback();

    // Pass the responses of the instance above
    for (int i = 0; i < 4; i++) begin
      apb_above(i * 2, $urandom, i % 2);
      check_read(ADDR_T, regs.read(ADDR_T));
    end
  endtask

  // Each reset alone after an even and an odd number of commits
  task automatic test_dr2();
    zb_regs   set[7];
    zb_expect frame;
    zb_expect cut;
    zb_expect next_frame;
    zb_stream stale;
    bit [31:0] data;
    bit err;

    register_checks();
    for (int i = 0; i < 7; i++)
      set[i] = random_set(2 + i % 2, 1, 0);

    // Refuse a COMMIT while one is pending, and keep the pending set whole
    load_set(set[1]);
    commit();
    reg_write(ADDR_T, 32'd77, 4'hF, 1);
    reg_write(ADDR_A_GAIN, 32'd5, 4'hF, 1);
    commit(1);
    check_read(ADDR_STATUS, 1);
    check_set_readback();
    frame = frame_for(set[1]);
    begin_frame(frame);
    wait_not_pending();
    load_set(set[2]);
    commit();
    await_frame(frame);

    // Reset the core alone after two commits, in mid-tile
    frame = frame_for(set[2]);
    begin_frame(frame);
    frame.may_cut = 1;
    while (frame.n_out < 2500)
      @(posedge clk);
    next_frame = frame_for(set[2]);
    stale = new("stale pixels");
    for (int i = 0; i < 3; i++)
      stale.add(0, 0, 128'($urandom));
    fork
      core_reset(12);
      begin
        // Keep beats on every stream through the reset and in the first cycle after it
        #(clk_period_ns * 3);
        agent.push_pixels(stale);
        agent.push_pixels(next_frame.pix);
        stale = new("stale fields");
        for (int i = 0; i < 2; i++)
          stale.add(0, 0, 128'($urandom));
        agent.push_fields(stale);
        stale = new("stale window beats");
        for (int i = 0; i < 5; i++)
          stale.add(0, i == 4, {$urandom, $urandom, $urandom, $urandom});
        agent.push_window_beats(stale);
        agent.push_fields(next_frame.mv);
      end
    join
    check_read(ADDR_T, regs.read(ADDR_T));
    await_cut(frame, -1, 1);
    wait_not_pending();
    agent.add_expect(next_frame);
    fsync();
    await_frame(next_frame);
    check_errors(0);

    // Reset the core alone after three commits, with the set edited since
    load_set(set[3]);
    commit();
    frame = frame_for(set[3]);
    begin_frame(frame);
    frame.may_cut = 1;
    wait_not_pending();
    reg_write(ADDR_A_GAIN, 32'd1400);
    reg_write(ADDR_B_GAIN + 4, 32'd600);
    reg_write(ADDR_A_WARP + 4 * X0, 32'd5000);
    while (frame.n_out < 1000)
      @(posedge clk);
    core_reset(5, 0.83);
    reg_read(ADDR_STATUS, data, err);
    await_cut(frame, -1, 1);
    wait_not_pending();
    frame = frame_for(regs);
    begin_frame(frame);
    await_frame(frame);

    // Reset the APB side alone after four commits, while a frame runs
    load_set(set[4]);
    commit();
    frame = frame_for(set[4]);
    begin_frame(frame);
    while (frame.n_out < 3000)
      @(posedge clk);
    apb_reset();
    check_errors(0);
    await_frame(frame);
    wait_not_pending();
    check_set_readback();

    // The defaults are now active: bypass over a 61-tile row. Check two tiles, then the
    // upstream starts the next frame early, which ends this one with SOF.
    begin
      zb_active candidates[$];
      zb_active defaults;
      defaults = zb_active::load(regs, "defaults");
      if (!defaults.bypass || defaults.tiles_x != 61 || defaults.tiles_y != 135)
        fail("the default set is not a bypass frame of 61 by 135 tiles");
      // Model two tiles, since bypass output does not depend on the tile position
      defaults.tiles_x = 2;
      defaults.tiles_y = 1;
      candidates.push_back(defaults);
      frame = make_frame(candidates);
      frame.may_cut = 1;
      for (int i = 0; i < 3 * FIELD_BEATS; i++)
        frame.mv.add(0, i % FIELD_BEATS == FIELD_BEATS - 1, 128'($urandom));
      next_frame = frame_for(set[5]);
      agent.push_pixels(frame.pix);
      agent.push_fields(frame.mv);
      agent.push_pixels(next_frame.pix);
      agent.push_fields(next_frame.mv);
      agent.add_expect(frame);
      $display("[%0t] frame %0d: default set", $time, frame.id);
      fsync();
      await_cut(frame, 2 * TILE_PIXELS);
    end
    error_expected[ERR_SOF] = 1;
    check_errors(error_expected);
    load_set(set[5]);
    commit();
    agent.add_expect(next_frame);
    fsync();
    await_frame(next_frame);

    // Reset the APB side alone after five commits, which also clears ERROR
    frame = frame_for(set[5]);
    begin_frame(frame);
    while (frame.n_out < 1500)
      @(posedge clk);
    apb_reset();
    check_errors(0);
    await_frame(frame);
    wait_not_pending();
    check_set_readback();
    load_set(set[6]);
    commit();
    frame = frame_for(set[6]);
    begin_frame(frame);
    await_frame(frame);
    check_errors(0);

    // Check that writes are taken once STATUS.PENDING reads 0 after a reset
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge pclk);
      #4.4;
      presetn = 0;
      if (phase >= 4)
        rst_n = 0;
      regs.set_defaults();
      repeat (2) @(posedge pclk);
      #(1.1 + 2.5 * (phase % 4));
      presetn = 1;
      #7.9;
      rst_n = 1;
      $display("[%0t] STATUS and a write right after %s", $time,
               phase >= 4 ? "both resets" : "an APB reset");
      for (int i = 0; i < 4; i++) begin
        bit [31:0] status;
        bit [31:0] rdata;
        bit refused;
        reg_read(ADDR_STATUS, status, err);
        apb(1, ADDR_T, regs.read(ADDR_T), 4'hF, rdata, refused);
        if (!status[0] && refused)
          fail($sformatf("write %0d after the reset refused although STATUS.PENDING read 0", i));
      end
      wait_not_pending();
    end
    wait_not_pending();
    check_set_readback();

    test_mode_resets();
  endtask

  // Assert both resets, set s_test_mode while they are low, and release them: presetn with a
  // read waiting through it, then rst_n
  task automatic both_resets(bit mode);
    bit [31:0] data;
    bit err;
    @(posedge pclk);
    #2.3;
    presetn = 0;
    rst_n = 0;
    agent.flush();
    regs.set_defaults();
    error_expected = 0;
    repeat (2) @(posedge pclk);
    test_mode = mode;
    agent.direct_reset = mode;
    $display("[%0t] s_test_mode %0b under both resets", $time, mode);
    fork
      begin
        reg_read(ADDR_T, data, err);
        if (data !== regs.read(ADDR_T) || err)
          fail($sformatf("read of T through both resets: 0x%08h err %0d", data, err));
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
  endtask

  // Each reset alone with s_test_mode at 1, where the reset pins act without their
  // synchronizers. Release rst_n before the falling clk edge, since it opens the streams at once.
  task automatic test_mode_resets();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    zb_stream stale;

    wait_not_pending();
    both_resets(1);
    wait_not_pending(4);
    check_set_readback();
    check_read(ADDR_INFO, COEF_PHASES);
    check_errors(0);

    // Run an APB reset alone with accesses through it and right after it
    set = random_set(2, 1, 0);
    load_set(set);
    apb_reset();
    wait_not_pending(4);
    check_set_readback();

    // Reset the core alone in mid-tile, with beats offered on every stream at the release
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    frame.may_cut = 1;
    while (frame.n_out < 1200)
      @(posedge clk);
    next_frame = frame_for(set);
    fork
      core_reset(6, 0.62);
      begin
        #(clk_period_ns * 2);
        stale = new("stale pixels");
        for (int i = 0; i < 2; i++)
          stale.add(0, 0, 128'($urandom));
        agent.push_pixels(stale);
        agent.push_pixels(next_frame.pix);
        stale = new("stale fields");
        stale.add(0, 0, 128'($urandom));
        agent.push_fields(stale);
        agent.push_fields(next_frame.mv);
        stale = new("stale window beats");
        for (int i = 0; i < 3; i++)
          stale.add(0, i == 2, {$urandom, $urandom, $urandom, $urandom});
        agent.push_window_beats(stale);
      end
    join
    check_read(ADDR_T, regs.read(ADDR_T));
    await_cut(frame, -1, 1);
    wait_not_pending(4);
    agent.add_expect(next_frame);
    fsync();
    await_frame(next_frame);

    // Leave test mode under both resets and run a frame
    both_resets(0);
    wait_not_pending(4);
    check_set_readback();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
  endtask

  // COMMIT right after a core reset never cancels the reset reload
  task automatic test_commit_reset();
    zb_regs   set;
    zb_expect frame;
    set = random_set(2, 1, 0);
    load_set(set);
    commit();
    // Check that a COMMIT waits for s_fsync
    repeat (200) @(posedge pclk);
    check_read(ADDR_STATUS, 1);
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
    // Serve a pending COMMIT at once after a core reset
    for (int step = 0; step < 2; step++) begin
      wait_not_pending();
      set = random_set(2, 1, 0);
      load_set(set);
      commit();
      repeat (step * 7) @(posedge pclk);
      core_reset(4, 0.55);
      $display("[%0t] STATUS.PENDING must clear without s_fsync", $time);
      wait_not_pending(4);
      frame = frame_for(regs);
      begin_frame(frame);
      await_frame(frame);
    end

    for (int step = 0; step < 8; step++) begin
      wait_not_pending();
      set = random_set(2, 1, step % 3 == 0);
      load_set(set);
      core_reset(3 + step % 4, 0.1 * step);
      // Complete the COMMIT from 0 to about 40 ns after rst_n rises
      #(5.3 * step);
      commit(-1);
      check_set_readback();
      frame = frame_for(regs);
      begin_frame(frame);
      await_frame(frame);
    end
    check_errors(0);

    -> reset_at_clock_edges_start;
    @(reset_at_clock_edges_end);
  endtask

  // Core resets in mid-tile with rst_n falling exactly on a falling clk edge, where the agent
  // samples the outputs, 1 ps either side of it and 1 ps either side of a rising edge, in func
  // and in test mode. A reset exactly on a rising edge is left out: in the netlist that the
  // mutant check simulates, the synchronizer's reset passes a gate, and the simulator then lets
  // that edge clock the synchronizer after the reset, so tready stays high for a cycle.
  task automatic reset_at_clock_edges();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    real      fall;
    real      step;
    real      phases[5];
    string    mode_name[2] = '{"func", "test mode"};
    case_begin("reset_at_clock_edges");
    fall = (clk_period_ns - $floor(clk_period_ns * 500.0) / 1000.0) / clk_period_ns;
    step = 0.001 / clk_period_ns;
    phases = '{fall - step, fall, fall + step, 1.0 - step, step};
    set = random_set(2, 1, 0);
    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1) begin
        both_resets(1);
        wait_not_pending(4);
      end
      wait_not_pending();
      load_set(set);
      commit();
      foreach (phases[k]) begin
        longint offset_ps;
        frame = frame_for(set);
        frame.may_cut = 1;
        begin_frame(frame);
        while (frame.n_out < 600 + 300 * k)
          @(posedge clk);
        @(negedge clk);
        if (!(pix_in_tready && pix_out_valid))
          fail($sformatf("no traffic at the reset: pix_in_tready %0b pix_out_valid %0b",
                         pix_in_tready, pix_out_valid));
        next_frame = frame_for(set);
        fork
          core_reset(4, phases[k]);
          begin
            #(clk_period_ns * 2);
            agent.push_pixels(next_frame.pix);
            agent.push_fields(next_frame.mv);
          end
        join
        // Falling edges lie on whole periods from time 0
        offset_ps = longint'(agent.reset_fall_time * 1000.0) % longint'(clk_period_ns * 1000.0);
        $display("[%0t] %s: rst_n fell %0d ps after a falling clk edge, %0d ps after a rising edge",
                 $time, mode_name[mode], offset_ps,
                 (offset_ps + longint'(clk_period_ns * 1000.0 * fall)) %
                 longint'(clk_period_ns * 1000.0));
        await_cut(frame, -1, 1);
        wait_not_pending();
        agent.add_expect(next_frame);
        fsync();
        await_frame(next_frame);
      end
    end
    both_resets(0);
    wait_not_pending(4);
    check_errors(0);
    case_end();
  endtask

  // presetn within a few cycles of s_fsync with a commit pending
  task automatic test_dr3();
    zb_regs   old_set;
    zb_regs   new_set;
    zb_expect frame;
    int offsets[8] = '{-4, -2, -1, 0, 1, 2, 3, 5};
    foreach (offsets[k]) begin
      zb_active candidates[$];
      old_set = random_set(2, 1, 0);
      new_set = old_set.copy();
      new_set.set_warp(0, X0, sext(old_set.read(ADDR_A_WARP + 4 * X0), 28) + 9 * 16384);
      new_set.set_warp(1, X0, sext(old_set.read(ADDR_B_WARP + 4 * X0), 28) + 9 * 16384);
      new_set.set_gain(0, 0, 1900);
      new_set.set_weight(3, 17);
      wait_not_pending();
      load_set(old_set);
      commit();
      frame = frame_for(old_set);
      begin_frame(frame);
      wait_not_pending();
      load_set(new_set);
      commit();
      await_frame(frame);

      candidates.push_back(zb_active::load(old_set, "old set"));
      candidates.push_back(zb_active::load(new_set, "new set"));
      frame = make_frame(candidates);
      begin_frame(frame, 0);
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
          regs.set_defaults();
          error_expected = 0;
          repeat (2) @(posedge pclk);
          #2.2;
          presetn = 1;
        end
      join
      await_frame(frame);
    end
    wait_not_pending();
    check_set_readback();
    check_errors(0);
  endtask

  // Core reset in mid-tile and wrong tile, window and field lengths
  task automatic test_dr4();
    zb_regs   set;
    zb_expect frame;
    set = random_set(3, 1, 0);
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    for (int fault = 0; fault < 7; fault++) begin
      zb_expect next_frame;
      int expect_out;
      int bit_index;
      frame = frame_for(set);
      frame.may_cut = 1;
      expect_out = -1;
      bit_index = -1;
      case (fault)
        0: ;
        1: begin
          // End tile 1 at pixel 1000 with an early pix_in_tlast
          bit [129:0] kept[$];
          for (int i = 0; i < 3 * TILE_PIXELS; i++)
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
          agent.dma_fault(1, DMA_EARLY_LAST, 300);
          bit_index = ERR_WIN_LEN;
        end
        6: begin
          agent.dma_fault(2, DMA_LATE_LAST, 2);
          bit_index = ERR_WIN_LEN;
        end
        default: ;
      endcase
      begin_frame(frame);
      if (fault == 0) begin
        // Hold tile 2's window request so that the reset, before mid-cycle, finds it waiting
        while (frame.n_win < 2)
          @(posedge clk);
        agent.win_stall = 100;
        while (frame.n_out < TILE_PIXELS + 700)
          @(posedge clk);
        if (!win_valid)
          fail("no window request waiting at the core reset");
        next_frame = frame_for(set);
        fork
          core_reset(9, 0.3);
          begin
            #(clk_period_ns * 2);
            agent.win_stall = 0;
            agent.push_pixels(next_frame.pix);
            agent.push_fields(next_frame.mv);
          end
        join
        await_cut(frame, -1, 1);
        wait_not_pending();
        agent.add_expect(next_frame);
        fsync();
        await_frame(next_frame);
      end else begin
        await_cut(frame, expect_out);
        error_expected[bit_index] = 1;
        check_errors(error_expected);
        clear_errors(error_expected);
        check_errors(0);
        next_frame = frame_for(set);
        begin_frame(next_frame);
        await_frame(next_frame);
      end
    end
    check_errors(0);

    -> held_pixel_marker_start;
    @(held_pixel_marker_end);
  endtask

  // Give pixel 0 of a frame the complement of another frame's pixel 0
  function automatic void differ_at_first_pixel(zb_expect frame, zb_expect other);
    frame.current[0] = ~other.current[0];
    frame.pix.beats[0][19:0] = frame.current[0];
  endfunction

  // Wait until a frame's pixel marker has been taken into the holding register, with pixel 1
  // waiting on the port
  task automatic await_marker_held(zb_expect frame, string when);
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (frame.pix.sent == 1 && pix_in_tvalid && !agent.seen_pix_in_tready) begin
        $display("[%0t] %s: pixel marker held %s", $time, frame.pix.label, when);
        return;
      end
    end
    fail($sformatf("%s: pixel marker not held %s (%0d pixels taken, pix_in_tready %0b)",
                   frame.pix.label, when, frame.pix.sent, pix_in_tready));
  endtask

  // Review case G1: a pixel marker in the input's holding register when the core reset comes,
  // first one taken as an unexpected marker, then one taken after an earlier reset. The reset
  // clears the register and the upstream restarts with it, so the marker of the frame sent
  // after the reset waits in the register until that frame opens. Unity gains and zero weights
  // bring every bit of pixel 0 to the output in the first two rounds.
  task automatic held_pixel_marker();
    zb_regs   set;
    zb_expect frame;
    zb_expect lost;
    zb_expect next_frame;
    case_begin("g1_held_pixel_marker");
    set = random_set(2, 1, 0);
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 3; c++)
        set.set_gain(b, c, 1024);
    for (int i = 0; i < 16; i++)
      set.set_weight(i, 0);
    wait_not_pending();
    load_set(set);
    commit();

    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        set = random_set(2, 1, 0);
        wait_not_pending();
        load_set(set);
        commit();
      end
      frame = frame_for(set);
      begin_frame(frame);
      await_frame(frame);

      if (round == 0) begin
        // Start the next frame upstream at pixel 500 of tile 1, which ends this one with SOF
        frame = frame_for(set);
        frame.may_cut = 1;
        frame.pix.beats = frame.pix.beats[0 : TILE_PIXELS + 499];
        lost = frame_for(set);
        begin_frame(frame);
        agent.push_pixels(lost.pix);
        await_cut(frame, TILE_PIXELS + 500);
        await_marker_held(lost, "after the SOF");
        error_expected[ERR_SOF] = 1;
        check_errors(error_expected);
        clear_errors(error_expected);
      end else begin
        // Offer the next frame through a core reset, so that its marker is held after it
        lost = frame_for(set);
        fork
          core_reset(5, 0.44);
          begin
            #(clk_period_ns * 2);
            agent.push_pixels(lost.pix);
            agent.push_fields(lost.mv);
          end
        join
        await_marker_held(lost, "after a core reset");
        repeat (4) @(posedge pclk);
        wait_not_pending();
      end

      // Reset the core with the marker held, and send a frame whose pixel 0 differs
      next_frame = frame_for(set);
      differ_at_first_pixel(next_frame, lost);
      fork
        core_reset(4 + round, 0.29);
        begin
          #(clk_period_ns * 2);
          agent.push_pixels(next_frame.pix);
          agent.push_fields(next_frame.mv);
        end
      join
      await_marker_held(next_frame, "after the core reset");
      repeat (4) @(posedge pclk);
      wait_not_pending();
      repeat (200) @(posedge clk);
      if (next_frame.pix.sent != 1 || agent.seen_pix_in_tready)
        fail($sformatf("frame %0d: pixel 0 left the holding register before its frame opened",
                       next_frame.id));
      agent.add_expect(next_frame);
      fsync();
      await_frame(next_frame);
      if (!next_frame.pix.first_held)
        fail($sformatf("frame %0d: pixel 0 did not enter from the holding register", next_frame.id));
    end
    check_errors(0);
    case_end();
  endtask

  // Extreme taps and gains
  task automatic test_dr5();
    zb_regs   set;
    zb_expect frame;
    int taps[6][4] = '{'{127, 127, 127, 127}, '{-128, -128, -128, -128}, '{127, -128, 127, -128},
                       '{-128, 127, -128, 127}, '{0, 0, 0, 0}, '{-128, 127, 127, -128}};
    conf_fixed = 255;
    for (int f = 0; f < 8; f++) begin
      set = random_set(2, 1, f == 0 || f == 3);
      case (f)
        0: pixel_style = STYLE_WHITE;
        3: pixel_style = STYLE_CHECKER;
        1: pixel_style = STYLE_BLACK;
        2: pixel_style = STYLE_WHITE;
        default: pixel_style = STYLE_RANDOM;
      endcase
      for (int i = 0; i < 16; i++)
        set.set_weight(i, 255);
      if (f >= 1 && f != 3) begin
        int t;
        t = (f == 1) ? 0 : (f == 2) ? 1 : (f - 2);
        for (int p = 0; p < COEF_PHASES; p++)
          set.set_coef(p, taps[t][0], taps[t][1], taps[t][2], taps[t][3]);
      end
      if (f == 6) begin
        for (int c = 0; c < 3; c++) begin
          set.set_gain(0, c, 0);
          set.set_gain(1, c, 4095);
        end
        set.image[ADDR_T] = 511;
      end
      if (f == 7) begin
        for (int c = 0; c < 3; c++) begin
          set.set_gain(0, c, 4095);
          set.set_gain(1, c, 0);
        end
        set.image[ADDR_T] = 128;
        conf_fixed = -1;
      end
      wait_not_pending();
      load_set(set);
      commit();
      frame = frame_for(set);
      begin_frame(frame);
      await_frame(frame);
    end
    check_errors(0);
  endtask

  // Motion fields that arrive across a tile boundary
  task automatic test_dr6();
    zb_regs   set;
    zb_expect frame;
    int delays[5] = '{2030, 2045, 2048, 2040, 1990};
    foreach (delays[d]) begin
      set = random_set(4, 1, 0);
      wait_not_pending();
      load_set(set);
      commit();
      frame = frame_for(set);
      // Start tile t's field after pixel delays[d] of tile t - 1
      for (int t = 1; t < frame.tiles(); t++)
        frame.mv.gate[t * FIELD_BEATS] = (t - 1) * TILE_PIXELS + delays[d];
      agent.mv_stall = (d % 2) ? 20 : 0;
      $display("[%0t] fields held until pixel %0d of the previous tile", $time, delays[d]);
      begin_frame(frame);
      await_frame(frame);
    end
    check_errors(0);
  endtask

  // Start-of-frame mismatches on each stream, and s_fsync inside a frame
  task automatic test_sof();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    set = random_set(3, 1, 0);
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    for (int fault = 0; fault < 5; fault++) begin
      int expect_out;
      frame = frame_for(set);
      frame.may_cut = 1;
      next_frame = frame_for(set);
      expect_out = -1;
      case (fault)
        0: begin
          // Drop pix_in_tuser from the first pixel
          frame.pix.beats[0][129] = 0;
          expect_out = 0;
        end
        1: begin
          // Start the next frame upstream at pixel 500 of tile 1
          frame.pix.beats = frame.pix.beats[0 : TILE_PIXELS + 499];
          expect_out = TILE_PIXELS + 500;
        end
        2: begin
          // Drop mv_tuser from the first vector
          frame.mv.beats[0][129] = 0;
          expect_out = 0;
        end
        3: begin
          // Start the next frame's fields at tile 2
          frame.mv.beats = frame.mv.beats[0 : 2 * FIELD_BEATS - 1];
          frame.mv.gate = frame.mv.gate[0 : 2 * FIELD_BEATS - 1];
        end
        4: begin
          agent.dma_fault(0, DMA_NO_SOF);
          expect_out = 0;
        end
        default: ;
      endcase
      begin_frame(frame);
      if (fault == 1 || fault == 3) begin
        // Queue the next frame's beats right behind
        if (fault == 1)
          agent.push_pixels(next_frame.pix);
        else
          agent.push_fields(next_frame.mv);
      end
      await_cut(frame, expect_out);
      if (fault != 1)
        agent.push_pixels(next_frame.pix);
      if (fault != 3)
        agent.push_fields(next_frame.mv);
      error_expected[ERR_SOF] = 1;
      check_errors(error_expected);
      clear_errors(error_expected);
      agent.add_expect(next_frame);
      $display("[%0t] frame %0d after the mismatch", $time, next_frame.id);
      fsync();
      await_frame(next_frame);
    end

    // Raise a second error before the late upstream has sent the first frame's pixels
    begin
      zb_expect second;
      zb_expect third;
      frame = frame_for(set);
      frame.may_cut = 1;
      frame.mv.beats[0][129] = 0;
      agent.push_fields(frame.mv);
      agent.add_expect(frame);
      $display("[%0t] frame %0d: its pixels come late", $time, frame.id);
      fsync();
      await_error(ERR_SOF);
      second = frame_for(set);
      second.may_cut = 1;
      agent.dma_fault(0, DMA_NO_SOF);
      agent.push_fields(second.mv);
      agent.add_expect(second);
      $display("[%0t] frame %0d: its first window has no marker", $time, second.id);
      fsync();
      await_error(ERR_SOF);
      third = frame_for(set);
      agent.push_pixels(frame.pix);
      agent.push_pixels(second.pix);
      agent.push_pixels(third.pix);
      agent.push_fields(third.mv);
      await_cut(frame, 0);
      second.closed = 1;
      if (second.n_out != 0)
        fail($sformatf("frame %0d: %0d pixels came out, expected none", second.id, second.n_out));
      agent.add_expect(third);
      fsync();
      await_frame(third);
    end

    // Raise an error before the late motion source has sent anything
    frame = frame_for(set);
    frame.may_cut = 1;
    agent.dma_fault(0, DMA_NO_SOF);
    agent.push_pixels(frame.pix);
    agent.add_expect(frame);
    $display("[%0t] frame %0d: its fields come late and its first window has no marker", $time,
             frame.id);
    fsync();
    await_error(ERR_SOF);
    next_frame = frame_for(set);
    agent.push_fields(frame.mv);
    agent.push_pixels(next_frame.pix);
    agent.push_fields(next_frame.mv);
    await_cut(frame, 0);
    agent.add_expect(next_frame);
    fsync();
    await_frame(next_frame);

    // Raise an error while the DMA has sent nothing of the requested windows
    frame = frame_for(set);
    frame.may_cut = 1;
    frame.mv.beats[0][129] = 0;
    agent.ref_stall = 100;
    agent.push_pixels(frame.pix);
    agent.add_expect(frame);
    $display("[%0t] frame %0d: the DMA holds its windows", $time, frame.id);
    fsync();
    while (frame.n_win < 2)
      @(posedge clk);
    agent.push_fields(frame.mv);
    await_error(ERR_SOF);
    agent.ref_stall = 0;
    next_frame = frame_for(set);
    agent.push_pixels(next_frame.pix);
    agent.push_fields(next_frame.mv);
    await_cut(frame, 0);
    agent.add_expect(next_frame);
    fsync();
    await_frame(next_frame);

    // Mark window 2 as a first window. The stream holds that beat, so the core reset clears it
    // with the DMA.
    frame = frame_for(set);
    frame.may_cut = 1;
    agent.dma_fault(2, DMA_EXTRA_SOF);
    begin_frame(frame);
    for (int i = 0; i < 20000 && frame.n_win < 3; i++)
      @(posedge clk);
    repeat (3000) @(posedge clk);
    error_expected[ERR_SOF] = 1;
    check_errors(error_expected);
    clear_errors(error_expected);
    core_reset(4);
    frame.closed = 1;
    wait_not_pending();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
    check_errors(0);

    held_window_marker();

    motion_owes_markers(3);
    motion_owes_markers(4);
    motion_owes_markers(7);
  endtask

  // The DMA sends the first beat of the next frame's first window in place of window 2. The
  // block ends the frame with SOF and holds that beat, which enters the next frame as beat 0 of
  // its first window, with its own data. The DMA then answers that window with beats 1 to 479.
  // Full weights and vectors aimed at the window's corner block carry the held beat to the
  // output, and the second round sends its complement, so that every bit is seen at 0 and 1.
  task automatic held_window_marker();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    set = random_set(3, 1, 0);
    for (int i = 0; i < 16; i++)
      set.set_weight(i, 255);
    conf_fixed = 255;
    wait_not_pending();
    load_set(set);
    commit();
    for (int round = 0; round < 2; round++) begin
      frame = frame_for(set);
      frame.may_cut = 1;
      agent.dma_fault(2, DMA_NEXT_FIRST, round);
      begin_frame(frame);
      $display("[%0t] frame %0d: the next frame's first window beat comes in place of window 2",
               $time, frame.id);
      await_cut(frame, -1);
      error_expected[ERR_SOF] = 1;
      check_errors(error_expected);
      clear_errors(error_expected);
      next_frame = frame_for(set);
      aim_at_corner(next_frame);
      agent.dma_fault(0, DMA_SENT_EARLY);
      begin_frame(next_frame);
      $display("[%0t] frame %0d: its first window is the held beat and beats 1 to 479", $time,
               next_frame.id);
      await_frame(next_frame);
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

  // End several frames in a row with a short window while the motion source has sent nothing.
  // The motion stream then drops the marker of every ended frame, and all streams restart
  // together at the next one.
  task automatic motion_owes_markers(int count);
    zb_regs   one_tile;
    zb_expect ended[$];
    zb_expect frame;
    zb_expect next_frame;
    one_tile = random_set(1, 1, 0);
    wait_not_pending();
    load_set(one_tile);
    commit();
    for (int f = 0; f < count; f++) begin
      frame = frame_for(one_tile);
      frame.may_cut = 1;
      agent.dma_fault(0, DMA_EARLY_LAST, 20);
      agent.push_pixels(frame.pix);
      agent.add_expect(frame);
      $display("[%0t] frame %0d: short window, no motion field yet (%0d of %0d)", $time,
               frame.id, f + 1, count);
      fsync();
      await_error(ERR_WIN_LEN);
      for (int i = 0; i < 3 * TILE_PIXELS && !frame.pix.done(); i++)
        @(posedge clk);
      if (!frame.pix.done())
        fail($sformatf("frame %0d: the pixel stream kept its beats after the error", frame.id));
      repeat (100) @(posedge clk);
      frame.closed = 1;
      if (frame.n_out != 0)
        fail($sformatf("frame %0d: %0d pixels came out, expected none", frame.id, frame.n_out));
      ended.push_back(frame);
    end

    // Send the ended frames' fields, then a whole frame
    next_frame = frame_for(one_tile);
    foreach (ended[i])
      agent.push_fields(ended[i].mv);
    agent.push_fields(next_frame.mv);
    agent.push_pixels(next_frame.pix);
    for (int i = 0; i < 1000 && !ended[count - 1].mv.done(); i++)
      @(posedge clk);
    if (!ended[count - 1].mv.done())
      fail($sformatf("the motion stream holds a field of ended frame %0d", ended[count - 1].id));
    agent.add_expect(next_frame);
    $display("[%0t] frame %0d after %0d ended frames", $time, next_frame.id, count);
    fsync();
    await_frame(next_frame);
    check_errors(0);

    // Bring the sources and the block back in step, should the motion stream have slipped
    if (!agent.sources_idle()) begin
      fail("beats left on the streams after the frame");
      core_reset(4);
      next_frame.closed = 1;
      wait_not_pending();
    end
    frame = frame_for(one_tile);
    begin_frame(frame);
    await_frame(frame);
  endtask

  // Window request in the edge of an abort
  // Note the edges at which win_valid and ref_tvalid rise while the watch is on
  bit     request_watch = 0;
  longint request_rise = -1;
  longint last_rise = -1;
  longint beat_rise = -1;
  bit     win_valid_before = 0;
  bit     ref_tvalid_before = 0;

  always @(negedge clk) begin
    if (request_watch) begin
      if (win_valid && !win_valid_before) begin
        last_rise = agent.cycle;
        if (request_rise < 0)
          request_rise = agent.cycle;
      end
      if (ref_tvalid && !ref_tvalid_before && beat_rise < 0)
        beat_rise = agent.cycle;
    end
    win_valid_before = win_valid;
    ref_tvalid_before = ref_tvalid;
  end

  // End a 3 by 1 blend frame with a motion length error on beat k of tile 0's field, for k from
  // 1 to 6, and check the next frame bit-exact. The DMA takes every request at once and offers
  // beat 0 in the cycle after, and the motion source keeps mv_tvalid high, so that tile 0's
  // request is issued in the edge of the error for one k. A request issued in that edge is in
  // flight, and its window must be dropped up to the next frame's marker. The case fails if no
  // k reaches that edge, so that a change of timing cannot pass it unseen.
  task automatic abort_request();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    int       coincidences;
    int       saved[5];
    case_begin("abort_request");
    saved = '{agent.pix_stall, agent.mv_stall, agent.ref_stall, agent.win_stall, agent.fill_latency};
    agent.pix_stall = 0;
    agent.mv_stall = 0;
    agent.ref_stall = 0;
    agent.win_stall = 0;
    agent.fill_latency = 0;
    coincidences = 0;

    // Start from a clean blend frame
    set = random_set(3, 1, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    for (int k = 1; k <= 6; k++) begin
      int     round_errors;
      longint error_edge;
      longint limit;
      round_errors = errors + agent.errors;

      // Commit a new set and cut tile 0's field after beat k
      set = random_set(3, 1, 0);
      wait_not_pending();
      load_set(set);
      commit();
      frame = frame_for(set);
      frame.may_cut = 1;
      frame.mv.beats = frame.mv.beats[0 : k];
      frame.mv.gate = frame.mv.gate[0 : k];
      frame.mv.beats[k][128] = 1;
      request_rise = -1;
      last_rise = -1;
      beat_rise = -1;
      request_watch = 1;
      $display("[%0t] frame %0d: mv_tlast on beat %0d of tile 0's field", $time,
               agent.frames.size(), k);
      begin_frame(frame);

      // Wait for the streams to drop the ended frame's beats and windows
      limit = agent.cycle + frame.pixels() + 4 * WINDOW_BEATS + 4000;
      while (agent.cycle < limit &&
             !(frame.pix.done() && frame.mv.done() && agent.ref_jobs.size() == 0))
        @(posedge clk);
      repeat (300) @(posedge clk);
      request_watch = 0;
      if (!frame.mv.done())
        fail($sformatf("frame %0d: %0d of %0d field beats taken", frame.id, frame.mv.sent,
                       k + 1));
      if (!frame.pix.done())
        fail($sformatf("frame %0d: %0d of %0d pixels taken after the error", frame.id,
                       frame.pix.sent, frame.pixels()));
      if (agent.ref_jobs.size() != 0)
        fail($sformatf("frame %0d: %0d windows of the ended frame not taken, %0d beats sent (ref_tvalid %0b ref_tready %0b ref_tuser %0b)",
                       frame.id, agent.ref_jobs.size(), agent.ref_jobs[0].sent, ref_tvalid,
                       ref_tready, ref_tuser));
      if (frame.n_out != 0)
        fail($sformatf("frame %0d: %0d pixels came out, expected none", frame.id, frame.n_out));
      frame.closed = 1;

      // Place tile 0's request against the edge of the error
      error_edge = (frame.mv.accept_cycle.size() > k) ? frame.mv.accept_cycle[k] : -1;
      if (request_rise < 0)
        $display("[%0t] beat %0d: error at edge %0d, no window requested", $time, k,
                 error_edge);
      else begin
        $display("[%0t] beat %0d: error at edge %0d, tile 0's request at edge %0d, %0d requested in the frame",
                 $time, k, error_edge, request_rise, frame.n_win);
        if (request_rise == error_edge) begin
          coincidences++;
          $display("[%0t] beat %0d: tile 0's request rose in the edge of the error", $time, k);
        end
        if (last_rise > error_edge)
          fail($sformatf("frame %0d: a window was requested at edge %0d, after the error at edge %0d",
                         frame.id, last_rise, error_edge));
        if (beat_rise != request_rise + 1)
          fail($sformatf("frame %0d: the DMA offered beat 0 at edge %0d, expected %0d", frame.id,
                         beat_rise, request_rise + 1));
      end

      error_expected[ERR_MV_LEN] = 1;
      check_errors(error_expected);
      clear_errors(error_expected);

      // Check the next frame, on a set of its own
      set = random_set(3, 1, 0);
      wait_not_pending();
      load_set(set);
      commit();
      next_frame = frame_for(set);
      begin_frame(next_frame);
      await_frame(next_frame);

      // Bring the sources and the block back in step after a miss
      if (errors + agent.errors != round_errors) begin
        $display("[%0t] beat %0d: errors in this round, resetting the core", $time, k);
        core_reset(4);
        next_frame.closed = 1;
        error_expected = 0;
        wait_not_pending();
        clear_errors(5'b11111);
        frame = frame_for(set);
        begin_frame(frame);
        await_frame(frame);
      end
    end

    if (coincidences == 0)
      fail("no error ended its frame in the edge of tile 0's request");
    $display("[%0t] %0d of 6 errors met tile 0's request in their edge", $time, coincidences);
    agent.pix_stall = saved[0];
    agent.mv_stall = saved[1];
    agent.ref_stall = saved[2];
    agent.win_stall = saved[3];
    agent.fill_latency = saved[4];
    case_end();
  endtask

  // Recovery when one stream has passed the marker and the others have not, and s_fsync
  // inside a frame
  task automatic test_recovery();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    set = random_set(3, 1, 0);
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    // End tile 0's field a vector early while the windows are still in flight
    for (int round = 0; round < 2; round++) begin
      frame = frame_for(set);
      frame.may_cut = 1;
      frame.mv.beats[FIELD_BEATS - 2][128] = 1;
      frame.mv.beats.delete(FIELD_BEATS - 1);
      frame.mv.gate.delete(FIELD_BEATS - 1);
      agent.ref_stall = 90;
      begin_frame(frame);
      await_cut(frame, 0);
      agent.ref_stall = 0;
      error_expected[ERR_MV_LEN] = 1;
      check_errors(error_expected);
      // Check that a write of other bits leaves the bit set
      clear_errors(5'b11011);
      check_errors(error_expected);
      next_frame = frame_for(set);
      begin_frame(next_frame);
      await_frame(next_frame);
    end

    // Pulse s_fsync twice inside a frame, which starts exactly one more frame
    frame = frame_for(set);
    begin_frame(frame);
    while (frame.n_out < 500)
      @(posedge clk);
    fsync();
    error_expected[ERR_FSYNC] = 1;
    while (frame.n_out < 2500)
      @(posedge clk);
    fsync();
    next_frame = frame_for(set);
    while (!frame.pix.done() || !frame.mv.done())
      @(posedge clk);
    agent.push_pixels(next_frame.pix);
    agent.push_fields(next_frame.mv);
    agent.add_expect(next_frame);
    await_frame(frame);
    await_frame(next_frame);
    repeat (4000) @(posedge clk);
    error_expected[ERR_FSYNC] = 1;
    check_errors(error_expected);
    clear_errors(5'b10000);
    check_errors(5'b00100);
    clear_errors(5'b00100);
    check_errors(0);

    // Pulse s_fsync after the last pixel is taken but before it leaves
    // The drain is not between frames, so FSYNC is set and the frame is held
    // until the pipeline is empty.
    frame = frame_for(set);
    begin_frame(frame);
    while (!frame.pix.done())
      @(posedge clk);
    repeat (3) @(posedge clk);
    next_frame = frame_for(set);
    $display("[%0t] s_fsync while the last pixel is in the pipeline", $time);
    begin_frame(next_frame);
    skip_error_check = 1;
    await_frame(frame);
    skip_error_check = 0;
    error_expected |= 5'b10000;
    await_frame(next_frame);
    clear_errors(5'b10000);
    check_errors(0);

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
    zb_expect frame;
    zb_expect extra;
    int gaps[13] = '{1, 2, 3, 4, 5, 6, 1, 2, 3, 4, 5, 6, 21};
    set = random_set(1, 1, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    foreach (gaps[g]) begin
      bit    with_commit;
      string how;
      with_commit = (g >= 6);
      how = "no COMMIT";
      if (with_commit) begin
        how = "with a COMMIT pending";
        set = random_set(1, 1, 0);
        wait_not_pending();
        load_set(set);
        commit();
        repeat (2) @(posedge pclk);
      end
      frame = frame_for(set);
      extra = frame_for(set);
      $display("[%0t] second s_fsync %0d cycles after the first ends, %s", $time, gaps[g], how);
      begin_frame(frame);
      repeat (gaps[g] - 1) @(posedge clk);
      fsync();
      agent.push_pixels(extra.pix);
      agent.push_fields(extra.mv);
      agent.add_expect(extra);
      error_expected[ERR_FSYNC] = 1;
      await_frame(frame);
      await_held_frame(extra);
      clear_errors(5'b10000);
      check_errors(0);
    end
  endtask

  // An FSYNC event and a W1C of FSYNC on the same pclk edge leave the bit set
  task automatic w1c_meets_event();
    zb_regs   set;
    zb_expect frame;
    zb_expect extra;
    bit [31:0] data;
    bit        err;
    int        seen_at;
    set = random_set(4, 1, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    extra = frame_for(set);
    begin_frame(frame);
    while (frame.n_out < 100)
      @(posedge clk);
    error_expected[ERR_FSYNC] = 1;

    // Find the pclk edge that sets the bit. A read started k edges after the fork sees a bit
    // set by edge k + 1, and a W1C started there clears at edge k + 3.
    seen_at = -1;
    for (int k = 0; k < 12 && seen_at < 0; k++) begin
      repeat (12) @(posedge pclk);
      reg_write(ADDR_ERROR, 32'h10);
      repeat (4) @(posedge pclk);
      fork
        begin
          repeat (3) @(posedge pclk);
          fsync();
        end
        begin
          repeat (k) @(posedge pclk);
          reg_read(ADDR_ERROR, data, err);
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
      reg_write(ADDR_ERROR, 32'h10);
      repeat (4) @(posedge pclk);
      fork
        begin
          repeat (3) @(posedge pclk);
          fsync();
        end
        begin
          repeat (seen_at - 2 + offset) @(posedge pclk);
          reg_write(ADDR_ERROR, 32'h10);
        end
      join
      repeat (3) @(posedge pclk);
      reg_read(ADDR_ERROR, data, err);
      expect_set = (offset <= 0);
      $display("[%0t] W1C %0d edges from the FSYNC set edge: ERROR 0x%02h", $time, offset,
               data);
      if (data[ERR_FSYNC] != expect_set)
        fail($sformatf("W1C %0d edges from the FSYNC event: bit %0d, expected %0d", offset,
                       data[ERR_FSYNC], expect_set));
    end
    if (frame.complete())
      fail("the frame ended before the W1C cases, so their s_fsync pulses were not in a frame");

    // The pulses were merged into one held frame
    agent.push_pixels(extra.pix);
    agent.push_fields(extra.mv);
    agent.add_expect(extra);
    skip_error_check = 1;
    await_frame(frame);
    await_held_frame(extra);
    skip_error_check = 0;
    clear_errors(5'b10000);
    check_errors(0);
  endtask

  // TILE_LEN and FSYNC raised in the same clk cycle: both bits are set
  task automatic two_events_one_cycle();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    int       bad;
    set = random_set(1, 1, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
    bad = 300;

    for (int offset = -1; offset <= 1; offset++) begin
      longint due;
      frame = frame_for(set);
      frame.may_cut = 1;
      frame.pix.beats[bad][128] = 1;
      next_frame = frame_for(set);
      agent.push_pixels(frame.pix);
      agent.push_fields(frame.mv);
      agent.push_pixels(next_frame.pix);
      agent.push_fields(next_frame.mv);
      agent.add_expect(frame);
      agent.add_expect(next_frame);
      $display("[%0t] early pix_in_tlast at pixel %0d, s_fsync sampled %0d cycles from it",
               $time, bad, offset);
      fsync();

      // Pixels flow one a clock inside the tile, so the faulty one is taken at a known cycle
      while (frame.pix.sent < bad - 100)
        @(posedge clk);
      due = frame.pix.accept_cycle[bad - 101] + 101 + offset;
      @(negedge clk);
      while (agent.cycle < due - 1)
        @(negedge clk);
      s_fsync = 1;
      @(negedge clk);
      s_fsync = 0;
      while (frame.pix.sent <= bad)
        @(posedge clk);
      if (frame.pix.accept_cycle[bad] + offset != due)
        fail($sformatf("pixel %0d taken at cycle %0d, not at %0d", bad,
                       frame.pix.accept_cycle[bad], due - offset));

      // The held s_fsync starts the next frame once the cut one has drained
      skip_error_check = 1;
      await_frame(next_frame);
      skip_error_check = 0;
      frame.closed = 1;
      if (frame.n_out != bad + 1)
        fail($sformatf("frame %0d: %0d pixels came out, expected %0d", frame.id, frame.n_out,
                       bad + 1));
      error_expected[ERR_TILE_LEN] = 1;
      error_expected[ERR_FSYNC] = 1;
      check_errors(error_expected);
      clear_errors(error_expected);
      check_errors(0);
    end
  endtask

  // Reference bypass, with every motion field taken
  task automatic test_bypass();
    zb_regs   set;
    zb_expect frame;
    for (int f = 0; f < 5; f++) begin
      set = random_set(f == 4 ? 2 : 3, 1, f < 2 || f == 3);
      agent.mv_stall = (f == 1) ? 50 : 0;
      wait_not_pending();
      load_set(set);
      commit();
      frame = frame_for(set);
      begin_frame(frame);
      await_frame(frame);
      if (!frame.mv.done())
        fail($sformatf("frame %0d: motion field not consumed", frame.id));
    end
    check_errors(0);
  endtask

  // Windows past the frame edges
  task automatic test_edges();
    zb_regs   set;
    zb_expect frame;
    for (int f = 0; f < 9; f++) begin
      set = random_set(f == 6 ? 4 : 2, f == 6 ? 2 : 1, f == 0);
      mv_range = 64;
      case (f)
        1: begin
          // Identity, so tile 0's window starts at (-8, -8)
          for (int b = 0; b < 2; b++) begin
            set.set_warp(b, XX, 16384);
            set.set_warp(b, XY, 0);
            set.set_warp(b, X0, 0);
            set.set_warp(b, YX, 0);
            set.set_warp(b, YY, 16384);
            set.set_warp(b, Y0, 0);
          end
          mv_range = 0;
        end
        2: begin
          // Point left of and above the frame
          for (int b = 0; b < 2; b++) begin
            set.set_warp(b, X0, -300 * 16384);
            set.set_warp(b, Y0, -90 * 16384);
          end
          mv_range = 511;
        end
        3: begin
          // Mirror and point below the right edge
          for (int b = 0; b < 2; b++) begin
            set.set_warp(b, XX, -16384);
            set.set_warp(b, X0, 400 * 16384);
            set.set_warp(b, Y0, 70 * 16384);
          end
          mv_range = 511;
        end
        5: begin
          // Run one tile a row with TILES_X = 0
          set.set_frame(0, 2);
        end
        7: begin
          // Run a frame of one tile, which requests one window
          set.set_frame(1, 0);
        end
        8: begin
          // Run nine tile rows of one tile
          set.set_frame(1, 9);
        end
        4: begin
          // Wrap the positions at 28 bits
          for (int b = 0; b < 2; b++) begin
            set.set_warp(b, X0, 28'h7FF_C000);
            set.set_warp(b, XX, 28'h7FF_0000);
            set.set_warp(b, YX, 28'h0FF_0000);
          end
        end
        default: ;
      endcase
      wait_not_pending();
      load_set(set);
      commit();
      frame = frame_for(set);
      begin_frame(frame);
      if (f == 1) begin
        while (frame.n_win == 0)
          @(posedge clk);
        if (frame.results[0].win_x[0] != 14'h3FF8 || frame.results[0].win_y[0] != 14'h3FF8)
          fail("identity warp: tile 0's window does not start at (-8, -8)");
      end
      await_frame(frame);
    end
    wide_frame();
    check_errors(0);
  endtask

  // A blend frame 65 tiles wide and two tall, whose tile column passes 64 and which requests
  // 130 windows
  task automatic wide_frame();
    zb_regs   set;
    zb_expect frame;
    set = random_set(65, 2, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_large_frame(frame);
    report_frame(frame);
  endtask

  // Stop waiting for a large frame at the first error, which would otherwise hold the run until
  // the watchdog
  task automatic await_large_frame(zb_expect frame);
    longint limit;
    limit = agent.cycle + 2 * longint'(frame.pixels()) + 30000;
    while (!frame.complete() && agent.errors == 0 && agent.cycle < limit)
      @(posedge clk);
    if (!frame.complete()) begin
      fail($sformatf("frame %0d stopped after %0d of %0d pixels", frame.id, frame.n_out,
                     frame.pixels()));
      return;
    end
    await_frame(frame);
  endtask

  function automatic void report_frame(zb_expect frame);
    longint span;
    if (!frame.complete())
      return;
    span = frame.pix.accept_cycle[frame.pixels() - 1] - frame.pix.taken(0) + 1;
    $display("[%0t] frame %0d: %0dx%0d tiles, %0d windows, %0d cycles from its first pixel to its last, %0d of them line blanking",
             $time, frame.id, frame.candidates[0].tiles_x, frame.candidates[0].tiles_y,
             frame.n_win, span, frame.pix.blanked);
  endfunction

  // Frames at full size

  // One blend frame of +tiles_x by +tiles_y tiles, checked whole, with the stalls of
  // +blank_permille and +fill_latency
  task automatic test_frame();
    zb_regs   set;
    zb_expect frame;
    int       tiles_x;
    int       tiles_y;
    int       blanking;
    int       latency;
    if (!$value$plusargs("tiles_x=%d", tiles_x))
      tiles_x = 61;
    if (!$value$plusargs("tiles_y=%d", tiles_y))
      tiles_y = 2;
    if (!$value$plusargs("blank_permille=%d", blanking))
      blanking = 0;
    if (!$value$plusargs("fill_latency=%d", latency))
      latency = 0;
    agent.blank_permille = blanking;
    agent.fill_latency = latency;
    watchdog_ns = $realtime + 3.0 * clk_period_ns * tiles_x * tiles_y * TILE_PIXELS + 1.0e6;

    set = random_set(tiles_x, tiles_y, 0);
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_large_frame(frame);
    report_frame(frame);
    check_errors(0);
  endtask

  // One frame of the default size, 61 by 135 tiles, in blend mode with 8% line blanking and
  // 500 cycles of fill latency. The frame period runs from its first pixel taken to the next
  // frame's. The next frame is one tile row with a new set, as each frame of a transition
  // loads one, and it is checked whole.
  task automatic test_frame_full();
    zb_regs   set;
    zb_regs   next;
    zb_expect frame;
    zb_expect second;
    longint   period;
    longint   gap;
    agent.blank_permille = 80;
    agent.fill_latency = 500;
    watchdog_ns = $realtime + 2.0 * clk_period_ns * FRAME_PERIOD;

    set = random_set(61, 135, 0);
    if (set.read(ADDR_FRAME) != regs.read(ADDR_FRAME))
      fail("61 by 135 tiles is not the default frame size");
    load_set(set);
    commit();
    frame = frame_for(set);
    skip_error_check = 1;
    begin_frame(frame);
    wait_not_pending();
    next = random_set(61, 1, 0);
    load_set(next);
    commit();
    await_large_frame(frame);
    report_frame(frame);
    if (!frame.complete())
      return;

    // Start the next frame as soon as the block is between frames
    second = frame_for(next);
    begin_frame(second);
    for (int i = 0; i < 100000 && second.pix.accept_cycle.size() == 0; i++)
      @(posedge clk);
    if (second.pix.accept_cycle.size() == 0) begin
      fail($sformatf("frame %0d: no pixel taken", second.id));
      return;
    end
    period = second.pix.taken(0) - frame.pix.taken(0);
    gap = second.pix.taken(0) - frame.pix.accept_cycle[frame.pixels() - 1];
    $display("[%0t] frame %0d: first pixel taken %0d cycles after frame %0d's, %0d after its last",
             $time, second.id, period, frame.id, gap);
    $display("FIGURE frame_cycles %0d", period);
    if (period > FRAME_PERIOD)
      fail($sformatf("frame period %0d cycles, more than %0d (60 Hz at 1.1 GHz)", period,
                     FRAME_PERIOD));
    await_large_frame(second);
    skip_error_check = 0;
    check_errors(0);
  endtask

  // Cases of the frame start after a core reset

  // Send a frame sync delay_ns after rst_n rose, at the first clk edge from then
  task automatic fsync_at(realtime release_time, real delay_ns);
    while ($realtime < release_time + delay_ns - clk_period_ns)
      @(posedge clk);
    @(negedge clk);
    s_fsync = 1;
    $display("[%0t] s_fsync %0.1f ns after rst_n rose", $time, $realtime - release_time);
    @(negedge clk);
    s_fsync = 0;
  endtask

  // Review case N1: a frame sync about 5 ns, 25 ns and 30 ns after a core reset of three
  // cycles, while the reload of the programmed set may not yet have been served. The reset falls
  // just after a pclk edge, where the reload comes latest. The frame must wait for the reload and
  // run the programmed set, which differs from the defaults in every field, so it is checked
  // against that set alone.
  task automatic fsync_after_reset();
    zb_regs   set;
    zb_expect frame;
    real      delays[3] = '{5.0, 25.0, 30.0};
    case_begin("n1_fsync_after_core_reset");
    set = random_set(2, 1, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    foreach (delays[k]) begin
      realtime release_time;
      wait_not_pending();
      @(posedge pclk);
      core_reset(3);
      release_time = $realtime;
      frame = frame_for(set);
      begin_frame(frame, 0);
      fsync_at(release_time, delays[k]);
      await_frame(frame);

      // End a frame that ran another set, and serve the reload, so that the next delay starts
      // from the same state
      if (frame.failed) begin
        core_reset(4);
        frame.closed = 1;
      end
      wait_not_pending();
    end
    check_errors(0);
    case_end();
  endtask

  // Review case R5.2: both resets, then rst_n released while presetn stays low across two
  // frame syncs. The frame waits for the reload, which waits for presetn, and the second sync
  // replaces the first. The frame then runs the defaults, a bypass frame of 61 by 135 tiles,
  // so two tiles are checked and the upstream ends it early with SOF. No frame may follow it
  // without a frame sync, and the frames after it start one per sync with ERROR at 0.
  task automatic fsyncs_in_apb_reset();
    zb_regs   set;
    zb_expect frame;
    zb_expect next_frame;
    zb_active candidates[$];
    zb_active defaults;
    case_begin("r52_fsyncs_in_apb_reset");
    set = random_set(2, 1, 0);
    wait_not_pending();

    // Assert both resets and release the core alone
    @(posedge pclk);
    #2.3;
    presetn = 0;
    rst_n = 0;
    agent.flush();
    regs.set_defaults();
    error_expected = 0;
    $display("[%0t] both resets, then rst_n alone released", $time);
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1;

    // Model two tiles of the default frame, since bypass output does not depend on the tile
    // position, and queue the next frame right behind them
    defaults = zb_active::load(regs, "defaults");
    defaults.tiles_x = 2;
    defaults.tiles_y = 1;
    candidates.push_back(defaults);
    frame = make_frame(candidates);
    frame.may_cut = 1;
    for (int i = 0; i < 3 * FIELD_BEATS; i++)
      frame.mv.add(0, i % FIELD_BEATS == FIELD_BEATS - 1, 128'($urandom));
    next_frame = frame_for(set);
    agent.push_pixels(frame.pix);
    agent.push_fields(frame.mv);
    agent.push_pixels(next_frame.pix);
    agent.push_fields(next_frame.mv);
    agent.add_expect(frame);

    // Send two frame syncs while presetn is low
    repeat (10) @(posedge clk);
    fsync();
    repeat (40) @(posedge clk);
    fsync();
    repeat (20) @(posedge pclk);
    if (frame.pix.sent > 1 || frame.n_out != 0 || frame.n_win != 0)
      fail($sformatf("frame %0d started while presetn was low (%0d pixels taken, %0d out)",
                     frame.id, frame.pix.sent, frame.n_out));
    #2.2;
    presetn = 1;
    $display("[%0t] presetn released after two frame syncs", $time);

    // Let the defaults run two tiles, then the next frame's first pixel ends the frame
    await_cut(frame, 2 * TILE_PIXELS);
    error_expected[ERR_SOF] = 1;
    check_errors(error_expected);
    clear_errors(error_expected);

    // Check that no frame starts without a frame sync
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if (win_valid || pix_out_valid || next_frame.pix.sent > 1) begin
        fail($sformatf("a frame started with no frame sync after frame %0d (win_valid %0b, pix_out_valid %0b, %0d pixels taken)",
                       frame.id, win_valid, pix_out_valid, next_frame.pix.sent));
        break;
      end
    end

    // Run two frames of the programmed set, one per frame sync
    load_set(set);
    commit();
    agent.add_expect(next_frame);
    fsync();
    await_frame(next_frame);
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
    check_errors(0);
    case_end();
  endtask

  // Review case N2: a core reset of one clk edge in test mode, then a frame sync about 5 ns
  // later and a frame whose tile count differs from the one before the reset. The registers
  // read back the new set, written without a COMMIT, so the reload loads it.
  task automatic test_mode_edge_reset();
    zb_regs   old_set;
    zb_regs   new_set;
    zb_expect frame;
    realtime  release_time;
    case_begin("n2_one_edge_reset");
    wait_not_pending();
    both_resets(1);
    wait_not_pending(4);
    old_set = random_set(3, 1, 0);
    new_set = random_set(1, 2, 0);
    load_set(old_set);
    commit();
    frame = frame_for(old_set);
    begin_frame(frame);
    await_frame(frame);
    wait_not_pending();
    load_set(new_set);

    // Hold rst_n low across one rising clk edge
    @(posedge clk);
    #(clk_period_ns * 0.3);
    one_edge_reset = 1;
    rst_n = 0;
    agent.flush();
    $display("[%0t] core reset of one clk edge in test mode", $time);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1;
    release_time = $realtime;
    frame = frame_for(new_set);
    begin_frame(frame, 0);
    fsync_at(release_time, 5.0);
    await_frame(frame);
    one_edge_reset = 0;

    both_resets(0);
    wait_not_pending(4);
    check_errors(0);
    case_end();
  endtask

  // Review case B1, its marks: a core reset in the cycle when pixel 0 of tile 0 is on the port
  // and in the cycle before, when it is the next pixel, and the same for pixel 2,047. From the
  // first edge of the reset both marks must read 0.
  task automatic reset_at_marks();
    zb_regs   set;
    zb_expect frame;
    string    where[2] = '{"on the port", "next"};
    case_begin("b1_reset_at_marks");
    set = random_set(1, 1, 0);
    wait_not_pending();
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    for (int k = 0; k < 4; k++) begin
      int     pixel;
      int     ahead;
      longint target;
      pixel = (k < 2) ? 0 : TILE_PIXELS - 1;
      ahead = k % 2;
      frame = frame_for(set);
      frame.may_cut = 1;
      begin_frame(frame);

      // A pixel is on the port in the cycle after the edge numbered 16 after its acceptance
      while (frame.pix.accept_cycle.size() <= ((pixel > 0) ? pixel : 1))
        @(posedge clk);
      target = frame.pix.taken(pixel) + 16 - ahead;
      @(negedge clk);
      while (agent.cycle < target)
        @(negedge clk);
      if (agent.cycle != target)
        fail($sformatf("pixel %0d: the reset cycle %0d was missed", pixel, target));
      if (!ahead && !(pix_out_valid && (pixel == 0 ? pix_out_user : pix_out_last)))
        fail($sformatf("pixel %0d is not on the port with its mark (valid %0b user %0b last %0b)",
                       pixel, pix_out_valid, pix_out_user, pix_out_last));

      // Reset the core in this cycle, after the sample and well before the next edge
      #(clk_period_ns * 0.1);
      rst_n = 0;
      agent.flush();
      $display("[%0t] core reset with pixel %0d %s", $time, pixel, where[ahead]);
      repeat (4) begin
        @(negedge clk);
        if (pix_out_user !== 1'b0 || pix_out_last !== 1'b0)
          fail($sformatf("pixel %0d %s: pix_out_user %0b pix_out_last %0b in the reset", pixel,
                         where[ahead], pix_out_user, pix_out_last));
      end
      #(clk_period_ns * 0.2);
      rst_n = 1;
      await_cut(frame, -1, 1);
      wait_not_pending();
    end
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
    check_errors(0);
    case_end();
  endtask

  // Review case R5.1: in test mode the test register macro_test_q is set, then a core reset
  // clears it and the next frame reads the macros. The RTL has no scan chains, so the register
  // cannot be shifted here: tests/macro_test_load.sv instantiates this bench, answers
  // macro_test_load by depositing 1 in the register, and sets macro_test_loaded. Without it the
  // case fails.
  event macro_test_load;
  bit   macro_test_loaded = 0;

  task automatic test_register_reset();
    zb_regs   set;
    zb_expect frame;
    case_begin("r51_test_register_reset");
    wait_not_pending();
    both_resets(1);
    wait_not_pending(4);
    set = random_set(2, 1, 0);
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    // Load the test register, as a scan load would
    -> macro_test_load;
    repeat (4) @(posedge clk);
    if (!macro_test_loaded)
      fail("the test register was not loaded: run this case under tests/macro_test_load.sv");
    core_reset(4, 0.5);
    wait_not_pending(4);
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);

    both_resets(0);
    wait_not_pending(4);
    check_errors(0);
    case_end();
  endtask

  // Review case R5.6: s_fsync rises a few cycles before a core reset, starting a frame that the
  // reset ends, and stays high through the reset and for a while after the reload. A level
  // still high when the reset ends is not a frame sync, so no frame may start until s_fsync
  // falls and rises again. That frame runs the programmed set, and ERROR stays 0. In test mode
  // the reset lasts one clk edge.
  task automatic fsync_level_across_reset(bit mode);
    zb_regs   set;
    zb_expect frame;
    bit       quiet_done;
    case_begin(mode ? "r56_fsync_level_test_mode" : "r56_fsync_level");
    wait_not_pending();
    if (mode) begin
      both_resets(1);
      wait_not_pending(4);
    end
    set = random_set(2, 1, 0);
    load_set(set);
    commit();
    frame = frame_for(set);
    begin_frame(frame);
    await_frame(frame);
    wait_not_pending();

    // Raise s_fsync, which starts a frame, and reset the core under it
    frame = frame_for(set);
    frame.may_cut = 1;
    begin_frame(frame, 0);
    @(negedge clk);
    s_fsync = 1;
    repeat (8) @(posedge clk);
    if (mode) begin
      @(posedge clk);
      #(clk_period_ns * 0.3);
      one_edge_reset = 1;
      rst_n = 0;
      agent.flush();
      $display("[%0t] core reset of one clk edge in test mode, s_fsync high", $time);
      @(posedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1;
    end else begin
      $display("[%0t] s_fsync high across the core reset", $time);
      core_reset(3);
    end
    frame.closed = 1;

    // Check that no frame starts while the level stays high
    frame = frame_for(set);
    begin_frame(frame, 0);
    quiet_done = 0;
    fork
      begin
        wait_not_pending(4);
        repeat (300) @(posedge clk);
        quiet_done = 1;
      end
      while (!quiet_done) begin
        @(negedge clk);
        if (win_valid || pix_out_valid || frame.pix.sent > 1) begin
          fail($sformatf("a frame started from the s_fsync level after the core reset (win_valid %0b, pix_out_valid %0b, %0d pixels taken)",
                         win_valid, pix_out_valid, frame.pix.sent));
          break;
        end
      end
    join
    one_edge_reset = 0;

    // Drop s_fsync and send one rising edge
    @(negedge clk);
    s_fsync = 0;
    $display("[%0t] s_fsync falls", $time);
    repeat (20) @(posedge clk);
    fsync();
    await_frame(frame);
    check_errors(0);

    if (mode) begin
      both_resets(0);
      wait_not_pending(4);
    end
    case_end();
  endtask

  // Run these cases in processes of their own, started by their tests. Called from the test's
  // own process, every task that they call is inlined again into the one function of that
  // process, and the compiler then takes several minutes over it.
  event held_pixel_marker_start;
  event held_pixel_marker_end;
  event reset_at_clock_edges_start;
  event reset_at_clock_edges_end;

  initial forever begin
    @(held_pixel_marker_start);
    held_pixel_marker();
    -> held_pixel_marker_end;
  end

  initial forever begin
    @(reset_at_clock_edges_start);
    reset_at_clock_edges();
    -> reset_at_clock_edges_end;
  end

  event fsync_after_reset_start;
  event fsync_after_reset_end;
  event fsyncs_in_apb_reset_start;
  event fsyncs_in_apb_reset_end;
  event test_mode_edge_reset_start;
  event test_mode_edge_reset_end;
  event reset_at_marks_start;
  event reset_at_marks_end;
  event test_register_reset_start;
  event test_register_reset_end;

  initial forever begin
    @(fsync_after_reset_start);
    fsync_after_reset();
    -> fsync_after_reset_end;
  end

  initial forever begin
    @(fsyncs_in_apb_reset_start);
    fsyncs_in_apb_reset();
    -> fsyncs_in_apb_reset_end;
  end

  initial forever begin
    @(test_mode_edge_reset_start);
    test_mode_edge_reset();
    -> test_mode_edge_reset_end;
  end

  initial forever begin
    @(reset_at_marks_start);
    reset_at_marks();
    -> reset_at_marks_end;
  end

  initial forever begin
    @(test_register_reset_start);
    test_register_reset();
    -> test_register_reset_end;
  end

  event abort_request_start;
  event abort_request_end;

  initial forever begin
    @(abort_request_start);
    abort_request();
    -> abort_request_end;
  end

  event fsync_level_start;
  event fsync_level_end;
  bit   fsync_level_mode;

  initial forever begin
    @(fsync_level_start);
    fsync_level_across_reset(fsync_level_mode);
    -> fsync_level_end;
  end

  initial begin
    int seed;
    int from;
    string test_list[$];
    errors = 0;
    commits = 0;
    error_expected = 0;
    mv_range = 64;
    conf_fixed = -1;
    pixel_style = STYLE_RANDOM;
    span_cycles = 0;
    span_tiles = 0;
    gap_max = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period_ns,
             pclk_period_ns);

    // Split the list, which runs its tests one after the other
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    power_up();
    foreach (test_list[i]) begin
      if (test_list.size() > 1)
        $display("[%0t] test %s begins", $time, test_list[i]);
      case (test_list[i])
        "workload": test_workload();
        "stalls":   test_stalls();
        "dr2":      test_dr2();
        "commit_reset": test_commit_reset();
        "dr3":      test_dr3();
        "dr4":      test_dr4();
        "dr5":      test_dr5();
        "dr6":      test_dr6();
        "sof":      test_sof();
        "recovery": test_recovery();
        "bypass":   test_bypass();
        "edges":    test_edges();
        "frame":    test_frame();
        "frame_full": test_frame_full();
        "n1": begin
          -> fsync_after_reset_start;
          @(fsync_after_reset_end);
        end
        "r52": begin
          -> fsyncs_in_apb_reset_start;
          @(fsyncs_in_apb_reset_end);
        end
        "n2": begin
          -> test_mode_edge_reset_start;
          @(test_mode_edge_reset_end);
        end
        "b1_marks": begin
          -> reset_at_marks_start;
          @(reset_at_marks_end);
        end
        "r51": begin
          -> test_register_reset_start;
          @(test_register_reset_end);
        end
        "abort_request": begin
          -> abort_request_start;
          @(abort_request_end);
        end
        "r56": begin
          fsync_level_mode = 0;
          -> fsync_level_start;
          @(fsync_level_end);
          fsync_level_mode = 1;
          -> fsync_level_start;
          @(fsync_level_end);
        end
        default:    fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    repeat (50) @(posedge clk);

    if (test_name == "workload") begin
      int tile_cycles;
      tile_cycles = int'((span_cycles + span_tiles / 2) / span_tiles);
      $display("FIGURE tile_cycles %0d", tile_cycles);
      $display("FIGURE latency_cycles %0d", agent.latency);
      $display("FIGURE frame_gap_cycles %0d", gap_max);
      if (tile_cycles > 2048)
        fail($sformatf("%0d cycles a tile, more than 2048", tile_cycles));
      if (agent.latency != 16)
        fail($sformatf("latency %0d cycles, not 16", agent.latency));
      if (gap_max > 118831)
        fail($sformatf("frame gap %0d cycles, more than 118831", gap_max));
    end

    // Review case G8, checked by the agent in every cycle of the run
    if (agent.between_cycles == 0)
      fail("no cycle between pixels was checked");
    $display("CASE g8_output_between_pixels %s, %0d cycles between pixels checked, %0d errors",
             (agent.between_cycles > 0 && agent.between_errors == 0) ? "PASS" : "FAIL",
             agent.between_cycles, agent.between_errors);

    errors += agent.errors;
    $display("%0d frames checked, %0d windows served, %0d commits, %0d errors",
             agent.frames_checked, agent.windows_served, commits, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
