Release 1.2 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``8c23b54`` with ``build/`` empty (48 minutes, 06:41 to 07:29, exit 0). It built both
levels to GDS, ran the sign-off command on each and every project script
that the target names. The block ended on SIGNOFF PASS (28 passed, the
rest not applicable). The pair ended on SIGNOFF OPEN with only its
``tool:`` row ``slack`` open (28 passed), and the flat timing that stands in
for that row passes.

Block
-----

::

    SIGNOFF PASS zblend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=41331 cell_area_um2=7164.7 wire_length_um=4.9415e+05 power_mw=67.228
             setup_slack_ns=0.032653 hold_slack_ns=0.014017

=====================================  ===============  ===============
figure                                 1.1 (6b6ee11)    1.2 (8c23b54)
=====================================  ===============  ===============
setup at SS, ``func``                  +48.6 ps         +32.7 ps
hold at FF                             +12.1 ps         +14.0 ps
placed cells                           48,720           49,256 (48,350
                                                        without spares)
spare cells                            none             906 in 34 groups
decap cells                            none             53,543
                                                        (12,437.8 um2)
SLVT share                             13.5%            2.7%
``clk`` insertion delay at SS          267.4 ps         245.0 ps
``clk`` skew at SS                     48.0 ps          35.6 ps
power at TT (sign-off)                 67.13 mW         67.23 mW
standard-cell leakage at SS            0.810 mW         0.404 mW
branch coverage                        98.3%            92.7%
mutants, all and control               27 and 19 of     28 and 19 of
                                       30 and 20        30 and 20
=====================================  ===============  ===============

The project's scripts in the same run: ``make clock_report`` passes at SS,
TT and FF in both modes (``clk`` 245.0, 192.6 and 168.5 ps of insertion,
35.6, 28.4 and 27.2 ps of skew; ``pclk`` 219.4, 171.9, 147.8 ps and 13.0,
8.6, 8.9 ps), ``make liberty_agree`` finds 0 of 862 figures over 10 ps at
each corner in both modes, SLVT is 2.7%, utilization 53.8% at the floorplan
and 56.1% at the end, ``make scan_shift``, ``make scan_capture``,
``make scan_capture_faults`` (49 of 58 enables stuck at 0 and 25 of 58
stuck at 1 seen) and ``make reset_xcheck`` pass, and ``make gate_activity``
gives 44.3% of the ``clk`` edges and 4.0% of the ``pclk`` edges of an
ungated block, spare flops included.

Branch coverage fell from 98.3% to 92.7%. The uncovered branches are the
hold branches of registers behind a gate (``else`` of ``if (pix_take)``
and the like, 30 in ``uncovered.txt``). A gated register sees an edge only
when its gate is open, and its gate opens only with its enable, so the hold
branch runs only where the gate was forced open. In 1.1 that happened in
every test-mode run of the bench, and in 1.2 it never does. This is review
case S1 seen from the RTL side.

Block mutant survivors (28 of 30, 19 of 20 in control logic):

======  =========================================================  =============================================
number  place and change                                           why the locked bench does not catch it
======  =========================================================  =============================================
19      ``rtl/ref_path.sv:37``, ``u_ref_path.valid[6]`` stuck at   the gates of edges n+7 to n+10 stay open, and
        1                                                          ``gain_blend`` reads the reference only under
                                                                   its own valid bit, so power only
28      ``rtl/frame_ctrl.sv:165``, ``pix_tile_x[6]`` stuck at 0    no bench frame has 64 or more tiles in a row
92      ``rtl/frame_ctrl.sv:585``, ``request_count[7]`` stuck at   no bench frame requests 128 windows or more
        0
======  =========================================================  =============================================

Worst paths
-----------

``make worst_paths`` reads the sign-off reports and the gating report of
the sign-off layout:

======================  ==========  =========================================  ================================================
check                   slack       start to end                               what dominates
======================  ==========  =========================================  ================================================
``func`` setup, SS      +32.7 ps    ``u_luma_resamp.taps_y_q[3][12]`` to       800.7 ps in 16 stages of the vertical
                                    ``u_luma_resamp.vertical_sum_q[0][10]``    filter's adders, and 35.3 ps of launch-late
                                                                               skew from the tap line's gated branch
