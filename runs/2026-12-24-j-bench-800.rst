Benches at 800 ps
=================

Release 1.6 runs both benches at the grade's period, so that the 12.5 to 1
ratio of ``pclk`` to ``clk`` is simulated (review case R6.4). The design
descriptions give ``clk`` a first clock of 0.800 ns, which sign-off adds to
every bench run as ``+period_ns``, and the frame runs pass 0.800 ns
themselves. The benches under ``tb/`` are those of release 1.5, unchanged.

``make bench_grade`` (``flow/bench_grade.mk``, ``scripts/bench_grade.sh``)
checks that both descriptions give ``clk`` at 0.800 ns, runs ``signoff run
--only bench`` on each level with its own output folder, lists every run
with its period and time, runs ``make frames`` and ``make grade_cases``, and
names each run that fails. It passed on ``f4f9f2e`` (the 1.6 constraints and
descriptions of ``b35c9d7`` with the new target) in 589 s on four threads,
with its log in ``build/bench_grade/make_bench_grade.log``.

Sign-off runs
-------------

Every run passed at 0.800 ns. The times are the simulator's own wall time
for each run, while four ran at once.

==========  ========================================  ======  ==========  ======
level       run                                       result  simulated   wall
==========  ========================================  ======  ==========  ======
zblend      ``test=workload``                         pass    219 us      8.6 s
zblend      ``test=stalls,b1_marks,seed=3``           pass    82 us       2.3 s
zblend      ``test=dr2``                              pass    84 us       2.3 s
zblend      ``test=commit_reset``                     pass    132 us      5.5 s
zblend      ``test=dr3,r56``                          pass    95 us       3.8 s
zblend      ``test=dr4``                              pass    110 us      3.9 s
zblend      ``test=dr5,r52``                          pass    58 us       2.9 s
zblend      ``test=dr6,n2``                           pass    57 us       1.7 s
zblend      ``test=sof``                              pass    170 us      6.5 s
zblend      ``test=recovery``                         pass    159 us      7.6 s
zblend      ``test=bypass,n1``                        pass    50 us       2.4 s
zblend      ``test=edges``                            pass    284 us      9.9 s
pair        ``test=apb,n1``                           pass    43 us       3.0 s
pair        ``test=frames,r56``                       pass    50 us       4.5 s
pair        ``test=stalls``                           pass    84 us       6.7 s
pair        ``test=resets,test_mode,open_gates``      pass    141 us      11.9 s
pair        ``test=commit_reset``                     pass    108 us      8.8 s
pair        ``test=dr3``                              pass    92 us       6.7 s
pair        ``test=errors``                           pass    105 us      7.7 s
pair        ``test=sof,held_marker``                  pass    166 us      9.6 s
pair        ``test=recovery``                         pass    181 us      12.8 s
pair        ``test=datapath``                         pass    146 us      10.6 s
pair        ``test=bypass,centre_rows``               pass    49 us       2.5 s
pair        ``test=edges``                            pass    81 us       5.7 s
==========  ========================================  ======  ==========  ======

Every run also carries ``+hold_in_reset``. Sign-off's own items agree::

    pass clock/clk: period_ns is 0.8; the runs applied 0.8 ns
    note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_tile_cycles=2048 bench_latency_cycles=16 bench_frame_gap_cycles=1023

The pair's runs took 90 s in all. Both levels were over the 40 s note at
909 ps too (59 s and 62 s in ``runs/2026-12-24-b-bench-cases.rst``). The
throughput of 2,048 cycles a tile, the latency of 16 cycles and the frame gap
of 1,023 cycles are those of release 1.5, against the limits in cycles, which
stay at their 1.1 GHz figures.

The three CI frames of ``make frames`` passed at 0.800 ns with the cycle
counts of release 1.5:

=========  ==========  ======  ======
frame      cycles      wall    memory
=========  ==========  ======  ======
61 x 2     249,856     5.2 s   21 MB
127 x 2    520,192     10.7 s  35 MB
1 x 255    522,240     11.5 s  36 MB
=========  ==========  ======  ======

``make frame_full`` was run once more at 0.800 ns, outside the target, and
passed in 411 s (914 MB) with the period and gap of release 1.5, against
the limit of 18,333,333 cycles::

    bench_frames: 61x135: FIGURE frame_cycles 18215519
    bench_frames: 61x135: [14575053000] frame 1: first pixel taken 18215519 cycles after frame 0's, 1023 after its last

No run failed, so there is no design fault to report and no bench item that
holds only at 909 ps.

Frame sync and W1C cases
------------------------

The review noted that ``w1c_meets_event`` and the N1 frame syncs were
written at 909 ps and could fall on other edges at 800 ps, which would lose
the case without failing the run. ``tests/grade_probe.sv`` is bound into
every ``zblend`` instance of both benches, which stay as they are, and
``make grade_cases`` (``scripts/grade_cases.sh``) runs the sign-off runs that
hold the cases (``bypass,n1`` and ``recovery`` of the block, ``apb,n1`` and
``recovery`` of the pair) with their own plusargs at 0.909 and 0.800 ns. The
test before each case sets the phase of ``clk`` against ``pclk`` at its
start, so the cases run inside those same runs.

