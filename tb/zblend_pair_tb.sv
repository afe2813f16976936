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
    .s_scan_en           (1'b0),
    .s_test_mode         (1'b0),
    .s_scan_in           (8'd0),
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

  string  test_name;
  int     errors;
  zb_regs regs[2];
  int     mv_range;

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

  always begin
    real low_half;
    low_half = $floor(clk_period_ns * 500.0) / 1000.0;
    #(low_half) clk = 1;
    #(clk_period_ns - low_half) clk = 0;
  end

  initial begin
    #4.43;
    forever begin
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

  // Note when the APB reset ends, for the check in the APB master
  realtime preset_release;
  always @(posedge presetn)
    preset_release = $realtime;

  // Check that frame sync passes both instances, one register each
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
  end

  // APB master

  task automatic apb(input int unit, input bit write, input int addr, input bit [31:0] wdata,
                     input bit [3:0] strb, output bit [31:0] rdata, output bit err);
    int waits;
    bit ready;
    string kind;
    kind = write ? "write" : "read";
    @(posedge pclk);
    lo_psel <= (unit == LO);
    hi_psel <= (unit == HI);
    s_penable <= 0;
    s_pwrite <= write;
    s_paddr <= 12'(addr);
    s_pwdata <= write ? wdata : 32'h0;
    s_pstrb <= write ? strb : 4'h0;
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
      fail($sformatf("APB %s of u_%s 0x%03h never completed", kind,
                     unit == LO ? "lo" : "hi", addr));
    // The synchronizer holds the APB side in reset for two edges after presetn rises.
    if (presetn !== 1'b1 || $realtime - preset_release < 2 * pclk_period_ns)
      fail($sformatf("APB %s of 0x%03h completed in APB reset", kind, addr));
    lo_psel <= 0;
    hi_psel <= 0;
    s_penable <= 0;
  endtask

  task automatic reg_write(int unit, int addr, bit [31:0] data, int expect_err = 0);
    bit [31:0] rdata;
    bit err;
    apb(unit, 1, addr, data, 4'hF, rdata, err);
    if (expect_err >= 0 && err != expect_err[0])
      fail($sformatf("u_%s write 0x%03h: PSLVERR %0d, expected %0d", unit == LO ? "lo" : "hi",
                     addr, err, expect_err));
    if (!err)
      regs[unit].write(addr, data);
  endtask

  task automatic check_read(int unit, int addr, bit [31:0] value, bit expect_err = 0);
    bit [31:0] data;
    bit err;
    apb(unit, 0, addr, 0, 0, data, err);
    if (data !== value || err !== expect_err)
      fail($sformatf("u_%s read 0x%03h: 0x%08h err %0d, expected 0x%08h err %0d",
                     unit == LO ? "lo" : "hi", addr, data, err, value, expect_err));
  endtask

  task automatic check_set_readback(int unit);
    int list[$];
    zb_regs::addresses(list);
    foreach (list[i])
      check_read(unit, list[i], regs[unit].read(list[i]));
  endtask

  task automatic wait_not_pending(int unit);
    bit [31:0] data;
    bit err;
    for (int i = 0; i < 400; i++) begin
      apb(unit, 0, ADDR_STATUS, 0, 0, data, err);
      if (!data[0])
        return;
    end
    fail($sformatf("u_%s: STATUS.PENDING stayed set", unit == LO ? "lo" : "hi"));
  endtask

  task automatic load_set(int unit, zb_regs target);
    int list[$];
    zb_regs::addresses(list);
    foreach (list[i])
      if (regs[unit].read(list[i]) != target.read(list[i]))
        reg_write(unit, list[i], target.read(list[i]));
    reg_write(unit, ADDR_COMMIT, 1);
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
    regs[LO] = new();
    regs[HI] = new();
    #27.7;
    presetn = 1;
    #6.1;
    rst_n = 1;
    for (int unit = 0; unit < 2; unit++)
      wait_not_pending(unit);
  endtask

  task automatic fsync();
    @(posedge clk);
    s_fsync <= 1;
    @(posedge clk);
    s_fsync <= 0;
  endtask

  // Shared APB reset with a read of one instance waiting through it
  task automatic reset_with_waiting_read(int unit);
    bit [31:0] data;
    bit err;
    @(posedge pclk);
    #2.6;
    presetn = 0;
    regs[LO].set_defaults();
    regs[HI].set_defaults();
    $display("[%0t] APB reset, u_%s read waits", $time, unit == LO ? "lo" : "hi");
    fork
      begin
        apb(unit, 0, ADDR_WEIGHT + 8, 0, 0, data, err);
        if (data !== regs[unit].read(ADDR_WEIGHT + 8) || err)
          fail($sformatf("u_%s read through the APB reset: 0x%08h err %0d",
                         unit == LO ? "lo" : "hi", data, err));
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
    regs[LO].set_defaults();
    regs[HI].set_defaults();
    $display("[%0t] APB reset, u_%s access in the first cycle after it", $time,
             unit == LO ? "lo" : "hi");
    repeat (2) @(posedge pclk);
    #5.5;
    presetn = 1;
    check_read(unit, ADDR_FRAME, regs[unit].read(ADDR_FRAME));
  endtask

  // Shared APB reset inside the access phase of a read, which then waits
  task automatic reset_in_access(int unit);
    bit [31:0] data;
    bit err;
    $display("[%0t] APB reset inside an access phase of u_%s", $time, unit == LO ? "lo" : "hi");
    fork
      begin
        apb(unit, 0, ADDR_T, 0, 0, data, err);
        if (data !== regs[unit].read(ADDR_T) || err)
          fail($sformatf("u_%s read across the APB reset: 0x%08h err %0d",
                         unit == LO ? "lo" : "hi", data, err));
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.1;
        presetn = 0;
        regs[LO].set_defaults();
        regs[HI].set_defaults();
        repeat (3) @(posedge pclk);
        #4.4;
        presetn = 1;
      end
    join
  endtask

  // Frames

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic zb_regs random_set(int tiles_x, bit bypass);
    zb_regs set;
    set = new();
    set.image[ADDR_CTRL] = {31'd0, bypass};
    set.set_frame(tiles_x, 1);
    set.image[ADDR_T] = 32'(random_range(0, 256));
    for (int b = 0; b < 2; b++) begin
      set.set_warp(b, XX, 16384 + random_range(-2000, 2000));
      set.set_warp(b, XY, random_range(-1000, 1000));
      set.set_warp(b, X0, random_range(-16 * 16384, 16 * 16384));
      set.set_warp(b, YX, random_range(-1000, 1000));
      set.set_warp(b, YY, 16384 + random_range(-2000, 2000));
      set.set_warp(b, Y0, random_range(-10 * 16384, 10 * 16384));
      for (int c = 0; c < 3; c++)
        set.set_gain(b, c, random_range(800, 1400));
    end
    for (int i = 0; i < 16; i++)
      set.set_weight(i, random_range(0, 255));
    return set;
  endfunction

  function automatic zb_expect make_frame(zb_regs set);
    zb_expect frame;
    frame = new();
    frame.candidates.push_back(zb_active::load(set, "programmed"));
    frame.current = new[frame.tiles() * TILE_PIXELS];
    frame.fields = new[frame.tiles() * FIELD_BEATS];
    foreach (frame.current[i])
      frame.current[i] = 20'($urandom);
    foreach (frame.fields[i]) begin
      bit [31:0] beat;
      beat = $urandom;
      beat[9:0] = 10'(random_range(-mv_range, mv_range));
      beat[19:10] = 10'(random_range(-mv_range, mv_range));
      frame.fields[i] = beat;
    end
    add_streams(frame);
    return frame;
  endfunction

  function automatic void add_streams(zb_expect frame);
    frame.pix = new("pixels");
    foreach (frame.current[i])
      frame.pix.add(i == 0, i % TILE_PIXELS == TILE_PIXELS - 1, {108'd0, frame.current[i]});
    frame.mv = new("fields");
    frame.mv.link = frame.pix;
    foreach (frame.fields[i])
      frame.mv.add(i == 0, i % FIELD_BEATS == FIELD_BEATS - 1, {96'd0, frame.fields[i]});
  endfunction

  // Copy a frame for the other instance
  function automatic zb_expect copy_frame(zb_expect from);
    zb_expect frame;
    frame = new();
    frame.candidates = from.candidates;
    frame.current = from.current;
    frame.fields = from.fields;
    add_streams(frame);
    return frame;
  endfunction

  task automatic await_frames(zb_expect lo_frame, zb_expect hi_frame);
    longint limit;
    limit = agent_lo.cycle + 8 * longint'(lo_frame.pixels() + hi_frame.pixels()) + 30000;
    while (!(lo_frame.complete() && hi_frame.complete()) && agent_lo.cycle < limit)
      @(posedge clk);
    if (!lo_frame.complete())
      fail($sformatf("u_lo frame %0d: %0d of %0d pixels", lo_frame.id, lo_frame.n_out,
                     lo_frame.pixels()));
    if (!hi_frame.complete())
      fail($sformatf("u_hi frame %0d: %0d of %0d pixels", hi_frame.id, hi_frame.n_out,
                     hi_frame.pixels()));
    lo_frame.closed = 1;
    hi_frame.closed = 1;
    $display("[%0t] frames checked: u_lo %0d pixels, u_hi %0d pixels", $time, lo_frame.n_out,
             hi_frame.n_out);
  endtask

  // Throughput of the frames run without stalls
  longint span_cycles = 0;
  int     span_tiles = 0;

  function automatic void record_span(zb_expect frame);
    span_cycles += frame.pix.accept_cycle[frame.pixels() - 1] - frame.pix.taken(0) + 1;
    span_tiles += frame.tiles();
  endfunction

  task automatic run_frames(zb_regs lo_set, zb_regs hi_set, bit same, bit measure = 0);
    zb_expect lo_frame;
    zb_expect hi_frame;
    wait_not_pending(LO);
    wait_not_pending(HI);
    load_set(LO, lo_set);
    load_set(HI, hi_set);
    lo_frame = make_frame(lo_set);
    hi_frame = same ? copy_frame(lo_frame) : make_frame(hi_set);
    agent_lo.push_pixels(lo_frame.pix);
    agent_lo.push_fields(lo_frame.mv);
    agent_lo.add_expect(lo_frame);
    agent_hi.push_pixels(hi_frame.pix);
    agent_hi.push_fields(hi_frame.mv);
    agent_hi.add_expect(hi_frame);
    $display("[%0t] frames: u_lo %0d tiles %s, u_hi %0d tiles %s", $time, lo_frame.tiles(),
             lo_frame.candidates[0].bypass ? "bypass" : "blend", hi_frame.tiles(),
             hi_frame.candidates[0].bypass ? "bypass" : "blend");
    fsync();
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

  // Tests

  // Response chain, each instance in and right after the shared APB reset
  task automatic test_apb();
    bit [31:0] data;
    bit err;
    for (int unit = 0; unit < 2; unit++) begin
      check_set_readback(unit);
      check_read(unit, ADDR_INFO, COEF_PHASES);
      check_read(unit, ADDR_STATUS, 0);
      check_read(unit, 'h00C, 0, 1);
      reg_write(unit, ADDR_STATUS, 1, 1);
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
    reg_write(LO, ADDR_COMMIT, 1);
    reg_write(LO, ADDR_T, 32'd7, 1);
    reg_write(HI, ADDR_T, 32'd8);
    check_read(LO, ADDR_STATUS, 1);
    check_read(HI, ADDR_STATUS, 0);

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

  // A short frame through each instance
  task automatic test_frames();
    zb_regs lo_set;
    zb_regs hi_set;
    run_frames(random_set(2, 1), random_set(3, 1), 0, 1);
    lo_set = random_set(2, 0);
    run_frames(lo_set, lo_set, 1, 1);
    agent_lo.pix_stall = 20;
    agent_hi.ref_stall = 30;
    agent_hi.win_stall = 40;
    agent_lo.mv_stall = 30;
    lo_set = random_set(3, 0);
    hi_set = random_set(2, 0);
    run_frames(lo_set, hi_set, 0);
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
    end else
      fail("no frame measured for the figures");
  endtask

  initial begin
    int seed;
    errors = 0;
    mv_range = 48;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period_ns,
             pclk_period_ns);

    power_up();
    case (test_name)
      "apb":    test_apb();
      "frames": test_frames();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(posedge clk);

    errors += agent_lo.errors + agent_hi.errors;
    $display("%0d frames checked, %0d errors", agent_lo.frames_checked + agent_hi.frames_checked,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
