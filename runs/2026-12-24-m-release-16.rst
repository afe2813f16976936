Release 1.6 run
===============

Release 1.6 is the 1.25 GHz grade of the 1.5 base: ``clk`` at 800 ps in
``func``, on the same outline, pins, pin order, macro placement and M6
straps, with the same function, latency and cycle behaviour.
Two runs of ``make signoff SIGNOFF_FLAGS=--record`` from clean clones with
``build/`` empty give the figures.

The first ran on ``a6c69ee`` (16:59 to 19:09 UTC). It built the block to
GDS and signed it off in ``func``, ``shift`` and ``capture``, measured it
with the project's scripts, and ran the scans, the reset simulation, the
gate, hold-branch, equivalence, mutant and bench-case tests. ``signoff run
signoff/zblend.toml --release -j 6`` ran on the same layout with its own
``--out`` (60 minutes, 18:00 to 19:00 UTC). The run then stopped at ``make
eco_drill``: the drill's patch named nets of the 1.5 netlist, which
synthesis had renamed, and the spare-cell stage refused it::

    eco_spare: u_coord_gen._3269_/A on eco_drill_net1
    Error: eco_spare.tcl, 264 eco_spare: net u_coord_gen._1507_ has 1 drivers and 0 loads

``fe1dc06`` picks the drill's net again on the 1.6 netlist, as review case
H12 asks for each base, and changes nothing else that the layout reads. The
steps after the drill (``make eco_drill frame_full frame_max``, the pair's
build, flat timing, seam DRC, the pair's sign-off, ``make ir_sum
pair_picture bound_paths macro_read_paths``) then ran on the same build
folder, from a checkout of ``fe1dc06`` (19:32 to 21:25 UTC).

The second run, on ``fe1dc06``, is the release run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone with ``build/`` empty, started at 19:24 UTC, and ``signoff run
signoff/zblend.toml --release`` on its layout. Its block sign-off gave
SIGNOFF PASS with the same figures as the first (setup +30.8 ps, hold
+13.7 ps, 39,501 synthesized cells, 7,278.6 um2, 79.557 mW), and the
``--release`` run gave SIGNOFF PASS, 29 passed. Its measures, scans, reset
simulation, gate, hold-branch, equivalence and mutant tests passed as in the
first run. It was stopped during ``make bench_cases`` at 21:36 UTC, because
its frames at size and the pair (about two hours on the shared machine)
could not end before the session's end. The pair's figures therefore come
from the first run's build.

The commits from ``a6c69ee`` to ``fe1dc06`` add the tests of
``runs/2026-12-24-l-mutants-16.rst``, the counts by unit of ``make
slvt_share`` and the drill's net. ``make lef_compare`` and the counts by
unit ran on the first run's layout.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed, in ``func``,
                                       ``shift`` and ``capture``
``zblend`` ``--release``               SIGNOFF PASS, 29 passed (``record``
                                       included), 60 minutes
``zblend_pair``                        SIGNOFF OPEN on ``slack`` alone, its
                                       ``tool:`` row (28 passed), see below
flat timing of the pair                pass in both modes at SS and FF:
                                       ``func`` setup +32.0 ps at SS (inputs
                                       +58.9, outputs +97.0 ps), hold +13.9 ps
                                       at FF
IR sum                                 VDD 2.791%, VSS 2.797% (limit 3%)
seam DRC                               no new marker within 1 um of the seam
``make lef_compare``                   PASS against release 1.5's LEF, built
                                       from ``eb9bdcb`` on this machine: same
                                       outline, all 449 pins with their layers,
                                       shapes, direction and use; the moved-pin
                                       test fails as it must
macros, M6 straps, pin order           the ten macros' placement and
                                       orientation and the 32 M6 strap shapes
                                       equal those of the 1.5 layout built
                                       from ``eb9bdcb`` (DEF compared line by
                                       line), and ``zblend.pins`` is the same
                                       file
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 1,057 s
``make frame_max``                     127 x 255 tiles, 32,385 windows, pass,
                                       3,560 s on the shared machine
``make gate_row``, ``make gate_open``  pass (128 clock gates each matched to
                                       one check)
``make hold_dead``                     pass, on the 1.4 RTL and benches from
                                       ``c7e1249`` at 909 ps
``make bypass_equiv``,                 pass: the RTL equals release 1.4 and
``make rtl_equiv``                     release 1.5 with both test pins at 0
``make mutant_tests``                  pass, with ``hi_term2_reset`` the one
                                       listed miss (the three tests of
                                       ``1cbe8aa`` came after this run, see
                                       below)
