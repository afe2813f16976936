Block bench cases for the last survivors
========================================

The block's ``mutants`` check passed at 90% with four survivors at the RTL
freeze: 16 (``ref_hold_data[114]``), 17 (the APB reset synchronizer's test
bypass), 19 (``ref_held && ref_open``) and 103 (``ref_first || !ref_user``).
A first run of this session (``--only lock,design,bench,coverage,mutants``)
also left 111 (``!ref_held_next`` stuck at 1, in ``ref_tready``).

New cases
---------

- ``held_window_marker``, in the ``sof`` run. Two new DMA faults in the
  agent: ``DMA_NEXT_FIRST`` sends, in place of the second window, one beat
  with the marker that carries the next frame's first window beat, so the
  block ends the frame and holds the beat; ``DMA_SENT_EARLY`` then answers
  the next frame's first window with beats 1 to 479 alone. The model takes
  the held beat as beat 0 of tile 0's window, and the next frame is checked
  bit-exact. Weights of 255 and motion vectors aimed at the window's corner
  bring 124 to 128 of the 128 held bits to the output.
- ``test_mode_resets``, in the ``dr2`` run. ``s_test_mode`` is driven by the
  bench and changes only while both resets are low. The case covers a read
  that waits through the resets, an APB reset alone with accesses during and
  right after it, a core reset in mid-tile with beats offered at the
  release and a bit-exact frame after it, and a return to ``func``.
- Every run now checks the ``pclk`` edge at which each APB transfer ends in
  both modes, the cycle in which the streams' ``tready`` rises after each
  core reset, and that ``s_test_mode`` never changes while a reset is
  released.

The specification now states the DMA's answer to a window whose first beat
was sent early, that ``s_test_mode`` may change only while both resets are
asserted, and the release and APB cycle counts in both modes.

Result
------

``signoff run signoff/zblend.toml --only lock,design,bench,coverage,mutants -j 4``
(``build/fn_main1``, with the new agent and model)::

    PASS  bench     16 of 16 items passed
    PASS  coverage  lines 99.056 %, branches 98.232 %
    PASS  mutants   all 100 % (30 of 30), control 100 % (20 of 20, 2 proved equivalent)

Mutant 17 is caught as a hung run: with the bypass stuck, the APB side never
leaves reset in test mode, every access waits, and the run times out. A
netlist simulation of both netlists with the new bench (``--only gatesim``)
passed 24 of 24.

Weaknesses seen and left open
-----------------------------

- The synthesized block has no clock gate, so test mode changes only the
  resets. Gates added later would need the test-mode frames revisited.
- Random filter sets always have tap 3 at 0, so only ``dr5`` weights the
  fourth tap.
- The release counts in ``func`` assume a reset pin that rises clear of the
  clock edge; near the edge a synchronizer may release one edge earlier or
  later.
