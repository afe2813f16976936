Zoom-transition blender specification
=====================================

``zblend`` is the last video stage of the camera ISP. During a lens switch it
moves the video stream from the outgoing camera's framing to the incoming
camera's. Once per frame it interpolates two affine warps and two sets of
per-channel gains by a transition factor. For each pixel it samples the
previous output frame at the interpolated affine position plus a local motion
vector, applies the gains to the incoming pixel and blends the two with a
motion-adaptive recursive weight. A read DMA outside the block fetches the
previous frame from DRAM, one window per tile.

The block is hardened once in ASAP7 and placed twice, as ``zblend_pair``: the
lower instance ``u_lo`` takes the left half of an 8K60 frame and the upper
instance ``u_hi`` the right half, each 3,904 pixels wide with a 64-column
overlap. This document is the specification that the RTL, the reference model
and the testbench are written from. Ports, registers and the order of
colliding requests are listed in ``interface.rst``.

Clocks, resets and modes
------------------------

=========  ==========  ===============  ==========  ===========
clock      pin         ``func``         ``shift``   ``capture``
=========  ==========  ===============  ==========  ===========
``clk``    west edge   800 ps           10 ns       10 ns
``pclk``   west edge   10 ns, async     10 ns       10 ns
=========  ==========  ===============  ==========  ===========

