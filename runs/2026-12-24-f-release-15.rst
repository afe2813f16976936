Release 1.5 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``8cda933`` with ``build/`` empty (129 minutes, 03:14 to 05:23, sharing the
machine with CI and the ``--release`` run). It built the 1.5 base to GDS and
signed it off in ``func``, ``shift`` and ``capture``, measured it with the
project's scripts, ran the scans, the reset simulation, the frames at size,
the gate, hold-branch, bypass-equivalence, mutant and bench-case tests and
the spare drill on it, built the pair from its hand-off folder, timed the
pair flat, and signed the pair off. ``signoff run signoff/zblend.toml
--release`` then ran on the same layout (``--out`` of its own, 36 minutes).
The commits after ``8cda933`` on ``main`` change documents, run records and
one comment in ``flow/bench_cases.mk``.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed, in all three
                                       modes
``zblend`` ``--release``               SIGNOFF PASS, 29 passed (``record``
                                       included), 36 minutes
``zblend_pair``                        SIGNOFF OPEN, 28 passed, open only on
                                       ``slack`` (its ``tool:`` row), which also
                                       held a ``min_period`` miss of the views
                                       (see below)
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 449 s
``make frame_max``                     127 x 255 tiles, 32,385 windows, 1,581 s
``make gate_row``                      61 tiles on the routed netlist, pass
``make gate_open``                     128 clock gates, each matched to one
                                       check, three planted faults caught
``make hold_dead``                     16 dead checkers, 0 misses in 4,427,306
                                       block and 4,978,096 pair rises, on the
                                       1.4 RTL and benches from ``c7e1249``
``make bypass_equiv``                  equivalent, 10 s in the checker
``make mutant_tests``                  pass, six mutants caught, pair survivor
                                       100 a listed miss (equivalent at the
                                       ports since N1 is fixed)
``make bench_cases``                   pass: 9 cases pass on the RTL, 11 fail on
                                       the RTL they were written for, 731 s
``make eco_drill``                     ``frozen`` passes, 5 nets routed
scans, reset                           ``scan_shift``, ``scan_capture`` (0
                                       unknown bits), ``scan_capture_faults``
                                       and ``reset_xcheck`` pass
flat timing of the pair                pass in both modes at SS and FF:
                                       ``func`` setup +32.1 ps at SS, hold
                                       +12.9 ps at FF
IR sum                                 VDD 2.461%, VSS 2.467% (limit 3%)
seam DRC                               no new marker within 1 um of the seam
``make lef_compare``                   passes against release 1.4's LEF (built
                                       from ``923f5d5``): same outline, all 449
                                       pins; the moved-pin test fails as it
                                       must
=====================================  ==========================================

Release 1.4 against 1.5
-----------------------

The 1.4 column is release 1.4's run on ``923f5d5``
(``runs/2026-12-23-r-release-14.rst``), and the 1.5 column is this run.
Power is the sign-off ``power`` figure at TT, split by ``make
power_corners``.

===========================================  ==========================  ==========================
figure                                       1.4 (``923f5d5``)           1.5 (``8cda933``)
===========================================  ==========================  ==========================
synthesized cells, area                      35,651, 5,349.9 um2         37,384, 5,614.1 um2
placed cells, with and without spares        43,819, 42,917              46,720, 45,818
placed cell area                             6,739.1 um2                 7,126.4 um2
``func`` setup SS, hold FF                   +31.0, +12.3 ps             +31.4, +12.6 ps
``shift`` setup SS, hold FF                  +767.6, +12.3 ps            +768.3, +12.6 ps
``capture`` setup SS, hold FF                not a mode                  +768.3, +12.6 ps
bypass paths in ``capture``, setup SS,       none                        +8,458.6, +58.9 ps
hold FF (``make macro_read_paths``)
worst read path from a macro, SS             +213.6 ps (``g_ram[5]``)    +144.3 ps (``g_ram[2]``)
gating setup SS, hold FF                     +107.0, +48.1 ps            +98.5, +43.4 ps
power at TT                                  69.20 mW                    70.06 mW
  clock network                              3.77                        3.99
  registers                                  5.94                        6.10
  other logic                                7.69                        8.43
  SRAM estimate                              51.79                       51.55
standard-cell leakage SS, TT, FF             0.235, 0.027, 0.017 mW      0.253, 0.029, 0.018 mW
clock network leakage SS, TT, FF             0.073, 0.009, 0.005 mW      0.069, 0.009, 0.005 mW
``clk`` insertion and skew, SS               285.8, 40.6 ps              276.9, 44.5 ps
``clk`` insertion and skew, TT               219.6, 34.2 ps              213.2, 34.1 ps
``clk`` insertion and skew, FF               183.2, 30.7 ps              178.7, 29.0 ps
``pclk`` insertion and skew, SS              251.2, 21.0 ps              249.1, 12.5 ps
``pclk`` insertion and skew, TT              190.5, 14.6 ps              189.8, 8.5 ps
``pclk`` insertion and skew, FF              157.2, 11.2 ps              157.4, 7.8 ps
SLVT, block; clock network                   1.5%; 96 of 655             1.5%; 86 of 671
IR sum VDD, VSS                              2.451, 2.457%               2.461, 2.467%
utilization floorplan, end                   52.4, 54.9%                 53.2, 56.0%
block lines, branches                        99.1, 96.8%                 99.1, 96.6%
pair lines, branches                         99.1, 97.9%                 99.1, 97.6%
block mutants, all and control               29 of 30, 19 of 20          29 of 30, 19 of 20
pair mutants, all and control                28 of 30, 19 of 20          29 of 30, 19 of 20
unknown bits in the capture unload           400, left out of the        0, none left out
                                             comparison
