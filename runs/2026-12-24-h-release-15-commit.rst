Release 1.5 run on the release commit
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of the
release commit ``eb9bdcb`` with ``build/`` empty (111 minutes, 06:43 to
08:35). It built the block to GDS, signed it off in ``func``, ``shift`` and
``capture``, ran every measurement, scan, reset, frame, equivalence, mutant
and bench-case target of the recipe and the spare drill, built and timed the
pair, and signed the pair off. ``signoff run signoff/zblend.toml --release``
ran on the same layout once the block's sign-off had ended (``--out`` of its
own, 33 minutes). ``make macro_read_paths`` and ``make lef_compare
lef_compare_moved`` ran after the recipe on the same build, since the
recipe does not hold them.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed, in all three
                                       modes
``zblend`` ``--release``               SIGNOFF PASS, 29 passed (``record``
                                       included), 33 minutes
``zblend_pair``                        SIGNOFF OPEN, 28 passed, open only on
                                       ``slack`` (its ``tool:`` row);
                                       ``min_period`` +32.1 ps at SS
flat timing of the pair                pass in both modes at SS and FF:
                                       ``func`` setup +32.1 ps at SS, hold
                                       +12.9 ps at FF
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 365 s
``make frame_max``                     pass, 1,338 s
``make gate_row``                      pass on the routed netlist
``make gate_open``                     128 clock gates, each matched to one
                                       check
``make hold_dead``                     pass, on the 1.4 RTL and benches from
                                       ``c7e1249``
``make bypass_equiv``                  equivalent with ``s_scan_en`` and
                                       ``s_test_mode`` at 0
``make mutant_tests``                  pass, with the listed miss
                                       ``hi_term2_reset``
``make bench_cases``                   pass, 633 s
``make eco_drill``                     ``frozen`` passes, 5 nets routed
scans, reset                           ``scan_shift`` (939 and 5 x 940, 2 x
                                       825), ``scan_capture`` (0 unknown bits),
                                       ``scan_capture_faults`` and
                                       ``reset_xcheck`` pass
IR sum                                 VDD 2.461%, VSS 2.467% (limit 3%)
seam DRC                               no new marker within 1 um of the seam
``make lef_compare``                   passes against release 1.4's LEF (built
                                       from ``923f5d5``); the moved-pin test
                                       fails on ``clk`` alone, as it must
=====================================  ==========================================

Same layout as the run on ``8cda933``
-------------------------------------

The design files of ``eb9bdcb`` differ from those of ``8cda933`` only in
the Liberty views' minimum period (``1219f05``). The two runs gave the same
DEF, netlist, SPEF and LEF (SHA-256 equal), and the same GDS records once
the date fields of the library and structure headers are left out. The
three Liberty views equal those of the check run on ``c288e00``. The
``--record`` run left ``runs/signoff.csv`` and both pictures byte for byte
as ``eb9bdcb`` holds them, so every figure of
``runs/2026-12-24-f-release-15.rst`` stands for the release commit:
sign-off figures, clock report, power, leakage, SLVT, utilization, coverage
(block 99.1% lines and 96.6% branches, pair 99.1% and 97.6%), mutants (29 of
30 and 19 of 20 at both levels, the same survivors 20, 98, 9 and 100), the
read paths (worst +144.3 ps from ``g_ram[2]``, bypass paths in ``capture``
+8,458.6 ps at SS and +58.9 ps at FF, none in ``func``), and the capture
faults (120 and 118 of 128 enables, 20 of 24 bypass faults as planted).

The pair's ``slack`` check failed the same port budgets as on ``8cda933``
and ``c288e00``: output setup -237.9 ps (``u_hi/n_scan_out[3]``, ``func``,
SS) and port hold -221.4 ps (``hi_ref_tuser`` into ``u_hi``, SS). Its
``min_period`` passed at +32.1 ps, which confirms the views' fix on the
release commit. The ``tool:`` row was tried again with signoff 1.6d and
stays open.

Found after this run
--------------------

A check of the planted copies written after the release
(``runs/2026-12-24-g-motion-faults.rst``) found that the release's planter
did not compute the fault at two of its twelve sites: ``motion_0_bit_11``
and ``reference_7_bit_209``. The test word also reaches the capturing flops
through cells beside the select, which the planter left on the good logic.
The release's "20 of 24 bypass faults seen" therefore counts the
``reference_7_bit_209`` faults on copies that were not that fault. On the
same layout with exact planting and seven biased patterns, 24 of 24 are
seen.

CI did not run on this commit. It ran from clean clones of ``8cda933``
and of ``b8279c8``, whose design files equal this commit's (13 of 13 steps
with an empty HOME, 17.8 minutes on ``b8279c8``).
