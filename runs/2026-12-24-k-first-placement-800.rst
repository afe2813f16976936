First layout at 800 ps
======================

This is the release 1.5 design with nothing changed but the period-derived
figures of the constraints (``b35c9d7``: ``clk`` at 800 ps, the north
output delay 453 ps, the block's ``rst_n`` bound 670 ps, the pair's 800 ps
and the crossing bounds 800 ps). It was built with ``make final``, ``make
pair_synth pair_final`` and ``make flat_timing`` at 8 threads, and judged
with ``make stage_paths`` (``scripts/stage_paths.tcl``, added in
``6e74116``) and ``signoff run signoff/zblend.toml --only slack,electrical``.
The whole chain from synthesis to flat timing took 6 minutes. Nothing was
changed before these reports were read.

Synthesis and placement
-----------------------

Synthesis at 800 ps gave 37,365 cells (5,648.3 um2), 19.3% LVT, 77.7% RVT
and 3.0% SLVT, against 37,384 cells and 17.2%, 80.8% and 1.9% at 909 ps. Its
estimate of the layout missed the clock by 40 ps. Placement had 42,093
cells (900 spares) and no timing repair yet, with ideal clocks::

    setup_wns_ss_ps -51.1
    setup_tns_ss_ps -296.9
    hold_wns_ff_ps 0.7

Endpoints below 0 and below +30 ps at SS in ``func``, by unit and path group
(``make stage_paths STAGE=place``):

==========================  ==========  =======  ========  ========
unit                        group       below 0  below 30  worst ps
==========================  ==========  =======  ========  ========
``u_frame_ctrl``            gating      0        1         +19.0
``u_frame_ctrl``            register    10       18        -39.9
``u_gain_blend``            register    6        13        -51.2
``u_motion_buf``            ports       0        2         +26.0
``u_ref_fill``              register    2        9         -21.6
``u_ref_path.u_chroma_…``   register    0        4         +1.9
``u_ref_path.u_luma_…``     register    1        7         -2.3
``u_shadow_regs``           register    0        1         +18.5
==========================  ==========  =======  ========  ========

No macro read path, reset bound or crossing bound was below +30 ps. The ten
worst paths, all register to register, with their logic stages and
flavours:

=======  ==========================  ==========================  ======  ==============
slack    from                        to                          stages  R / L / SLVT
=======  ==========================  ==========================  ======  ==============
-51.2    gain_blend ``weight_11[5]`` gain_blend ``blend_12[7]``  21      2 / 15 / 4
-39.9    frame_ctrl ``pix_row[1]``   frame_ctrl ``mv_ready``     14      8 / 0 / 6
-39.8    frame_ctrl ``pix_row[1]``   frame_ctrl ``pix_ready``    15      8 / 2 / 5
-31.9    gain_blend ``weight_11[5]`` gain_blend ``blend_12[5]``  20      3 / 14 / 3
-29.4    gain_blend ``weight_11[5]`` gain_blend ``blend_12[6]``  20      2 / 14 / 4
-23.2    frame_ctrl ``pix_row[1]``   frame_ctrl ``pix_skip[2]``  17      7 / 4 / 6
-21.6    frame_ctrl ``pix_row[1]``   ref_fill ``block_x[4]``     16      7 / 2 / 7
-15.7    gain_blend ``weight_11[5]`` gain_blend ``blend_12[4]``  19      2 / 14 / 3
-10.2    frame_ctrl ``pix_row[1]``   frame_ctrl ``mv_skip[0]``   18      7 / 3 / 8
-9.5     frame_ctrl ``pix_row[1]``   frame_ctrl ``mv_skip[1]``   17      7 / 3 / 5
=======  ==========================  ==========================  ======  ==============

Every one of them still had RVT and LVT cells, so cell choice had room. The
worst started with a slow inverter on 16.5 fF (182 ps of slew)::

     4   16.5  182.3   73.7  127.7 ^ u_gain_blend._4068_/Y (INVx1_ASAP7_75t_SL)
     6    3.9   77.8   76.5  204.2 v rebuffer4896/Y (INVx1_ASAP7_75t_L)
     2    1.6   32.5   87.2  291.5 v u_gain_blend._4071_/Y (AO332x1_ASAP7_75t_R)

Routed
------

The same run went on to GDS with no change:

=================  ===========  =========  ==========================
stage              setup SS     hold FF    note
=================  ===========  =========  ==========================
tree, repaired     +40.3 ps     +11.5 ps   repair aims at +40 ps
first global route +5.9 ps      -6.7 ps    before its own repair
global route       +15.1 ps     +12.2 ps   142 congested edges (72 in 1.5)
detailed route     +27.9 ps     +10.3 ps
ECO                +37.0 ps     +13.4 ps
threshold swap     +32.0 ps     +14.4 ps   46,883 cells
sign-off ``slack`` +31.8 ps     +14.2 ps   60 of 60 items, PASS
=================  ===========  =========  ==========================

So the register paths of the block closed by cell choice and repair alone,
to the +30 ps target, with no RTL change. What stayed short were the port
paths as the pair reads them. After the swap, the block's own ports were
its worst endpoints (``ref_tuser`` to ``u_frame_ctrl.ref_skip[2]`` at
+22.5 ps, with every logic cell SLVT), and 83 port endpoints were below
+85 ps, 52 of them in ``u_frame_ctrl`` and 15 in ``u_ref_fill``. The pair's
flat timing at SS in ``func``::

    flat: func ss all          setup    -30.8 ps  hold     34.4 ps  whole pair
    flat: func ss inputs       setup    -30.8 ps  hold     82.6 ps  pair inputs to their first registers
    flat: func ss outputs      setup     54.6 ps  hold     70.5 ps  last registers to pair outputs

The same input path reads 53.3 ps worse in the pair than in the block. Of
that, 44 ps is the pair's RVT port buffer (49.9 ps for ``BUFx4``) and its
wire against the block's own driver model, and 11 ps is the later clock at
the pair's mean arrival against this instance's register.

Fixes taken into the next runs
------------------------------

=========================  ======================================================
path group                 fix
=========================  ======================================================
register to register       none needed: repair after the tree and the ECO close it
macro read, gating         none needed at this layout (all above +30 ps)
ports (block)              none needed for the block alone
ports (pair)               SLVT port buffers in the pair (``8993d03``), which
                           took the pair's inputs from -30.8 to -7.5 ps on these
                           same block views; and a 40 ps allowance on the block's
                           ``func`` clk port budgets (``2847d6a``) for the 30 ps
                           that the pair still reads more
reset, crossing bounds     none needed
=========================  ======================================================

A first try put a 60 ps allowance into synthesis as well. Synthesis then
spent the clock on the ports: the worst gate enable was 259 ps short after
the tree, against 83 ps without it, and global routing ended 48 ps short,
so the route stage stopped before detailed routing. Synthesis therefore
takes the allowance as 0 (``b2b38aa``).

Not run here: the benches, scan, power, IR and the pair's sign-off.
