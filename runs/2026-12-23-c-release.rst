Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit ``6b6ee11``, with ``build/`` an empty folder, in 42.8
minutes (exit 0). It built the gated block to GDS and its hand-off set, ran
the sign-off command on the block, the project's scripts, the pair from the
new hand-off set, the sign-off command on the pair, the drop over both
levels and the pictures. Both runs are recorded in ``runs/signoff.csv``.

Verdicts::

    SIGNOFF PASS zblend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN zblend_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The pair's
``slack`` row is the ``tool:`` row of release 1.0 in ``signoff/pending``,
with this run's figures.

Block figures (``build/signoff/zblend/report.json``)::

    setup_slack_ns 0.048593 (func SS)     hold_slack_ns 0.012143 (FF)
    setup_slack_shift_SS_ns 0.748209      hold_slack_shift_FF_ns 0.012143
    placed_cells 48720   synth_cells 41326   die_area_um2 36158.4
    power_mw 67.13 (macro_power_mw 51.77, clock_power_mw 3.35)
    ir drop/VDD 1.623 %, drop/VSS 1.629 % (at most 2)
    lines_percent 99.08   branches_percent 98.30
    mutants_percent 90 (27 of 30)   control_mutants_percent 95 (19 of 20)
    bench_tile_cycles 2048   bench_latency_cycles 16   bench_frame_gap_cycles 523

The slack check includes the gating checks at every gate's enable, in both
modes at SS, TT and FF.

The project's scripts on the same layout::

    PASS clock clk at ss in func: 5652 pins, 5356 behind gates, insertion delay 267.4 ps (limit 350), skew 48.0 ps (limit 80)
    PASS clock pclk at ss in func: 1652 pins, 1632 behind gates, insertion delay 219.0 ps (limit 350), skew 15.6 ps (limit 80)
    (TT and FF, and the same in shift, in the README)
    PASS liberty agreement at ss, tt and ff, in func and in shift (862 figures each, 0 over 10 ps)
    PASS SLVT share 13.5% (limit 32%)
    PASS utilization at the floorplan 53.8%, at the end 55.8% (limit 60%)
    scan_chains: 6988 flops behind 58 clock gates, 6988 of them on chains
    scan_shift: PASS, 8 chains
    reset_xcheck: PASS, 19 outputs known after reset
    gate_activity: clk: 5642 flops, 5356 behind gates (94.9%), flop clock edges 43.3% of an ungated design
    gate_activity: pclk: 1652 flops, 1632 behind gates (98.8%), flop clock edges 3.4% of an ungated design

The ``pins`` of the clock report include the ten macros' clock pins on
``clk``, which are not behind gates.

Pair figures (``build/signoff/zblend_pair/report.json``)::

    drop/VDD 0.803 %, drop/VSS 0.803 % (at most 1)
    power_mw 134.27   die_area_um2 78000.6   all_levels_cells 82380
    mutants_percent 93.3 (28 of 30)   control_mutants_percent 95
    drc_violations 0
    slack: 28 of 36 items, open under zblend_pair:slack (port paths only)

    flat: func ss all   setup    7.8 ps  hold  31.5 ps
    flat: func ff all   setup  197.7 ps  hold  12.4 ps
    flat: shift ss all  setup 1434.5 ps  hold  31.5 ps
    flat: shift ff all  setup 1695.3 ps  hold  12.4 ps
    PASS seam_drc: no new marker within 1.0 um of the seam

Drop over both levels (``make ir_sum``)::

    rail    block %   pair %    sum %
    VDD       1.623    0.803    2.426  ok
    VSS       1.629    0.803    2.432  ok

Against release 1.0
-------------------

=====================================  ===============  ===============
figure                                 1.0 (2feccbe)    1.1 (6b6ee11)
=====================================  ===============  ===============
setup slack, func SS                   +35.7 ps         +48.6 ps
hold slack, FF                         +12.3 ps         +12.1 ps
placed cells                           46,312           48,720
synthesized cells                      41,433           41,326
``clk`` insertion delay, SS            231.2 ps         267.4 ps
``clk`` skew, SS                       29.5 ps          48.0 ps
``pclk`` insertion delay, SS           190.6 ps         219.0 ps
``pclk`` skew, SS                      7.7 ps           15.6 ps
SLVT share                             4.9%             13.5%
utilization at the end                 55.2%            55.8%
block power                            72.80 mW         67.13 mW
flat timing, pair inputs, func SS      +28.6 ps         +7.8 ps
drop over both levels, VSS             2.50%            2.43%
=====================================  ===============  ===============