The ``func`` period is that of the 1.25 GHz grade. A 1.1 GHz parent runs
``clk`` at 909 ps with the same layout and views (see "Throughput and
clock").

``rst_n`` resets the core (``clk``) and ``presetn`` the APB side (``pclk``).
Both are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Whenever ``s_test_mode`` is 1, in scan
shift and capture, the synchronizers are bypassed, so the reset pins act
directly. Every clock gate is open while ``s_scan_en`` is 1, in shift. In
capture (``s_test_mode`` 1, ``s_scan_en`` 0) the gates follow their enables
as in ``func``. In ``func`` both test pins are 0.

``s_test_mode`` may change only while both ``rst_n`` and ``presetn`` are
asserted. The constraints hold it constant, so its paths are not timed, and it
selects the reset of every register in both domains. A change while either
reset is released can therefore reset some registers of a domain in one cycle
and leave the others, and the state of the block is undefined until both
resets have been asserted again.

The read DMA, the motion source and the upstream stage share ``rst_n``.

Data formats
------------

All samples are 10-bit unsigned. Chroma is offset binary, with 512 as zero.

``pix_in_tdata`` holds luma in bits 9:0 and chroma in bits 19:10. A tile is
64 by 32 pixels, sent in raster order. Chroma is carried on the even rows of
a tile only: pixel (c, k) with k even carries Cb of chroma site (c/2, k/2)
when c is even and Cr of the same site when c is odd. Chroma bits of odd rows
are ignored on input and are 0 on output. Tiles are sent in raster order over
the frame, ``TILES_X`` tiles a tile row and ``TILES_Y`` tile rows. The
frame's pixel (x, y) is tile pixel (c, k) of tile (tx, ty) with x = 64·tx + c
and y = 32·ty + k. ``pix_in_tuser`` marks pixel 0 of tile 0 and
``pix_in_tlast`` pixel 2,047 of every tile. The output ``pix_out_*`` has the
same format.

Fixed-point conventions:

====================  ===========================================  ==========
quantity              format                                       bits
====================  ===========================================  ==========
warp terms            signed Q14.14                                28
sample positions      signed, 6-bit fraction (Q.6)                 21
motion vector         signed quarter-pel                           10 each
confidence            unsigned, 255 is full                        8
filter taps           signed, a phase's four normally sum to 64    8
gains                 unsigned Q2.10, 1,024 is unity               12
blend weights         unsigned, 256 would be full                  8
transition factor     unsigned, 0 to 256                           9
====================  ===========================================  ==========

In the formulas below ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``clamp(v, lo, hi)`` limits v to the range, and every
product and sum is exact.

Parameter interpolation
-----------------------

Software programs warp A (outgoing camera), warp B (incoming camera), gains A
and B, the transition factor ``T`` and the tables, then writes COMMIT. When
the core loads the set, it interpolates each of the six warp terms and three
gains with one multiplier, one term after another::

    t = min(T, 256)
    v = a + (((b - a) * t + 128) >>> 8)

``a`` is the term of set A and ``b`` that of set B. The result lies between
a and b, so it keeps the width of the term. ``CTRL``, ``FRAME``, the weight
table and the coefficient table are taken as programmed. The interpolator
takes at most 40 ``clk`` cycles, and a frame starts only after it has
finished.

Sample position
---------------

With the interpolated terms XX, XY, X0, YX, YY and Y0, the affine position of
frame pixel (x, y) is::

    X = (XX * x + XY * y + X0) mod 2^28     (signed Q14.14)
    Y = (YX * x + YY * y + Y0) mod 2^28

The coordinate generator forms these with accumulators that step by XX and YX
every pixel, restart at each tile row with XY and YY, and restart at each tile
and tile row. The sums wrap at 28 bits exactly as the formula does.

The motion field holds one vector for each 8x8 block of a tile, 32 a tile in
8x4 raster order, so pixel (c, k) uses vector ``8 * (k >> 3) + (c >> 3)``.
The luma sample position, in Q.6, is::

    PX = (X >>> 8) + 16 * mvx
    PY = (Y >>> 8) + 16 * mvy

Reference window
----------------

Every tile reads the previous output frame through a window of 80 by 48 luma
pixels, 20 by 12 blocks of 4x4, with 40 by 24 chroma samples of each plane.
For tile (tx, ty) the mapped centre is::

    cx = X(64*tx + 32, 32*ty + 16) >>> 14
    cy = Y(64*tx + 32, 32*ty + 16) >>> 14
    win_x = ((cx - 40) >>> 2) * 4      (14-bit two's complement)
    win_y = ((cy - 24) >>> 2) * 4

``win_x`` and ``win_y`` are sent on the window request, taken modulo 2^14 as
two's complement, and every later use takes them sign-extended from those 14
bits. The window's luma sample (u, v), for u from 0 to 79 and v from 0 to 47,
is the previous output frame's sample (win_x + u, win_y + v), and its chroma
sample (u, v), u from 0 to 39 and v from 0 to 23, is the chroma plane's
sample (win_x/2 + u, win_y/2 + v). Where such a position lies outside the
frame (64·TILES_X by 32·TILES_Y luma, half that in chroma), the read DMA
returns the nearest sample of the frame's edge, clamping x and y separately.
The DMA always returns the whole window, 480 beats.

Window word layout (256 bits, one 4x4 block)::

    bits  10*(4*r + c) + 9 : 10*(4*r + c)       luma row r, column c
    bits  160 + 10*(2*r + c) + 9 : ...           Cb row r, column c
    bits  200 + 10*(2*r + c) + 9 : ...           Cr row r, column c
    bits  255:240                                zero

Block i = 20·by + bx of the window is sent as beats 2i (word bits 127:0) and
2i+1 (bits 255:128), so a window is 480 beats in block raster order with
``ref_tlast`` on beat 479. Block (bx, by) is stored in bank
``(bx mod 2) + 2·(by mod 2)`` at word ``10·(by div 2) + (bx div 2)``, so each
bank holds 60 words of a window.

Window-relative position and clamping::

    RX = clamp(PX - 64 * win_x, 64, 4991)      luma columns 1 to 77
    RY = clamp(PY - 64 * win_y, 64, 2943)      luma rows 1 to 45
    xi = RX >> 6,  fx = RX & 63
    yi = RY >> 6,  fy = RY & 63

The 4-tap footprint, columns xi-1 to xi+2 and rows yi-1 to yi+2, then lies
inside the window. It spans two block columns and two block rows, which are
four different banks, so one read of the four banks of the tile's buffer
serves the pixel. The chroma position is half the window-relative luma
position::

    RCX = RX >> 1,  xc = RCX >> 6,  fcx = RCX & 63
    RCY = RY >> 1,  yc = RCY >> 6,  fcy = RCY & 63

Columns xc and xc+1 and rows yc and yc+1 lie in the same four words as the
luma footprint.

Luma resampler
--------------

The coefficient table holds ``COEF_PHASES`` phases (16, 32 or 64; 32 in this
release) of four signed 8-bit taps. The horizontal phase is
``px = fx >> (6 - log2(COEF_PHASES))`` and the vertical phase ``py`` is
formed from fy alike. With L(u, v) the window's luma samples and taps
h[p][0..3]::

    V[j] = sum over i = 0..3 of h[py][i] * L(xi - 1 + j, yi - 1 + i)    j = 0..3
    v[j] = (V[j] + 32) >>> 6
    H    = sum over j = 0..3 of h[px][j] * v[j]
    Yref = clamp((H + 32) >>> 6, 0, 1023)

The adders are sized for any 8-bit taps: ``|V|`` is at most 523,776 (20 bits
signed), v fits 14 bits and ``|H|`` is at most 4,190,208 (23 bits signed). No
sum wraps. A phase whose taps do not sum to 64 changes the brightness but has
a defined output.

Chroma resampler
----------------

Chroma is resampled bilinearly from the 6-bit chroma fraction, in the same
way for Cb and Cr, from the window's chroma samples C(u, v)::

    top = C(xc, yc)     * (64 - fcx) + C(xc + 1, yc)     * fcx
    bot = C(xc, yc + 1) * (64 - fcx) + C(xc + 1, yc + 1) * fcx
    Cref = (top * (64 - fcy) + bot * fcy + 2048) >> 12

The result lies in 0 to 1023. Chroma site (s, r) of a tile is resampled at
the position of its even luma pixel (2s, 2r): Cb and Cr are both taken from
that pixel's read. Cb is blended on pixel (2s, 2r) and Cr, held, on pixel
(2s + 1, 2r).

Gain
----

The gains apply to the current (incoming) pixel only, as it waits in the
delay line::

    Yg = clamp((Y * GY + 512) >> 10, 0, 1023)
    Cg = clamp((((C - 512) * GC + 512) >>> 10) + 512, 0, 1023)

GC is the Cb gain on an even column and the Cr gain on an odd one.

Recursive blend
---------------

The weight follows the luma difference through a 16-entry table and the
confidence of the pixel's motion vector::

    d    = |Yg - Yref|
    wt   = WEIGHT[d >> 6]
    w    = (wt * conf + 128) >> 8
    Yout = clamp(Yg + (((Yref - Yg) * w + 128) >>> 8), 0, 1023)
    Cout = clamp(Cg + (((Cref - Cg) * w + 128) >>> 8), 0, 1023)

On an even row, Cout is formed from the pixel's own w, so the Cr of a site
uses the weight of its odd pixel. In a frame run with ``CTRL.BYPASS`` set, w
is 0 for every pixel, so the output is the gained current pixel. The output is
the next frame's reference, which the DMA writes back to DRAM.

Pipeline and latency
--------------------

The pixel pipeline never stalls, so its latency is a constant. A pixel
accepted at clock edge n (``pix_in_tvalid`` and ``pix_in_tready`` both high)
is loaded into the output register at edge n + 16 and is on ``pix_out_*``
during the following cycle, so a register downstream captures it at edge
n + 17. The latency is 16 cycles, within the limit of 24.

=====  ===============================================================
edge   register loaded (after acceptance at edge n)
=====  ===============================================================
n      current pixel, its affine position and its motion vector
n+1    PX, PY
n+2    RX, RY clamped: xi, fx, yi, fy, bank parities
n+3    four bank word addresses beside the macros; taps of both phases
n+4    SRAM read data (218 ps read, 240 ps with the 10% typical-only derate)
n+5    A/B select and stage-1 (column) select, two 4x8 halves
n+6    stage-2 (row) select: 4x4 luma, 2x2 Cb, 2x2 Cr
n+7    vertical products
n+8    v[0..3]
n+9    horizontal products; chroma rows
n+10   Yref, Cref
n+11   d, weight table read
n+12   w
n+13   blend products
n+14   Yout, Cout before clamp
n+15   clamp
n+16   output register at the east edge
=====  ===============================================================

The gain is applied to the current pixel while it waits in the delay line.
The split inside the resampler and blend may move as timing closure needs,
but the total stays 16. A pixel's buffer select travels down the pipeline
with it, so the switch between buffers at a tile boundary costs no cycle.

Frame operation
---------------

A frame starts on ``s_fsync``, which is registered beside its pin and
forwarded as ``n_fsync``, so the upper instance starts one cycle after the
lower one. On an ``s_fsync`` that finds the core between frames, the core:

1. loads the programmed set into the active set, if a commit is pending, and
   acknowledges it;
2. runs the interpolator, if it loaded a set;
3. starts the frame: it requests the windows of its first two tiles (one for
   a frame of one tile, none with ``CTRL.BYPASS`` set) and opens the three
   input streams.

A frame that requests windows starts at the first edge that puts tile 0's
request on ``win_valid``. A frame sync that finds the core between frames,
outside the reload after a core reset, starts its frame by the 22nd ``clk``
edge after the edge that takes it, load and interpolation included, and at
the 7th when no load or interpolation is under way (run 2026-12-25-g).

A frame sync is a rising edge of ``s_fsync`` as registered at the pin, so a
level held high counts once. A level still high when a core reset ends is
not a frame sync, and the next rising edge is. Between frames means that no
frame is active, no window request of an ended frame waits for ``win_ready``,
and the last pixel of the previous frame has left the output register. An
``s_fsync`` that comes at any other time, the drain of the last 16 pixels
included, sets ``ERROR.FSYNC`` and is held. A frame counts as asked for from
its own frame sync, so a second one during the load and interpolation that
follow also sets ``ERROR.FSYNC`` and is held, and the frame that it asks for
starts when the current one ends. A second such ``s_fsync`` is merged with
the first.

The two reference buffers, A and B, alternate by tile: tile n uses buffer n
mod 2. The window for tile n + 2 is requested once tile n's last read has been
issued (the read at edge n + 3 of its last pixel): the request is on
``win_valid`` from the next edge, or from the second edge after the request
before it was taken if that is later, so the DMA has most of a tile time to
answer ("Throughput and clock"). Requests are sent in tile order and the DMA
answers them in order. ``win_sof`` is set on the request for tile 0, and the
DMA marks the first beat of that window with ``ref_tuser``.

The motion source sends a complete field of 32 beats for every tile of every
frame, bypass frames included. The two motion macros alternate by tile the
same way: the field of tile n + 2 is written once tile n's last vector has
been read. A tile's first vector is read only after its whole field is in
its macro, so a read never meets a write on the single port.

``pix_in_tready`` is high for the first pixel of a tile only when that
tile's window is resident (or the frame is a bypass frame), its motion field
is resident and its first vector has been read. Within a tile it stays high.
With windows and fields on time, the block takes one luma pixel every clock,
2,048 cycles a tile. The frame ends when the last pixel of its last tile has
been accepted.

COMMIT handshake
----------------

The programmed set lives in the ``pclk`` domain and the active set in the
``clk`` domain. A load request crosses as a level with a four-phase handshake:
``req`` (``pclk``) rises, the core copies the whole set in one ``clk`` edge
and raises ``ack``, ``req`` falls, and ``ack`` falls. ``STATUS.PENDING`` is
set from the COMMIT write until ``ack`` has fallen again as seen in the
``pclk`` domain, within six ``pclk`` cycles of the load (run 2026-12-25-g).
While it is set, a write to the programmed set or to COMMIT is ignored and
answered with PSLVERR, so the set is stable while the core copies it. The
request carries one more bit, ``imm``, which is stable while ``req`` is
high:

- A request from COMMIT has ``imm`` = 0 and is served by the next ``s_fsync``
  that finds the core between frames. A COMMIT whose write completes at
  least two ``pclk`` and five ``clk`` cycles before the ``clk`` edge that
  takes a frame sync is loaded by it. One written nearer is loaded whole by
  that frame sync or by the next. A frame sync that is held (ERROR.FSYNC)
  acts at the later of the edge at which the frame in progress drains
  (``pix_out_valid`` falls after its last pixel) and the edge at which the
  DMA takes a window request of that frame still waiting for ``win_ready``,
  and loads a COMMIT written by the same margin before that edge.
- A request made because of a reset has ``imm`` = 1 and is served as soon as
  the core is between frames, without waiting for ``s_fsync``.

After ``rst_n`` alone, the core's ``need`` flag is 1. The APB side sees it
through a synchronizer and, once no request is in flight, sends a request
with ``imm`` = 1. A request that is already pending is served at once while
``need`` is 1. ``need`` falls with the first load. A COMMIT cannot cancel
this reload, because the reload is carried by its own level and only a load
clears it.

No frame starts while ``need`` is 1. An ``s_fsync`` that comes during the
reload is kept, and its frame starts on the reloaded set once the load and
the interpolation are done. A later ``s_fsync`` during the same reload
replaces the waiting one and sets neither ``ERROR.FSYNC`` nor a held frame,
so the frame starts once. While ``presetn`` is low no request can be sent,
so the reload and the frame wait for ``presetn`` to rise. ``interface.rst``
gives the cycles that the wait takes.

After ``presetn`` alone, ``req`` falls at once (an asynchronous reset), which
withdraws a pending request. The programmed set is restored to its defaults
at the second ``pclk`` edge after ``presetn`` falls, so a copy that the core
had already begun, at most three ``clk`` cycles after ``req`` fell, reads
stable data. The APB side then sends a request with ``imm`` = 1, after the
core's ``ack`` from any earlier request has fallen, and the core loads the
defaults without waiting for ``s_fsync``. A frame sync held when an APB
reset comes starts after the reload of the defaults, on the defaults, if
``presetn`` rises at least three ``pclk`` cycles and one ``clk`` cycle before
the frame in progress drains; if it rises later, the held frame runs the set
loaded before the reset (run 2026-12-25-g).

Hence after ``rst_n`` the core runs exactly the set that the registers read
back, from the next ``s_fsync`` on, and after power-up software can program
the block and COMMIT before the first frame: that COMMIT is loaded by the
first ``s_fsync``. After ``presetn`` alone this holds only from the first
``s_fsync`` after the reload of the defaults. A frame sync while ``presetn``
is low, or within about 30 ``clk`` cycles after it rises, starts its frame
on the set loaded before the APB reset, and the two instances of a pair can
then run different sets for that frame (review case R5.7, open). Assert
``rst_n`` with every ``presetn``, or send no frame sync from the fall of
``presetn`` until PENDING reads 0.

Resets
------

A core reset (``rst_n``) empties the pipeline and both buffers, ends any
frame, restores the active set to its defaults and sets ``need``. While
``rst_n`` is low, and until its synchronizer releases, ``pix_in_tready``,
``ref_tready`` and ``mv_tready`` are low, ``win_valid`` and
``pix_out_valid`` are low and no output beat is produced. After it, each
input stream drops beats until its start-of-frame marker, and that marker
beat is kept for the next frame.

An APB reset (``presetn``) clears the sticky errors, withdraws a pending
request and restores the programmed set as above. The block's own ``pready``
is low while ``presetn`` is low and until its synchronizer releases, so an
APB transfer to an instance in reset waits. ``sel_q``, the registered
``psel`` of the response chain, is not reset, so a waiting transfer keeps the
response of its own instance. A transfer whose setup phase is in the first
``pclk`` cycle after the release completes normally.

Neither reset affects the other domain's state except through the handshakes
above. A core reset may drop an error event that has not yet reached ERROR
(see "Errors and recovery" for how long that takes).

The synchronizer loads its second stage at the second edge of its clock that
sees the reset pin high, so the logic behind it is out of reset from the third
such edge. In test mode the pin acts directly, and the logic is out of reset
from the first edge that sees it high. No synchronizer then stands between the
pin and the registers, so the tester changes a reset pin just after a rising
edge of its clock, as the ``shift`` constraints assume (input delay 0, one
period to the registers).

=========================  ===================================  ===================================
domain                     ``s_test_mode`` = 0                  ``s_test_mode`` = 1
=========================  ===================================  ===================================
core (``rst_n``)           the three ``tready`` rise after the  the three ``tready`` rise with
                           second ``clk`` edge that sees        ``rst_n``, and a beat is taken at
                           ``rst_n`` high, and a beat is taken  the first edge that sees it high
                           at the third
APB side (``presetn``)     ``pready`` can be registered from    ``pready`` can be registered from
                           the third ``pclk`` edge that sees    the first ``pclk`` edge that sees
                           ``presetn`` high                     ``presetn`` high
=========================  ===================================  ===================================

The APB side registers ``pready`` at the first ``pclk`` edge that ends the
setup phase and finds the APB side out of reset, and the access phase ends at
the next edge. A transfer takes these ``pclk`` edges, counted from the first
edge that sees ``presetn`` high where a reset is involved:

====================================================  ========================  ========================
transfer                                              ``s_test_mode`` = 0       ``s_test_mode`` = 1
====================================================  ========================  ========================
APB side out of reset when the setup phase ends       setup and one access      setup and one access
                                                      cycle, no wait state      cycle, no wait state
waiting in the access phase for ``presetn``           ends at the fourth edge   ends at the second edge
setup in the cycle after the first edge that sees     ends at the fourth edge,  ends at the third edge,
``presetn`` high                                      one wait state            no wait state
====================================================  ========================  ========================

Errors and recovery
-------------------

Each stream checks its length and start-of-frame marker against the block's
own count:

==============  ==================================================  =========
error           condition                                           bit
==============  ==================================================  =========
tile length     ``pix_in_tlast`` on a pixel other than 2,047, or     TILE_LEN
                missing on pixel 2,047
window length   ``ref_tlast`` on a beat other than 479, or missing   WIN_LEN
                on beat 479
motion length   ``mv_tlast`` on a beat other than 31, or missing     MV_LEN
                on beat 31
start of frame  a marker on a beat that is not the first of its      SOF
                stream's frame, or none on that first beat
fsync in frame  ``s_fsync`` not between frames                      FSYNC
==============  ==================================================  =========

An error event sets its bit in ERROR within three ``pclk`` cycles and one
``clk`` cycle of the edge that finds it, which takes the faulty beat or the
frame sync. An event that meets the handshake of an earlier event of the same
bit sets the bit again once that handshake ends, within ten ``pclk`` cycles,
so a W1C in between does not lose it (run 2026-12-25-g).

A length error is found on the faulty beat, which is taken as an ordinary
beat at its position. A first beat without its marker is dropped. A beat with
an unexpected marker is the next frame's first beat. Its handshake completes,
it is placed in the stream's one-beat holding register with its data and
``tlast``, and the stream's ``tready`` is low from the next cycle.

Any error except FSYNC ends the frame. Pixels already accepted leave the
pipeline as usual, a pixel accepted in the edge of another stream's error
among them, and no more pixels of the frame are produced. No more windows
are requested, both buffers and both motion macros are emptied, and
each stream is brought back to a frame boundary:

- A stream that had begun the ended frame (taken or dropped at least one beat
  of it) drops beats up to its next marker, which it keeps.
- A stream that had not begun it drops the ended frame's marker and every
  beat after it, up to the following marker, which it keeps.
- A stream whose error was an unexpected marker keeps that beat.

The reference stream's beats of a frame are the windows requested for it,
from the edge that raises ``win_valid``. If the ended frame requested none (a
bypass frame, or an error before the first request), the stream stays at the
frame boundary: ``ref_tready`` stays low until the next request, and that
window's first beat must carry ``ref_tuser``.

A stream counts the ended frames that it still has to drop in this way up to
seven. Seven frames ended in a row before a stream has begun any of them is
the limit: an eighth such frame leaves that stream one frame behind the
others until a core reset.

So all three streams restart together at the next frame. While a stream drops
beats its ``tready`` is high and it reports no error. The next frame starts
on the next ``s_fsync`` and, being the first after an error, is bit-exact.

Because ``tready`` cannot see ``tuser`` in the same cycle, a dropping stream
also takes the marker that it keeps, and places it in the holding register.
This happens after a core reset as well, whenever the marker comes before the
frame has opened the stream. When the next frame opens the stream, the held
beat enters as the frame's first beat, and the stream then takes beats from
its port again. A held pixel counts as accepted at the edge where it leaves
the holding register, and its latency of 16 cycles counts from that edge.
Pixel 1 waits on the port with ``pix_in_tready`` low until then, and is taken
on the next edge, so the pipeline has no gap. A held marker that turns out to
belong to a frame that a stream must drop is dropped from the register.

The windows still in flight when a frame ends count as beats of the ended
frame on the reference stream, so the DMA sends them as usual. A request
that ``win_valid`` presents from the edge at which an error ends the frame
is in flight too, and its window is dropped. The one exception is an
unexpected marker on the reference stream itself, below.

The read DMA may present a window's first beat before the request for it.
That beat waits on the port, because between windows and between frames
``ref_tready`` is low until the block requests a window. Only a stream that
is dropping beats after a reset or an error takes beats without a request.

A beat with ``ref_tuser`` that comes while the frame still expects beats of a
requested window is an unexpected marker, as when the DMA skips a request and
sends the next frame's first window. The block takes it, ends the frame with
SOF and keeps the beat in the holding register. When the next frame's first
window is requested, the held beat enters as beat 0 of that window, with the
data that it carried, whatever position that request names. The DMA must
then:

- send nothing more for any request of the ended frame;
- answer the next request with ``win_sof`` with beats 1 to 479 alone,
  ``ref_tlast`` on beat 479, since beat 0 has already been sent.

A DMA that sends that window whole again, or still answers an ended frame's
request, leaves the reference stream out of step with the requests. Later
frames then take beats meant for earlier requests and end with SOF wherever
a marker falls inside a window, until a core reset of the block and the DMA
together clears the holding register.

Registers
---------

Software sees one register file per instance on the APB bus, 12-bit byte
addresses, 32-bit data. The addresses and fields are in ``interface.rst``.
Every register holds one field per documented bit range, reads back what was
written (unused bits read 0) and honours ``pstrb``. Defaults:

============  ======================================================
field         default
============  ======================================================
BYPASS        1, so that the first frame after power-up reads no DRAM
TILES_X       61 (3,904 pixels)
TILES_Y       135 (4,320 lines)
T             0
warps A, B    identity: XX = YY = 16,384, XY = YX = X0 = Y0 = 0
gains A, B    1,024
WEIGHT[i]     255 − 17·i
COEF[p]       0, 64 − f, f, 0 with f = 64·p / COEF_PHASES
============  ======================================================

A value of 0 in TILES_X or TILES_Y is taken as 1.

Each instance's own ``pready``, ``prdata`` and ``pslverr`` come from
registers: the transfer is decoded in its setup phase and completes in its
first access cycle, with no wait state. A write takes effect at the end of the
access phase.

Pair and seam
-------------

The APB request, ``s_scan_en`` and ``s_test_mode`` pass through each instance
as buffered wires from the south edge to the north. The response is a chain::

    s_prdata  = sel_q ? own_prdata  : n_prdata
    s_pready  = sel_q ? own_pready  : n_pready
    s_pslverr = sel_q ? own_pslverr : n_pslverr

where ``sel_q`` is ``psel`` registered on every ``pclk`` edge. The parent
ties ``u_hi``'s ``n_pready`` to 1 and ``n_prdata`` and ``n_pslverr`` to 0.
The scan chains of the two instances are concatenated through the seam.

Sizing
------

``COEF_PHASES`` is the sizing parameter, a power of two from 16 to 64. Each
phase holds four taps in both the programmed and the active copy, with two
read ports. The first synthesis counts the cells, and ``COEF_PHASES`` is set
to come nearest 48,000 placed cells. Throughput does not depend on it.

Release 1.4 removes the hold muxes behind the clock gates (see
"Clock gating"). Its release run on commit ``923f5d5`` synthesized 35,651 cells
(5,349.9 um2) and placed 43,819 with the spares (42,917 without), against
41,331 and 49,256 for release 1.3. The block therefore stands further below
the estimate of 48,000 cells.
``COEF_PHASES`` stays at 32, because the cells removed served no function
and the block is not padded back towards the estimate.

Release 1.5 adds the macro bypass, which serves test alone (see "Modes and
test"). Synthesis merges most of it into the cells of the A/B select, so it
costs 1,650 synthesized cells (37,301 against 35,651, ``make synth`` on
``22a578f``) rather than the 4,000 planned for two cells a read bit, and the
hold buffers on the macros' input nets, which now also feed the test words,
add more after placement. The release 1.5 run on ``8cda933`` synthesized
37,384 cells (5,614.1 um2) and placed 46,720 with the spares (45,818
without), against 43,819 for release 1.4 and the estimate of 48,000.
Nothing is padded or cut to meet the estimate.

Units
-----

=================  ================================================================  =======
module             contents                                                          clock
=================  ================================================================  =======
``zblend``         top: pin registers, feedthroughs, unit wiring                     both
``apb_regs``       APB slave, programmed set, STATUS, ERROR, response chain          pclk
``shadow_regs``    active set, load handshake, ``s_fsync`` sequencing                clk
``param_interp``   one multiplier, nine terms in turn                                clk
``frame_ctrl``     frame and tile counters, stream control, errors, requests         clk
``coord_gen``      affine accumulators, window centre, motion vector add, clamp      clk
``prefix_add``     parallel-prefix adder (reduced-activity carries)                  --
``motion_buf``     two ``fakeram7_64x28`` ping-pong, vector read ahead               clk
``ref_fill``       128-bit beats into 256-bit words, bank and word of each block     clk
``ref_path``       reference buffer, crossbar and both resamplers, edge n+2 to n+10  clk
``ref_buf``        eight ``fakeram7_64x256``, bank addresses, A/B select             clk
``win_xbar``       stage 1 column select, stage 2 row select                         clk
``luma_resamp``    vertical then horizontal 4-tap                                    clk
``chroma_resamp``  bilinear Cb and Cr                                                clk
``gain_blend``     gain, difference, weight, recursive blend, output register        clk
``ram_64x256``     wrapper of ``fakeram7_64x256``                                    clk
``ram_64x28``      wrapper of ``fakeram7_64x28``                                     clk
``sync_2ff``       two-stage synchronizer                                            any
``reset_sync``     reset synchronizer with test bypass                               any
=================  ================================================================  =======

``ref_path`` has a fixed latency of eight edges. Its request inputs are
registers loaded at edge n + 2: ``rd_valid``, ``rd_buf`` (0 for A),
``rd_xi`` (7 bits), ``rd_fx``, ``rd_yi`` (6 bits) and ``rd_fy``. Its outputs
``ref_y``, ``ref_cb`` and ``ref_cr`` are registers loaded at edge n + 10 with
that pixel's Yref and both chroma samples. Its write port takes one word a
cycle: ``wr_en``, ``wr_buf``, ``wr_bank`` (2 bits), ``wr_addr`` (6 bits) and
``wr_data`` (256 bits). It reads the coefficient table as a packed bus,
phase p in bits 32p+31 to 32p.

``shadow_regs`` gives the active set to the core as registers that change only
between frames: ``act_bypass``, ``act_tiles_x`` and ``act_tiles_y`` (already
at least 1), the six interpolated warp terms (28 bits), the three
interpolated gains (12 bits), ``act_weight`` (16 entries of 8 bits, entry i in
bits 8i+7 to 8i) and ``act_coef``. It pulses ``frame_go`` when a frame may
start, and takes ``core_idle`` from ``frame_ctrl``.

Throughput and clock
--------------------

An 8K60 frame is 7,680 by 4,320 pixels. Each instance takes half of the
width plus the 64-column overlap, 3,840 + 64 = 3,904 columns, so one
instance carries::

    3,904 x 4,320 x 60 Hz = 1,011,916,800 pixels/s    (1.01 Gpixel/s)

The block takes one luma pixel a clock. Line blanking of 8% comes on top, so
the clock must be at least 1.012 x 1.08 = 1.093 GHz. The core clock is
1.1 GHz (909 ps) in the base part, and release 1.6 closes the same block at
1.25 GHz (800 ps) as a faster grade. The port budgets are absolute and hold
does not depend on the period, so a 1.6 part also passes at 909 ps. Each
figure below that derives from the ``clk`` period is given at 800 ps, with
its 909 ps value where a 1.1 GHz parent needs it.

A half frame is 61 by 135 tiles (8,235), and a tile is 64 x 32 = 2,048
cycles at one pixel a clock. What 1.1 GHz leaves over one frame:

=====================================  ===========
quantity                               cycles
=====================================  ===========
frame period, 1.1 GHz / 60 Hz          18,333,333
pixels, 8,235 tiles x 2,048            16,865,280
pixels with 8% blanking (x 1.08)       18,214,502
left over a frame                      118,831
=====================================  ===========

The testbench workload runs rows of 61 tiles with 8% line blanking on the
pixel input (the source idles after each 64-pixel line of a tile, 5.12 cycles
on average) and 500 cycles of DMA latency before the first beat of each
window. It reports ``tile_cycles``, the mean of the block's own cycles a tile
within a frame with windows and fields delivered on time (at most 2,048).
These are the cycles from a frame's first accepted pixel to its last, less the
cycles in which the source chose not to offer a pixel. It also reports
``frame_gap_cycles``, from a frame's last accepted pixel to the next frame's
first (at most 118,831). The block's own share of that gap is the pipeline
drain (16 cycles), the load and interpolation (at most 40 cycles) and tile 0's
window, which is the DMA's latency plus 480 beats. With 500 cycles of DMA
latency that is about 1,100 cycles.

``make frames`` checks blend frames of 61 by 2, 127 by 2 and 1 by 255 tiles.
``make frame_full`` checks a whole frame of 61 by 135 tiles with the
workload's stalls, and its period, from its first accepted pixel to the next
frame's, must stay within the frame period in the table above. At
1.25 GHz a 60 Hz frame is 20,833,333 cycles, so the 1.1 GHz figures are the
stricter, and the testbench keeps them at both periods. ``make
frame_max`` checks the largest frame, 127 by 255 tiles, whose 32,385 tiles
take every count of the frame controller to its end.

The fill port takes 480 beats a tile. A window is requested two tiles ahead,
once the last read of the tile that held its buffer has issued. Counted from
the edge that takes the request to the edge that takes beat 0, the block
keeps 2,048 cycles a tile with up to 1,564 cycles of DMA latency, and takes
2,050 at 1,568 (run 2026-12-25-g). The motion field is 32 beats a tile.

Latency
-------

A pixel accepted at edge n is in the output register at edge n + 16 (see
"Pipeline and latency"). The limit is 24 cycles. The plan held two of the 16
stages in reserve, and they now carry the blend's final sum and its clamp
(edges n + 14 and n + 15).

The 8 cycles between 16 and 24 are kept for timing closure at SS. If the
SRAM read and A/B select, the crossbar, the filters or the blend multiply do
not close after routing, a register stage can be added there instead of
moving more cells to SLVT, whose share is capped at 32%. Every added stage
raises the figure by one for every pixel, and the specification, the model,
the testbench and the stripe merger then take the new figure. Both instances
run the same netlist, so their latencies stay equal.

Port budgets
------------

External delays are counted from the mean clock arrival at the registers,
with ``min`` at 0. These are the limits:

===========================================  ==========  =========================
ports                                        ``func``    ``shift`` and ``capture``
===========================================  ==========  =========================
``psel``, ``s_p*`` (APB toward the bridge)   5 ns        5 ns
``n_p*`` (APB toward the other instance)     320 ps      320 ps
other ``s_*`` and ``n_*``                    320 ps      3.5 ns (35%)
west and east ports                          360 ps      4 ns (40%)
===========================================  ==========  =========================

Each instance is signed off alone, so its constraints tighten the limits at
the seam until two abutted instances add up to exactly one period. In the
figures below the 27 ps setup uncertainty is taken once per path.

==============================================  ==========  ==========
constraint at the seam                          ``func``    ``shift``
==============================================  ==========  ==========
``n_fsync``, ``n_scan_out`` output delay        453 ps      6.473 ns
``s_fsync``, ``s_scan_in`` input delay          320 ps      3.5 ns
``s_p*`` request input delay                    6 ns        6 ns
``n_p*`` request output delay                   3 ns        3 ns
``s_p*`` response output delay                  6 ns        6 ns
``n_p*`` response input delay                   3 ns        3 ns
``s_scan_en``, ``s_test_mode``                  constant    constant
==============================================  ==========  ==========

Frame sync and scan chains
    ``n_fsync`` and ``n_scan_out`` must leave their registers within the
    input delay that the neighbour is signed off with (320 ps in ``func``,
    3.5 ns in ``shift``). Their output delay is the rest of the period less
    the uncertainty, 800 - 320 - 27 = 453 ps and 10,000 - 3,500 - 27 =
    6,473 ps. A 1.1 GHz parent takes 909 - 320 - 27 = 562 ps. ``s_fsync``
    and ``s_scan_in`` keep the limit as input delay, which leaves that same
    rest to the first register. At the seam the lower instance's 320 ps and
    the upper instance's 453 ps add up to 320 + 453 + 27 = 800 ps, and in
    ``shift`` to 3,500 + 6,473 + 27 = 10,000 ps.

APB request
    The bridge delivers the request to the lower instance by 5 ns. The
    feedthrough from ``s_p*`` to ``n_p*`` is bounded to 1 ns by an input
    delay of 6 ns and an output delay of 3 ns (10 - 6 - 3 = 1 ns, less the
    uncertainty). The upper instance is signed off with the same 6 ns input
    delay and captures the request in the 4 ns that are left, so
    5 + 1 + 4 = 10 ns. The lower instance's own capture is held to the same
    4 ns.

APB response
    Each instance launches its own ``prdata``, ``pready`` and ``pslverr``
    from registers. The 6 ns output delay on the ``s_p*`` response leaves
    them 4 ns, and with the 3 ns input delay on the ``n_p*`` response it
    bounds the chain to 1 ns. The upper instance's response therefore reaches
    the lower one by 4 ns and the bridge by 4 + 1 = 5 ns, and with the
    bridge's own 5 ns the sum is 10 ns. The lower instance assumes the
    response from above at 3 ns, 1 ns early, and that 1 ns is covered by its
    6 ns output delay, which is 1 ns tighter than the bridge needs.

Test pins
    ``s_scan_en`` and ``s_test_mode`` are 0 in ``func`` and 1 in ``shift``,
    ``capture`` holds ``s_scan_en`` at 0 and ``s_test_mode`` at 1, and they
    are set as constants in every mode, so their feedthroughs to
    ``n_scan_en`` and ``n_test_mode`` are timed only in the views' free set.
    ``s_test_mode`` changes only when the tester changes mode.
    ``s_scan_en`` falls before each capture edge and rises after it, with
    the clocks stopped, at least one shift period before the next edge.
    ``make worst_paths`` times it into every scan and test pin in
    ``shift`` with its case taken off.

Resets
    ``rst_n`` and ``presetn`` are bounded from the pin to their
    synchronizers with no hold check, ``presetn`` to one ``pclk`` period and
    ``rst_n`` to 670 ps in ``func`` (779 ps for a 1.1 GHz parent). The
    input delay of 0 is taken at the mean clock arrival, and a parent moves
    that arrival later by its own insertion delay ahead of ``clk``
    (121.4 ps at SS in the pair's flat timing, 353.8 against the block's
    232.4 ps). The block's bound is therefore the period less 130 ps, so
    that the parent's one-period bound holds on the same path.

These sums assume that ``clk`` reaches both instances together. The flat
timing of ``zblend_pair`` across the seam, at SS and FF in both modes, checks
them with the pair's real clock wiring.

Floorplan
---------

The figures here are planning estimates. The outline is fixed from the first
synthesis's cell area and joins the limits at RTL freeze.

=====================  ===================  ==========
item                   arithmetic           um2
=====================  ===================  ==========
standard cells         48,000 x 0.11        5,280
``fakeram7_64x256``    8 x 33.25 x 46.8     12,448.8
``fakeram7_64x28``     2 x 14.63 x 6.0      175.6
total                                       17,904
core at 53%            17,904 / 0.53        33,781
=====================  ===================  ==========

From release 1.4 the core is held at release 1.0's 492 rows, whatever the
cell area, so that the parent integrates every release without edits, and
53% becomes the most that the floorplan may start at. From release 1.7 the
outline is 267.84 x 134.976 um (36,151.97 um2). Instances are stacked north
over south, so the height must be a whole number of M4 pitches (0.048 um)
and M6 pitches (0.064 um), or the upper instance's west and east pins fall
between the parent's tracks. 134.976 um is 703 times 0.192 um, the common
multiple of both. It is release 1.0's 135.00 um less 0.024 um of the top
margin, so the rows, macros, supply straps and pins stay where they were.

Utilization counts cells and macros over the core. With a 2:1 outline,
2h x h = 33,800 um2 gives h = 130 um, so the core is about 260 um wide and
130 um tall. The cells then take about 25% of the 21,200 um2 left beside the
macros, which leaves room for the crossbar's wiring.

::

  y=130 +------+-------+------+-------+--+-------+------+-------+----------+
        |      | A0 MY |  ch1 | B0 R0 |  | A2 MY |  ch2 | B2 R0 |  east    |
   83.2 | west +-------+      +-------+--+-------+      +-------+          |
        |      | centre strip                                   |          |
   46.8 |      +-------+      +-------+--+-------+      +-------+          |
        |      | A1 R180      | B1 MX |  | A3 R180      | B3 MX |          |
  y=0   +------+-------+------+-------+--+-------+------+-------+----------+
        x=0    28      61     89    122  126     159    187     220       260

The ``fakeram7_64x256`` pins are all on one vertical edge, on M4, with the
read data at the low end, the write data and address above it and the clock
at the high end. The macros therefore stand in facing pairs, A on the west
of each channel and B on the east. The north row is flush with the north core
edge and the south row with the south edge, which keeps short rows away from
them.

=====  ===========  ======  =========  ==================================
macro  buffer/bank  row     orient     pins face
=====  ===========  ======  =========  ==================================
A0     A, bank 0    north   MY         east, into channel 1
B0     B, bank 0    north   R0         west, into channel 1
A1     A, bank 1    south   R180       east, into channel 1
B1     B, bank 1    south   MX         west, into channel 1
A2     A, bank 2    north   MY         east, into channel 2
B2     B, bank 2    north   R0         west, into channel 2
A3     A, bank 3    south   R180       east, into channel 2
B3     B, bank 3    south   MX         west, into channel 2
=====  ===========  ======  =========  ==================================

The south row is mirrored in y, so in both rows the read pins lie next to the
centre strip (y = 46.8 to 83.2) and the clock pins at the outer core edges.
Each channel is 28 um wide and holds its four macros' address registers and
the A/B select, which sits between the facing read pins. The two selected
words of a bank pair meet in the centre strip for stage 1 of the crossbar,
and stage 2 joins both pairs on the way east. The centre strip also carries
the pixel delay line and the write-data bus from the fill. The 3 um gap
between the backs of B0/B1 and A2/A3 holds no cells.

The west region (x = 0 to 28 um) holds the reference fill, the motion buffer
and the coordinate generator, next to the input pins at mid-height. The two
``fakeram7_64x28`` macros of the motion buffer stand there too, clear of the
west pins (about y = 38 to 85 um). The region is 28 um wide, so a row beside
such a macro is about 9 um long. The tap step still puts a tap at both ends
of it, and the floorplan stage stops on any row without a tap.

The east region (x = 220 to 260 um) holds the resampler, the blend and the
output register, next to the coefficient table that they read every cycle.
The APB register file, the shadow registers and the column of north and
south pins share it, so the feedthroughs run straight from south to north.

Signals route on M1 to M6, and M7 belongs to the parent. In ASAP7 the odd
layers are vertical and the even ones horizontal, so M6 runs west to east.
Pins and feedthroughs follow from that:

=============  =============  ================================================
edge           pin layers     pins
=============  =============  ================================================
west           M4, M6         228 (clocks, resets, ``psel``, three streams,
                              window request)
east           M4, M6         23 (``pix_out_*``, at the offsets of
                              ``pix_in_*``)
south, north   M5             98 each, every south pin with its north twin at
                              the same x
=============  =============  ================================================

The feedthroughs run on M5, the vertical layer, as buffered wires 130 um
long. At a pitch of six M5 tracks (0.288 um) the 98 pins of an edge need
28 um of the 40 um east column.

Spare cells
~~~~~~~~~~~

Once the base layers are final, a fix must be a metal change, so the block
carries groups of unused cells that a patch can connect. Every group holds
the same mix:

==========  ==================  =====  ======  ==========================
kind        cell                count  inputs  use
==========  ==================  =====  ======  ==========================
``inv``     ``INVx2``           3      1       inversion, a mux's select
``buf``     ``BUFx2``           2      1       buffering, delay
``bufx4``   ``BUFx4``           1      1       a long or loaded net
``nand``    ``NAND2x1``         2      2
``nor``     ``NOR2x1``          2      2
``aoi``     ``AOI21x1``         2      3
``oai``     ``OAI21x1``         2      3
``aoiw``    ``AOI22x1``         1      4
``oaiw``    ``OAI22x1``         1      4
``mux``     ``AO22x1``          1      4       2:1 mux with an ``inv``
``xor``     ``XOR2x1``          1      2
``xnor``    ``XNOR2x1``         1      2
``flop``    ``SDFHx1``          3      3       a ``clk`` register
==========  ==================  =====  ======  ==========================

The kit has no 2:1 mux cell, so a spare mux is an ``AO22x1`` fed by a spare
inverter on its select. Every third group also holds an ``ICGx1`` clock gate,
and a group among mostly ``pclk`` registers two more ``SDFHx1`` on ``pclk``
(kind ``pflop``).
All spares are RVT, the flavour of most of the block's cells, because a
patch cannot change a cell's threshold voltage in metal.

A group is 22 cells with 51 inputs, tied through four tie cells. The
groups are placed until every point of the rows lies within 25 um
(Euclidean) of a group's centre. The rows cover 20,300 um2 in bands 28 to
40 um wide, so that takes about 34 groups, or about 900 cells and 1.9% of
48,000. After legalization every point of the rows must lie within 30 um of
a group (the mean of its cells' places), and the placement stage stops if
one does not. It also reports, for the worst-placed point, how far the
second and fourth nearest groups and the twelfth nearest ``clk`` spare flop
lie, which bounds the wire of a patch of a few dozen gates and a dozen
flops (see "Spare cells in a patch").

Every input is tied low through a ``TIELOx1`` of at most 16 loads, and every
output is left open. The cells are named ``spare_NN_KINDi`` (group ``NN``,
the kind above, index ``i``), and the gates, clock gates, tie cells and tie
nets are dont_touch, so that no repair step removes or resizes them.

The spare flops are the exception to dont_touch, because the tree builder
stops on a dont_touch sink. Their clock pin is on the port net of their
clock (``clk``, or ``pclk`` for kind ``pflop``) when the tree is built, so
each is a sink of the free-running tree, balanced with the registers.
``D``, ``SI`` and ``SE`` are tied low, so a spare flop stores 0 (its only
output, ``QN``, is 1), only its clock pin switches, and no timing path
passes through it. The spare flops stay off the scan chains, so the chains
and their checks are those of the logic. A spare clock gate has its clock
pin tied low with its enables, since it drives no tree until a patch
connects it.

The spares are made after the timing-driven global placement, at their
groups' centres, and detailed placement legalizes them with the other cells.
They are counted in the placed cells, and the stage reports give
the count with and without them.

Spare cells in a patch
    A patch is a list of connections in ``eco/``, applied to the routed
    block by the ECO stage's spare mode (``flow/eco_spare.tcl``), which
    reroutes only the nets it touches and fails if a cell is placed, moved
    or resized. The sign-off ``frozen`` check with ``base_layers``, ``pins``
    and ``outline`` kept then judges the result. A spare flop sits on the
    free-running tree and has only ``QN``: a patch register takes its data
    through an inverter, and one that must hold takes its hold condition in
    logic (an ``AO22`` with the flop's output fed back). A patch that needs
    a gated register connects a spare clock gate, which is a change of a
    clock net: it must be followed by ``make clock_report`` and the whole
    sign-off, since the gate's subtree is not balanced with the rest. A
    patch that uses a spare flop leaves it unscanned unless it also rewires
    a chain.

Fill and decap
~~~~~~~~~~~~~~

After routing, free row space is filled with the kit's decap cells
(``DECAPx10`` to ``DECAPx1``) of each threshold voltage first, and plain
fillers close the gaps that are narrower than the smallest decap cell. The
placer takes, for each gap, the flavour of the cells beside it, and
sign-off DRC judges the implant edges that result. The kit's decap
cells have no timing or power view and the flow has no dynamic drop analysis,
so their effect on supply noise is not measured. The route and ECO stages
report their count and area.

Clock tree
----------

``clk`` enters on the west edge near mid-height. The tree is built for the
registers first, and the macros' clock pins, which sit at the outer ends of
the macro rows, are hung on it afterwards, each from the free-running leaf
nearest to its pin. The address registers beside the macros are behind a
clock gate, and the macros are not. The tree builder then balances only
registers, and the address and read-data paths of each macro see nearly the
same clock at both ends.

===============================  ==================
target                           limit
===============================  ==================
insertion delay, every corner    at most 350 ps
skew, every corner               at most 80 ps
===============================  ==================

Both trees are built from LVT buffers (``BUFx12f`` and ``BUFx16f``), and
the tree builder sizes the clock gates themselves. Up to release 1.3 the
buffers were SLVT, which held about half of the standard cells' leakage at
SS. The LVT tree is about 40 ps slower at SS, within the limits above, and
the setup that it costs through OCV is recovered by repair after the tree.

The insertion delay has a floor of about 300 ps at SS. The farthest
registers, at the east corners, are 260 + 65 = 325 um of Manhattan wire from
a pin at mid-height, and every um that the pin sits off mid-height adds one
to that. The path also passes the port driver, a clock gate and the leaf
stage. That leaves about 50 ps of margin, which the first clock tree run
measures.

The SRAM read takes 218 ps in the macro's typical-only model and 240 ps with
the 10% derate that sign-off applies to it. Of the 800 - 27 = 773 ps of that
cycle, about 530 ps remain for the wire to the read-data registers, their
setup and the skew between macro and register (estimate).

Clock gating
------------

Most registers of the block hold their value for long stretches: the
programmed and active sets between writes and loads, the accumulators and
counters during line blanking, frame gaps and bypass, and the pixel pipeline
whenever no pixel moves through it. Each such group is clocked through a
clock gate (``clock_gate``, a wrapper of the kit's integrated gate
``ICGx1_ASAP7_75t_R``), which passes a rising edge only when the group may
load.

Every gate is an instance in the RTL, next to the registers that it clocks,
and synthesis infers no further gates. In simulation the cell is a latch
that is open while ``clk`` is low, followed by an AND with ``clk``: the
sign-off benches build that model from the cell's Liberty function, and the
project's netlist simulations take the kit's Verilog model, which is the
same latch.

The gate holds its registers. A register behind a gate loads on every edge
that the gate passes, and the gate's enable is the register's own load
condition with its reset term, so the register needs no hold mux of its
own. Where the registers of a group load on different conditions, each
condition has its own gate: the programmed set has one gate per word, the
interpolated terms one per term, and the window registers of ``coord_gen``
one per kind. A register keeps a hold mux only where it loads on a narrower
condition than its gate and a gate of its own would cost more than the mux.
A gate of its own costs an ICG cell, with the area of three mux cells, a
subtree, a gating check and a clock pin that switches on every edge. The
registers that keep their mux are single bits, counters of four to seven
bits, whose hold is the carry into their increment and costs little more
than the increment itself, and the two five-bit read addresses of the
motion buffer, for which two gates would cost about as much as the ten
muxes. The table below gives the reason for each. Groups under four bits
stay on the free-running clock.

A pipeline stage without a load condition is enabled by the valid bit of
the stage that feeds it, because its contents are only read under its own
valid bit. A delay line written as one array (the filters' tap and fraction
lines, the crossbar's rotations, the pixel delay line) has one gate, open
while any of its stages holds a pixel. While that gate is open, every stage
of the line loads each cycle, so a stage can take a value between pixels
that no valid bit marks.

Because the registers no longer keep their load condition, an open gate is a
load. With the gates forced open (``s_scan_en`` 1) every register behind a
gate loads on every edge: counters and accumulators step, and each word of the
programmed set loads from the APB write bus, so its value after shift is not
defined. Traffic is not preserved in ``shift``, and a frame that runs while
``s_scan_en`` is 1 has no defined output. After ``s_scan_en`` returns to 0, a
core reset brings the core back to its reset state, and the next frame is
bit-exact to the set that the registers read back. The programmed set keeps
whatever shift left in it until software writes it or ``presetn`` restores the
defaults. Up to release 1.3 every group kept its load condition in its
registers, so an open gate changed nothing but power.

Test pins
    Every gate's test input is ``s_scan_en``, wired by the RTL as
    ``gates_open`` in ``zblend``, so every gate is open in ``shift``. In
    capture (``s_test_mode`` 1, ``s_scan_en`` 0) each gate follows its
    enable as in ``func``, and a scan pattern tests the enable logic. An
    enable stuck at 0 stops its registers loading, which a pattern that
    opens the gate sees wherever ``D`` differs from ``Q``. An enable stuck
    at 1 is seen wherever a pattern closes the gate and a register behind it
    would take a value other than its own. Since the hold muxes are gone,
    that holds for every gate except these:

    - stage gates whose enable no capture pattern drives to 0 (eight in the
      release 1.3 run of ``make scan_capture_faults``);
    - groups whose next state equals their value whenever the gate is
      closed: the valid bits of ``param_interp``, ``ref_path`` and
      ``gain_blend``, the error registers of ``apb_regs`` and
      ``shadow_regs``, and the load handshake behind ``u_status_gate``;
    - ``u_read_gate`` of ``motion_buf``, whose two read addresses keep
      their hold muxes.

    For these the fault changes power only, and no pattern can see it. The
    registers behind a gate are scan flops on the chains of their clock like
    any other. Up to release 1.1 the test input was
    ``s_scan_en | s_test_mode``, which kept the gates open in capture and hid
    every enable from scan (review case G6).

Enables
    Every name in the table is a signal of the RTL. ``rst_n`` is the
    synchronized core reset, and in ``apb_regs`` ``presetn`` is the
    synchronized APB reset and ``set_rst_n`` the programmed set's reset, one
    ``pclk`` edge later. No enable reads a raw reset pin in ``func``. In
    test mode the synchronizers are bypassed, so the reset terms of the
    enables follow the pins. The stream takes
    (``pix_take``, ``mv_take``, ``ref_take``) are the accepts of a beat, from
    the port handshake or from the stream's holding register, and carry a
    port's input delay. So do ``decode`` and the set writes (``psel``,
    ``s_penable``, ``s_paddr``, ``s_pwrite``), ``win_taken`` (``win_ready``)
    and ``abort`` (every stream's ports). All other enables come from
    registers through a few gates. The gating checks (setup and hold at each
    gate's enable) are part of the sign-off slack in both modes.

In the table a gate in a generate loop is named by its loop
(``g_coef[p].u_coef_gate`` for phases 0 to 31), and "the enable" means that
the register loads exactly when the gate passes an edge. The hold column
reads "gate" where the gate alone holds the register, "stage" where the
register has no load condition of its own, and "none" where the register's
next state under a closed gate equals its value.

.. list-table::
   :header-rows: 1
   :widths: 11 17 22 34 16

   * - module
     - gate
     - enable
     - registers (bits) and load condition
     - hold
   * - ``apb_regs``
     - ``u_response_gate``
     - ``~presetn``, or ``decode``
     - ``prdata_q`` (32), ``pslverr_q`` (1): the enable
     - gate
   * - ``apb_regs``
     - ``u_control_gate``
     - ``~set_rst_n``, or a write to FRAME
     - ``tiles_x_q`` (7), ``tiles_y_q`` (8): the enable
     - gate
   * - ``apb_regs``
     - ``u_factor_gate``
     - ``~set_rst_n``, or a write to T
     - ``t_q`` (9): the enable
     - gate
   * - ``apb_regs``
     - ``g_a_warp[k].u_warp_gate``, ``g_b_warp[k].u_warp_gate`` (12)
     - ``~set_rst_n``, or a write to the gate's warp word
     - ``a_warp_q[k]``, ``b_warp_q[k]`` (28 each): the enable
     - gate
   * - ``apb_regs``
     - ``g_a_gain[k].u_gain_gate``, ``g_b_gain[k].u_gain_gate``,
       ``g_weight[k].u_gain_gate`` (10)
     - ``~set_rst_n``, or a write to the gate's word
     - ``a_gain_q[k]``, ``b_gain_q[k]`` (12 each), ``weight_q[k]`` (32
       each): the enable
     - gate
   * - ``apb_regs``
     - ``g_coef[p].u_coef_gate`` (32)
     - ``~set_rst_n``, or a write to phase p of the table
     - ``coef_q[p]`` (32 each): the enable
     - gate
   * - ``apb_regs``
     - ``u_status_gate``
     - ``~presetn``, ``~set_rst_n``, ``commit_go``, ``start``, ``ack_sync``
       or ``need_sync``
     - ``commit_q`` (1): every edge. ``req_q`` (1): ``~presetn``, ``start``
       or ``ack_sync``. ``reload_q`` (1): ``~presetn``, ``req_q`` with
       ``ack_sync``, or ``idle`` with ``need_sync``. ``imm_q`` (1):
       ``~set_rst_n`` or ``start``
     - mux kept for ``req_q``, ``reload_q`` and ``imm_q``: single bits on
       conditions of their own, cheaper than three gates. None for
       ``commit_q``
   * - ``apb_regs``
     - ``u_error_gate``
     - ``~presetn``, an ERROR write, or a synchronized error request that
       differs from its acknowledge
     - ``err_ack_q`` (5), ``error_q`` (5): every edge
     - none
   * - ``shadow_regs``
     - ``u_active_gate``
     - ``~rst_n``, or ``load``
     - active bypass, tiles, weights and coefficient table (1,168): the
       enable
     - gate
   * - ``shadow_regs``
     - ``g_term[k].u_term_gate`` (9)
     - ``~rst_n``, ``load``, or ``interp_wr`` with ``interp_index`` k
     - ``warp_q[k]`` (28 each) for k from 0 to 5, ``gain_q[k-6]`` (12
       each) for k from 6 to 8: the enable
     - gate
   * - ``shadow_regs``
     - ``u_target_gate``
     - ``load``
     - set B and T for the interpolator (213): the enable
     - gate
   * - ``shadow_regs``
     - ``u_error_gate``
     - ``~rst_n``, an error event, a started request or a returned
       acknowledge
     - ``err_req_q`` (5), ``err_owed_q`` (5): every edge
     - none
   * - ``param_interp``
     - ``u_issue_gate``
     - ``~rst_n``, ``start``, or ``issue_q``
     - ``select_q`` (9): the enable. ``issue_q`` (1) and ``index_q`` (4):
       the enable, less the step that ends the issue
     - gate for ``select_q``. Mux kept for ``issue_q`` and ``index_q``,
       which stop at the last term: a single bit and a counter whose hold
       is the carry into its increment
   * - ``param_interp``
     - ``u_factor_gate``
     - ``start``
     - ``t_q`` (9): the enable
     - gate
   * - ``param_interp``
     - ``u_valid_gate``
     - ``~rst_n``, or ``busy``
     - ``valid1_q`` to ``valid4_q`` (4): every edge
     - none
   * - ``param_interp``
     - ``u_stage1_gate`` to ``u_stage4_gate`` (4)
     - ``issue_q``, then ``valid1_q`` to ``valid3_q``
     - stages 1 to 4 (61, 99, 68, 32)
     - stage
   * - ``frame_ctrl``
     - ``u_tile_count_gate``
     - ``!rst_n``, or ``set_loaded``
     - ``tile_count`` (15): every edge
     - stage
   * - ``frame_ctrl``
     - ``u_pixel_gate``
     - ``!rst_n``, ``frame_go`` or ``pix_take``
     - ``pix_col`` (6): the enable. ``pix_row`` (5): ``!rst_n``,
       ``frame_go``, or ``pix_take`` at column 63
     - gate for ``pix_col``. Mux kept for ``pix_row``: a counter whose hold
       is the carry into its increment
   * - ``frame_ctrl``
     - ``u_tile_column_gate``
     - ``!rst_n``, ``frame_go``, or ``pix_take`` with ``pix_tile_last``
     - ``pix_tile_x`` (7), ``pix_buf`` (1): the enable
     - gate
   * - ``frame_ctrl``
     - ``u_tile_row_gate``
     - ``!rst_n``, ``frame_go``, or ``pix_take`` with ``pix_tile_last`` and
       ``pix_tile_x_end``
     - ``pix_tile_y`` (8): the enable
     - gate
   * - ``frame_ctrl``
     - ``u_motion_gate``
     - ``!rst_n``, ``frame_go`` or ``mv_take``
     - ``mv_beat`` (5): the enable
     - gate
   * - ``frame_ctrl``
     - ``u_field_gate``
     - ``!rst_n``, ``frame_go`` or ``mv_field_end``
     - ``mv_field`` (15): the enable
     - gate
   * - ``frame_ctrl``
     - ``u_reference_gate``
     - ``!rst_n``, ``frame_go``, ``abort`` or ``ref_take``
     - ``ref_beat`` (9): the enable. ``ref_buf`` (1): ``!rst_n``,
       ``frame_go``, ``abort`` or ``ref_window_end``
     - gate for ``ref_beat``. Mux kept for ``ref_buf``: one bit, cheaper
       than a gate
   * - ``frame_ctrl``
     - ``u_request_gate``
     - ``!rst_n``, ``frame_go`` or ``request_issue``
     - ``request_count`` (15): the enable
     - gate
   * - ``coord_gen``
     - ``u_position_gate``
     - ``pix_take``
     - ``pos_x``, ``pos_y`` (56), ``buf_0`` (1): the enable
     - gate
   * - ``coord_gen``
     - ``u_row_gate``
     - ``pix_take`` with ``pix_row_first``
     - ``row_x``, ``row_y`` (56): the enable
     - gate
   * - ``coord_gen``
     - ``u_tile_gate``
     - ``pix_take`` with ``pix_tile_first``
     - ``tile_x``, ``tile_y`` (56): the enable
     - gate
   * - ``coord_gen``
     - ``u_tile_row_gate``
     - ``pix_take`` with ``pix_tile_first`` and ``pix_tile_col_zero``
     - ``tile_row_x``, ``tile_row_y`` (56): the enable
     - gate
   * - ``coord_gen``
     - ``u_window_gate``
     - ``centre_load``: state BASE or FIRST, or READY with ``win_taken``
     - ``centre_x``, ``centre_y`` (48): the enable. ``centre_column`` (7):
       the enable less the BASE step
     - gate for the centre. Mux kept for ``centre_column``: a counter whose
       hold is the carry into its increment
   * - ``coord_gen``
     - ``u_centre_row_gate``
     - ``centre_row_load``: state FIRST, or READY with ``win_taken`` and
       ``centre_row_end``
     - ``centre_row_x``, ``centre_row_y`` (48): the enable
     - gate
   * - ``coord_gen``
     - ``u_corner_gate``
     - state WINDOW
     - ``corner_x``, ``corner_y`` (24): the enable
     - gate
   * - ``coord_gen``
     - ``g_slot[s].u_slot_gate`` (2)
     - ``win_taken`` with ``slot_select`` s, in any state
     - ``slot_x[s]``, ``slot_y[s]`` (24 each): the enable
     - gate
   * - ``coord_gen``
     - ``u_relative_gate``, ``u_sample_gate`` (2)
     - ``valid_0``, then ``valid_1``
     - stages n+1 and n+2 (45, 26)
     - stage
   * - ``motion_buf``
     - ``u_write_gate``
     - ``wr_take``
     - field write buffer, address and data (34): the enable
     - gate
   * - ``motion_buf``
     - ``u_read_gate``
     - a first read, or ``pix_take`` at a run start
     - ``read_addr_q[m]`` (5 each): a first read of macro m, or a run start
       of a tile on macro m
     - mux kept: each address loads only for its own macro, and two gates
       would cost about as much as the ten muxes
   * - ``motion_buf``
     - ``u_vector_gate``
     - ``pix_take`` at a run start
     - ``mv_x``, ``mv_y``, ``mv_conf`` (28): the enable
     - gate
   * - ``ref_fill``
     - ``u_low_gate``
     - ``take`` of a low half
     - ``low_half`` (128): the enable
     - gate
   * - ``ref_fill``
     - ``u_write_gate``
     - ``take`` of a high half
     - ``wr_buf``, ``wr_bank``, ``wr_addr``, ``wr_data`` (265): the enable
     - gate
   * - ``ref_fill``
     - ``u_block_gate``
     - ``!rst_n``, ``clear``, or ``take`` of a high half
     - ``block_x`` (5): the enable. ``block_y`` (4): ``!rst_n``, ``clear``,
       or a high half at the last block column
     - gate for ``block_x``. Mux kept for ``block_y``: a counter whose hold
       is the carry into its increment
   * - ``ref_path``
     - ``u_valid_gate``
     - ``!rst_n``, ``rd_valid`` or a valid bit
     - valid bits of edges n+3 to n+9 (7): every edge
     - none
   * - ``ref_buf``
     - ``u_access_gate``
     - ``wr_en`` or ``rd_valid``
     - macro addresses and write data (288): every edge
     - stage
   * - ``win_xbar``
     - ``u_rotation_gate``, ``u_column_gate``, ``u_row_gate`` (3)
     - any of ``valid[4:2]``, then ``valid[4]``, ``valid[5]``
     - rotation line (25), column select (480), row select (240)
     - stage
   * - ``luma_resamp``
     - ``u_taps_gate``, ``u_vertical_gate``, ``u_column_gate``,
       ``u_horizontal_gate``, ``u_output_gate`` (5)
     - any of ``valid[7:2]``, then ``valid[6]`` to ``valid[9]``
     - tap line (320), then 116, 56, 35 and 10
     - stage
   * - ``chroma_resamp``
     - ``u_fraction_gate``, ``u_row_gate``, ``u_row_add_gate``,
       ``u_column_gate``, ``u_output_gate`` (5)
     - any of ``valid[7:2]``, then ``valid[6]`` to ``valid[9]``
     - fraction line (60), then 108, 64, 42 and 20
     - stage
   * - ``gain_blend``
     - ``u_valid_gate``
     - ``!rst_n``, ``pix_take`` or a valid bit
     - valid bits of edges n to n+15 (16): every edge
     - none
   * - ``gain_blend``
     - ``u_stage_0_gate``
     - ``pix_take``
     - ``luma_0``, ``chroma_0``, ``flags_0`` (24): the enable
     - gate
   * - ``gain_blend``
     - ``u_stage_1_gate``, ``u_delay_gate``
     - ``valid[0]``, then any of ``valid[9:1]``
     - stage n+1 (56), delay line of edges n+2 to n+10 (288)
     - stage
   * - ``gain_blend``
     - ``u_stage_11_gate`` to ``u_stage_15_gate`` (5)
     - ``valid[10]`` to ``valid[14]``
     - stages n+11 to n+15 (69 with ``cr_hold``, 53, 61, 27, 23)
     - stage
   * - ``gain_blend``
     - ``u_output_gate``
     - ``valid[15]`` and ``rst_n``
     - ``pix_out_data`` (20): every edge
     - stage

The table counts 128 gates, 59 of them on ``pclk``, over 7,053 register
bits of the RTL, 1,631 of them on ``pclk``. Synthesis drops a few unread or
constant bits among them. The macro addresses and write data share one
gate, because a macro must see the same pins whenever its chip enable is 1,
and the fill can load a word without writing it. ``doc/stripped_registers.txt``
lists every register whose hold mux release 1.4 removed, with its gate in
releases 1.3 and 1.4 and its load condition in 1.3.

Cr hold
    ``cr_hold`` keeps Cr of an even pixel for its odd partner, and it loads
    with stage n+11 for every pixel. An odd pixel reads it, at the edge of
    its own stage n+11. On an odd row the chroma that it feeds is cleared at
    the output (``row_odd``), so only an even row's odd pixel carries it to
    a port. Pixels enter in raster order
    within a tile row, so the stage n+11 edge before that one always belongs
    to the even pixel of the same pair: stalls only delay the odd pixel, and
    an abort or a core reset ends the frame before the next pixel, which is
    then column 0. A condition on the even pixel would therefore change no
    output. Up to release 1.3 it had one, and pair mutant 10, which held
    that condition at 1, survived every bench for this reason.

Output in a core reset
    Because its stage holds its data, ``pix_out_data`` keeps the last
    pixel's value while ``pix_out_valid`` is low, in ``func`` and in
    capture. ``pix_out_user`` and ``pix_out_last`` are registered, and are 0
    from the first ``clk`` edge after ``rst_n`` falls. A core reset
    drops ``pix_out_valid`` at once, so the pixel on the port when the reset
    falls is cut off, and the output then keeps that pixel's data through
    the reset, because the output gate's enable takes ``rst_n`` as well
    (review case B1). Release 1.3 carried these reset terms as a metal-only
    ECO on the 1.2 base. From release 1.4 they are in the RTL. In shift the
    output registers pass scan data, so ``pix_out_data`` changes from cycle
    to cycle.

Ungated
    These stay on the free-running clock:

    - the synchronizers and both reset synchronizers, which must see every
      edge;
    - ``sel_q``, which follows ``psel`` on every ``pclk`` edge, and the
      programmed set's delayed reset;
    - control state that may change in any cycle: the streams' run, skip,
      hold and ``tready`` registers, the shadow registers' load and frame
      flags, the frame sync pin register, ``pready`` and the write strobe,
      the macros' chip and write enables, the drain count and the error
      events, and the single valid bits of ``coord_gen``;
    - every group under four bits, among them CTRL's bypass bit, which
      keeps its write condition in a hold mux;
    - the streams' holding registers (``pix_hold_data``, ``mv_hold_data``
      and ``ref_hold_data``, 176 bits), which load whenever their
      ``tready`` is high, in nearly every cycle;
    - the SRAM macros' clock pins, since each macro's chip enable already
      keeps its array idle (see "Clock tree").

Place in the tree
    Each gate is a sink of the root tree of its clock and the root of a
    subtree of its own. The tree builder places the gate among its group's
    registers and buffers the gated net below it, so the gate drives a few
    tree buffers rather than the registers themselves, and its clock pin
    arrives earlier than theirs by that subtree's delay. No gate is behind
    another gate. The insertion delay and skew limits above hold for every
    register, gated or not, and ``make clock_report`` counts every register
    and reports how many of each clock sit behind gates.

Power
    A gate saves the clock power of its registers on every edge that it
    does not pass. Since release 1.4 it also replaces their hold muxes, so
    the block no longer spends the area and leakage of those cells. The
    gates added in release 1.4 also stay closed on edges where the group's
    old gate opened for another register, so each word of the programmed
    set sees an edge only for a write to it, the tile and field counters
    once a tile or field, and the window registers once a window.

    A stage register is read only under its valid bit, so a stage gate held
    open changes power alone. Mutants that do so are expected to survive the
    benches: block mutant 19 (``valid[6]`` of ``ref_path`` held at 1, which
    holds open the gates that it enables) and pair mutant 6 (the test pin of
    ``u_taps_gate`` tied to 1). ``make gate_open`` catches both. A mutant
    that holds open the gate of a register that lost its hold mux loads
    that register on extra edges. Where the extra load takes another value,
    the benches see it at the port that reads the register. A word of the
    programmed set held open by its write decode (``write_coef`` and the
    like at 1) takes its own value back on a read, and changes only on a
    refused write or an idle bus resting on its address with strobes set,
    which the locked bench does not drive. ``make gate_open`` and ``make
    mutant_tests`` catch those.

Threshold voltages
------------------

Synthesis maps to RVT cells first, and timing repair takes LVT and SLVT
cells where a path needs them, within the limit of 32% SLVT. Repair after
the clock tree and at global routing aims 40 ps past zero setup at SS, so
that the routed block has room to give back. After routing, the ``vt``
stage swaps cells to the next higher threshold voltage (SLVT to LVT, LVT to
RVT) in batches by setup slack. A swap changes only the master, since the
three flavours of an ASAP7 cell share footprint and pins, so no wire moves.
After each batch the stage times both modes and undoes the swaps around any
path below +37 ps of setup at SS or +10 ps of hold at FF. The 7 ps above the
30 ps that this flow keeps for crosstalk cover the difference between its
own extraction and timing and sign-off's, which reached 6.5 ps on one path
of release 1.7.

The clock tree's cells, the clock gates, the tie cells and the spares keep
their flavour. So do the cells on the paths between the ports and their
first or last registers, because the pair's flat timing reads those paths
about 58 ps tighter than the block's own budgets. The fill is placed again
after the swap, so that each filler's flavour matches its new neighbours.

Power grid and IR drop
----------------------

========  ===========================================================
layer     use
========  ===========================================================
M1, M2    rails along the rows
M5        vertical straps, which also cross the macros' M4 supply pins
M6        horizontal straps, the block's supply pins
========  ===========================================================

The macros' supply pins are horizontal M4 stripes across their full width,
so the M5 straps that pass over a macro connect to it directly. The parent's
M7 straps land on the M6 straps. The IR analysis feeds the block only at the
assumed M7 crossings, not along the whole M6 straps, which would
underestimate the drop.

The static drop limit of 3% per rail is split between the levels, because
their drops add. The block takes 2% (14 mV at the typical 0.70 V) and the
pair's M7 layer 1%.

For the IR analysis each ``fakeram7_64x256`` is taken at 2.85 mW and each
``fakeram7_64x28`` at 0.46 mW, 23.72 mW for the ten macros. These are
estimates that stand in for a power model, which the macros do not have.
They are the 1.1 GHz figures of 2.5 and 0.4 mW scaled by 909/800 for the
1.25 GHz grade and rounded up. The cells' power comes from the workload's
activity on the final netlist.

Modes and test
--------------

===========  ==========  ==========  ===============  =================
mode         ``clk``     ``pclk``    ``s_scan_en``    ``s_test_mode``
===========  ==========  ==========  ===============  =================
``func``     800 ps      10 ns       0                0
``shift``    10 ns       10 ns       1                1
``capture``  10 ns       10 ns       0                1
===========  ==========  ==========  ===============  =================

The design has full scan. There are eight chains, from ``s_scan_in[7:0]`` to
``n_scan_out[7:0]``, and every chain stays inside one clock. Chains 0 to 5
hold the ``clk`` registers and chains 6 and 7 the ``pclk`` registers, 939
or 940 and 825 flops each on the layout of
``runs/2026-12-24-c-scan-bypass.rst``. ``make scan_shift`` prints the
lengths and the chain and position of the test register ``macro_test_q``,
and checks that the register holds each bit shifted past it. The reset
synchronizers' own flops have an asynchronous reset and stay off the chains,
because ASAP7's scan flops have none. The macros are not scanned, and each
macro wrapper has a test bypass in their place (see "Macro bypass").

Every clock gate is open while ``s_scan_en`` is 1, so every flop shifts in
``shift``. In capture the tester holds ``s_test_mode`` at 1, ``s_scan_en``
at 0 and both resets high, and gives one edge of ``clk`` and then one of
``pclk``, a shift period apart and never together, because the paths
between the two clocks are crossings that no mode times. Each gate follows
its enable, so a flop behind a closed gate keeps its loaded bit and every
other flop takes its next state. ``make scan_capture`` checks this in a
netlist simulation of eight patterns, each with the test register loaded
with 1 and the inputs drawn at random, then the biased patterns described
below, and a last capture with ``rst_n`` low, after which the test
register must unload 0. The macros read unknown data in this simulation,
and every unloaded bit is compared, so an unknown bit fails the check. It
sees a gate's enable stuck at 1 as a difference at the scan outputs.
``make scan_capture_faults`` puts each enable stuck at 0 and at 1 in turn,
then 24 faults at the macro bypass over 128 random patterns and the biased
ones, and lists which faults the patterns see. It fails when a bypass
fault stays unseen.

A biased pattern is a random one whose fill is overwritten on the flops
and inputs in front of the motion vector register's gate and select, with
values that ``tests/capture_bias.py`` finds in the placed netlist so that
the register takes one motion macro's whole word. It adds such patterns
until every word bit of both macros is captured at 0 and at 1, and the
bench fails if the register's gate stays closed in any of them.

The same script also evaluates the enable of every ``clk`` gate over 4,096
random fills, and takes each gate that opens in fewer than 15% of them as
rarely opened. For these it adds patterns, at most 12, whose fill opens the
gate while a register behind it has ``D`` different from ``Q``, so that the
enable stuck at 0 changes the unload. Each added pattern is chosen to open
as many of the remaining gates as it can. The bench fails if a gate that
the script expects open in a biased pattern is closed there, and the script
fails if the patterns leave a rarely opened gate closed. The ``pclk`` gates
are left to the random patterns, because their enables are sampled after
the ``clk`` edge, which the script does not model.
``tests/check_planting.py`` compares each copy that ``tests/plant_fault.py``
plants with the good netlist, and the target fails if the copy differs
anywhere but at its site.

Capture is a sign-off mode of its own, ``capture``
(``constraints/zblend_capture.sdc``), with both clocks at the shift period
and the port budgets of ``shift``. Its paths within a clock are those of
``func`` at the longer period, the reset pins acting directly as in
``shift``, and the bypass paths from the macros' pins to the registers
behind the macros, which only this mode times.

Macro bypass
    Each of the ten macro wrappers (``ram_64x256``, ``ram_64x28``) returns a
    test word in place of the macro's read data while ``s_test_mode`` and
    the test register ``macro_test_q`` are both 1. ``macro_test_q`` is a
    scan flop on a ``clk`` chain. The core reset clears it and it otherwise
    holds, so only a scan load sets it. Capture patterns load it with 1.
    Only a core reset with ``s_scan_en`` at 0 clears it, since in shift the
    flop takes its scan input, and an APB reset leaves it. The tester gives
    such a core reset before any test-mode frame and before ``s_test_mode``
    falls. Test-mode frames then read the macros as in ``func``. Bit i of
    the test word is the wrapper's write data bit i, XORed with bit i mod 8
    of ``{we, ce, addr}`` and with bit i of a key
    that differs for each wrapper. The ten words therefore differ even when
    their pins are equal, and a scan load can set every input of the A/B
    select, of both crossbar stages and of the motion vector logic. In the
    reference buffer the macro pins come straight from scan flops. In the
    motion buffer the address mux and the enable and write terms lie between
    the registers and the pins, and scan observes them through the word.
    In ``func`` ``s_test_mode`` is 0, so the read path is the macro's own
    through the select. Synthesis folds the select into the A/B select and
    puts the key's XOR behind it, and the worst read path kept 144.3 ps of
    setup at SS in the release 1.5 run, against 213.6 ps on release 1.4
    (``make macro_read_paths``, ``runs/2026-12-24-f-release-15.rst``).
    That is not tight, so the RTL keeps the bypass in the wrappers.

Scan has these limits in capture:

- The macros themselves are not tested by scan. Their read pins, and the
  select input that takes them, are not observed, because the select takes
  the test word whenever the patterns run. A fault on a branch of a macro
  input net that feeds the macro pin alone is unseen too, since the test
  word is built from the net ahead of that branch.
- The bypass select itself stuck at 1 (``macro_test`` or one wrapper's
  select) gives the same unload as a good part, because every pattern loads
  the test register with 1. In ``func`` such a part reads the test word. A
  test-mode frame after a core reset, as the block bench runs, sees it
  (review case R5.9).
- ``presetn`` is held high, and ``rst_n`` is low in one capture alone, so
  the reset terms of the enables and the registers' reset legs are tested
  by that capture only.
- The motion vector register loads only when a pixel is taken at the start
  of a run (``pix_col[2:0]`` at 0), from the macro that ``pix_buf``
  selects. Random patterns seldom reach that (2 of 129 captures in
  ``runs/2026-12-24-c-scan-bypass.rst``), so the motion macros' read bits
  are observed only in the biased patterns, seven on the layout of
  ``runs/2026-12-24-g-motion-faults.rst``.
- An enable stuck at 1 is unseen behind the gates that "Clock gating"
  lists: stage gates that no pattern closes, groups whose next state under
  a closed gate equals their value, and the motion buffer's read-address
  gate.

Whenever ``s_test_mode`` is 1 both reset synchronizers are bypassed, so
``rst_n`` and ``presetn`` act directly (see "Resets" for the cycle counts).
With ``s_scan_en`` at 0 every clock gate follows its enable, so apart from
the resets, frames and APB transfers behave in test mode as in ``func``.
With ``s_scan_en`` at 1 the registers behind the gates load on every edge,
so a core reset must follow before the next frame (see "Clock gating").

The spare flops (see "Spare cells") are not on the chains.

In ``zblend_pair`` the lower instance's ``n_scan_out[i]`` drives the upper
instance's ``s_scan_in[i]``, so each of the pair's eight chains runs through
both instances. Shift runs at 100 MHz, with the port budgets above.