gate enables stuck at 0, 1 seen              104, 118 of 128             120, 118 of 128
bypass faults seen                           none planted                20 of 24 (10 of 12 at 0,
                                                                         10 of 12 at 1)
scan chains                                  6 x 940, 2 x 825            939 and 5 x 940, 2 x 825;
                                                                         ``macro_test_q`` on chain 3
===========================================  ==========================  ==========================

Insertion delay and skew are the same in the three modes. ``capture`` times
the same clock network as ``func``, since the gates follow their enables in
both.

Every target is met: ``func`` setup +31.4 ps against +30, hold +12.6 ps
against +10, ``capture`` passing at SS and FF, insertion delay at most
276.9 ps and skew at most 44.5 ps in all three modes, SLVT 1.5%, and every
limit. The causes of what moved:

- Placed cells rose by 2,901. Synthesis adds 1,733 (the bypass and the
  frame-start change), and the repairs add the rest: the macros' write-data
  and address nets now also feed the test words, so the hold buffers in
  front of the macro pins are more. The count stays below the estimate of
  48,000, and nothing was padded or cut.
- Power at TT rose 0.86 mW. Other logic rose 0.74 mW, because synthesis put
  the key's XOR behind the A/B select, so an ``XNOR2`` on each read bit
  toggles with every read in ``func``. The clock network rose 0.22 mW with
  16 more tree cells. The SRAM estimate is the sign-off figure less the
  cells, so it moves with their activity.
- Standard-cell leakage at SS rose from 0.235 to 0.253 mW, with the 2,901
  cells. Clock network leakage fell slightly, with 86 SLVT cells against 96.
- The read path lost 69.3 ps, the ``XNOR2`` and the wider select. It keeps
  144.3 ps, so the bypass was not merged further into the A/B select.
- Gating setup fell from +107.0 to +98.5 ps (``tile_count`` into the fill's
  block gate) and gating hold from +48.1 to +43.4 ps (``ref_tvalid`` into
  the reference gate), both with margin.

Read path
---------

``make macro_read_paths`` on this run's sign-off layout:

=============  ==========  ==========
macro          1.4         1.5
=============  ==========  ==========
``g_ram[0]``   +260.6 ps   +159.7 ps
``g_ram[1]``   +214.0 ps   +192.1 ps
``g_ram[2]``   +248.2 ps   +144.3 ps
``g_ram[3]``   +222.8 ps   +171.5 ps
``g_ram[4]``   +261.0 ps   +166.2 ps
``g_ram[5]``   +213.6 ps   +194.9 ps
``g_ram[6]``   +240.1 ps   +145.8 ps
``g_ram[7]``   +224.6 ps   +166.2 ps
``g_macro[0]``  +461.8 ps  +437.3 ps
``g_macro[1]``  +468.7 ps  +442.9 ps
=============  ==========  ==========

The worst bypass path in ``capture`` has +8.459 ns of setup at SS (from
``macro_test_q`` into a column register) and +58.9 ps of hold at FF (from
the motion write data into the vector). ``func`` has no such path.

Channels and congestion
-----------------------

``make channel_density`` on this run: channel 1 41.6% at global route and
41.8% final, channel 2 32.5% and 32.8%, the centre strip 50.6% and 51.3%
(1.4 final: 35.1%, 35.1%, 51.6%). The first global route left 96 gcell
edges over the adjusted capacity and the repaired one 72, by at most 3
tracks, against 12 in 1.4. Of the 72, 57 lie in the centre strip between
the two channels, where the crossbar's stages meet, and 14 in the channels.
None is overflow, and detailed routing ended with 0 violations.

Scan
----

The test register ``macro_test_q`` is on chain 3, position 163 of 940
counted from ``s_scan_in[3]``. ``make scan_capture`` loaded it with 1 in
eight patterns with random inputs and unloaded 1 each time, and a ninth
capture under core reset unloaded 0. No unloaded or predicted bit was
unknown, and every bit was compared. ``make scan_capture_faults`` saw 120
and 118 of the 128 enables stuck at 0 and at 1, and 20 of the 24 bypass
faults: the read bit of each reference wrapper, the A/B select and the
motion macro's address bit, each at 0 and at 1. The four unseen are the
read bits of the two motion wrappers, whose only register opened its gate
in 2 of 129 captures (``runs/2026-12-24-c-scan-bypass.rst``).

Bench
-----

