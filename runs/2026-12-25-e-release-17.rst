Release 1.7 run
===============

Release 1.7 keeps the 1.25 GHz grade of 1.6 and mends the four faults of
its issue: the window request in the edge of an error, the reset falls at
six outputs, the APB crossing entry and the outline height. It was laid out
once more, with ``clk`` at 800 ps.

Runs
----

Three layouts were made on this machine, each with ``make final`` at 8
threads (about 6 minutes to the views).

1. From ``9ccd91a`` with the first constraint and floorplan changes. Sign-off
   of the block passed its timing, ``sdc``, ``exceptions`` and
   ``constrained`` checks with the clear arcs traced, but ``make
   liberty_agree`` failed at SS in every mode::

       n_pprot[1] clock_to_output_late          block     824.1  model     814.0  difference   10.1 ps
       s_pprot[1] setup                         block     824.1  model     814.0  difference   10.1 ps

   Repair had left each ``s_pprot`` input with one buffer, the output
   buffer at the north edge, so 112 um of wire hung on the pin, and the
   model takes that wire as a lumped pin load. ``7ccd039`` buffers each
   APB input at its pin where the nearest load lies more than 20 um away
   (77 inputs); the worst difference fell to 4.8 ps.

2. ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``ac50a96``
   (05:41 to 06:32 UTC). ``zblend`` gave SIGNOFF PASS, but with ``func``
   setup at SS of +28.3 ps against the specification's +30 ps. The Vt swap
   had stopped at the flow's +32.0 ps, and sign-off read the worst path
   (``u_ref_buf.buffer_q2`` to a ``u_win_xbar`` column register, through a
   58-load net) 6.5 ps worse. The run then stopped at ``make
   scan_capture_faults``: the planting check refused the exact copies at
   ``reference_1_bit_35`` and ``reference_6_bit_180``, because it matched
   each copied inverter to a repair clone with the same inputs
   (``runs/2026-12-25-d-plant-17.rst``).

3. The release run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
   clone of ``148bc10``, which sets the swap's bound to +37 ps, with
   ``build/`` empty (06:34 to 08:27 UTC, 113 minutes). Its checkout was
   moved to ``8185a4c`` at 07:03, while the block's sign-off ran and before
   the tests, so ``make scan_capture_faults`` ran with the check of
   ``3fa371d``. The files between the two commits differ in that check, one
   line of the specification and run records. Every step passed.
   ``signoff run signoff/zblend.toml --release -j 6`` ran on its layout with
   its own ``--out`` (30 minutes).

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed
``zblend`` ``--release``               SIGNOFF PASS, 29 passed
``zblend_pair``                        SIGNOFF OPEN on ``slack`` alone, its
                                       ``tool:`` row (28 passed): output setup
                                       -198.2 ps, port hold -225.7 ps at SS
flat timing of the pair                pass in both modes at SS and FF:
                                       ``func`` setup +37.0 ps at SS (inputs
                                       +62.5, outputs +90.5 ps), hold +14.9 ps
                                       at FF
IR sum                                 VDD 2.793%, VSS 2.799% (limit 3%)
seam DRC                               no new marker within 1 um of the seam
``make liberty_agree``                 pass at SS, TT and FF in ``func``,
                                       ``shift`` and ``capture``, 868 figures
                                       each
``make bound_paths``                   pass at SS and FF (below)
``make bound_paths_unbounded``         the untraced and the falsely pathed
                                       copies fail on 6 of 6 outputs each
``make reset_arcs``,                   pass on all three views; the copy
``make reset_arcs_missing``            without rst_n arcs fails on 5 of 5
``make frame_full``                    ``FIGURE frame_cycles 18215519``
``make frame_max``                     127 x 255 tiles, 32,385 windows, pass,
                                       1,387 s
``make eco_drill``                     ``frozen`` passes, 4 nets routed
``make rtl_equiv``                     pass: the RTL equals 1.6 with the
                                       ``window_requested`` mend
``make bench_cases``                   pass, ``abort_request`` failing on the
                                       1.6 RTL and passing on 1.7
``make mutant_tests``                  pass, ``hi_term2_reset`` the one listed
                                       miss
scans, reset, gates                    ``scan_shift``, ``scan_capture`` (0
                                       unknown bits), ``scan_capture_faults``
                                       (125 and 118 of 128 enables, 12 and 12
                                       of 12 macro faults), ``reset_xcheck``,
                                       ``gate_row``, ``gate_open``,
                                       ``hold_dead``, ``bypass_equiv`` pass
``make macro_read_paths`` (after)      FAIL, a listed miss (below)
CI, ``.ci/run``, clean clones,        13 of 13 steps passed: ``d7a2c63`` in
empty HOME                             1,028 s on an otherwise idle machine,
                                       ``ac50a96`` in 1,202 s beside run 2
=====================================  ==========================================

Reset falls
-----------

``make bound_paths`` on the release layout, at SS in ``func``, with the
clear arcs traced by the ``func`` constraints::

    bound paths: rst_n bound            setup slack +313.7 ps, rst_n to u_core_reset.stage2$_DFF_PN0_/RESETN
    bound paths: reset fall             setup slack +599.1 ps, rst_n to pix_in_tready, 319.3 ps from the pin
    bound paths: reset fall             setup slack +592.0 ps, rst_n to mv_tready, 326.4 ps from the pin
    bound paths: reset fall             setup slack +594.1 ps, rst_n to ref_tready, 324.3 ps from the pin
    bound paths: reset fall             setup slack +597.6 ps, rst_n to win_valid, 320.8 ps from the pin
    bound paths: reset fall             setup slack +572.7 ps, rst_n to pix_out_valid, 345.7 ps from the pin
    bound paths: reset fall             setup slack +2911.1 ps, presetn to s_pready, 831.8 ps from the pin

