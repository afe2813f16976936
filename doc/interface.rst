Interface
=========

This is what you see at the ports and registers of one ``zblend`` instance.
The behaviour behind them is in ``specification.rst``.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of the
clock named. Every west and east bus enters or leaves at matching offsets and
bit order, and every south pin has a north twin at the same x offset.

=====  ======================  =====  ====  ======  ===================================
edge   port                    dir    bits  clock   meaning
=====  ======================  =====  ====  ======  ===================================
west   ``clk``                 in     1     --      core clock
west   ``rst_n``               in     1     async   core reset, active low
west   ``pclk``                in     1     --      APB clock
west   ``presetn``             in     1     async   APB reset, active low
west   ``psel``                in     1     pclk    APB select of this instance
west   ``pix_in_tvalid``       in     1     clk     current pixel valid
west   ``pix_in_tready``       out    1     clk     current pixel accepted
west   ``pix_in_tdata``        in     20    clk     luma 9:0, chroma 19:10
west   ``pix_in_tuser``        in     1     clk     first pixel of a frame
west   ``pix_in_tlast``        in     1     clk     last pixel of a tile
west   ``ref_tvalid``          in     1     clk     reference fill valid
west   ``ref_tready``          out    1     clk     reference fill accepted
west   ``ref_tdata``           in     128   clk     half of a window word, low first
west   ``ref_tuser``           in     1     clk     first beat of the window of tile 0
west   ``ref_tlast``           in     1     clk     beat 479 of a window
west   ``mv_tvalid``           in     1     clk     motion field valid
west   ``mv_tready``           out    1     clk     motion field accepted
west   ``mv_tdata``            in     32    clk     mvx 9:0, mvy 19:10, confidence 27:20
west   ``mv_tuser``            in     1     clk     first vector of tile 0
west   ``mv_tlast``            in     1     clk     vector 31 of a tile
west   ``win_valid``           out    1     clk     window request valid
west   ``win_ready``           in     1     clk     window request taken
west   ``win_x``               out    14    clk     window left column, two's complement
west   ``win_y``               out    14    clk     window top row, two's complement
west   ``win_sof``             out    1     clk     request for tile 0
east   ``pix_out_valid``       out    1     clk     output pixel valid
east   ``pix_out_data``        out    20    clk     luma 9:0, chroma 19:10
east   ``pix_out_user``        out    1     clk     first pixel of a frame
east   ``pix_out_last``        out    1     clk     last pixel of a tile
south  ``s_paddr``             in     12    pclk    APB address, fed through to ``n_paddr``
south  ``s_pprot``             in     3     pclk    fed through to ``n_pprot``, not used
south  ``s_penable``           in     1     pclk    fed through to ``n_penable``
south  ``s_pwrite``            in     1     pclk    fed through to ``n_pwrite``
south  ``s_pwdata``            in     32    pclk    fed through to ``n_pwdata``
south  ``s_pstrb``             in     4     pclk    fed through to ``n_pstrb``
south  ``s_prdata``            out    32    pclk    response chain
south  ``s_pready``            out    1     pclk    response chain
south  ``s_pslverr``           out    1     pclk    response chain
south  ``s_fsync``             in     1     clk     frame sync, registered at the pin
south  ``s_scan_en``           in     1     --      scan shift enable, fed through
south  ``s_test_mode``         in     1     --      test mode, fed through
south  ``s_scan_in``           in     8     both    scan chain inputs (6, 7 on pclk)
north  ``n_paddr`` ...         out    --    pclk    the APB request, buffered
north  ``n_prdata``            in     32    pclk    response of the instance above
north  ``n_pready``            in     1     pclk    response of the instance above
north  ``n_pslverr``           in     1     pclk    response of the instance above
north  ``n_fsync``             out    1     clk     ``s_fsync`` registered, also in a core reset
north  ``n_scan_en``           out    1     --      ``s_scan_en`` buffered
north  ``n_test_mode``         out    1     --      ``s_test_mode`` buffered
north  ``n_scan_out``          out    8     both    scan chain outputs (6, 7 on pclk)
=====  ======================  =====  ====  ======  ===================================

``pix_out_valid`` has no ready: the downstream stripe merger always takes
the output. ``pix_out_user`` marks the block's own pixel 0 of tile 0 and
``pix_out_last`` its pixel 2,047 of each tile.
``pix_out_data`` is meaningful only while ``pix_out_valid`` is high. In
``func`` and in scan capture it keeps the last pixel's value between pixels,
because its register is behind a clock gate, and ``pix_out_user`` and
``pix_out_last`` are 0. A core reset drops ``pix_out_valid`` at once. The
pixel on the port when the reset falls is cut off, and from the next edge the
outputs keep its data, with both marks 0, until the next pixel. Release 1.2
loaded one more pixel's data and marks at the first edge of the reset (review
case B1). Release 1.3 holds them by a metal-only ECO, and release 1.4 in its
RTL. A core reset asserted within the output gate's setup time before a
``clk`` edge may leave the held data undefined, since the reset reaches the
gate's enable asynchronously. In scan shift (``s_scan_en`` 1) the
clock gates are open and the output registers pass scan data.

