Integration
===========

``zblend`` is delivered as an ASAP7 hard macro of 267.84 by 134.976 um
(36,151.97 um2). You place it twice, one instance above the other, and each
takes one half of the frame. ``zblend_pair`` is that placement as the
project builds and signs it off, and it is built from the hand-off folder
alone, so you can copy its arrangement directly. Ports and registers are
listed in ``interface.rst`` and the behaviour behind them in
``specification.rst``.

Figures below come from the sign-off of both levels recorded in
``runs/2026-12-23-c-release.rst`` (release 1.1) unless another run is named.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/zblend/handoff`` and writes a manifest of their sizes and SHA-256
sums. Nothing of it is committed.

======================  ========================================================
file                    contents
======================  ========================================================
``zblend.gds``          the routed block, signals on M1 to M6, supplies on M6
``zblend.lef``          outline, pins, obstructions on M1 to M6, M6 supply pins
``zblend_ss.lib``       timing model at SS (0.63 V, 100 C)
``zblend_tt.lib``       timing model at TT (0.70 V, 25 C)
``zblend_ff.lib``       timing model at FF (0.77 V, 0 C)
``zblend.v``            final netlist, scan chains stitched
``zblend_ss.spef``      parasitics of the routed block, one file a corner
``zblend_tt.spef``
``zblend_ff.spef``
``zblend_func.sdc``     the block's own constraints in ``func``
``zblend_shift.sdc``    the block's own constraints in ``shift``
``zblend_capture.sdc``  the block's own constraints in ``capture``
``zblend.pins``         side, layer, offset and order of every pin
======================  ========================================================

Release 1.7, like 1.6, is signed off as the 1.25 GHz grade, with ``clk`` at
800 ps.
A 1.1 GHz parent (909 ps) can take its GDS, LEF, Liberty views, netlist and
SPEF as they are. The port budgets are absolute and hold does not depend on
the period, so a block that passes at 800 ps also passes at 909 ps. Every
``clk`` path in ``func`` then has 109 ps more setup slack, except the
outputs ``n_fsync`` and ``n_scan_out[5:0]``, which keep the same slack
against their 562 ps output delay at 909 ps. ``pclk`` paths and the
``shift`` and ``capture`` modes keep the same slack. The constraint files in the set
are the grade's, and where a figure in these notes derives from the ``clk``
period, it is given at both periods. If you time the block at 909 ps from
its own constraints, set the ``clk`` period, the output delay of
``n_fsync`` and ``n_scan_out[5:0]``, the two ``rst_n`` bounds and the bounds
on the ``clk`` and ``pclk`` crossings to their 1.1 GHz figures (909, 562,
779 and 1,818, and 909 ps).

The kit's extraction rules have one RC corner, so the three SPEF files hold
the same extraction. Each Liberty model was written in a session with its
corner alone, in four parts (``func``, ``shift`` and ``capture`` with their
case analysis, and one with the test pins free) that are merged into one
cell:

- An arc that differs between the modes carries ``when : "!s_test_mode"``
  (``func``), ``when : "s_test_mode & s_scan_en"`` (``shift``),
  ``when : "s_test_mode & !s_scan_en"`` (``capture``), or
  ``when : "s_test_mode"`` where shift and capture agree, so your case
  analysis on both test pins selects the mode's figure. Without it, every
  figure applies.
- ``n_scan_en`` and ``n_test_mode`` carry the functions ``s_scan_en`` and
  ``s_test_mode``, and ``win_x[1:0]`` and ``win_y[1:0]`` the function ``0``,
  so that constants reach through the block.
- Each clock's minimum period is ``func``'s, without a condition, because
  timers check a minimum period whatever its condition. For ``clk`` it is
  763.0 ps at SS, 588.3 ps at TT and 509.6 ps at FF in the release 1.7
  run (768.0 ps at SS in release 1.6), so a 1.25 GHz and a 1.1 GHz parent
  both meet it.
  ``shift`` and ``capture`` run at 10 ns, far above their own minimum of
  about 1.6 ns at SS, which the bypass paths set.
- The cell's area is the outline's.

``make liberty_agree`` compares each model with the routed block at its
corner in each of the three modes: 868 figures a corner and mode (setup and
hold of every input, early and late clock-to-output of every output, and the
falls of the six outputs that the resets gate), none more than 10 ps apart.
The resets' own bounds are left out, since a model cannot carry
``set_max_delay``.

