Release 1.4 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``923f5d5`` with ``build/`` empty (87 minutes, 21:59 to 23:26, sharing the machine with CI and the ``--release`` run). It built the
1.4 base to GDS and signed it off, measured it with the project's scripts,
ran the scans, the reset simulation, the frames at size, the gate,
hold-branch and mutant tests and the spare drill on it, built the pair from
its hand-off folder, timed the pair flat, and signed the pair off.
``signoff run signoff/zblend.toml --release`` then ran on the same layout
(``--out`` of its own). The run on ``2c241fe`` (run p) had stopped at the
pair's flat timing, and ``923f5d5`` holds its fix.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed
``zblend`` ``--release``               SIGNOFF PASS, 29 passed (``record``
                                       included), 17 minutes
``zblend_pair``                        SIGNOFF OPEN, 28 passed, open only on
                                       ``slack`` (its ``tool:`` row)
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 218 s
``make frame_max``                     127 x 255 tiles, 32,385 windows, 795 s
``make gate_row``                      61 tiles on the routed netlist, pass
``make gate_open``                     128 clock gates, each matched to one
                                       check, 0 rises with the condition false
                                       in the 12 runs, three planted faults
                                       caught
``make hold_dead``                     16 dead checkers, 0 misses in 4,427,306
                                       block and 4,978,096 pair rises; two
                                       widened gates caught
``make mutant_tests``                  pass on the RTL, and each of four write
                                       decodes held at 1 fails
``make eco_drill``                     ``frozen`` passes, 4 nets rerouted
scans, reset                           ``scan_shift``, ``scan_capture``,
                                       ``scan_capture_faults`` (104 and 118 of
                                       128), ``reset_xcheck`` pass
flat timing of the pair                pass in both modes at SS and FF:
                                       ``func`` setup +23.7 ps at SS, hold
                                       +12.4 ps at FF
IR sum                                 VDD 2.451%, VSS 2.457% (limit 3%)
seam DRC                               no new marker within 1 um of the seam
=====================================  ==========================================

The fix
-------

Run p failed the pair's flat timing by 32.8 ps on the ``set_max_delay``
from ``rst_n`` to each instance's reset-synchronizer bypass. The pair counts
the input delay from its own mean clock arrival, which its tree moves
121.4 ps later than the block's, so a block that met its one-period bound
with 88.6 ps to spare had none left in the pair. The block's bound is now
779 ps, the period less 130 ps, and the specification ("Port budgets") and
the integration notes give the parent that allowance. Repair then replaced
the 16-buffer chain from the pin (512 ps inside ``u_hi``) with a shorter
one, and the pair's worst path on that bound has 196.7 ps to spare::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_hi/u_core_reset._04_/B (internal path endpoint)
       0.0  374.6 v input external delay
      77.6  452.2 v input386/Y (BUFx4_ASAP7_75t_R)
      ...
       2.7  712.3 v u_hi/u_core_reset._04_/B (AND2x2_ASAP7_75t_L)
     909.0  909.0   max_delay
           196.7   slack (MET)

With the new placement the route stage stopped at its own gate (hold
-6.7 ps at FF on the global routes). The second ``repair_design`` after hold
repair had rebuffered the long write-data nets of ``u_ref_buf.g_ram[5]``,
whose clock arrives 48 ps after their registers', and taken out their hold
buffers (+12.0 ps before it, -6.6 ps after it, traced step by step on the
same database). ``flow/route.tcl`` now repairs hold again in both modes
after that step, and the stage ends at +12.4 ps.

Figures in two steps
--------------------

Each column is one run on the locked bench and its workload. 1.3 is the
release run ``runs/2026-12-23-k-release.rst`` (the ECO block). The RTL step
is the 1.4 RTL on 1.3's SLVT clock tree (``runs/2026-12-23-p-release-run-14.rst``),
and the final column is this run. Power is the sign-off ``power`` figure at
TT, split by ``make power_corners``.

=========================================  ================  ================  ================
figure                                     1.3               RTL step          1.4 (``923f5d5``)
=========================================  ================  ================  ================
synthesized cells                          41,331            35,651            35,651
synthesized cell area, um2                 5,839.0           5,349.9           5,349.9
placed cells, with spares                  49,256            44,139            43,819
placed cells, without spares               48,350            43,237            42,917
placed cell area, um2                      7,164.7           6,814.0           6,739.1
clock gates                                58                128               128
power at TT, mW                            69.72             69.80             69.20
  clock network                            4.10              4.17              3.77
  registers                                5.97              6.15              5.94
  other logic                              8.10              7.91              7.69
  SRAM estimate                            51.79             51.80             51.79