Each stream's ``tready`` is driven by a register, gated only by the
synchronized core reset, so no ``tready`` depends on any input in the same
cycle. A beat with an unexpected start-of-frame marker is therefore taken.
It is placed in the stream's one-beat holding register and becomes the next
frame's first beat, and ``tready`` stays low until that frame has taken it.
The details are in the specification under errors and recovery.

A motion beat holds ``mvx`` in bits 9:0 and ``mvy`` in 19:10 (signed
quarter-pel) and the confidence in 27:20. Bits 31:28 are ignored. The window
request is a valid/ready handshake: ``win_x``, ``win_y`` and ``win_sof`` are
stable while ``win_valid`` is high and ``win_ready`` low. Between requests,
``win_x`` and ``win_y`` hold the corner of the next window in the walk over
the frame's tiles. At the start of every frame, a bypass frame included, the
block forms tile 0's corner from the active set, and after each request is
taken it forms the next tile's corner, so after the frame's last request the
pins show the corner of tile (0, TILES_Y), the next one in the raster walk.
Before the first frame they are undefined.

Registers
---------

Addresses are byte addresses; ``paddr[1:0]`` is ignored and ``pprot`` is not
used. Fields are little-endian within the word. The programmed set is every
register marked "set".

=======  ============  ====  ===============================================
address  name          kind  fields
=======  ============  ====  ===============================================
0x000    CTRL          set   0: BYPASS
0x004    FRAME         set   6:0 TILES_X, 23:16 TILES_Y
0x008    T             set   8:0 transition factor (values above 256 act as 256)
0x010    A_XX          set   27:0, signed Q14.14
0x014    A_XY          set   27:0
0x018    A_X0          set   27:0
0x01C    A_YX          set   27:0
0x020    A_YY          set   27:0
0x024    A_Y0          set   27:0
0x030    B_XX          set   27:0
0x034    B_XY          set   27:0
0x038    B_X0          set   27:0
0x03C    B_YX          set   27:0
0x040    B_YY          set   27:0
0x044    B_Y0          set   27:0
0x050    A_GAIN_Y      set   11:0, unsigned Q2.10
0x054    A_GAIN_CB     set   11:0
0x058    A_GAIN_CR     set   11:0
0x060    B_GAIN_Y      set   11:0
0x064    B_GAIN_CB     set   11:0
0x068    B_GAIN_CR     set   11:0
0x080    WEIGHT0       set   7:0 WEIGHT[0], 15:8 [1], 23:16 [2], 31:24 [3]
0x084    WEIGHT1       set   WEIGHT[4] to [7]
0x088    WEIGHT2       set   WEIGHT[8] to [11]
0x08C    WEIGHT3       set   WEIGHT[12] to [15]
0x100    COMMIT        WO    0: write 1 to request a load; reads 0
0x104    STATUS        RO    0: PENDING
0x108    ERROR         W1C   0 TILE_LEN, 1 WIN_LEN, 2 MV_LEN, 3 SOF, 4 FSYNC
0x10C    INFO          RO    7:0 COEF_PHASES
0x400    COEF[p]       set   at 0x400 + 4p for p < COEF_PHASES: 7:0 tap 0,
                             15:8 tap 1, 23:16 tap 2, 31:24 tap 3, signed
=======  ============  ====  ===============================================

Responses:

==============================================  =======  ====================
access                                          PSLVERR  effect
==============================================  =======  ====================
read of any listed register                     0        its value (COMMIT 0)
write of a set register, no commit pending      0        written by ``pstrb``
write of a set register or COMMIT, pending      1        ignored
write of COMMIT, not pending                    0        request if bit 0 is 1
write of ERROR                                  0        clears bits written 1
write of STATUS or INFO                         1        ignored
read or write of any other address              1        ignored, reads 0
==============================================  =======  ====================

``STATUS.PENDING`` is set while a load is requested or being acknowledged,
whether it comes from COMMIT or from the reload after a reset. While it is
set, writes to the set and to COMMIT are refused, so after an APB reset in the
middle of a frame they are refused until that frame has ended and the reload
has been served. Error events that are in flight while ``presetn`` is low are
dropped, so ERROR reads 0 after an APB reset.

Requests that meet
------------------

=========================================  ==========================================
case                                       outcome
=========================================  ==========================================
write to the set or COMMIT while PENDING   ignored, PSLVERR; the pending load is
                                           the set as it was at COMMIT
