Whole sign-off of the pair
==========================

``signoff run signoff/zblend_pair.toml --record`` ran on the pair built by
``make pair_synth pair_final flat_timing seam_drc`` around the block views of
the freeze commit, with 8 jobs. Every check that fails is open in
``signoff/pending``::

    OPEN  parasitics   0 of 3 items passed
    OPEN  slack        28 of 36 items passed
    OPEN  constrained  17 of 19 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  mutants      1 of 2 items passed

The run before it failed the exceptions, crossings, goals, gatesim and
structure checks as well. The crossing bounds moved to the flat-timing
constraints, the crossings at the block pins were listed, the pair bench now
reports its figures (tile_cycles 2048, latency_cycles 16), and the
simulation checks start at the first reset. DRC was still running when this
record was written, and its result is not given here.

Flat timing of both routed netlists (``make flat_timing``)::

    flat: func ss all   setup   29.0 ps  hold  30.8 ps  whole pair
    flat: func ff all   setup  191.8 ps  hold  12.6 ps  whole pair
    flat: shift ss all  setup 1385.9 ps  hold  30.8 ps  whole pair
    flat: shift ff all  setup 1656.7 ps  hold  12.6 ps  whole pair

Seam DRC (``make seam_drc``): no new marker within 1.0 um of the seam.
