Size by coefficient phases
==========================

The sizing parameter ``COEF_PHASES`` was set to 16, 32 and 64 on the same
RTL and flow, and each build was placed. The plan wants about 48,000 placed
cells. The figures are for the RTL with the carry-save resamplers; an earlier
RTL gave 35,058, 39,356 and 47,768 placed cells.

==============================  ==========  ==========  ==========
figure                          16          32          64
==============================  ==========  ==========  ==========
synthesized cells               33,458      37,516      45,698
placed cells                    36,709      40,757      50,064
cell area, synthesized (um2)    4,698       5,295       6,477
core (um)                       257 x 129   266 x 133   274 x 137
WNS at SS, func (ps)            -63.9       -5.5        -61.7
TNS at SS, func (ps)            -192.1      -5.5        -1,008.7
==============================  ==========  ==========  ==========

64 phases come nearest the plan, at 50,064 placed cells, against 40,757 at
32. The table grows in ``apb_regs`` (7,691 cells against 4,701) and
``shadow_regs`` (7,924 against 4,834), and the tap selection in
``luma_resamp`` (9,561 against 8,280).

The slack figures differ by more than the parameter explains: the worst paths
at 16 are in ``frame_ctrl``, which the parameter does not touch, and at 64 in
the luma products behind the wider tap selection (55 endpoints, down to
-61.7 ps). Single placements of one netlist spread by about 30 ps, so the
slack does not rank the three sizes. Routing, the clock tree and hold repair
were not run.
