Pair bench with the block's scenarios
=====================================

The pair's ``mutants`` check caught 73% of 30 mutants (70% of the control
set) against 85%. The pair bench ran the APB response chain and three short
frame pairs, and most mutants sit in the blocks' datapath and error
handling, which it did not reach.

``tb/zblend_pair_tb.sv`` now drives each instance with its own copy of the
block bench's agents and reference model and runs the block's scenarios on
both instances at once, in 12 runs (``design.json``): ``apb``, ``frames``
(which still prints ``tile_cycles`` and ``latency_cycles``), ``stalls``,
``resets``, ``commit_reset``, ``dr3``, ``errors``, ``sof``, ``recovery``,
``datapath``, ``bypass`` and ``edges``. Checks of the pair itself:

- ``u_hi`` takes each pixel exactly one cycle after ``u_lo``;
- a fault in one instance leaves the other's frame and ERROR register alone;
- APB accesses wait through a reset across the response chain;
- the test pins pass the north edge unchanged.

Each test runs in a process of its own and every APB transfer from one
driving process. With all tests in one process the simulator inlined every
task into one function and the bench took 17 to 20 minutes to build; now it
takes about 30 s.

``signoff run signoff/zblend_pair.toml --only lock,design,bench,coverage,mutants -j 4``
(``build/pair_fn1``)::

    PASS  bench        16 of 16 items passed, 12 runs
    PASS  coverage     lines 99.056 % (1049 of 1059), branches 98.232 % (389 of 396)
    PASS  mutants      all 96.667 % (29 of 30), control 95 % (19 of 20)

Survivors:

- 6, ``rtl/gain_blend.sv:132``, the load enable of ``cr_hold`` stuck at 1.
  No input was found that changes the reference Cr between an even pixel and
  its odd partner, so the enable's ``valid`` and ``col_odd`` terms look like a
  power saving only. It survives the block bench too, and stays listed.
- 103 (control set), ``rtl/frame_ctrl.sv:398``, ``ref_hold_last`` stuck at 1.
  A reference beat is held only after a marker inside a window. The block
  bench's held-marker case is meant to reach it.

Weaknesses seen while writing it, and left in the list of open items:

- When a core reset falls exactly on a ``clk`` falling edge, the agent can
  see ``tready`` high in reset and report a false error. The pair's
  ``commit_reset`` run moves its reset phases by 0.03 of a cycle to avoid
  it; the block bench uses the same phases and passes by scheduling order
  alone.
- A draw with ``--seed 2`` leaves a test-mode survivor, because no pair run
  drives ``s_test_mode`` to 1.