``make bench_cases``                   pass: 9 cases pass on the RTL, 11 fail
                                       on the RTL they were written for,
                                       1,141 s
``make eco_drill``                     on ``fe1dc06``: ``frozen`` passes, 4 nets
                                       routed (on ``a6c69ee`` it failed, see
                                       above)
scans, reset                           ``scan_shift``, ``scan_capture`` (0
                                       unknown bits, 128 patterns, 7 biased),
                                       ``scan_capture_faults`` and
                                       ``reset_xcheck`` pass
=====================================  ==========================================

Release 1.5 against 1.6
-----------------------

The 1.5 column is release 1.5's run on ``eb9bdcb``
(``runs/2026-12-24-h-release-15-commit.rst``) and, where marked, the 1.5
layout rebuilt from ``eb9bdcb`` on this machine and measured with today's
scripts. Its cell counts, SLVT share and LEF equal those of the release run.

=============================================  ==============================  ==============================
figure                                         1.5 (``eb9bdcb``), 909 ps       1.6 (``a6c69ee``), 800 ps
=============================================  ==============================  ==============================
``func`` setup SS, hold FF                     +31.4, +12.6 ps                 +30.8, +13.7 ps
``func`` setup TT, FF; hold SS, TT                                             +134.3, +175.2; +32.1, +21.9 ps
``shift`` setup SS, hold FF                    +768.3, +12.6 ps                +754.9, +13.7 ps
``capture`` setup SS, hold FF                  +768.3, +12.6 ps                +754.9, +13.7 ps
gating setup SS, hold FF                       +98.5, +43.4 ps                 +60.5, +54.8 ps
``s_scan_en`` hold at the test pins, FF, SS    +35.1 ps at FF                  +31.6, +68.6 ps
worst read path from a macro, SS               +144.3 ps (``g_ram[2]``)        +81.5 ps (``g_ram[2]``)
bypass paths in ``capture``, setup SS, hold    +8,458.6, +58.9 ps              +8,522.0, +59.5 ps
FF
reset and crossing bounds, SS                  pass (sign-off ``slack``)       ``rst_n`` +235.1, ``presetn`` +9,336.7, ``pclk`` to ``clk`` +231.1, ``clk`` to ``pclk`` +636.9 ps
synthesized cells, area                        37,384, 5,614.1 um2             39,501
placed cells, with and without spares          46,720, 45,818                  48,704, 47,802
placed cell area                               7,126.4 um2                     7,278.6 um2
LVT, RVT, SLVT cells                           5,474, 40,543, 703              9,760, 37,545, 1,399
SLVT share                                     1.5%                            2.9%
clock network cells, SLVT                      671, 86                         749 (656 LVT, 2 RVT), 91
``clk`` insertion and skew, SS                 276.9, 44.5 ps                  314.7, 48.6 ps
``clk`` insertion and skew, TT                 213.2, 34.1 ps                  239.5, 40.5 ps
``clk`` insertion and skew, FF                 178.7, 29.0 ps                  198.7, 36.8 ps
``pclk`` insertion and skew, SS                249.1, 12.5 ps                  261.3, 14.0 ps
``pclk`` insertion and skew, TT                189.8, 8.5 ps                   199.3, 11.4 ps
``pclk`` insertion and skew, FF                157.4, 7.8 ps                   165.2, 11.3 ps
power at TT                                    70.06 mW                        79.56 mW
  clock network                                3.99                            4.50
  registers                                    6.10                            6.96
  other logic                                  8.43                            9.31
  SRAM estimate                                51.55                           58.79
standard-cell leakage SS, TT, FF               0.253, 0.029, 0.018 mW          0.359, 0.044, 0.027 mW
clock network leakage SS, TT, FF               0.069, 0.009, 0.005 mW          0.065, 0.008, 0.004 mW
static IR drop, block VDD, VSS (limit 2%)      not recorded apart              1.839%, 1.845%
static IR drop, pair VDD, VSS (limit 1%)       not recorded apart              0.952%, 0.952%
IR sum VDD, VSS (limit 3%)                     2.461, 2.467%                   2.791, 2.797%
utilization floorplan, end                     53.2, 56.0%                     53.7, 56.4%
Liberty agreement                              0 figures over 10 ps at SS,     pass at SS, TT and FF in all
                                               TT and FF in all three modes    three modes