COMMIT in the same ``pclk`` cycle as the   the reload and the COMMIT are one load
APB side starts a reset reload             of the same, stable set
``s_fsync`` when the core is not between   ERROR.FSYNC set; held until the core is
frames (specification, "Frame              between frames, and then starts the next
operation")                                frame; further ones merge
``s_fsync`` during the reload after a      kept, no error; the frame starts on the
core reset (``need`` still 1)              reloaded set once the load and the
                                           interpolation are done. With a
                                           three-cycle reset in ``func``, ``pclk``
                                           at 10 ns, ``presetn`` high, no COMMIT
                                           pending, no reload under way, and no
                                           APB write to the set or COMMIT in the
                                           ``pclk`` cycle that would send the
                                           reload (such a write puts it back one
                                           ``pclk`` cycle), the set is loaded at
                                           the 26th to 38th ``clk`` edge that sees
                                           ``rst_n`` high (23rd to 34th at 909 ps)
                                           at every ``pclk`` phase. With the frame
                                           sync two to four cycles after ``rst_n``
                                           rises, the frame starts, at the first
                                           edge that puts tile 0's request on
                                           ``win_valid``, 20 edges after the load:
                                           at the 46th to 58th (43rd to 54th), at
                                           most 55 edges after the edge that takes
                                           the frame sync (51 at 909 ps). These
                                           hold when the first edge that sees
                                           ``rst_n`` high comes more than three
                                           ``pclk`` cycles after the previous load
                                           edge (COMMIT or reload), at least 38
                                           edges after it (34 at 909 ps), since
                                           the APB side drops that load's request
                                           at the third ``pclk`` edge after it.
                                           Nearer, if the request is still up at
                                           that first edge, the core loads the
                                           same set at the third edge that sees
                                           ``rst_n`` high, a second frame sync
                                           after that edge sets ERROR.FSYNC and is
                                           held, and the frame starts at the 23rd
                                           edge, at both periods. If, besides,
                                           the third ``pclk`` edge after the
                                           previous load edge comes no later than
                                           the third edge that sees ``rst_n``
                                           high, the APB side sends one more
                                           reload, which loads the same set once
                                           that frame has ended, with PENDING set
                                           until then. Read from the RTL (runs
                                           2026-12-25-g and 2026-12-25-h). The
                                           upstream stage sees the three
                                           ``tready`` low and no window request
                                           meanwhile, and the wait comes out of
                                           the 118,831 cycles left over a frame
a second ``s_fsync`` during the same       replaces the first, no error, and the
reload                                     frame starts once, as above; from the
                                           load edge above, a frame sync during
                                           the interpolation sets ERROR.FSYNC and
                                           is held
``s_fsync`` while ``presetn`` is held low  kept and replaced as above; no frame
after a core reset                         starts while ``presetn`` is low, and the
                                           frame starts about 50 cycles after it
                                           rises (in a run), on the set that the
                                           registers then read; the upstream stage
                                           is stalled on its first pixel the whole
                                           time. Release ``presetn`` within about
                                           117,700 cycles of the last frame sync:
                                           later, the next frame sync finds the
                                           frame running, sets ERROR.FSYNC, and
                                           frames run back to back until the
                                           delay is made up
``s_fsync`` still high when a core reset   not a frame sync; the next rising edge
ends                                       is one
``s_fsync`` while ``presetn`` alone is     the frame runs on the set loaded before
low, or within about 30 cycles after it    the APB reset while FRAME reads the
rises                                      defaults, and the two instances can run
                                           different sets for that frame; assert
                                           ``rst_n`` with ``presetn``, or send no
                                           frame sync from the fall of
                                           ``presetn`` until PENDING reads 0
two error events in one cycle              both bits set
error event and a W1C of the same bit      the bit stays set (the event wins)
fill beat and pixel read on the            never on one macro: a tile's buffer is
reference banks                            filled only after the previous tile of
                                           that buffer has issued its last read;
                                           ``ref_tready`` is low until then
motion write and read on one macro         never: a field is written only after the
                                           macro's previous tile read its last
                                           vector, and read only once complete;
                                           ``mv_tready`` is low until then
APB access to an instance in reset         waits with ``pready`` low until the
                                           reset has ended, then completes
APB access in the first ``pclk`` cycle     completes normally
after a reset ends
stream beat while its logic is in reset    not accepted: ``tready`` is low
window beat offered before its request     waits: ``ref_tready`` is low until the
                                           window is requested, unless the stream
                                           is dropping beats after a reset or error
first window beat with ``ref_tuser``       taken while a requested window is still
                                           due: the frame ends with SOF, and the
                                           beat is beat 0 of the next frame's first
                                           window, which the DMA then answers with
                                           beats 1 to 479
=========================================  ==========================================