standard-cell leakage SS / TT / FF, mW     0.403 / 0.053 /   0.410 / 0.055 /   0.235 / 0.027 /
                                           0.033             0.035             0.017
clock network leakage SS / TT / FF, mW     0.194 / 0.030 /   0.247 / 0.038 /   0.073 / 0.009 /
                                           0.018             0.023             0.005
SLVT share of the block                    2.7%              2.8%              1.5%
SLVT cells in the clock network            494 of 514        618 of 657        96 of 655
setup at SS (``func``)                     +32.7 ps          +36.4 ps          +31.0 ps
hold at FF (both modes)                    +14.0 ps          +13.1 ps          +12.3 ps
gating setup (``func``, SS)                +62.7 ps          +97.6 ps          +107.0 ps
gating hold (``func``, FF)                 +63.3 ps          +42.8 ps          +48.1 ps
``clk`` insertion / skew, SS               245.0 / 35.6 ps   244.8 / 41.3 ps   285.8 / 40.6 ps
``clk`` insertion / skew, TT               192.6 / 28.4 ps   193.9 / 34.5 ps   219.6 / 34.2 ps
``clk`` insertion / skew, FF               168.5 / 27.2 ps   169.0 / 31.8 ps   183.2 / 30.7 ps
``pclk`` insertion / skew, SS              219.4 / 13.0 ps   221.9 / 18.6 ps   251.2 / 21.0 ps
``pclk`` insertion / skew, TT              171.9 / 8.6 ps    173.2 / 12.5 ps   190.5 / 14.6 ps
``pclk`` insertion / skew, FF              147.8 / 8.9 ps    148.0 / 11.6 ps   157.2 / 11.2 ps
block IR drop VDD / VSS                    1.623 / 1.629%    1.624 / 1.629%    1.623 / 1.629%
IR sum of both levels VDD / VSS            2.457 / 2.463%    not run           2.451 / 2.457%
utilization, floorplan / end               53.8 / 56.1%      52.4 / 55.1%      52.4 / 54.9%
block lines / branches                     99.1 / 92.7%      99.1 / 96.8%      99.1 / 96.8%
block mutants, all / control               29 of 30 /        29 of 30 /        29 of 30 /
                                           20 of 20          19 of 20          19 of 20
pair mutants, all / control                29 of 30 /        not run           28 of 30 /
                                           20 of 20                            19 of 20
pair lines / branches                      99.1 / 98.3%      not run           99.1 / 97.9%
stuck-at 0 / 1 seen in capture             49 / 25 of 58     104 / 118 of 128  104 / 118 of 128
``clk`` / ``pclk`` edges, share of an      50.3 / 2.0%       50.0 / 1.7%       50.0 / 1.7%
ungated design (``make gate_activity``)
=========================================  ================  ================  ================

Against 1.3, the 1.4 base has 5,680 fewer synthesized cells, 5,437 fewer
placed cells and 425.6 um2 less cell area. Standard-cell leakage at SS falls
from 0.403 to 0.235 mW, most of it in the clock network (0.194 to 0.073 mW).
Setup at SS (+31.0 ps) and hold at FF (+12.3 ps) meet the job's +30 and
+10 ps. The RTL step alone and the move to an LVT tree are discussed in run
p, whose reasoning holds here.

Figures that got worse against 1.3, each within its limit:

- Setup at SS falls from +32.7 to +31.0 ps. The worst path is the same
  18-stage chroma product as in run p, with 44.0 ps of launch-late skew.
- Hold at FF falls from +14.0 to +12.3 ps, on the one-stage scan path in
  the pixel column counter, whose capture clock is 25.1 ps late.
