Bench at the operating point
============================

Until release 1.2 every bench frame was at most four tiles wide and three
tall, so the block had never run the frame that it is built for. The bench
is free again for release 1.3, and now runs frames at full size, bit-exact
against the model, on the RTL of the 1.2 base (commit ``938ef69`` and its
parents). The model's frame store keeps only the tiles that were written, so
frames up to 127 by 255 tiles fit, and the agent can blank 8% of each tile
line on the pixel input and hold a window's first beat until 500 cycles
after its request, as the specification's throughput section states.

Frames
------

=========================  =====  =========  ==========  =========  =========
frame (tiles), blend       where  windows    cycles      wall       memory
=========================  =====  =========  ==========  =========  =========
61 x 2                     CI     122        249,856     2.2-2.6 s  20 MB
127 x 2                    CI     254        520,192     4.5-5.8 s  35 MB
1 x 255                    CI     255        522,240     4.4-6.9 s  35 MB
61 x 135, 8% blanking,     sign-  8,235      18,214,497  142-190 s  935 MB
500 cycles fill latency    off                                     
127 x 255                  sign-  32,385     66,324,480  10.7 min   3.7 GB
                           off
61 x 1, routed netlist     sign-  61         124,928     6 s        348 MB
                           off
=========================  =====  =========  ==========  =========  =========

``make frames`` runs the three CI frames, ``make frame_full`` the whole
default frame, ``make frame_max`` the largest, and ``make gate_row`` the tile
row on the routed netlist in the four-state simulator. The cycles are those
from a frame's first accepted pixel to its last. The whole frame's period,
from its first accepted pixel to the next frame's, is::

    FIGURE frame_cycles 18215519

against the 60 Hz frame period of 18,333,333 cycles. It holds 1,349,217
cycles of blanking (8.000%) and a gap of 1,023 cycles before the next frame.

The CI frames take the tile column to 126 and the tile row to 254. The
15-bit tile, field and request counts run over all 32,385 tiles of a frame
only in the 127 by 255 frame, which is why that frame runs in ``make
signoff``.

Workload
--------

The sustained workload now runs two blend frames of 61 by 1 tiles with 8%
blanking and 500 cycles of fill latency. ``tile_cycles`` is the span from a
frame's first accepted pixel to its last, less the cycles in which the
source chose not to offer a pixel, over the tiles:

===================  ==========  ==========
figure               1.2 bench   1.3 bench
===================  ==========  ==========
tile_cycles          2,048       2,048
latency_cycles       16          16
frame_gap_cycles     523         1,023
simulated time       60 us       249 us
===================  ==========  ==========

The gap grew by the 500 cycles of fill latency before tile 0's window.

Seen failing
------------

A copy of the model with ``x = (64 * tx + c) % 4096`` failed ``make frames``
on the wide frame alone::

    bench_frames: 127x2: ERROR dut @121482000 cycle 133644: frame 0 pixel 131072 (x 4096, y 0): got Y=1023 C=763, expected Y=1007 C=1007
    bench_frames: FAIL (127x2)

A syntax error failed the build step, and a netlist copy with one XOR cell
of the luma resampler made XNOR failed ``make gate_row`` at pixel 0.

No frame at size showed a fault of the RTL.
