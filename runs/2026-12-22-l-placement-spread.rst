Spread of placed slack
======================

Small changes moved the placed worst slack by more than the RTL changes
between them did, so one synthesized netlist (38,160 cells, COEF_PHASES 32)
was placed at five target densities, everything else the same.

=========  ============  ==========  ==========  ============================
density    placed cells  WNS (ps)    TNS (ps)    worst unit
=========  ============  ==========  ==========  ============================
0.50       41,766        -50.7       -886.7      ``gain_blend``
0.55       41,590        +16.6       0.0         none
0.58       41,567        -63.7       -1,135.5    ``frame_ctrl`` (tile count)
0.62       41,619        -55.1       -610.0      ``luma_resamp``
0.70       41,485        -37.5       -1,160.5    ``luma_resamp``
=========  ============  ==========  ==========  ============================

The density shows no trend: the worst slack spreads over 80 ps, and the
worst unit changes from run to run among the same few paths, each of which
sits within about 60 ps of the clock. The flow keeps 0.62. A single placement
at this stage ranks neither settings nor RTL changes below that spread, and
the -45 ps target can be met or missed by chance until those paths have
margin. The figures are at SS in func, on estimated wires with ideal clocks.
Routing, the clock tree and timing repair were not run.
