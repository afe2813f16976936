Tests for the pair's surviving mutants
======================================

The pair's sign-off draw on the 1.4 RTL left three survivors without a test
(``runs/2026-12-23-p-release-run-14.rst``). The draw was repeated on
``6f4ff7d`` with ``signoff run signoff/zblend_pair.toml --only mutants -j 4``
in 504 s. It gave the same figures, 93.3% (28 of 30) and control 95% (19 of
20, 2 proved equivalent), and the same survivors::

    survivor 8 (all): rtl/clock_gate.sv:11: u_hi.u_apb_regs.g_a_gain[0].u_gain_gate.test_enable
      stuck at 1 at pin SE of u_lo.u_ref_path.u_luma_resamp.u_taps_gate.u_cell
    survivor 14 (all): rtl/coord_gen.sv:318: u_lo.u_coord_gen.centre_row_y[22] stuck at 0
      (Yosys's $dff, pin Q, bit 18 of 24)
    survivor 100 (control): rtl/shadow_regs.sv:214: u_hi.u_ref_path.u_ref_buf.rst_n stuck at 1
      in '~rst_n', in the logic of u_hi.u_shadow_regs.g_term[2].u_term_gate.enable

The first names ``s_scan_en`` (``gates_open``) by one of its loads, and the
third names the synchronized core reset the same way. Each fault sits in one
instance only.

To see what the pair bench lacks, its twelve runs were repeated on the same
RTL with two probes bound into ``coord_gen`` and ``shadow_regs``, built at
-O0 outside the repository with the bench files unchanged. Every run printed
``BENCH PASS``. The probes counted each step of the window walker that
starts a new tile row from ``centre_row_y``, and each ``frame_go`` while
``need_q`` was still 1:

==========  =========  ======================  ==================  ============  =================
instance    row steps  from bit 22 set         of those, followed  frame starts  before the reload
                                               by a request
==========  =========  ======================  ==================  ============  =================
``u_lo``    166        2 (``edges``)           0                   182           0
``u_hi``    178        2 (``edges``)           0                   182           0
==========  =========  ======================  ==================  ============  =================

Survivors
---------

8, ``u_lo``'s tap-line gate with its test pin at 1
    The tap line then shifts on every edge. A pixel's taps enter the line at
    the edge that ends its stage 2 and are read at stage 6 (``taps_y_q[3]``)
    and stage 8 (``taps_x_q[5]``). Every shift between those edges happens
    with that pixel in stages 2 to 7, which holds the gate open anyway. The
    extra edges come only when no pixel is in stages 2 to 7, and what they
    shift is never read. The fault changes power alone, as pair survivor 6
    of 1.3 and the block's ``taps_se`` copy in ``make gate_open``. The RTL
    ties ``n_scan_out``, so not even capture reaches a port, and no port can
    show it. The pair bench binds no gate check. The new test binds
    ``tests/gate_open.sv`` into both instances, and in the mutated copy the
    check on ``u_lo``'s tap gate fires 5 ns after the start, before any
    pixel.

14, bit 22 of ``u_lo``'s ``centre_row_y`` at 0
    ``centre_row_y`` holds bits 27:4 of the first centre of the current tile
    row, and the walker adds the row step to it for the next row's first
    window. Bit 22 is y bit 8 (256 lines). Whenever a row's first centre
    lies at y = 256 to 511 modulo 512, which takes in the 256 lines above
    the frame, the next row's window comes 256 lines too high, and
    ``win_y`` shows it on the request. In the pair bench no row that another
    row follows starts from a centre with bit 22 set. The two steps from
    such a centre, both in ``edges``, were the walker's step past a frame's
    last row, which no request follows. The
    test runs a frame of one tile by two rows in each instance from first
    centres at y = 316 (``u_lo``) and y = -84 (``u_hi``), and checks both
    requests against the specification's corner formula. The mutated copy
    asks for row 1 of ``u_lo`` at y = 68 in place of 324.

100 (control), ``rst_n`` at 1 in the reset term of ``u_hi``'s ``g_term[2].u_term_gate``
    The gate clocks ``warp_q[2]``, the active X0. Without its reset term, a
    core reset leaves X0 as it was. After a core reset the active set has
    BYPASS at 1, because ``u_active_gate`` keeps its reset term, and
    ``need`` is 1, so the block reloads the programmed set, and that load
    writes X0. Only blend frames read X0 for a request or a sample position,
    and a blend frame runs only on a loaded set. The one frame that can run
    between the reset and the reload is that of review case N1: an
    ``s_fsync`` within 25 to 40 ns of a short core reset starts a frame on
    the default set, a bypass frame that sends no request. The walker still
    forms tile 0's corner from the active X0 at that frame start, so
    ``win_x`` shows the stale X0 while ``win_valid`` is low. That is the
    only place where a port shows the fault. The pair bench waits for
    PENDING to clear before every frame sync, and none of its 364 frame
    starts came before the reload.

    The interface said nothing about ``win_x`` and ``win_y`` between
    requests, so no test could hold them. It now states that they show the
    next corner of the walk, tile 0's at every frame start, bypass frames
    included, which is what the RTL does. The test resets the core for three
    cycles, raises ``s_fsync`` about 5 ns after the release, and checks the
    pins against tile 0's corner of the set that the frame runs. Both
    instances start on the default set and show (-8, -8). The mutated
    ``u_hi`` shows (192, -8), from the X0 of 200 pixels before the reset.
    The test accepts a frame on either set, so it does not hold N1 in
    place. Once ``go`` waits for the reload, no port can show this fault,
    and its entry in ``scripts/mutant_tests.sh`` will report it not caught.
    The entry should then go, with this reasoning.

The test
--------

``make mutant_tests`` now reads the RTL from the pair's ``design.json``. An
entry may name an instance path in ``zblend_pair``. Every module on that
path then takes a parameter ``MUTANT`` in the copy, set only along the path,
and the edit selects the changed logic with it, so that the other instance
keeps the original. The script fails when a path step does not match
exactly one instance, which was seen by running that step alone with
``u_mid.u_coord_gen``. The
replacement text may use the pattern's groups. A test may name sources
beyond its own file, and any ``%Error`` line fails it, so that a failed
gate check counts even though the test has no view of it.

``tests/mutant_pair.sv`` is a small bench of ``zblend_pair`` with the gate
checks bound. It runs three cases in both instances: a blend frame of one
tile, a frame of one tile by two rows, and the frame sync right after a
short core reset. It checks the window requests, the output pixel count and
the pins above. Pixel values are left to the bench. It simulates 9 us in
0.26 s.

``make mutant_tests`` on ``b27b47e``, four threads, took 106 s for the RTL
and seven copies, against 37 s before for the block test and its four
copies. Each build of the pair test takes about 14 s. The block entries
gave what they gave before::

    [good] mutant_pair: PASS
    [good] 256 gate open checks, 256 without a miss
    [lo_taps_se] [5000] %Error: gate_open.sv:69: Assertion failed in
      mutant_pair_tb.dut.u_lo.u_ref_path.u_luma_resamp.u_gate_open.u_taps: gate_open:
      u_taps_gate rose with its open condition false (...)
    [lo_centre_row_y22] mutant_pair: u_lo tile (0, 1): window (192, 68), expected (192, 324)
    [hi_term2_reset] mutant_pair: u_hi: the frame runs the default set, window (192, -8),
      expected (-8, -8)
    mutant_tests: PASS, logs in build/tests/mutants

=====================  ===========================================  ======
copy                   what failed                                  result
=====================  ===========================================  ======
RTL                    nothing, 256 gate checks without a miss      PASS
``lo_taps_se``         the check on ``u_lo``'s ``u_taps_gate``      FAIL
``lo_centre_row_y22``  ``u_lo``'s request for tile (0, 1)           FAIL
``hi_term2_reset``     ``u_hi``'s corner after the short reset      FAIL
=====================  ===========================================  ======

``make mutant_tests`` stays out of CI and runs in ``make signoff``.

Not checked
-----------

- The copies are edits of the RTL that stand for the draw's faults. Survivor
  14 is applied at the register's only reader, which equals its output
  stuck at 0. The tests are not an extra bench of the sign-off
  configuration, so the draw still lists all three survivors.
- The probes of the pair bench are not kept in the repository.
- The pair test runs one seed, and its stream data is random.
- N1 and N2 stay open. The pair test shows N1 in both instances but does
  not judge it.
