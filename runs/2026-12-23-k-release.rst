Release 1.3 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``938ef69`` with ``build/`` empty (75 minutes, 13:21 to 14:36, exit 0). It
built the 1.2 base to GDS and signed it off, ran the project's scans, reset,
frame and gate checks on it, made the metal-only ECO (review case B1) and
signed it off, measured the patched block, built the pair from the ECO's
hand-off folder and signed it off.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend`` (base)                      SIGNOFF PASS, 28 passed
``zblend_eco`` (release 1.3 block)     SIGNOFF PASS, 29 passed, ``frozen``
                                       included: 0 changes to base layers, pins
                                       and outline
``zblend_pair``                        SIGNOFF OPEN, 28 passed, open only on the
                                       ``tool:`` row ``slack``
``make eco_fault``                     base fails in ``commit_reset``, ``dr2``
                                       and ``dr4``; patched RTL passes all 12
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 160 s
``make frame_max``                     127 x 255 tiles, 32,385 windows, 608 s
``make gate_row``                      61 tiles on the routed netlist, base and
                                       ECO, 5 s each
``make gate_open``                     pass
scans, reset                           ``scan_shift``, ``scan_capture``,
                                       ``scan_capture_faults`` (49 and 25 of 58),
                                       ``reset_xcheck`` pass on the base
flat timing of the pair                func setup +26.1 ps SS, hold +14.1 ps FF
IR sum                                 VDD 2.457%, VSS 2.463%
seam DRC                               no new marker within 1 um of the seam
=====================================  ==========================================

The ECO block's figures
-----------------------

::

    SIGNOFF PASS zblend_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_tile_cycles=2048 bench_latency_cycles=16 bench_frame_gap_cycles=1023 synth_cells=41271
             cell_area_um2=7164.7 wire_length_um=4.9427e+05 power_mw=69.723
             setup_slack_ns=0.032654 hold_slack_ns=0.014017

Timing, clocks (``clk`` 245.0 ps insertion and 35.6 ps skew at SS, ``pclk``
219.4 and 13.0 ps), Liberty agreement (0 of 862 figures over 10 ps at every
corner and mode), SLVT (2.7%) and utilization (56.1%) equal the base's.
``synth_cells`` is that of the patched RTL's synthesis, which only the
checks read. The worst paths are those of release 1.2.

Mutants and coverage
--------------------

=====================  ============  ============  ============
figure                 1.2           1.3 base      1.3 ECO
=====================  ============  ============  ============
block mutants          28 of 30      29 of 30      29 of 30
block control          19 of 20      20 of 20      20 of 20
block lines            99.1%         99.1%         99.1%
block branches         92.7%         92.7%         92.7%
pair mutants           28 of 30      29 of 30
pair control           19 of 20      20 of 20
pair branches          92.7%         98.3%
=====================  ============  ============  ============

The survivors are block 19 and pair 6, two gates held open, which change
power alone. ``make gate_open`` catches both (``runs/2026-12-23-i-bench-cases.rst``).

Power
-----

Power at TT from the sign-off ``power`` check rose from 67.23 to 69.72 mW
(clock network 3.72 to 4.06, registers 5.17 to 5.92, other logic 6.56 to
7.95 mW, SRAM estimate 51.8 mW both). The 1.2 workload ran five frames of 3
by 2 tiles, the first of them in bypass, with windows answered at once, so
the resamplers and the fill were idle over more of it. The 1.3 workload runs
two blend frames of 61 tiles with 8% blanking, and ``make gate_activity``
gives 50.3% of an ungated design's ``clk`` edges, against 44.3% in 1.2. The
design did not change; the activity did. ``make power_corners``: 66.82,
69.96 and 75.48 mW at SS, TT and FF with the SRAM allowance, standard-cell
leakage 0.403, 0.053 and 0.033 mW.

The pair
--------

The pair's ``slack`` row fails as before, on port paths alone (output setup
down to -216.7 ps, port hold down to -198.6 ps), and flat timing across the
seam stands in and passes. The pair takes every block view from
``build/zblend_eco/handoff``. Its function checks read the base RTL of both
instances, since its design file lists ``rtl/``.