With the tracing line taken out of a copy of the constraints, the same
script prints ``FAIL bound paths: no bounded path from rst_n to
pix_in_tready, untraced or false`` for each of the six, as it does with a
false path from both resets added. On the synthesized 1.7 netlist with
the arcs untraced, ``rst_n`` reaches three endpoints in ``func`` (two
synchronizer reset pins and the bypass gate); traced, it reaches 1,825,
among them the five outputs, 1,782 data pins and 35 clock gate enables, all
under the two-period bound.

Outline
-------

``make check_floorplan`` on the release layout::

    PASS outline: die 267.840 x 134.976 um (released 267.840 x 134.976), core 265.68 x 132.84 um, width over height 2.000
    PASS stack_height: height 134.976 um, 2812.000 M4 and 2109.000 M6 pitches

On a copy of the placed DEF with the 1.6 outline of 135.000 um::

    FAIL outline: die 267.840 x 135.000 um (released 267.840 x 134.976), ...
    FAIL stack_height: height 135.000 um, 2812.500 M4 and 2109.375 M6 pitches

``scripts/lef_compare.py`` against release 1.6's LEF, built from
``fe1dc06`` on this machine, finds 99 differences: the size (135 to
134.976) and the 98 north pins, each at the same x and 0.024 um lower with
the edge. The west, east and south pins and the 32 M6 strap shapes are the
same. The pair's floorplan stops if the block's height is no whole number
of M4 or M6 pitches, and the pair built and routed without its former
extra tracks.

Release 1.6 against 1.7
-----------------------

=============================================  ==============================  ==============================
figure                                         1.6 (``fe1dc06``)               1.7 (``8185a4c``)
=============================================  ==============================  ==============================
``func`` setup SS, hold FF                     +30.8, +13.7 ps                 +34.2, +14.7 ps
``func`` setup TT, FF; hold SS, TT             +134.3, +175.2; +32.1, +21.9    +140.3, +180.6; +34.6, +21.4
``shift``, ``capture`` setup SS, hold FF       +754.9, +13.7 ps                +740.5, +14.7 ps
gating setup SS, hold FF                       +60.5, +54.8 ps                 +61.0, +46.1 ps
``s_scan_en`` hold at the test pins, FF, SS    +31.6, +68.6 ps                 +36.8, +90.6 ps
worst read path from a macro, SS               +81.5 ps                        +61.3 ps
synthesized cells, registers                   39,501, 7,295                   37,742, 7,293
placed cells with and without spares           48,704, 47,802                  47,828, 46,926
cell area                                      7,278.6 um2                     7,230.3 um2
LVT, RVT, SLVT cells                           9,760, 37,545, 1,399            9,145, 36,923, 1,760
SLVT share                                     2.9%                            3.7%
``clk`` insertion and skew, SS                 314.7, 48.6 ps                  306.1, 46.5 ps
``pclk`` insertion and skew, SS                261.3, 14.0 ps                  258.0, 22.5 ps
power at TT                                    79.56 mW                        79.73 mW
standard-cell leakage SS, TT, FF               0.359, 0.044, 0.027 mW          0.388, 0.049, 0.030 mW
IR block, pair, sum (VSS)                      1.845, 0.952, 2.797%            1.845, 0.954, 2.799%
views' minimum period of ``clk``, SS           768.0 ps                        763.0 ps
block lines, branches; mutants                 99.3, 97.3%; 26/30, 19/20       99.3, 97.3%; 26/30, 19/20
pair lines, branches; mutants                  99.3, 98.4%; 27/30, 18/20       99.3, 98.4%; 27/30, 18/20
=============================================  ==============================  ==============================

The Vt swap with its bound at +37 ps ended at +37.0 ps on the flow's SPEF
and moved 4,613 cells from SLVT to LVT and 5,830 from LVT to RVT::

    vt_swap: after SLVT 1760, LVT 9145, RVT 36923 of 47828 cells, SLVT share 3.7%
    vt_swap: after leakage at ss 1.6431 mW, 0.3541 mW of it in standard cells
    vt_swap: after func setup 37.0 ps at SS, hold 14.9 ps at FF

In run 2, with the bound at +32 ps, the same layout ended at 0.3416 mW of
standard-cell leakage at SS by the same estimate.

Failed or not run
-----------------

``make macro_read_paths`` fails in ``func`` at SS: the timer traces 22
bypass paths from ``u_motion_buf.write_data_q`` to ``mv_x``, ``mv_y`` and
``mv_conf``, the worst +341.7 ps through ``u_motion_buf._472_``, an
``OA332x1`` whose A2 and A3 both take the data net. The constant that case
analysis puts on the bypass select does not block that gate, so the paths
are timed although they are false with ``s_test_mode`` at 0. The check's
capture runs at SS and FF pass; its ``func`` run at FF did not run after
the failure. The release 1.6 netlist had no such path. It is listed open.

Not run: the pair's ``--release`` sign-off (it is open on its ``tool:``
row), ``make lef_compare`` as a make target (the script was run by hand on
the two LEFs), and CI on ``8185a4c`` itself (it ran on ``d7a2c63``, whose
later commits change documents alone).
