Window requested in the edge of an abort
========================================

A stream error ends the frame at the edge that takes the faulty beat. In the
RTL of release 1.6 (``fe1dc06``) tile 0's window request is formed from the
registered ``frame_active``, so ``win_valid`` can rise in that same edge. The
reference stream counted only requests issued before the edge, so it stayed
at the frame boundary and kept the window, with ``ref_tready`` low, while the
pixel and motion streams dropped their beats. At the next frame sync it took
that window as the next frame's window 0, and every later frame blended the
wrong windows until a core reset. ``896d3c0`` counts a request issued in the
edge of an abort as in flight, so its window is dropped up to the next
frame's marker.

The case
--------

``abort_request`` in the block bench commits a 3 by 1 blend set after a clean
blend frame, starts a frame with ``mv_tlast`` on beat k of tile 0's field and
checks the frame after it bit-exact, on a set of its own, for k from 1 to 6.
The DMA takes every request at once and offers beat 0 in the cycle after,
and the motion source keeps ``mv_tvalid`` high. For each k the case checks
that the ended frame's pixels, field beats and windows are all taken, that no
pixel comes out, that no window is requested after the edge of the error,
that beat 0 follows the request by exactly one edge and that ERROR shows
MV_LEN. It notes the edge at which ``win_valid`` rises against the edge of
the error, and fails if no k meets tile 0's request in that edge. After a
round with errors it resets the core to bring the sources back in step.

The request rises three edges after ``mv_tready`` first rises, so beat 3 meets
it at both periods::

    beat 2: error at edge 27628, no window requested
    beat 3: error at edge 44571, tile 0's request at edge 44571, 1 requested in the frame
    beat 3: tile 0's request rose in the edge of the error
    beat 4: error at edge 61547, tile 0's request at edge 61546, 1 requested in the frame

Two edited copies of the bench show that the case's own checks fail. With k
from 4 to 6 only, it ends with ``no error ended its frame in the edge of tile
0's request``. With a fill latency of one cycle it reports ``the DMA offered
beat 0 at edge 44595, expected 44594`` in every round that has a request.

Results
-------

The simulator ran the case through ``tools/sim_netlist.sh`` on four threads
with ``+test=abort_request +hold_in_reset`` and ``+period_ns``. On
``fe1dc06`` the window waits on the port, and the next frame takes it::

    ERROR @51733000: frame 5: 1 windows of the ended frame not taken, 0 beats sent (ref_tvalid 1 ref_tready 0 ref_tuser 1)
    ERROR dut @53978000 cycle 59382: frame 6 pixel 0 (x 0, y 0): got Y=804 C=217, expected Y=963 C=261
    ERROR @125453000: frame 6: 1 of 6144 pixels came out
    ERROR @125453000: frame 6: 2 windows requested for 3 tiles
    ERROR @125483000: read 0x108: 0x00000008 err 0, expected 0x00000000 err 0

The next frame ends with SOF when the real window 0 arrives as its window 1.
Rounds 4 to 6 pass on ``fe1dc06`` after the core reset.

=============  ========  ==============  =========  ======
RTL            clk       result          simulated  wall
=============  ========  ==============  =========  ======
``fe1dc06``    0.909 ns  FAIL, 5 errors  178 us     0.9 s
``896d3c0``    0.909 ns  PASS            101 us     0.8 s
``fe1dc06``    0.800 ns  FAIL, 5 errors  159 us     1.5 s
``896d3c0``    0.800 ns  PASS            91 us      0.6 s
=============  ========  ==============  =========  ======

``make bench_cases`` runs the case on ``rtl/`` and on a copy of the
``fe1dc06`` RTL, built with Verilator without optimization, at 0.909 ns. With
``BENCH_CASES_ONLY=abort_request`` it passed in 182 s on four threads, with
runs of 32.9 s (RTL) and 53.9 s (copy)::

    bench_cases: abort_request on rtl (block): pass, as expected
    bench_cases: abort_request on release16 (block): fail, as expected
        [release16] ERROR @51783000: frame 5: 1 windows of the ended frame not taken, 0 beats sent (ref_tvalid 1 ref_tready 0 ref_tuser 1)
        [release16] ERROR dut @54027000 cycle 59436: frame 6 pixel 0 (x 0, y 0): got Y=316 C=770, expected Y=345 C=827

The whole ``make bench_cases`` then passed in 851 s on four threads, with
its 10 cases passing on ``rtl/`` and its 12 failing on their copies, as
expected.

The sign-off bench runs the case after ``recovery`` in the same run.
``signoff run signoff/zblend.toml --only bench -j 4`` passed before and after
the change at 0.800 ns, and beat 3 met the request there as well:

===========================  ================  ==============================
figure                       before            after
===========================  ================  ==============================
run                          ``recovery``      ``recovery,abort_request``
simulated                    159 us            251 us
wall                         4.8 s             7.3 s
all twelve runs              52 s              52 s
bench check, build included  118 s             109 s
===========================  ================  ==============================

Not checked
-----------

The case runs one seed, the block bench alone and motion length errors alone.
``win_ready`` is held at 1, so a request that still waits for ``win_ready``
in the edge of the error is not run, and no DMA beat comes before its
request. The pair bench has no such case.
