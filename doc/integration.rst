Integration
===========

``zblend`` is delivered as an ASAP7 hard macro of about 260 by 130 um (the
final outline follows the first synthesis). You place it twice, one instance
above the other, and each takes one half of the frame. ``zblend_pair`` is
that placement as the project builds and signs it off, so you can copy its
arrangement directly. Ports and registers are listed in ``interface.rst`` and
the behaviour behind them in ``specification.rst``.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

==================  ==========================================================
view                contents
==================  ==========================================================
GDS                 the routed block, signals on M1 to M6
LEF abstract        outline, pins, obstructions and the M6 supply pins
Liberty             timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
                    and FF (0.77 V, 0 C), each within 10 ps of the block's
                    own timing at every port
pin order           ``flow/zblend.pins``, the side, layer and offset of every
                    pin
netlist             the final Verilog netlist, scan chains stitched
SPEF                parasitics of the routed block
SDC                 one file for each mode, ``func`` and ``shift``
==================  ==========================================================

Placement and abutment
----------------------

Place the lower instance (``u_lo``) and the upper instance (``u_hi``) both at
R0, at the same x, with ``u_hi``'s south edge on ``u_lo``'s north edge.
Every south pin has its north twin at the same x offset and on M5, so the
lower instance's north pins land on the upper instance's south pins and the
seam needs no wiring. Data enters on the west edge and leaves on the east at
matching offsets and bit order, so the buses from the upstream stage and to
the stripe merger run straight.

Keep a ring of about 5 um around the two instances. It holds a buffer for
every port of the pair that switches, which sign-off requires between a port
and the logic, and the ties below. The pair's ports keep the block's names,
with ``lo_`` or ``hi_`` in front of each instance's west and east ports and
``psel``, and ``s_*`` and ``n_*`` for the south edge of ``u_lo`` and the
north edge of ``u_hi``. Both instances take the same ``clk``, ``pclk``,
``rst_n`` and ``presetn``.

Tie the upper instance's response inputs, which end the response chain:

=================  ======
port of ``u_hi``   tie
=================  ======
``n_pready``       1
``n_prdata``       0
``n_pslverr``      0
=================  ======

Power
-----

Feed power from your M7 onto the block's M6 straps, which are its supply
pins. The block's IR analysis feeds it only where the pair's M7 straps cross
the M6 straps, so your M7 must cross them at least as often. The static drop
limit of 3% per rail is split into 2% inside the block and 1% in your M7
layer, because the drops of the two levels add. For IR analysis each
``fakeram7_64x256`` is taken at 2.5 mW and each ``fakeram7_64x28`` at 0.4 mW,
estimates that stand in for the power model that the macros lack.

Clocks and resets
-----------------

============  ==========================  ============  ===========================
port          ``func``                    ``shift``     notes
============  ==========================  ============  ===========================
``clk``       1.1 GHz (909 ps)            100 MHz       west edge, core
``pclk``      100 MHz, asynchronous       100 MHz       west edge, APB
``rst_n``     active low                  direct        core reset
``presetn``   active low                  direct        APB reset
============  ==========================  ============  ===========================

You can assert either reset at any time and on its own, asynchronously. Each
is released inside the block through a synchronizer in its own clock, and in
``shift`` or test mode it acts directly. Hold each reset low for at least two
cycles of its clock, with the clock running: the constraints leave a reset's
assertion untimed to the data pins, since it need not settle within one
period. Port budgets are counted from the
mean clock arrival at the block's registers, so bring ``clk`` to both
instances with matched arrival. The flat timing of ``zblend_pair`` checks
the seam with the pair's own clock wiring.

The read DMA, the motion source and the upstream stage must share the core
reset ``rst_n`` with the block. After a core reset the block drops the beats
of each stream up to that stream's start-of-frame marker, and all sources
must start again at a frame boundary with it.

Read DMA
--------

The DMA fetches the previous output frame of the same instance from DRAM, one
window of 80 by 48 luma pixels per tile. Its obligations are these:

- It answers window requests in the order they were made, each with exactly
  480 beats of 128 bits in block raster order, low half first, and
  ``ref_tlast`` on beat 479.
- It takes ``win_x`` and ``win_y`` as 14-bit two's complement. Tile 0 of an
  identity warp asks for (-8, -8).
- For every window position outside the half frame (64·TILES_X by
  32·TILES_Y luma, half that in chroma) it returns the nearest edge sample,
  with x and y clamped separately. This holds at the inner edge of the half
  frame too.
- It sets ``ref_tuser`` on the first beat of the window that was requested
  with ``win_sof``, and on no other beat.

To sustain one pixel a clock, a window must be complete about 2,048 cycles
after its request, so the DMA may take up to 1,568 cycles before its first
beat. Each instance reads 7,680 bytes a tile, 3.8 GB/s at 8K60. A bypass
frame requests no window.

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

APB
---

The bridge drives ``psel`` of each instance on its own and the request once,
on ``u_lo``'s south edge. The request passes north through each instance, and
the response returns south through a chain that selects the instance whose
``psel`` was registered. Each instance decodes a 12-bit byte address and
answers in the first access cycle, with a wait state only while its APB logic
is in reset. The response reaches the bridge within 5 ns of the ``pclk`` edge.

Test
----

``s_scan_en`` and ``s_test_mode`` are 1 in ``shift`` and 0 in ``func``, and
both pass north through each instance. The eight scan chains of the two
instances are concatenated through the seam: ``u_lo``'s ``n_scan_out[i]``
drives ``u_hi``'s ``s_scan_in[i]``, so the pair's ``s_scan_in[7:0]`` and
``n_scan_out[7:0]`` reach eight chains, each through both instances and each
inside one clock.
