Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean
checkout of commit 2feccbe, with ``build/`` an empty folder, in 40.8 minutes
(exit 0). It builds the block to GDS and its hand-off set, runs the sign-off
command on the block, the project's scripts, the pair from the hand-off set,
the sign-off command on the pair, the drop over both levels and the
pictures. Both runs are recorded in ``runs/signoff.csv``.

Verdicts::

    SIGNOFF PASS zblend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN zblend_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record.

Block figures (``build/signoff/zblend/report.json``)::

    setup_slack_ns 0.035694 (func SS)     hold_slack_ns 0.012307 (FF)
    setup_slack_shift_SS_ns 0.719754
    placed_cells 46312   synth_cells 41433   die_area_um2 36158.4
    power_mw 72.80 (macro_power_mw 51.77)
    ir drop/VDD 1.6231 %, drop/VSS 1.6289 % (at most 2)
    lines_percent 99.06   branches_percent 98.23
    mutants_percent 100 (30 of 30)   control_mutants_percent 100 (20 of 20)
    bench_tile_cycles 2048   bench_latency_cycles 16   bench_frame_gap_cycles 523

The project's scripts on the same layout::

    PASS clock clk at ss in func: 5645 pins, insertion delay 231.2 ps (limit 350), skew 29.5 ps (limit 80)
    PASS clock pclk at ss in func: 1652 pins, insertion delay 190.6 ps (limit 350), skew 7.7 ps (limit 80)
    (TT and FF, and the same in shift, in the README)
    PASS liberty agreement at ss, tt and ff, in func and in shift
    PASS SLVT share 4.9% (limit 32%)
    PASS utilization at the floorplan 53.8%, at the end 55.2%
    scan_shift: PASS, 8 chains
    reset_xcheck: PASS, 19 outputs known after reset

Pair figures (``build/signoff/zblend_pair/report.json``)::

    drop/VDD 0.87071 %, drop/VSS 0.87071 % (at most 1)
    power_mw 145.62   die_area_um2 78000.6   all_levels_cells 82626
    mutants_percent 96.7 (29 of 30)   control_mutants_percent 95
    drc_violations 0
    slack: 28 of 36 items, open under zblend_pair:slack (port paths only)

    flat: func ss all   setup   28.6 ps  hold  30.8 ps
    flat: func ff all   setup  191.8 ps  hold  12.6 ps
    flat: shift ss all  setup 1385.0 ps  hold  30.8 ps
    flat: shift ff all  setup 1656.5 ps  hold  12.6 ps
    PASS seam_drc: no new marker within 1.0 um of the seam

Drop over both levels (``make ir_sum``)::

    rail    block %   pair %    sum %
    VDD       1.623    0.871    2.494  ok
    VSS       1.629    0.871    2.500  ok

Release bars
------------

``signoff run signoff/zblend.toml --release`` and the same for the pair,
each with its own ``--out``, ran on the working tree of commit 91549a7 (the
same design, benches and layout) before this run::

    SIGNOFF PASS zblend: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL zblend_pair (not signed off): 28 passed; failed: slack, record

A release lets no row stay open, so the pair fails on ``slack``, whose row
in ``signoff/pending`` is a fault of the check. It also failed ``record``,
since ``runs/signoff.csv`` still held the figures of the freeze
(``excepted_endpoints`` 38 against 16 recorded); this run's record replaces
them.

With the record committed (678915f), ``signoff run signoff/zblend_pair.toml
--release`` ran again on the same layout (``build/release2``)::

    SIGNOFF FAIL zblend_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed

The pair's release now fails on its ``slack`` row alone.

CI
--

``.ci/run`` from a clean clone of 2feccbe, with an empty HOME and
``SIGNOFF_JOBS=4``, passed all 11 steps of ``make ci`` in 14.5 minutes.

Not checked here
----------------

TT is not timed flat at the pair. The DRC deck ran on a sample of windows
(76 of 378 at the block, 163 of 812 at the pair). The SRAM views are typical
only, so their paths, power and both drops are estimates.