Placement and abutment
----------------------

Place the lower instance (``u_lo``) and the upper instance (``u_hi``) both
at R0, at the same x, with ``u_hi``'s south edge on ``u_lo``'s north edge.
The pair's placement grid puts ``u_lo`` at (5.184, 5.184) um and ``u_hi`` at
(5.184, 140.160) um. The block's height, 134.976 um, is a whole number of
M4 and M6 pitches. So when ``u_lo`` sits on your M4 and M6 track grid, as it
does in the pair, the west and east pins of both instances lie on your
tracks, and buses run straight into either. Every south pin has its north
twin at the same x offset and on M5, so the lower instance's north pins land
on the upper instance's south pins. The pair draws each of these 98 connections as an M5 wire on the
two pin shapes, so that extraction sees them. It adds no metal outside the
pins.

Pins, from ``zblend.pins`` (offsets from the south end of the west and east
edges, or from the east end of the south and north edges):

============  ======  ==========  ======  =====================================
edge          layers  first pin   pitch   ports
============  ======  ==========  ======  =====================================
west          M4, M6  40.5 um     0.192   ``clk rst_n pclk presetn psel``
west          M4, M6  42.5 um     0.192   window request
west          M4, M6  49.0 um     0.192   motion stream
west          M4, M6  56.5 um     0.192   reference stream
west          M4, M6  83.0 um     0.192   pixel input
east          M4, M6  83.0 um     0.192   pixel output, twins of the input
south, north  M5      -38.0 um    0.288   APB request
south, north  M5      -22.0 um    0.288   APB response
south, north  M5      -11.0 um    0.288   frame sync, test pins, scan
============  ======  ==========  ======  =====================================

Data enters on the west edge and leaves on the east at matching offsets and
bit order, so the buses from the upstream stage and to the stripe merger run
straight. Keep a ring of 5.184 um around the two instances for a buffer on
every port that switches and for the ties below.

Power
-----

The block's supply pins are its 16 VDD and 16 VSS straps on M6, 0.288 um
wide, running the width of the block at a pitch of 8.64 um (VDD from
y = 3.48 um, VSS from y = 3.096 um). The block has no metal above M6.

Feed them from M7 as the pair does:

- M7 straps of 0.544 um in VDD and VSS pairs, the two straps of a pair
  0.544 um apart, and the pairs at a pitch of 10.8 um.
- One pair straddles the block's middle column (x = 133.92 um in the
  block), with the VSS strap centred 0.544 um west of it and the VDD strap
  0.544 um east of it. The sign-off's drop analysis draws each block's
  current at that column of every M6 strap, and with the nearest VSS strap
  4.2 um away the pair read 3.29% (``runs/2026-12-22-r-pair-ir.rst``).
- Vias from M7 to M6 at every crossing, with a cut pitch of 0.078 um, since
  the default array breaks the V6 spacing rule.
- The feed points are the M7 straps themselves, along their whole length.
  Your M8 must reach every M7 strap of the pair.

Each block draws 79.7 mW in the signed-off workload at 800 ps, 114 mA a
rail at 0.7 V, and the pair 159.6 mW (228 mA a rail), in the release 1.7
run. At 909 ps the block's dynamic power and the
SRAM figures scale down with the clock rate. The specification allows 3% of
the supply a rail over both levels:

=====  ==========  ==========  ======
rail   block       pair        sum
=====  ==========  ==========  ======
VDD    1.84%       0.95%       2.79%
VSS    1.85%       0.95%       2.80%
=====  ==========  ==========  ======

``make ir_sum`` adds the two levels' figures from their sign-off reports and
fails above 3%. The SRAMs have no power model, so their share of the 79.7 mW
(58.8 mW, with the macro figures of 2.85 and 0.46 mW scaled to 800 ps),
and with it both drops, are estimates.

Clocks
------

============  ==========================  ============  ===========================
port          ``func``                    ``shift``     notes
============  ==========================  ============  ===========================
``clk``       1.25 GHz (800 ps)           100 MHz       west edge, core
``pclk``      100 MHz, asynchronous       100 MHz       west edge, APB
============  ==========================  ============  ===========================

A 1.1 GHz parent runs ``clk`` at 909 ps in ``func`` with the same views.

Insertion delay and skew of the block's own trees, over every register,
gated or not, from ``make clock_report`` in the release 1.7 run (the same
in all three modes):

