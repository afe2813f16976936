CI run from an empty build folder
=================================

``make ci`` was run in a copy of the checkout with an empty ``build``
folder, as CI runs it in a fresh clone, with sign-off, synthesis, layout and
equivalence on 8 threads. The design was synthesized at 32 phases (40,027
cells) and placed at 43,538 cells, with a worst setup slack of +16.0 ps at SS
and a hold slack of -5.6 ps at FF on ideal clocks.

As the checkout stands, the run stops at the placed design check, which
finds the supply pins of the scan flops open (see the record of the placed
design check)::

    FAIL supply: 14186 of 95394 supply pins are not on their supply, first {fsync_q$_DFF_P_/VDD} ...
    ci: check_placed failed after 2 s
    ci: 3 passed, 1 failed

To time every step, a second copy was given three changes that the run
needs and that are not yet in the checkout: ``global_connect`` after the
scan swap in ``flow/floorplan.tcl``, and a ``func`` and a ``shift`` mode with
their constraint files in ``signoff/zblend.toml`` and
``signoff/zblend_pair.toml``. It was run with ``make -i ci`` so that a
failure did not end it:

================  ========  ========
step              time (s)  result
================  ========  ========
block_function    38        passed
pair_function     17        passed
place             33        passed
check_placed      2         passed
check_floorplan   0         passed
equiv             13        passed
block_early       91        passed
pair_synth        0         passed
pair_early        12        failed
scan_shift        6         passed
reset_xcheck      2         passed
total             215
================  ========  ========

The whole run took 3 min 35 s, well inside the 20 minutes that CI aims at.
``place`` holds synthesis, floorplan, scan swap and both placements. The
block's early sign-off run is the longest step, at about 90 s for both modes.

The pair's early run failed in its constraints::

    FAIL  sdc          20 of 21 items passed, 12 s
            fail read/func: constraints/zblend_pair_func.sdc:105: no valid objects specified for -to

The pair netlist holds the two blocks as black boxes, so the pair has no
registers of its own, and the false path from ``rst_n`` and ``presetn`` to
``all_registers -data_pins`` names nothing at this level. The reset paths to
the blocks' registers are constrained inside the block.

Not run
-------

Mutants were left out of the block's function checks, which run lock,
design and bench only. A separate run of ``--only lock,design,bench,mutants``
on the second copy passed in 2 min 16 s (mutants 135 s) with two survivors,
``u_shadow_regs.go_wait_q`` stuck at 0 and the ``mv_skip != 2'd3`` condition
in ``frame_ctrl`` stuck at 1, so adding them would bring the run to about
5 min 10 s. The early runs judge the constraints with ideal
clocks and no parasitics, and the pair's run had no Liberty for the block,
so paths into and out of the blocks were not judged. The bench of the block
failed once in the first copy (``test=recovery``, a read of 0x108 that gave
0x10 instead of 0) and passed in the later ones, which were taken a few
minutes apart while the bench was still being changed.