- The ``clk`` insertion delay at SS rises from 245.0 to 285.8 ps (LVT tree,
  and 14.4 ps more than run p's layout), within 350 ps. The skew stays
  within 41 ps, against 80.
- The ``pclk`` skew at SS rises from 13.0 to 21.0 ps.
- The control mutants of the block fall from 20 to 19 of 20. The survivor
  is caught by ``make gate_open`` and ``make mutant_tests`` (run p).

Power at TT is 0.52 mW lower than 1.3's (69.72 to 69.20 mW). In the split,
the clock network falls by 0.33 mW and the other logic by 0.41 mW, from the
LVT tree and fewer cells. The 1.3 split sums to 0.24 mW more than its
sign-off figure, so the parts and the whole do not subtract exactly.

The pair's sign-off
-------------------

``zblend_pair`` passed 28 checks, among them ``levels`` on this block's
run, and is open only on ``slack``, its ``tool:`` row in
``signoff/pending``. The row was tried again on this layout with signoff
1.6d and reads as before: the pair has no register of its own, the command's
mean clock arrival leaves hardened blocks out, and the pair's port budgets
then count from an arrival of 0 while the blocks' Liberty arcs carry their
own latency (248 ps mean at SS). Port hold fails by up to 237.4 ps and
output setup by up to 290.9 ps, against 198.6 and 216.7 ps in 1.3; the LVT
tree's later arrival is the difference. The flat timing of both routed
netlists with their SPEFs stands in for it and passes in both modes at SS
and FF (table above, and the row's reason).

The pair's mutants are 28 of 30 and 19 of 20 in control, with the same
three survivors as in run p (8, 14 and 100). Each is caught by the pair test
of ``make mutant_tests`` (``runs/2026-12-23-q-pair-survivors.rst``), which
landed after ``923f5d5``. The draw still counts them, since the command
simulates mutants on the pair's own bench alone.

The bench against release 1.3
-----------------------------

The locked files (``tb/zblend_tb.sv``, ``tb/zblend_model.sv``,
``tb/zblend_agent.sv`` and ``tb/models/``) equal release 1.3's, and
``signoff lock`` passes. Only the pair bench changed, in two commits:
``6722f8f`` turns on ``+hold_in_reset`` in every pair run and turns the
agents' check off while ``s_scan_en`` is 1, and ``98f8d21`` rewrites the
``open_gates`` case to what shift still promises (review case H5). The
design files of ``923f5d5`` hold the same bench. ``git diff e9715dd -- tb/``,
run on ``3564a46``::

     tb/zblend_pair_tb.sv | 151 +++++++++++++++++++++++++++++++++++++++++++--------
     1 file changed, 128 insertions(+), 23 deletions(-)

    diff --git a/tb/zblend_pair_tb.sv b/tb/zblend_pair_tb.sv
    index 142967c..d841190 100644
    --- a/tb/zblend_pair_tb.sv
    +++ b/tb/zblend_pair_tb.sv
    @@ -29,6 +29,7 @@ module zblend_pair_tb;
       wire         s_pslverr;
       logic        s_fsync;
       logic        scan_en;
    +  logic [7:0]  scan_in;
       logic        test_mode;
       wire  [11:0] n_paddr;
       wire  [2:0]  n_pprot;
    @@ -160,7 +161,7 @@ module zblend_pair_tb;
         .s_fsync             (s_fsync),
         .s_scan_en           (scan_en),
         .s_test_mode         (test_mode),
    -    .s_scan_in           (8'd0),
    +    .s_scan_in           (scan_in),
         .n_paddr             (n_paddr),
         .n_pprot             (n_pprot),
         .n_penable           (n_penable),
    @@ -231,6 +232,13 @@ module zblend_pair_tb;
         .pix_out_last  (hi_pix_out_last)
       );
     
    +  // Turn the agents' output check through a core reset off while s_scan_en is 1, because the
    +  // output registers then pass scan data. It comes back on when s_scan_en falls.
    +  always @(scan_en) begin
    +    agent_lo.hold_in_reset = $test$plusargs("hold_in_reset") && scan_en !== 1'b1;
    +    agent_hi.hold_in_reset = $test$plusargs("hold_in_reset") && scan_en !== 1'b1;
    +  end
    +
       localparam int STYLE_RANDOM  = 0;
       localparam int STYLE_WHITE   = 1;
       localparam int STYLE_BLACK   = 2;
    @@ -424,6 +432,41 @@ module zblend_pair_tb;
         hi_out_before = hi_pix_out_data;
       end
     
    +  // Check that no control output is unknown at a clock edge while watch_controls is set
    +  bit watch_controls = 0;
    +  int watched_clk_edges = 0;
    +  int watched_pclk_edges = 0;
    +
    +  function automatic logic [7:0] stream_controls(int unit);
    +    if (unit == LO)
    +      return {lo_pix_in_tready, lo_ref_tready, lo_mv_tready, lo_win_valid, lo_win_sof,
    +              lo_pix_out_valid, lo_pix_out_user, lo_pix_out_last};
    +    return {hi_pix_in_tready, hi_ref_tready, hi_mv_tready, hi_win_valid, hi_win_sof,
    +            hi_pix_out_valid, hi_pix_out_user, hi_pix_out_last};
    +  endfunction
    +
    +  always @(posedge clk) begin
    +    if (watch_controls) begin
    +      watched_clk_edges++;
    +      for (int unit = 0; unit < 2; unit++)
    +        if ($isunknown(stream_controls(unit)))
    +          fail($sformatf("%s control output unknown: tready (pix, ref, mv), win valid and sof, pix_out valid, user and last %b",
    +                         names[unit], stream_controls(unit)));
    +      if ($isunknown({n_fsync, n_scan_en, n_test_mode}))
    +        fail($sformatf("north control output unknown: n_fsync, n_scan_en, n_test_mode %b",
    +                       {n_fsync, n_scan_en, n_test_mode}));
    +    end
    +  end
    +
    +  always @(posedge pclk) begin
    +    if (watch_controls) begin
    +      watched_pclk_edges++;
    +      if ($isunknown({s_pready, s_pslverr, n_penable, n_pwrite}))
    +        fail($sformatf("APB control output unknown: s_pready, s_pslverr, n_penable, n_pwrite %b",
    +                       {s_pready, s_pslverr, n_penable, n_pwrite}));
    +    end
    +  end
    +
       // Agents, one for each instance
     
       function automatic void push_pixels(int unit, zb_stream job);
    @@ -769,6 +812,7 @@ module zblend_pair_tb;
         s_pstrb = 0;
         s_fsync = 0;
         scan_en = 0;
    +    scan_in = 0;
         test_mode = 0;
         regs[LO] = new();
         regs[HI] = new();
    @@ -2522,7 +2566,8 @@ module zblend_pair_tb;
       endtask
     
       // Assert both resets, set the test pins while they are low, and release them: presetn with a
    -  // read of one instance waiting through it, then rst_n before the falling clk edge
    +  // read of one instance waiting through it, then rst_n before the falling clk edge. With the
    +  // gates open no APB transfer is made, because the registers behind them load on every edge.
       task automatic both_resets(bit mode, bit gates_open, int unit);
         bit [31:0] data;
         bit err;
    @@ -2538,14 +2583,16 @@ module zblend_pair_tb;
         scan_en = gates_open;
         agent_lo.direct_reset = mode;
         agent_hi.direct_reset = mode;
    -    $display("[%0t] s_test_mode %0b, s_scan_en %0b under both resets, %s read waits", $time,
    -             mode, gates_open, names[unit]);
    +    $display("[%0t] s_test_mode %0b, s_scan_en %0b under both resets%s", $time, mode, gates_open,
    +             gates_open ? "" : $sformatf(", %s read waits", names[unit]));
         fork
           begin
    -        reg_read(unit, ADDR_T, data, err);
    -        if (data !== regs[unit].read(ADDR_T) || err)
    -          fail($sformatf("%s read of T through both resets: 0x%08h err %0d", names[unit], data,
    -                         err));
    +        if (!gates_open) begin
    +          reg_read(unit, ADDR_T, data, err);
    +          if (data !== regs[unit].read(ADDR_T) || err)
    +            fail($sformatf("%s read of T through both resets: 0x%08h err %0d", names[unit],
    +                           data, err));
    +        end
           end
           begin
             repeat (3) @(posedge pclk);
    @@ -2556,9 +2603,11 @@ module zblend_pair_tb;
             rst_n = 1;
           end
         join
    -    wait_both_not_pending(4);
    -    check_set_readback(LO);
    -    check_set_readback(HI);
    +    if (!gates_open) begin
    +      wait_both_not_pending(4);
    +      check_set_readback(LO);
    +      check_set_readback(HI);
    +    end
       endtask
     
       // Program both instances and run one frame each, checked against the model
    @@ -2635,27 +2684,83 @@ module zblend_pair_tb;
         checked_frames(set[LO], set[HI]);
       endtask
     
    -  // Open every clock gate with s_scan_en and let the upstream pause between pixels. The RTL has
    -  // no scan path, so each group with a load condition of its own must hold behind its open
    -  // gate, and the frames must match the model as in func.
    +  // Drive random data on the scan inputs, the APB pins and every stream for a number of clk
    +  // cycles. No beat carries a start marker and s_fsync stays low, so that each instance drops
    +  // the beats and starts no frame.
    +  task automatic shift_random(int cycles);
    +    for (int unit = 0; unit < 2; unit++) begin
    +      zb_stream junk;
    +      junk = new($sformatf("%s pixels in shift", names[unit]));
    +      for (int i = 0; i < cycles / 2; i++)
    +        junk.add(0, $urandom_range(1), 128'($urandom));
    +      push_pixels(unit, junk);
    +      junk = new($sformatf("%s fields in shift", names[unit]));
    +      for (int i = 0; i < cycles / 3; i++)
    +        junk.add(0, $urandom_range(1), 128'($urandom));
    +      push_fields(unit, junk);
    +      junk = new($sformatf("%s window beats in shift", names[unit]));
    +      for (int i = 0; i < cycles / 3; i++)
    +        junk.add(0, $urandom_range(1), {$urandom, $urandom, $urandom, $urandom});
    +      push_window_beats(unit, junk);
    +    end
    +    $display("[%0t] shift: %0d clk cycles of random scan, APB and stream inputs", $time, cycles);
    +    fork
    +      repeat (cycles) begin
    +        @(posedge clk);
    +        scan_in <= 8'($urandom);
    +      end
    +      repeat (int'(cycles * clk_period_ns / pclk_period_ns)) begin
    +        @(posedge pclk);
    +        lo_psel <= 1'($urandom);
    +        hi_psel <= 1'($urandom);
    +        s_penable <= 1'($urandom);
    +        s_pwrite <= 1'($urandom);
    +        s_paddr <= 12'($urandom);
    +        s_pwdata <= $urandom;
    +        s_pstrb <= 4'($urandom);
    +        s_pprot <= 3'($urandom);
    +      end
    +    join
    +
    +    // Return the pins to idle
    +    @(posedge pclk);
    +    lo_psel <= 0;
    +    hi_psel <= 0;
    +    s_penable <= 0;
    +    s_pwrite <= 0;
    +    @(posedge clk);
    +    scan_in <= 0;
    +  endtask
    +
    +  // Shift with every clock gate open. The registers behind the gates then load on every edge,
    +  // so the traffic is lost, but no control output may be unknown at any clock edge, the block
    +  // must leave the mode, and the first frame after a core reset must match the model.
       task automatic test_open_gates();
         zb_regs set[2];
    +    watch_controls = 1;
         both_resets(1, 1, HI);
    -    conf_fixed = 255;
    +    shift_random(1500);
    +
    +    // Close the gates in capture, then leave test mode under both resets
    +    @(posedge clk);
    +    #(clk_period_ns * 0.1);
    +    scan_en = 0;
    +    repeat (20) @(posedge clk);
    +    both_resets(0, 0, LO);
    +
    +    // Reset the core alone and run a checked frame with the upstream pausing between pixels
    +    core_reset(4, 0.66);
    +    wait_both_not_pending(4);
         set_stalls(LO, 30, 0, 0, 0);
         set_stalls(HI, 30, 0, 0, 0);
    -    for (int unit = 0; unit < 2; unit++) begin
    +    for (int unit = 0; unit < 2; unit++)
           set[unit] = random_set(2 - unit, 1 + unit, 0);
    -      for (int i = 0; i < 16; i++)
    -        set[unit].set_weight(i, 224);
    -    end
         checked_frames(set[LO], set[HI]);
    -    conf_fixed = -1;
         set_stalls(LO, 0, 0, 0, 0);
         set_stalls(HI, 0, 0, 0, 0);
    -
    -    // Close the gates and leave test mode
    -    both_resets(0, 0, LO);
    +    watch_controls = 0;
    +    $display("[%0t] control outputs checked for unknown values at %0d clk and %0d pclk edges",
    +             $time, watched_clk_edges, watched_pclk_edges);
       endtask
     
       // The DMA sends the first beat of the next frame's first window, with tlast 0, in place of

The abstract
------------

``make lef_compare`` on this run's hand-off LEF against release 1.3's, built
again with ``make final`` from a clean clone of ``938ef69`` after the run,
passed: the same SIZE (267.84 by 135.00 um), CLASS and origin, and all 449
pins with the same layers, shapes, direction and use. ``make
lef_compare_moved`` on the same LEF failed on the moved pin ``clk`` alone,
as it must. The 1.3 release block is the ECO on that base, whose ``frozen``
check found no change to pins or outline.

What was not run or stays open
------------------------------

- ``make hold_equiv`` (the whole change, ``cr_hold`` included) is not part
  of ``make signoff`` and gave no answer in run l; ``cr_hold`` rests on the
  reasoning in the specification.
- The pair mutant tests of ``runs/2026-12-23-q-pair-survivors.rst`` landed
  after ``923f5d5`` and were run on the RTL by hand (``make mutant_tests``,
  109 s, pass, all seven mutants caught), not in this run.
- Review cases S3, N1 and N2, the marks' part of B1, and the typical-only
  SRAM views stay open, as in the README.