=======  ==================  ==========  ===================  ==========
corner   ``clk`` insertion   skew        ``pclk`` insertion   skew
=======  ==================  ==========  ===================  ==========
SS       306.1 ps            46.5 ps     258.0 ps             22.5 ps
TT       233.9 ps            37.1 ps     196.3 ps             14.8 ps
FF       194.4 ps            32.1 ps     162.3 ps             11.0 ps
=======  ==================  ==========  ===================  ==========

The Liberty models carry this latency inside their arcs, so your tree
should bring ``clk`` and ``pclk`` to both instances' pins with matched
arrival and no added latency. The block's port budgets count from the mean
clock arrival at its registers, so your registers on a path into or out of
the block should see their clock about the block's insertion delay after
the block's clock pin, or the path must carry the difference. The pair's
flat timing checks the seam with the pair's own clock wiring.

The block gates its own clocks with 128 integrated clock gates inside its
trees (the specification's "Clock gating"). The insertion delay above runs
through them, and the Liberty arcs of the ports that meet gated registers
include them, so you time the block as before and add no clock gating check
of your own. Hold ``s_scan_en`` and ``s_test_mode`` at 0 in functional
mode. ``s_scan_en`` at 1 opens every gate, so every register loads on every
edge and the block keeps no state, its programmed set included: leave shift
under both resets and program the set again. ``s_test_mode`` at 1 bypasses
the reset synchronizers. ``pix_out_data`` keeps the last pixel's
value while ``pix_out_valid`` is low.

Port budgets
------------

Each figure is the external delay that the block's constraints set on the
port, counted from the mean clock arrival at its registers. Minimum delays
are 0. The pair's constraints use the same figures. Only the output delay of
``n_fsync`` and ``n_scan_out[5:0]`` in ``func`` derives from the ``clk``
period. It is the period less the neighbour's 320 ps input delay and the
27 ps uncertainty (800 - 320 - 27 = 453 ps, and 909 - 320 - 27 = 562 ps),
so the instance above is given the 320 ps that it is signed off with.

=======================================  =========  ================  ================  =========  ==========
ports                                    clock      ``func``, 800 ps  ``func``, 909 ps  ``shift``  direction
=======================================  =========  ================  ================  =========  ==========
west streams and window request          ``clk``    360 ps            360 ps            4 ns       in and out
east pixel output                        ``clk``    360 ps            360 ps            4 ns       out
``s_fsync``, ``s_scan_in[5:0]``          ``clk``    320 ps            320 ps            3.5 ns     in
``n_fsync``, ``n_scan_out[5:0]``         ``clk``    453 ps            562 ps            6.473 ns   out
test pins and their feedthroughs         ``clk``    320 ps            320 ps            3.5 ns     in and out
``psel``                                 ``pclk``   5 ns              5 ns              5 ns       in
APB request (``s_p*`` in)                ``pclk``   6 ns              6 ns              6 ns       in
APB request (``n_p*`` out)               ``pclk``   3 ns              3 ns              3 ns       out
APB response (``s_prdata``, ... out)     ``pclk``   6 ns              6 ns              6 ns       out
APB response (``n_prdata``, ... in)      ``pclk``   3 ns              3 ns              3 ns       in
``s_scan_in[7:6]``                       ``pclk``   320 ps            320 ps            3.5 ns     in
``n_scan_out[7:6]``                      ``pclk``   9.653 ns          9.653 ns          6.473 ns   out
=======================================  =========  ================  ================  =========  ==========

The request reaches the lower instance at 5 ns and the upper one at 6 ns,
and the response leaves the lower instance for the bridge within 5 ns of
the ``pclk`` edge.

Resets
------

You can assert ``rst_n`` and ``presetn`` at any time and on their own,
asynchronously. Each is released inside the block through a two-stage
synchronizer in its own clock, and in test mode (``s_test_mode`` at 1) it
bypasses the synchronizer and acts directly. Hold each reset low for at
least two cycles of its clock, with the clock running. Change
``s_test_mode`` only while both resets are asserted.

The block bounds ``rst_n`` from its pin to the synchronizer at SS in
``func``, counted from its own mean clock arrival, to one ``clk`` period less
130 ps, which is 670 ps at 800 ps and 779 ps at 909 ps. That leaves 130 ps
for your clock insertion ahead of ``clk`` if you bound the reset to one
period (800 or 909 ps) from your own mean arrival, as the pair does
(121.4 ps there). ``presetn`` is bounded to one ``pclk`` period.

The logic behind a synchronizer is out of reset from the third edge of its
clock that sees the pin high, and in test mode from the first. An APB
transfer may start at any time: one whose setup phase is the cycle after the
first ``pclk`` edge that sees ``presetn`` high ends at the fourth edge with
one wait state, and at the third edge with none in test mode. The
specification ("Resets") gives every case.

Six outputs fall asynchronously when their reset is asserted: the three
``tready`` outputs, ``win_valid`` and ``pix_out_valid`` with ``rst_n``, and
``s_pready`` with ``presetn``. The pin clears its synchronizer at once, and
the synchronized reset gates these outputs, so they go low from the
assertion on, whatever the clock does. In ``func`` at SS they fall 319.3 to
345.7 ps after ``rst_n`` falls at the pin, and ``s_pready`` 831.8 ps after
``presetn`` (``make bound_paths`` in the release 1.7 run). The Liberty views carry these arcs,
under ``!s_test_mode`` for ``func``, so your timer sees them. The block
bounds everything that the assertion of ``rst_n`` reaches to two ``clk``
periods with the output delays counted (1,600 ps at 800 ps, 1,818 ps at
909 ps), since the reset is held low for at least two cycles.

A receiver that is reset with the block needs nothing more. A receiver that
is not, such as the stripe merger on ``pix_out_valid``, would see the fall
at any point of its cycle. Give it the same reset, or assert ``rst_n`` from
a register on ``clk`` and time the path from that register through the
view's arc into the receiver within one ``clk`` period, of which the block
takes up to 345.7 ps at SS from its pin. The same holds for ``s_pready``,
``presetn`` and the APB bridge on ``pclk``.

The read DMA, the motion source and the upstream stage must share the core
reset ``rst_n`` with the block. After a core reset the block drops the beats
of each stream up to that stream's start-of-frame marker, and all sources
must start again at a frame boundary with it.

After a core reset no frame starts until the APB side has reloaded the
programmed set, so release ``presetn`` no later than ``rst_n`` and keep
``pclk`` running. A frame sync that comes meanwhile waits, and the upstream
stage stalls on its first pixel. If ``presetn`` stays low for longer than
about 117,700 ``clk`` cycles after the last frame sync, the delayed frame is
still running at the next frame sync, which sets ERROR.FSYNC. That count is
the 1.1 GHz figure. A 60 Hz frame holds more cycles at 1.25 GHz, so the same
count is safe at 800 ps. Assert ``rst_n`` together with every ``presetn``, or
send no frame sync from the fall of ``presetn`` until PENDING reads 0: a
frame sync in that time after an APB reset alone can start a frame on the
set from before the reset (``interface.rst``, "Requests that meet").

APB
---

The bridge drives ``psel`` of each instance on its own and the request once,
on ``u_lo``'s south edge. The request passes north through each instance,
and the response returns south through a chain that selects the instance
whose ``psel`` was registered. Each instance decodes a 12-bit byte address
and answers in the first access cycle. Tie the upper instance's response
inputs, which end the chain:

=================  ======
port of ``u_hi``   tie
=================  ======
``n_pready``       1
``n_prdata``       0
``n_pslverr``      0
=================  ======

Read DMA
--------

The DMA fetches the previous output frame of the same instance from DRAM, one
window of 80 by 48 luma pixels per tile. Its obligations are these:

- It answers window requests in the order they were made, each with exactly
  480 beats of 128 bits in block raster order, low half first, and
  ``ref_tlast`` on beat 479.
- It takes ``win_x`` and ``win_y`` as 14-bit two's complement. Tile 0 of an
  identity warp asks for (-8, -8). ``win_x[1:0]`` and ``win_y[1:0]`` are
  always 0, since a corner is a multiple of 4.
- For every window position outside the half frame (64·TILES_X by
  32·TILES_Y luma, half that in chroma) it returns the nearest edge sample,
  with x and y clamped separately. This holds at the inner edge of the half
  frame too.
- It sets ``ref_tuser`` on the first beat of the window that was requested
  with ``win_sof``, and on no other beat.
- It may present a window's first beat before the request, and the beat
  waits on the port. If an error ends the frame before that request, the
  block drops the beat while its stream drops beats, and otherwise takes it
  as beat 0 of the next window that it requests, whatever position that
  request names. A DMA that presents beats early is reset with the block
  after an error. If it sends the next frame's first window while the
  block still expects beats of a requested window (a skipped request), the
  block ends the frame and keeps that first beat as beat 0 of the next
  frame's first window. The DMA must then send nothing more for the ended
  frame and answer the next request with ``win_sof`` with beats 1 to 479
  alone. Anything else leaves the stream out of step until a core reset of
  the block and the DMA together.

To sustain one pixel a clock, the DMA may take up to 1,564 cycles from the
edge that takes a request to the edge that takes its beat 0, with the other
beats on the edges that follow: the block then keeps 2,048 cycles a tile,
and at 1,568 it takes 2,050 (``make doc_timing``, run 2026-12-25-g). Each
instance reads 7,680 bytes a tile, 3.8 GB/s at 8K60. A bypass frame requests
no window.

Motion source
-------------

The motion source sends a complete field of 32 beats for every tile of every
frame, bypass frames included, in 8x4 raster order with ``mv_tlast`` on beat
31 and ``mv_tuser`` on the first beat of tile 0. A source that skips a field
stops the block, because the first pixel of a tile waits for its field.

Upstream stage and stripe merger
--------------------------------

The upstream stage sends 64x32 tiles in tile order, ``pix_in_tuser`` on the
first pixel of a frame and ``pix_in_tlast`` on pixel 2,047 of every tile.
``pix_in_tready`` can be low at the start of a tile until that tile's window
and field are resident, and stays high within a tile.

``pix_out_*`` has no ready, so the merger must take every beat. The latency
from acceptance to output is a constant 16 cycles. The upper instance sees
each frame sync one ``clk`` cycle after the lower one, because ``s_fsync`` is
registered at its pin before it is passed north.

Test
----

``s_scan_en`` and ``s_test_mode`` are 1 in ``shift`` and 0 in ``func``, and
both pass north through each instance. Each instance has eight scan chains,
six on ``clk`` and two on ``pclk``. The chains of the two instances are
concatenated through the seam, ``u_lo``'s ``n_scan_out[i]`` driving
``u_hi``'s ``s_scan_in[i]``, so each of the pair's eight chains runs through
both instances and stays inside one clock:

========  ========  ===============  ==================
chains    clock     flops a block    flops in the pair
========  ========  ===============  ==================
0 to 5    ``clk``   940              1,880
6, 7      ``pclk``  825              1,650
========  ========  ===============  ==================

``make scan_shift`` shifts a pattern through all eight chains of the pair's
netlists and sees it return after each chain's length.

In capture, with ``s_test_mode`` at 1 and ``s_scan_en`` at 0, every clock
gate follows its enable, so your patterns test the enable logic as any other
logic. Load the test register ``macro_test_q`` with 1 in every capture
pattern, so that the ten macro wrappers return their test words and the
logic behind the macros is tested. Its position on the chains is in the
scan-chain listing of ``make scan_shift``. A core reset clears it, so give
one before any test-mode frame.

Time capture as a mode of its own, at the shift clock's period, with
``s_scan_en`` at 0 and ``s_test_mode`` at 1 as constants. The block is
signed off in ``capture`` with ``zblend_capture.sdc`` at SS and FF, and the
Liberty views carry its arcs under ``s_test_mode & !s_scan_en``, so your
capture mode needs nothing else from the block. Every path of the pair in
capture is also timed in ``func`` (at 800 ps) or in ``shift`` (the reset
pins acting directly), so ``zblend_pair`` has no capture mode. ``make
scan_capture`` loads the chains, gives one capture edge and checks what
each flop unloads.

The block carries spare cells for metal-only fixes (names ``spare_*``, the
specification's "Spare cells"). They are dont_touch in the layout, except
the spare flops, which are sinks of the block's clock trees with their
inputs tied low. They stay off the scan chains, so your pattern generator
sees them as unscanned flops that hold 0.

Known limits
------------

- The SRAM views are typical only. Their timing is derated by 10% instead of
  5% at every corner, and their power, and so both drops above, are
  estimates.
- The pair's own ``slack`` check reads its port budgets from a clock arrival
  of 0, since the mean arrival leaves hardened blocks out, and fails on port
  paths. Flat timing of both levels stands in and passes
  (``runs/2026-12-22-s-pair-slack-stand-in.rst``). A parent that counts
  budgets the same way will see the same misses.
- The decap cells in the fill have no timing or power view, so their leakage
  is in no power figure and their effect on supply noise is not analysed.
