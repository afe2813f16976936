Timing figures of the documents
===============================

The documents gave some figures that a user of the block counts on wrongly,
and left others out: the frame start after a core reset, the DMA latency that
keeps one pixel a clock, the APB transfer after ``presetn``, bounds on ERROR,
PENDING and the frame start, and the rules for a COMMIT and an APB reset
against a frame sync. ``make doc_timing`` (``scripts/doc_timing.sh`` and
``tests/doc_timing.sv``, commit ``ec2f7b7``) measures them on the RTL of
release 1.7 (``8185a4c``, unchanged at ``ec2f7b7``) at 800 and 909 ps, with
``pclk`` at 10 ns. It is a measurement: it prints FIGURE lines and fails only
when a case cannot run or finds an error. Verilator built the bench in 16 s
and the twelve runs took 33 s on six cores.

The bench drives every input a quarter period after a clock edge and samples
at the falling edge, so each figure is a whole edge number. Edge k after
``rst_n`` rises is the k-th ``clk`` edge that sees it high. "The frame sync"
is the ``clk`` edge that takes ``s_fsync`` high at the pin. The pixel and
motion sources offer every beat at once, ``win_ready`` is 1, and the DMA
offers beat 0 of each window so that the edge ``latency`` cycles after the
one that takes the request takes it.

Figures
-------

The 909 ps column ran with a 910 ps clock, since the bench's 1 ps time
precision rounded the half period; run 2026-12-25-g gives it at 909 ps.
Each line gives the 800 ps figure, then the 909 ps one::

    figure                                                   800 ps          909 ps
    reload after a three-cycle core reset, frame sync two    150 trials      150 trials
    to four cycles after rst_n rises, 50 pclk phases
      edge that loads the set, after rst_n rises         26th to 38th    23rd to 33rd
      edge that puts tile 0's request on win_valid       46th to 58th    43rd to 53rd
      the same, counted from the frame sync                  41 to 55        38 to 50
    cycles a tile, 10 by 1 blend frame, DMA latency 1,564    2,048.00        2,048.00
      latency 1,565 / 1,566 / 1,568 / 1,570                  2,048.5 / 2,049 / 2,050 / 2,051 (both)
    tile 0's request after the frame sync, with a load       22 edges        22 edges
      without a load                                         7 edges         7 edges
    tile n + 2's request after tile n's last read (edge      1 edge          1 edge
    n + 3 of its last pixel), worst of 80 requests
    win_x, win_y after a 10 by 1 frame's last        (-8, 24)        (-8, 24)
    request (identity warp: tile (0, 1))
    APB read, setup phase ending at the first pclk edge  4th edge, 2     4th edge, 2
    that sees presetn high: end, wait states (test mode: 2nd, 0)
      setup phase in the cycle after that edge               4th edge, 1     4th edge, 1
      (test mode: 3rd, 0)
    COMMIT against a frame sync, 300 trials: nearest         +0.25           +0.14
    loaded, in clk periods from the write's last edge
    W to the edge that takes the frame sync
      farthest not loaded                                    -0.25           -0.06
      not loaded by the next frame sync either               0               0
    PENDING's fall after the load, pclk cycles, worst    4.94            4.90
    COMMIT against a held frame sync, 200 trials: nearest    +0.75           +0.48
    loaded, clk periods from W to the edge at which
    the frame in progress drains
      farthest not loaded                                    -0.25           -0.06
      trials whose drain edge was not the fall of            0               0
      pix_out_valid
    APB reset while a frame holds a frame sync, 80 trials:   29.1            32.4
    nearest rise of presetn before the drain edge
    (clk periods) after which the held frame runs
    the defaults
      farthest that still ran the set from before            25.1            29.6
    MV_LEN event to ERROR, pclk cycles, 40 trials        2.10 to 3.06    2.10 to 3.05
      trials with a pixel accepted in the edge of the        40, none lost   40, none lost
      error; pixels accepted against pixels out
    FSYNC event owed behind an earlier one, W1C between,     7.38 to 8.66    7.19 to 8.77
    pclk cycles to the bit set again, 40 trials

The bounds
----------

Where the documents give a bound rather than a measured range, it follows
from the RTL read with each two-stage synchronizer taking two edges of its
clock after the first edge that follows its input (P = 10 ns, T the ``clk``
period):

- ERROR: the event is registered at the edge that finds it, the request
  rises one ``clk`` edge later, and the third ``pclk`` edge after that sets
  the bit: at most 3P + T, 3.08 ``pclk`` cycles at 800 ps. The measured 3.06
  is within it. The specification says "within three ``pclk`` cycles and one
  ``clk`` cycle".