hold, FF, both modes    +14.0 ps    ``u_interp.low2_q[8]`` to                  one scan stage of 27.8 ps against 23.6 ps of
                                    ``u_interp.low2_q[9]`` (``SI``)            capture-late skew
``shift`` setup, SS     +740.9 ps   ``s_paddr[6]`` to ``n_paddr[6]``           the APB feedthrough, 232.1 ps in 5 stages
                                                                               between its 6 ns and 3 ns budgets
gating setup, SS        +62.7 ps    ``u_frame_ctrl.tile_count[7]`` to the      681.5 ps in 15 stages, and the gate's clock
                                    enable of ``u_ref_fill.u_write_gate``      pin 95.5 ps earlier than the launch register's
gating hold, FF         +63.4 ps    ``u_gain_blend.valid[14]`` to the          58.0 ps in 2 stages, and the gate's clock
                                    enable of ``u_stage_15_gate``              10.1 ps after the launch register's
======================  ==========  =========================================  ================================================

Power at three corners
----------------------

``make power_corners`` in the same run, standard cells and the block, in
mW. The run's own table counts the decap cells among the cells of each
flavour, which ``9d8eab6`` corrects; the power figures are unchanged by
that, since the decap cells have no power view.

==========================  =======  =======  =======
mW                          SS       TT       FF
==========================  =======  =======  =======
standard-cell leakage       0.404    0.053    0.033
standard cells, total       13.012   15.650   20.415
block leakage               1.693    1.342    1.322
block total                 64.786   67.425   72.192
==========================  =======  =======  =======

Pair
----

The pair was built again from the new hand-off folder without edits.

::

    SIGNOFF OPEN zblend_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail hold/func/SS: -0.19864 ns (at least 0), hi_mv_tvalid to u_hi/mv_tvalid
    fail output_setup/func/SS: -0.2167 ns (at least 0), u_hi/pix_out_valid to hi_pix_out_valid

The ``slack`` row misses by the blocks' clock latency, as in 1.0 and 1.1
(``signoff/pending``). It was tried again with ``signoff`` 1.6d, whose
help asks for that, and reads the same. Flat timing of both routed
netlists with their extractions (``make flat_timing``) passes:

==========================  ================  ================  ================  ================
paths                       ``func`` SS       ``func`` FF       ``shift`` SS      ``shift`` FF
==========================  ================  ================  ================  ================
pair inputs, setup / hold   +26.1 / +75.8     +249.9 / +30.0    +1439.2 / +75.8   +1690.8 / +30.0
pair outputs, setup / hold  +67.7 / +80.1     +197.0 / +40.6    +1439.2 / +80.1   +1690.8 / +40.6
whole pair, setup / hold    +26.1 / +33.1     +197.0 / +14.1    +1439.2 / +33.1   +1690.8 / +14.1
==========================  ================  ================  ================  ================

The pair's input setup at SS is +26.1 ps, against +7.8 ps in 1.1. The
threshold-voltage swap leaves the port paths' cells as they are
(``runs/2026-12-23-f-leakage.rst``). Seam DRC finds no new marker within
1 um of the seam. Static drop over both levels is 2.43% on VDD and VSS
(block 1.62% and 1.63%, pair 0.80%), against 3% a rail. The pair's mutant
score is 28 of 30 (control 19 of 20), with the survivors of 1.1: a gate
held open (power only), the ``cr_hold`` load enable, and a held window
``tlast`` that no pair run produces.

Not run
-------

On a checkout of ``3b40499`` (this record's commit) with the run's
layout, ``signoff run signoff/zblend.toml --release`` gave SIGNOFF PASS
(29 passed, ``record`` included). The ``--release`` bars were not run on
the pair, where the ``slack`` row fails them as in 1.0 and 1.1. The spare drill (``make eco_drill``) is not
part of the release; its record is ``runs/2026-12-23-e-spares-decap.rst``.