views' minimum period of ``clk``, SS           876.9 ps                        768.0 ps (TT 579.7, FF 497.6)
block lines, branches                          99.1, 96.6%                     99.3, 97.3%
pair lines, branches                           99.1, 97.6%                     99.3, 98.4%
block mutants, all and control                 29 of 30, 19 of 20              26 of 30, 19 of 20
pair mutants, all and control                  29 of 30, 19 of 20              27 of 30, 18 of 20
unknown bits in the capture unload             0                               0
gate enables stuck at 0, 1 seen                125, 118 of 128 (today's        124, 118 of 128
                                               scripts, ``1280470``)
bypass faults seen                             24 of 24                        24 of 24
=============================================  ==============================  ==============================

Power at TT is the sign-off ``power`` figure, split by its own figures. It
rose 9.5 mW with the clock rate. The SRAMs' typical-view power rises with
the read rate (30.75 to 35.08 mW) and their allowance with the scaled
figures of the limits (20.80 to 23.72 mW). The standard cells' power rises
from 18.52 to 20.77 mW, 12% against the 13.6% of the frequency. Standard-cell
leakage at SS rose from 0.253 to 0.359 mW because of the faster cells that
the paths at 800 ps need: 1,399 SLVT cells leak 0.144 mW of it and 9,760 LVT
cells 0.147 mW, against 703 and 5,474 in 1.5. The post-route swap ran with
its bound of +32 ps at SS, as in 1.5. It moved 3,431 cells from SLVT to LVT
and 4,926 from LVT to RVT and stopped at +32.0 ps, taking the SLVT share from
9.9% to 2.9% and the standard cells' leakage at SS from 0.541 to 0.324 mW
(its own estimate, from the ECO stage's SPEF)::

    vt_swap: before SLVT 4830, LVT 11255, RVT 32619 of 48704 cells, SLVT share 9.9%
    vt_swap: before leakage at ss 1.8303 mW, 0.5413 mW of it in standard cells
    vt_swap: 3431 cells from SLVT to LVT, 4926 from LVT to RVT
    vt_swap: after leakage at ss 1.6126 mW, 0.3236 mW of it in standard cells
    vt_swap: after func setup 32.0 ps at SS, hold 13.9 ps at FF

Threshold voltages by unit
--------------------------

``make slvt_share`` with the counts by unit (``bda74a3``), on the routed
DEF of each release. A cell with a flat name takes the unit of the net that
it drives, or else of a net that it reads. ``top`` holds the port buffers,
the clock tree, the ties and the rest whose nets have no unit.

==================  ========================  ========================
unit                1.5 LVT, RVT, SLVT        1.6 LVT, RVT, SLVT
==================  ========================  ========================
``u_ref_path``      3,751, 19,602, 38         6,772, 16,583, 431
``u_gain_blend``    470, 2,742, 116           772, 2,482, 171
``u_coord_gen``     287, 1,885, 62            640, 1,725, 115
``u_frame_ctrl``    39, 602, 119              304, 892, 246
``u_shadow_regs``   184, 5,287, 124           337, 5,563, 93
``u_apb_regs``      145, 2,912, 69            105, 3,027, 59
``u_ref_fill``      14, 1,042, 15             12, 942, 14
``u_motion_buf``    19, 379, 9                31, 377, 9
reset synchronizers 3, 9, 3                   2, 9, 4
spares              0, 902, 0                 0, 902, 0
``top``             562, 5,181, 148           785, 5,043, 257
all                 5,474, 40,543, 703        9,760, 37,545, 1,399
==================  ========================  ========================

The pair
--------

The pair was built from the block's hand-off folder without edits. Its
sign-off is open only on its ``tool:`` slack row, as in 1.5. Retried with
signoff 1.6d on this layout, the row reads::

    OPEN  slack        28 of 36 items passed, 40 s
        fail output_setup/func/SS: -0.21635 ns (at least 0), u_hi/win_x[6] to hi_win_x[6]
        fail hold/func/SS: -0.25281 ns (at least 0), hi_pix_in_tuser to u_hi/pix_in_tuser

and flat timing of both routed netlists with their SPEFs, which stands in
for it, passes::

    flat: func ss all          setup     32.0 ps  hold     31.1 ps  whole pair
    flat: func ss inputs       setup     58.9 ps  hold     53.9 ps  pair inputs to their first registers
    flat: func ss outputs      setup     97.0 ps  hold     62.4 ps  last registers to pair outputs
    flat: func ff all          setup    196.1 ps  hold     13.9 ps  whole pair
    flat: shift ss scan        setup   9607.5 ps  hold    120.6 ps  scan chains through the seam

The pair draws 159.21 mW at TT, each block counted with its own 79.56 mW.
Its own static drop is 0.952% on both rails, and ``make ir_sum`` gives::

    VDD       1.839    0.952    2.791  ok
    VSS       1.845    0.952    2.797  ok

The first pair run was made without ``--record`` and failed ``record``
alone, against the figures recorded at 909 ps (period, power and the two
slack figures of the ``tool:`` row). It was run again with ``--record``,
which writes the 800 ps figures to ``runs/signoff.csv``: SIGNOFF OPEN, 28 passed, open on ``slack`` alone, ``record``
not applicable (``zblend_pair`` rows of ``runs/signoff.csv``: period 0.8 ns,
159.208 mW, -0.216 and -0.253 ns).

The pair's draw left three survivors that 1.5's did not, each in logic that
the restructured ``frame_ctrl`` added or in the request counter:

- 25: ``rtl/frame_ctrl.sv:788``, ``u_lo``'s ``pix_open_after[4]`` inverted
  in ``pix_ready_after``,
- 28: ``rtl/frame_ctrl.sv:795``, ``u_hi``'s ``ref_ready_after`` run term
  stuck at 0, the reference-stream form of block survivor 31,
- 104 (control): ``rtl/ref_fill.sv:63``, ``u_lo``'s ``!rst_n`` stuck at 0
  in ``block_y``'s reset term.

The run without ``--record`` drew 111 (``rtl/frame_ctrl.sv:616``, ``u_hi``'s
``request_count[11]`` stuck at 0) in place of 104, which it had set aside
and redrawn, so the control draw differs between runs of the same layout.

No test was written for them in this job, so they stay open. Survivors 9
and 99 are the known 9 and 100 of 1.5 under new numbers.

The worst path of each check
----------------------------

From ``make worst_paths`` and the gating reports of the run:

=====================  =========  ==========================================  ============================================  ===========================================
check                  slack      from                                        to                                            what dominates
=====================  =========  ==========================================  ============================================  ===========================================
``func`` setup, SS     +30.8 ps   ``u_shadow_regs.gain_q[0]``                 ``u_gain_blend.luma_product_1[16]``           676.2 ps in 19 stages, and 44.4 ps of
                                                                                                                            launch-late skew
hold, FF, every mode   +13.7 ps   ``u_shadow_regs.gain_q[3]``                 ``u_shadow_regs.gain_q[1]`` (SI)              a one-stage scan path of 28.8 ps against
                                                                                                                            22.6 ps of capture-late skew
``shift`` and          +754.9 ps  ``s_pstrb[1]``                              ``n_pstrb[1]``                                the APB feedthrough, 218.1 ps in 4 stages
``capture`` setup, SS
gating setup, SS       +60.5 ps   ``win_ready``                               ``u_coord_gen.u_window_gate`` enable          the port budget; the worst register path
                                                                                                                            to a gate is +59.8 ps (``tile_count[8]``
                                                                                                                            to ``u_ref_fill.u_block_gate``)
gating hold, FF        +54.8 ps   ``ref_tvalid``                              ``u_ref_fill.u_block_gate`` enable            six stages of 57.3 ps from the port
``s_scan_en`` hold, FF +31.6 ps   ``s_scan_en``                               ``fsync_q`` (SE)                              one of 7,539 SE pins
``rst_n`` bound, SS    +235.1 ps  ``rst_n``                                   ``u_core_reset._04_/A``                       the bound of 670 ps from the mean arrival
``presetn`` bound, SS  +9,336.7   ``presetn``                                 ``u_apb_reset._05_/A``                        the bound of 10 ns
                       ps
``pclk`` to ``clk``    +231.1 ps  ``u_apb_regs.imm_q``                        ``u_shadow_regs.go_wait_q``                   the crossing bound of 800 ps
crossing, SS
``clk`` to ``pclk``    +636.9 ps  ``u_shadow_regs.err_req_q[3]``              ``u_apb_regs.u_err_sync.stage1[3]``           the crossing bound of 800 ps
crossing, SS
recovery and removal   pass       ``rst_n``, ``presetn``                      8 asynchronous pins of the synchronizers      reached from the two reset ports alone, at
                                                                                                                            SS and FF
=====================  =========  ==========================================  ============================================  ===========================================

The clock tree (R6.3)
---------------------

The tree no longer keeps 1.5's mix. Layout bars the DC clock gates
(``7907503``), whose enable setup at SS is about 75 ps against 41 to 46 ps
for ``ICGx1`` to ``ICGx5``, because at 800 ps the gating checks could not
close with them (global routing went from -18.2 to +9.0 ps). The tree
buffers stay LVT. The clock network grew from 671 to 749 cells, 91 of them
SLVT against 86, and ``clk`` insertion delay at SS from 276.9 to 314.7 ps and
skew from 44.5 to 48.6 ps, within 350 and 80 ps at every corner and mode.
Its leakage fell from 0.069 to 0.065 mW at SS. No useful skew is applied.

The RTL change
--------------

One RTL change went in, for a path that the reports named after
the clock trees: ``u_frame_ctrl``'s stream ports (``pix_in_tready``,
``ref_tready``, ``mv_tready``) at -5.3 ps at SS. ``5f25697`` makes the ports
select among next states worked out from the registered state, which took
the worst west port path to +30.3 ps. No register moved, and latency and
cycle behaviour are unchanged. ``make rtl_equiv`` proves the RTL in ``rtl/``
equal to release 1.5's (from ``eb9bdcb``) with both test pins at 0, at the
outputs, with the registers free and the 1.5 RTL from any start state, and
``make rtl_equiv_fault`` is refused on a copy with one inverted term. A
proof that paired the registers gave no answer on the whole block, and
stands as a listed weakness: the outputs-only proof is the one that passed.

