Bench cases for release 1.5
===========================

The frame start after a core reset now waits for the reload (``d9105cd``).
These cases were written for it from the specification, the review cases
and the interface, and each one was run on the RTL that it must catch. Both
benches take comma-separated test lists, so the cases ride in existing
sign-off runs and each level keeps twelve runs.

==============  ===================================  ===========================================================
case            sign-off run                         what it checks
==============  ===================================  ===========================================================
N1 (block)      ``bypass,n1``                        ``s_fsync`` 5, 25 and 30 ns after a three-cycle core reset
                                                     that falls just after a ``pclk`` edge. The frame is checked
                                                     against the programmed set alone (blend, 2x1 tiles, random
                                                     warps, gains, weights and taps).
N1 (pair)       ``apb,n1``                           the same in both instances, each on its own set (2x1, 1x2)
R5.2            ``dr5,r52``                          both resets, ``rst_n`` released, two frame syncs while
                                                     ``presetn`` stays low. No frame while ``presetn`` is low,
                                                     two tiles of the default frame bit-exact (then ended by the
                                                     next frame's marker, SOF), no frame in the 3,000 cycles
                                                     after it without a sync, two frames of the programmed set,
                                                     ERROR read as 0
N2              ``dr6,n2``                           a core reset of one ``clk`` edge in test mode, ``s_fsync``
                                                     5 ns later, and a 1x2 frame after a 3x1 frame, bit-exact
B1 marks        ``stalls,b1_marks``                  core resets with pixel 0 and pixel 2,047 on the port and one
                                                     cycle before each, both marks read 0 in the reset
R5.1            none, ``make bench_cases``           test mode, ``macro_test_q`` at 1, a core reset, a checked
                                                     frame
survivor 14     ``bypass,centre_rows``               one tile by two rows from first centres at y = 316
                                                     (``u_lo``) and y = -84 (``u_hi``), both requests checked
==============  ===================================  ===========================================================

The RTL has no scan chains, so R5.1 cannot shift its register in.
``tests/macro_test_load.sv`` wraps the block bench and deposits 1 in
``macro_test_q`` when the case asks for it. The sign-off bench may not reach
inside the design, and it also runs on netlists where that name is gone, so
R5.1 runs only in ``make bench_cases``. On the netlist the shift load is
covered by the scan scripts.

Failing lines
-------------

``make bench_cases`` (``scripts/bench_cases.sh``) builds both benches without
optimization on the RTL, on release 1.4's RTL from ``c7e1249``, and on five
copies with one edit each, and runs every case where it must pass or fail.
It passed on this branch in 644 s on four threads. The first lines of each
expected failure::

    n1 on release14 (block)
      ERROR dut @6212000 cycle 6834: frame 1 pixel 0 (x 0, y 0): got Y=589 C=559, expected Y=617 C=556
      ERROR @9935000: frame 1: 0 windows requested for 2 tiles
    n1 on release14 (pair)
      ERROR u_lo @8193000 cycle 9014: frame 1 pixel 0 (x 0, y 0): got Y=655 C=434, expected Y=589 C=422
      ERROR u_hi @8194000 cycle 9015: frame 1 pixel 0 (x 0, y 0): got Y=795 C=386, expected Y=636 C=407
    r52 on release14 (block)
      ERROR @413000: frame 0 started while presetn was low (221 pixels taken, 204 out)
      ERROR dut @4035000 cycle 4439: pix_out_user with no frame started
    n2 on release14 (block)
      ERROR dut @9880000 cycle 10870: frame 1 pixel 0 (x 0, y 0): got Y=71 C=798, expected Y=197 C=724
    b1_marks on output12, the 1.2 output stage (eco/output_reset.patch taken back out)
      ERROR @5473000: pixel 0 next: pix_out_user 1 pix_out_last 0 in the reset
      ERROR @10713000: pixel 2047 next: pix_out_user 0 pix_out_last 1 in the reset
      ERROR dut @4715000 cycle 5187: in reset: pix_out_data=0x321a7 user=0 last=0, expected data 0x43aff, user 0 last 0
    r52 on fsync_held, a second sync during the reload held as an error (the plan before R5.2)
      ERROR @8364000: a frame started with no frame sync after frame 0 (win_valid 0, pix_out_valid 0, 4096 pixels taken)
      ERROR dut @4314000 cycle 4746: pix_out_user with no frame started
    r51 on register_kept, macro_test_q not cleared by the core reset
      ERROR dut @6757000 cycle 7434: frame 1 pixel 0 (x 0, y 0): got Y=514 C=300, expected Y=765 C=52
    r51 on select_test_mode, the bypass on s_test_mode alone (the plan before R5.1)
      ERROR dut @2507000 cycle 2759: frame 0 pixel 0 (x 0, y 0): got Y=886 C=463, expected Y=925 C=458
    centre_rows on centre_row_y22, pair survivor 14
      ERROR u_lo @3238000 cycle 3563: frame 0 window 1: got x=192 y=68, expected x=192 y=324 (window request)

On the 1.4 RTL the N1 frame at 5 ns and at 25 ns runs the defaults, a bypass
frame that requests no window. The frame at 30 ns passes there. With the
reset falling just after a ``pclk`` edge, the reload reaches the core about
26 ns after ``rst_n`` rises (two ``pclk`` edges to see ``need``, one to raise
``req``, two ``clk`` edges to synchronize it). A sweep of the 1.4 RTL with
one delay a run failed from 5 to 24.6 ns and passed from 26.4 ns on, so no
sync at 30 ns can show N1 there. The 25 ns sync was added for that reason.

N2 fails on the 1.4 RTL in the same way as N1, because the frame after the
one-edge reset starts before the reload. Once ``go`` waits for the reload,
the tile count is loaded first, as review case R5.4 says.

The 1.2 output stage fails three of the four resets of ``b1_marks``. With
pixel 2,047 of a one-tile frame on the port, stage 15 is empty, so that
stage loads nothing either. Pixel 0 on the port shows as changed data, and
the two resets one cycle ahead show as marks at 1.

Sign-off runs
-------------

``signoff run signoff/zblend.toml --only lock,design,bench,coverage,mutants
-j 4`` and ``signoff run signoff/zblend_pair.toml`` with the same checks, on
``7802180``. The block run was made on its files before the spacing of one
declaration in ``tb/zblend_tb.sv`` changed, with no other difference:

==============================  =========================  =========================
figure                          ``zblend``                 ``zblend_pair``
==============================  =========================  =========================
bench                           PASS, 12 runs              PASS, 12 runs
runs in all (noted at 40 s)     59 s                       62 s
coverage, lines and branches    99.1%, 96.6%               99.1%, 97.6%
mutants, all                    96.7% (29 of 30)           96.7% (29 of 30)
mutants, control                95% (19 of 20)             95% (19 of 20)
survivors                       20 (``valid[6]`` at 1),    9 (``u_lo``'s tap gate
                                98 (``write_coef`` at 1)   test pin at 1), 100
==============================  =========================  =========================

The first pair run failed in ``apb,n1``. ``apb`` ends with three frame syncs,
which leave a default frame running, and n1's first checked frame met it::

    ERROR u_lo @27392000 cycle 30135: frame 0 pixel 0 (x 0, y 0): got Y=1006 C=810, expected Y=884 C=809
    ERROR @43174000: u_lo: STATUS.PENDING stayed set

n1 now begins with a core reset, and the second run passed.

The new cases add 19, 17, 14 and 20 us of simulated time to four block runs
and 21 and 8 us to two pair runs. Run alone on the shared machine, those
runs took about 4 s (block) and 2 s (pair) longer. The totals above vary
with the machine's load: the pair's twelve runs took 70.6 s before the change
and 69.3 s after it when run one after another in the same hour. Both
levels stay over the 40 s note.

Pair survivors
--------------

Survivor 14 is caught by ``bypass,centre_rows``. Two stay, and no port can
show either:

- 9 (8 in the 1.4 draw), ``u_lo``'s tap-line gate with its test pin at 1.
  The extra shifts come only when no pixel is in stages 2 to 7, and what
  they shift is never read, so the fault changes power alone
  (``runs/2026-12-23-q-pair-survivors.rst``). Only a gate check bound inside
  the design sees it, which the sign-off bench may not hold. ``make
  gate_open`` and the pair test of ``make mutant_tests`` catch it.
- 100, the reset term of ``u_hi``'s third term gate at 1, so a core reset
  leaves the active X0 as it was. Every frame after a core reset now
  follows the reload, which writes X0, and ``win_x`` takes a new corner only
  at a frame start, so the stale X0 never reaches a port. It is an
  equivalent mutant at the ports. The pair's n1 passes on a copy with this
  fault, and so does the pair test of ``make mutant_tests``, which now
  reports ``hi_term2_reset`` not caught and fails.

R5.6, a frame sync level across a core reset
--------------------------------------------

Before ``7bb2b48`` the frame sync edge register in ``shadow_regs`` reset to
0, so an ``s_fsync`` level still high when a core reset ended was taken as
a frame sync. The case ``r56`` was written for it from the specification's
frame operation section and the review text. It programs a 2x1 set that
differs from the defaults and runs one checked frame. It then raises
``s_fsync``, which starts a frame, and eight cycles later resets the core
for three ``clk`` cycles with ``s_fsync`` still high. Until the reload is
served and for 300 ``clk`` cycles after it, a window request, an output
pixel or a second input pixel taken fails the case. ``s_fsync`` then falls
and rises once, the frame after that edge is checked bit-exactly on the
programmed set, and ERROR must read 0. The block runs it again in test
mode with a core reset of one edge. The pair runs it in both instances
(sets 1x2 and 2x1) with the three-cycle reset only. It rides on the
shortest run of each list, ``dr3,r56`` in the block and ``frames,r56`` in
the pair.

``make bench_cases`` runs it on ``rtl/`` of ``7bb2b48~1`` (``5e387d6``),
the copy ``fsync_edge``. With ``BENCH_CASES_ONLY=r56`` the four builds and
runs took 256 s on four threads::

    r56 on fsync_edge (block)
      ERROR @6194000: a frame started from the s_fsync level after the core reset (win_valid 1, pix_out_valid 0, 1 pixels taken)
    r56 on fsync_edge (pair)
      ERROR @8116000: u_lo: a frame started from the s_fsync level after the core reset (win_valid 1, pix_out_valid 0, 1 pixels taken)
      ERROR @8116000: u_hi: a frame started from the s_fsync level after the core reset (win_valid 1, pix_out_valid 0, 1 pixels taken)

On that RTL the false frame asks for its first window about 40 ns after
the release, in func and in test mode. The real edge later meets it, and
ERROR then reads ``0x10`` (FSYNC) in the block and in both pair
instances. On the current RTL both cases pass. The full ``make
bench_cases`` list was not run again after ``r56`` was added.

The sign-off checks were run again on ``90dfe66`` with the same options:

==============================  =========================  =========================
figure                          ``zblend``                 ``zblend_pair``
==============================  =========================  =========================
all five checks                 PASS                       PASS
runs in all (noted at 40 s)     60 s                       70 s
run carrying ``r56``            ``dr3,r56``: 105 us,       ``frames,r56``: 54 us,
                                2.9 s (``dr3`` alone: 84   3.1 s (``frames`` alone:
                                us, 2.7 s)                 40 us, 1.7 s)
coverage, lines and branches    99.1%, 96.6%               99.1%, 97.6%
mutants, all                    96.7% (29 of 30)           96.7% (29 of 30)
mutants, control                95% (19 of 20)             95% (19 of 20)
survivors                       20, 98 (as above)          9, 100 (as above)
wall time of the run            720 s (11 min 59 s)        711 s (11 min 51 s)
==============================  =========================  =========================

The figures match the runs above apart from the time of the runs. The
pair's 70 s is within the spread of that total on this machine, and the
``frames,r56`` run took 1.3 s more than ``frames`` alone.

Bench diff against release 1.4
------------------------------

Hunks of ``git diff c7e1249 -- tb/`` that change an existing line:

- ``tb/zblend_tb.sv``, the reset-length check: the one case that asks for a
  core reset of one edge (N2) sets a flag, and that pulse is held to exactly
  one edge in test mode. Every other reset is still held to two cycles.
- ``tb/zblend_tb.sv``, the test dispatch: ``+test`` is split at commas and
  each name runs in turn, so that the new cases fit in the twelve runs. The
  items are the same, indented one level, and the unknown-test message names
  the list item.
- ``tb/zblend_pair_tb.sv``, ``run_t``: three new names, ``RUN_N1``,
  ``RUN_CENTRE_ROWS`` and ``RUN_R56``.

Every other hunk adds lines. Outside ``tb/``, five entries of
``designs/zblend.json`` and three of ``design.json`` gain a test name.

Not checked
-----------

- R5.1 is not in the sign-off bench, and ``make bench_cases`` runs it on the
  RTL with a deposit in place of a scan load.
- ``make bench_cases`` builds without optimization and runs one seed.
- The failing copies of B1, R5.1 and R5.2 are edits of this RTL that stand
  for the earlier designs. The 1.2 output stage is this RTL with
  ``eco/output_reset.patch`` reversed, not the 1.2 RTL.
- ``make mutant_tests`` fails on ``hi_term2_reset``, as its record foresaw.
  Its entry was left in place.
- Gate-level runs of the new cases were not made here.
- ``r56`` holds the level for 300 cycles after the reload, not for a
  frame time, and the pair has no test-mode variant of it. A level that
  rises during the reset, and a level held across an APB reset alone, are
  not covered.