The gates add a stage to the clock of 94.9% of the ``clk`` flops and 98.8%
of the ``pclk`` flops, so insertion delay and skew rose and stay within their
limits. Synthesis no longer needs an enable multiplexer of its own for the
groups that it had built with one, so it made slightly fewer cells, and the
layout added the gates, their trees and the test net's buffers.

The flat timing of the pair's input paths at SS lost 20.8 ps, and most of
it went into the data path. The worst path now runs from ``lo_pix_in_tlast``
to ``u_lo/u_frame_ctrl.pix_skip[0]``, a register that is not behind a clock
gate. The block's hold repair in the clock tree stage placed two buffers
(``hold6071`` and ``hold6072``) on the ``pix_in_tlast`` port net ahead of all
its loads, to mend the hold end ``pix_hold_last``. They add 72.3 ps to this
path, which had +104.8 ps in 1.0. The clocks cost 5.8 ps net: the input
budget counts from a register near the mean clock arrival, which now
arrives 12.3 ps later, and the endpoint's own clock arrives 6.5 ps later,
which gives back that much. The block's own sign-off shows the same 20.8 ps
loss at its worst input endpoint (+86.4 ps in 1.0 and +65.6 ps in 1.1), so
the pair's clock wiring adds nothing. It still passes, and the block's own
port budgets pass at sign-off.

An earlier version of this record gave the cause as the gated registers at
the ports seeing their clock later. That was wrong: a later capture clock
gives a setup path more time. The paragraph above comes from a rerun of the
pair's flat timing at SS in ``func`` on both releases' routed netlists and
extractions, which reproduced +28.6 ps and +7.8 ps:

::

  1.0  307.6 ^ u_hi/u_frame_ctrl.frame_active$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
       360.0  667.6 v input external delay
             1080.3   data arrival time
        0.5 1173.2 ^ u_lo/u_frame_ctrl.mv_skip[2]$_SDFFE_PP0P_/CLK
               28.6   slack (MET)
  1.1  319.9 ^ u_hi/u_ref_path.u_chroma_resamp.row_q[1][0][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       360.0  679.9 v input external delay
        33.2  762.6 v u_lo/hold6071/Y (BUFx2_ASAP7_75t_R)
        39.1  801.8 v u_lo/hold6072/Y (BUFx4_ASAP7_75t_R)
             1107.8   data arrival time
        0.8 1179.7 ^ u_lo/u_frame_ctrl.pix_skip[0]$_SDFFE_PP0P_/CLK
                7.8   slack (MET)

The pair's mutant score moved from 29 of 30 to 28 of 30 with the new draw
(bar 26), and 19 of 20 in control logic. Its survivors:

======  ===================================================================  ==============================================
number  place and change                                                     why the pair bench does not catch it
======  ===================================================================  ==============================================
6       ``rtl/clock_gate.sv:11``, test pin of ``u_lo``'s luma tap gate       the gate is held open, which changes power only
        stuck at 1
10      ``rtl/gain_blend.sv:176``, ``valid[10] && !col_odd`` stuck at 1      the Cr hold loads on odd pixels too, but is
        in ``u_lo``'s Cr hold load                                           read only after an even pixel has loaded it
                                                                             (the 1.0 survivor of the same load)
106     ``rtl/frame_ctrl.sv:431``, ``ref_hold_last`` stuck at 1 in           no pair run holds a window's first beat, so
        ``u_lo``'s ``ref_last``                                              the held ``tlast`` is never read
======  ===================================================================  ==============================================

Its power falls from 145.6 mW to 134.3 mW, twice the block's saving.

The release bars (``--release``) were not run on this commit. They would
fail on the pair's ``slack`` row, which a release does not let stand, as in
release 1.0.