Mutants
-------

Block survivors 20 (``valid[6]`` at 1) and 99 (``write_coef`` at 1) are the
same as in 1.5, caught by ``make gate_open`` and ``make mutant_tests``. The
restructured ``frame_ctrl`` gave three new survivors, 21, 30 and 31, in the
motion stream logic. Each is caught at the ports by
``tests/mutant_motion_stream.sv`` (``1cbe8aa``,
``runs/2026-12-24-l-mutants-16.rst``), 31 only in test mode. The tests are
not in the sign-off configuration, so the draw still counts all three, and
the block's draw falls from 29 to 26 of 30, above the 85% limit.

Review cases of 1.6
-------------------

=====  ========================================================================
case   state after this run
=====  ========================================================================
R6.1   closed: the four figures at 453, 670, 800 and 800 ps pass sign-off
       ``slack`` of the block and flat timing of the pair
R6.2   closed in the integration notes
R6.3   closed with the change recorded above
R6.4   closed: every run list of both benches, the frames and the gate runs
       pass at 0.800 ns (``runs/2026-12-24-j-bench-800.rst``)
R6.5   closed: the pair's flat timing passes at 800 ps, ``func`` setup +32.0 ps at
       SS; its ``tool:`` row reads -216.4 and -252.8 ps
R6.6   closed: with the 40 ps allowance and SLVT port buffers, the pair's inputs
       read +58.9 ps and its outputs +97.0 ps at SS in ``func``
