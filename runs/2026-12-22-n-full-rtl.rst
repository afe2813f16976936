Placement of the complete RTL
=============================

The RTL of all units, with the flow as it stands (full adder and ``xp``
cells barred, chains split 6 and 2, reset paths cut in func), was taken
through synthesis, floorplan, scan, global and detailed placement at the
three sizes that the specification allows. The floorplan check passed at 32
phases, and the early sign-off run, from a trial configuration with both
modes, gave SIGNOFF PARTIAL with every judged check passing.

==============================  ==========  ==========  ==========
figure                          16          32          64
==============================  ==========  ==========  ==========
synthesized cells               36,459      40,027      48,626
placed cells                    39,584      43,538      52,781
cell area, synthesized (um2)    5,151       5,706       6,935
SLVT share                      2.5%        2.4%        3.8%
core (um)                       261 x 131   266 x 133   274 x 137
WNS at SS, func (ps)            -0.6        +16.0       -10.7
TNS at SS, func (ps)            -0.6        0.0         -13.5
hold at FF, ideal clocks (ps)   -3.5        -5.6        -5.7
==============================  ==========  ==========  ==========

At 32 phases the least slack of each unit after placement is:

============================  ==========  ===========================================
unit                          slack (ps)  worst endpoint
============================  ==========  ===========================================
``gain_blend``                +16.0       ``luma_blend_13[18]``
port ``pix_in_tready``        +16.3       from ``pix_in_tuser``, in to out
``luma_resamp``               +19.6       ``vertical_sum_q[2][5]``
port ``ref_tready``           +26.5       from ``ref_tuser``, in to out
``chroma_resamp``             +27.2       ``column_low_carry_q[1]``
port ``mv_tready``            +32.5       from ``mv_tuser``, in to out
``shadow_regs.u_interp``      +33.1       ``diff1_q[28]``
``coord_gen``                 +43.9       ``rel_x[20]``
============================  ==========  ===========================================

The three ``tready`` outputs depend on their stream's ``tuser`` through
logic, which leaves 162 ps between the 360 ps budgets at each end. They
have the least margin for the clock tree and routing to come. The figures
rest on estimated wires, ideal clocks and the typical-only SRAM views with a
10% derate, so they are estimates. Routing, the clock tree, hold repair and
timing repair were not run.