The bench was free in this release. The 1.4 benches passed unchanged on the
bypass commit ``22a578f`` and on the frame-start commit ``d9105cd``, at
both levels. The new cases and the failing line of each on the RTL it was
written for are in ``runs/2026-12-24-b-bench-cases.rst``, and ``make
bench_cases`` ran them all again in this run. ``git diff c7e1249 -- tb/``
has 8 hunks, 642 lines added and 20 taken out. Three hunks change existing
lines:

- ``tb/zblend_tb.sv``, the reset-length check: the one case that asks for a
  core reset of one edge (N2) is admitted, and only in test mode. Every
  other reset is still held to two cycles.
- ``tb/zblend_tb.sv``, the test dispatch: ``+test`` takes a comma list, so
  the new cases ride in the twelve existing runs. The case items are the
  same.
- ``tb/zblend_pair_tb.sv``, ``run_t``: three new names (``RUN_N1``,
  ``RUN_CENTRE_ROWS``, ``RUN_R56``).

The other five hunks add lines. The block's test register case (R5.1) runs
only in ``make bench_cases``, because the sign-off bench may not reach
inside the design to set the register.

Review
------

R5.1 to R5.5 (the change plan) and R5.6 to R5.10 (the RTL, worked by one
reviewer) are in ``doc/design_review.rst``. R5.1, R5.2, R5.4, R5.6 and
R5.10 are fixed and covered by bench cases, R5.3 and R5.5 by this run's
counts and scan faults. R5.7 (a frame sync after an APB reset alone can
run the old set, the same as 1.4) is open, stated in the specification and
the interface, since ``func`` may change only at the frame start after a
core reset in this release. R5.8 (the wait after a core reset lasts while
``presetn`` is low) and R5.9 (a stuck bypass select is unseen by scan) are
listed.

Mutants
-------

Block survivors 20 (``valid[6]`` at 1) and 98 (``write_coef`` at 1) are
the same as in 1.4 under new numbers, and ``make gate_open`` and ``make
mutant_tests`` catch them. The pair's draw kills survivor 14 now. Survivor 9
holds a clock gate's test pin at 1 and changes power alone, so only the
gate checks of ``make gate_open`` and ``make mutant_tests`` see it.
Survivor 100 is equivalent at the ports since N1 is fixed, and ``make
mutant_tests`` runs it as a listed miss.

The minimum period of the views
-------------------------------

The pair's ``slack`` check failed ``min_period`` at both instances' ``clk``
pins in ``func`` at SS (-668.3 ps) and TT (-156.6 ps)::

    Pin                                       Period      Period       Slack
    u_hi/clk                                0.909000    1.577341   -0.668341 (VIOLATED)

Release 1.4's pair passed that item (+32.0 ps at SS). The merged Liberty
view carried ``clk``'s minimum period twice, 876.9 ps under
``!s_test_mode`` and 1,577.3 ps under ``s_test_mode``, the second from the
``shift`` and ``capture`` models, where the bypass paths through
``macro_test_q`` set it. The timer checks ``minimum_period`` whatever its
condition. The item fell under the pair's ``tool:`` row, whose pattern
covers the whole check, but its cause is the view, not the tool.
``1219f05`` writes each clock's minimum period from ``func`` alone,
without a condition, and the integration notes say so.

A clean clone of ``c288e00`` (the fix and its note on top of ``8cda933``)
then ran ``make final``, the pair's flow, flat timing and seam DRC, and the
sign-off of both levels with ``--record`` (35 minutes for the block's
sign-off). It gave the same DEF, netlist, SPEF and LEF as the run on
``8cda933`` (equal SHA-256) and the same GDS records apart from their date
fields, so the block's layout is the one signed off above. The Liberty views
now carry ``clk``'s minimum period of 876.9 ps at SS alone, and the pair's
``min_period`` passes (+32.1 ps at SS). That run gave ``zblend`` SIGNOFF
PASS (28 passed) and ``zblend_pair`` open only on ``slack``, whose failing
items are now the port budgets of the ``tool:`` row alone. The frames, the
scans and the project's other tests were not run again on ``c288e00``,
since no file that they read changed. No full ``make signoff`` has run on
the release commit itself.

Open
----

- ``zblend_pair:slack``, the ``tool:`` row: port hold down to -221.4 ps
  (``hi_ref_tuser`` into ``u_hi`` at SS) and output setup down to -237.9 ps
  (``u_hi/n_scan_out[3]`` at SS). Flat timing stands in and passes.
- R5.7 (open, as in 1.4), R5.8 and R5.9 (listed).
- The four read-bit faults of the motion wrappers are unseen, and the way
  the read-bit faults are planted is not proved exact.
- ``make bypass_equiv``: two planted read-path faults give no answer (a
  fail) instead of "not equivalent", and test mode is not compared.
- ``make hold_equiv`` gives no answer on ``cr_hold``, as in 1.4.
- Pair survivors 9 and 100, as above.
- R5.1's case runs only in ``make bench_cases``, with a deposit for the
  shift load.
- The capture limits, no run patching a spare clock gate, the decap effect
  and the typical-only SRAM views, as in 1.4.
- Both benches' runs take 60 to 70 s together, over the sign-off note of
  40 s.