R6.7   closed: ``func`` setup +30.8 ps at SS, gating +60.5 ps
=====  ========================================================================

Failed or not checked
---------------------

- The second clean run, on ``fe1dc06``, was stopped before its frames and
  the pair, so the pair's figures, the frames and the drill come from the
  first run's build with the drill's fix checked out.
- Pair survivors 25, 28, 104 and 111 have no test yet.
- CI passed in 37.6 minutes on the shared machine, against the aim of 20.
- ``make mutant_tests`` and ``make bench_cases`` run at the benches'
  default period of 909 ps. The new motion stream test was run at 800 ps by
  hand.
- Survivor 31's claim that no port shows it in ``func`` rests on reading
  the RTL.
- ``make rtl_equiv`` is an outputs-only proof. The proof that pairs the
  registers gave no answer on the whole block.
- With the release commit's scripts, scan capture saw 124 enables stuck at
  0 against 1.5's 125 (``u_ref_fill.u_low_gate``). The patterns of
  ``f082866``, after the release, see it on both layouts
  (``runs/2026-12-24-n-scan-faults-16.rst``).
- The SRAM views are typical only, so the SRAM power and both IR figures
  are estimates. The block's own grid below M6 was not strengthened, since
  the block passes its 2% share by 0.15 point.
- The sign-off bench runs took 116 s (block) and 164 s (pair) against the
  sign-off note of 40 s.
- The setup target is met with 0.8 ps to spare.