N1 was written for a frame sync that comes before the reload of the
programmed set after a three-cycle core reset (at 5 and 25 ns), and for one
just after it (30 ns). The probe reads ``need_q`` and ``busy`` in
``u_shadow_regs`` at the edge where the core sees each sync, and the edge of
each reload. Times are from the rise of ``rst_n`` at the pin:

=====================  ============  =============  ==============  ==========
instance, period       5 ns sync     25 ns sync     30 ns sync      reload
=====================  ============  =============  ==============  ==========
block, 909 ps          6.0, before   26.0, before   31.4, in load   28.7
block, 800 ps          6.1, before   26.1, before   30.9, in load   28.5
``u_lo``, 909 ps       6.0, before   26.0, before   31.4, in load   28.7
``u_lo``, 800 ps       6.1, before   26.1, before   30.9, in load   28.5, 29.3
``u_hi``, 909 ps       6.9, before   26.9, before   32.4, in load   28.7
``u_hi``, 800 ps       6.9, before   26.9, before   31.7, in load   28.5, 29.3
=====================  ============  =============  ==============  ==========

"In load" means that the reload has been taken and the interpolator is
still busy. ``u_hi`` sees ``s_fsync`` one cycle after ``u_lo``. In the pair
at 800 ps the reload of the 25 ns case comes one cycle later (29.3 ns) than
those of the other two. Every sync falls in the same place at both
periods, so N1 still reaches the case that it was written for. The 25 ns
sync leads the reload by at least 1.8 ns at 909 ps (``u_hi``) and 2.4 ns at
800 ps. The reload time is set by ``pclk``. The APB side sees ``need`` at
the second ``pclk`` edge after the reset and raises the request at the
third, and the core takes it through its two-flop synchronizer about 2 ns
later, so the reload moves little with the core period.

``w1c_meets_event`` finds the ``pclk`` edge that sets ERROR.FSYNC by reads,
then writes the W1C from two edges before it to two after. The bench found
the set edge 5 edges after the fork at both periods, and the probe saw one
W1C at each offset from -2 to 2 in the written instance (the block, and
``u_lo`` in the pair), including one on the set edge itself. The part of the
path in the ``clk`` domain, from ``s_fsync`` to ``err_req_q``, is a few
``clk`` cycles, well inside one ``pclk`` period, and the bench finds the
edge in the same run, so the case does not depend on the ratio. The block's ``recovery`` run of the probe bench, started by hand at 0.700,
0.750, 0.850 and 1.000 ns, gave the same edge and offsets.

The probe and its script were seen to fail twice. At 2.5 ns the 25 ns sync
comes at 29.0 ns, after the reload at 26.5 ns, and the block bench passes,
which is the loss of coverage that the review expected::

    grade_cases: block.bypass_n1.2.500: zblend_tb.dut: syncs at 8.975 ns before_reload, 28.975 ns in_load, 33.975 ns in_load, reloads at 19.550, 26.475, 26.475, 26.475 ns
    grade_cases: block.bypass_n1.2.500 FAIL (zblend_tb.dut: the 5 or 25 ns sync came after the reload, see build/tests/grade_cases_2500/block.bypass_n1.2.500.log)

The pair bench fails by itself at that period (ERROR reads 0x10 where it
expects 0), which is outside the grade and was not followed up. With the
probe's same-edge condition inverted for one run, the W1C check failed on
both levels::

    grade_cases: block.recovery.0.800 FAIL (zblend_tb.dut: offsets 0 0 30 1 1, not 1 1 1 1 1, see build/tests/grade_cases_inverted/block.recovery.0.800.log)

``make bench_grade`` was seen to fail with the block's first clock set back
to 0.909 ns for one run, before any bench run::

    bench_grade: FAIL designs/zblend.json gives its first clock as 'clk 0.909', not clk at 0.800 ns

and with a block run list entry of ``+test=edges,no_such_test``, where it
named the run::

    bench_grade: zblend run/test=edges,no_such_test,hold_in_reset: fail, clk 0.800 ns, 284us simulated in 10.649 s (BENCH FAIL, after: ERROR @283553000: unknown test no_such_test; ...)

Not run
-------

- ``make frame_max``, the gate-level runs, coverage and mutants were not
  run at 800 ps in this job.
- ``make bench_cases`` and the pair test of ``make mutant_tests`` run the
  benches without ``+period_ns``, so at the benches' default of 909 ps.
  They were not moved or run here.
- The probe judges the 5 and 25 ns syncs of N1 and the five W1C offsets. It
  prints the 30 ns sync's place but holds it to nothing.
