First placement at full size
============================

The first synthesis of the complete RTL at 909 ps gave 35,761 cells
(5,156 um2), and the placed design missed the clock at SS by 60 ps. The worst
path is the tile count in ``frame_ctrl``, a 7 by 8 bit product that is formed
in one cycle although its inputs change only between frames::

    Startpoint: u_shadow_regs.tiles_x_q[1]$_SDFFE_PP0P_
    Endpoint: u_frame_ctrl.tile_count[13]$_DFF_P_
    ...  u_frame_ctrl._0906_/SN (FAx1_ASAP7_75t_R) ... 904.2 data arrival time
                             844.0   data required time
                             -60.2   slack (VIOLATED)

Synthesis was run again at high effort, which takes about a minute at this
size. The product then met the clock after placement, and the worst slack
moved to the resampler products and to the stream inputs of ``frame_ctrl``.

=====================  ===========  ===========
figure                 medium       high
=====================  ===========  ===========
synthesized cells      35,761       34,263
placed cells           39,251       39,458
WNS at SS, func        -60.2 ps     -34.6 ps
TNS at SS, func        -845.9 ps    -165.0 ps
hold at FF (no tree)   -9.3 ps      -10.6 ps
=====================  ===========  ===========

Both runs stop after detailed placement with ideal clocks and estimated
wires. Routing, the clock tree and hold repair were not run.