- An event that meets an earlier handshake of its bit waits in
  ``err_owed_q`` until the handshake ends. The worst is an event found just
  after the earlier request rose: the bit is set (3P), the acknowledge
  crosses back and the request falls (3T), the fall crosses (3P), the
  acknowledge's fall crosses back (3T) and the new request sets the bit
  (3P): 9P + 6T, 9.5 ``pclk`` cycles. The measured 8.77 is within it. The
  specification says "within ten ``pclk`` cycles". A bound of 8 ``pclk``
  cycles is not met by this case.
- PENDING: the acknowledge crosses (2P) and the next ``pclk`` edge drops the
  request (P), the fall crosses into ``clk`` and drops the acknowledge (3T),
  and that fall crosses back (2P): 5P + 3T, 5.24 ``pclk`` cycles. The
  specification says "within six ``pclk`` cycles".
- Frame start: with a load, 22 edges in every run; a frame sync that meets an
  interpolation already under way (a reload after ``presetn``) waits for it,
  which can only shorten the time to the start, so the specification says
  "by the 22nd". The reload after a core reset is
  excluded, since it waits for the APB side: up to 55 edges at 800 ps.
- COMMIT against a frame sync: the request rises at W, the first ``clk``
  edge after W samples it, and the load needs it one edge after the frame
  sync. The runs load every COMMIT whose W precedes the edge that takes the
  frame sync. The specification gives a sufficient margin, two ``pclk`` and
  five ``clk`` cycles, which leaves room for a synchronizer that takes an
  edge more.
- A held frame sync marks a frame as asked for at the edge after the drain,
  as a frame sync at the pin does at the edge after it is taken, so the same
  margin holds against the drain edge. "A COMMIT written before the held
  frame starts" would not hold near that edge: the held frame starts two
  edges after the drain, and a COMMIT whose W falls in between waits for the
  next frame sync (the runs at -0.25 and -0.06).
- APB reset against a held frame sync: ``presetn``'s synchronizer releases
  the APB side after its second edge, the third sends the reload, and the
  core samples it at its next edge: at most 3P + T before the drain edge.
  The runs switch between 25.1 and 29.1 ``clk`` periods (20 to 23 ns) at
  800 ps and between 29.6 and 32.4 (27 to 29.5 ns) at 909 ps. Without that
  condition the rule would not hold: when ``presetn`` rises later, the held
  frame runs the set loaded before the reset, as in review case R5.7.

Read, not run
-------------

- The early DMA beat after an error (integration notes, "Read DMA"): read
  from ``stream_step`` in ``rtl/frame_ctrl.sv``. A stream that began the
  ended frame drops beats up to its marker; one that requested no window
  stays at the frame boundary with ``ref_tready`` low, and the next request
  takes the waiting beat as its beat 0.
- The reference stream at a frame boundary (specification, "Errors and
  recovery"): ``window_requested`` in ``rtl/frame_ctrl.sv`` counts requests
  from the edge that raises ``win_valid``; with none, the abort keeps
  ``ref_run`` and ``ref_skip``.
- ``pix_out_user`` and ``pix_out_last``: registered with the synchronized
  reset in ``rtl/gain_blend.sv``, so 0 from the first edge after ``rst_n``
  falls.
- ``n_fsync``: ``fsync_q`` in ``rtl/zblend.sv`` has no reset.
- The request for tile n + 2 after a late ``win_ready``: ``coord_gen`` steps
  its walker in the edge that takes a request and raises ``win_pos_ready``
  at the next, so a new request leaves ``frame_ctrl`` no earlier than the
  second edge after the one that took the request before it. The runs hold
  ``win_ready`` at 1.
- The programmed set in shift: with the gates open every word loads the APB
  write data merged by ``pstrb`` with the addressed register's value.
- A core reset clears ``err_req_q`` and ``err_owed_q``; an event whose
  request the ``pclk`` side has already sampled still reaches ERROR, so the
  specification says the reset may drop an event.

Seen to fail
------------

The checks inside the bench (a COMMIT never loaded, pixels accepted but not
output, an owed event that never sets ERROR) failed on a copy of the RTL
whose ``err_owed_q`` is held at 0::

    DOC_TIMING_RTL_DIR=<copy> DOC_TIMING_CASES=errors make doc_timing
    doc_timing: ERROR errors phase 0: the second FSYNC event did not set ERROR again
    doc_timing: FAIL (errors at 0.800 ns errors at 0.909 ns)

Not covered
-----------

The runs sweep ``pclk`` phases in the bench's own steps (50 for the reload,
25 for the COMMIT, 40 for the errors) and do not model a synchronizer that
resolves an edge late, which the bounds above leave room for only where
stated. The DMA latency runs use one 10 by 1 frame a latency with no line
blanking. The owed-event case uses FSYNC alone.
