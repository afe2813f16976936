Spare cells, decap fill and the spare drill
===========================================

Release 1.2 makes the base layers final, so the block carries spare cells
for metal-only fixes and fills its free rows with decap cells. The plan is
the specification's "Spare cells" and "Fill and decap", reviewed as cases
S6 to S15 of ``doc/design_review.rst``.

Spare groups
------------

``flow/spares.tcl`` runs after the timing-driven global placement. It
samples the rows every 2 um, picks group centres farthest-first until every
sample lies within 25 um of one, and makes a group of the mix at each. The
first mix (two flops a group) gave 840 cells in 34 groups, but at the
worst-placed row point only two groups lay within 50 um, so a patch there
found four flops (review case S6). Every group now has three ``clk`` flops,
and the five groups among mostly ``pclk`` registers two more on ``pclk``.

Placement log of commit ``432ec15``::

    spares: 34 groups over 4745 row samples, reach 25.0 um
    spares: 906 cells in 34 groups
    place: from every row point, the nearest spare group within 24.6 um, two within 44.1, four within 69.2
    place: twelve clk spare flops within 69.5 um of every row point

===========================  ==================================
item                         count
===========================  ==================================
groups                       34
spare cells                  906 (118.3 um2), 1.8% of 49,256
of them flops                102 on ``clk``, 10 on ``pclk``
of them clock gates          12
of them tie cells            136
gates                        646 (``INVx2`` 102, ``BUFx2`` 68,
                             ``BUFx4`` 34, ``NAND2x1`` 68,
                             ``NOR2x1`` 68, ``AOI21x1`` 68,
                             ``OAI21x1`` 68, ``AOI22x1`` 34,
                             ``OAI22x1`` 34, ``AO22x1`` 34,
                             ``XOR2x1`` 34, ``XNOR2x1`` 34)
placed cells with spares     49,256
placed cells without spares  48,350
===========================  ==================================

The first routed build with spares read setup +29.8 ps at SS after the ECO
stage. Its worst paths ran through the luma resampler's adders from the tap
line, whose gated branch was 43 ps later than the capture registers'. The
tree builder's skew bound went from 40 to 30 ps and timing repair aims
40 ps past zero, so that the threshold-voltage swap has room: the next build
read +63.2 ps after the ECO stage, with the clock limits met at every
corner.

The equivalence of the placed netlist with the RTL passes with the spares
in it, and the sign-off ``structure``, ``equiv``, ``rtl`` and ``gatesim``
checks pass without an entry for them. The scan, floorplan and gate
activity scripts leave the spares out and say so.

Decap fill
----------

The route and ``vt`` stages fill with ``DECAPx10`` to ``DECAPx1`` of each
flavour before the plain fillers. The netlist view leaves the decap cells
out, as it does the fillers (the first build with decap put 53,543 of them
into ``zblend.v``).

================  ==================
item              commit ``432ec15``
================  ==================
decap cells       53,543
decap area        12,437.8 um2
================  ==================

The kit's decap cells have no timing or power view and the machine has no
dynamic drop analysis, so neither their leakage nor their effect on supply
noise is in any figure. Sign-off DRC passes with them placed after routing.

Spare drill
-----------

``make eco_drill`` copies the routed block, runs the ECO stage's spare mode
(``flow/eco_spare.tcl``) with ``eco/drill_patch.tcl``, which puts
``spare_13_inv0`` and ``spare_13_inv1`` in series into
``u_coord_gen._1493_`` (one load, 0.6 um long), and judges the copy with
the sign-off ``frozen`` check against the routed block's final DEF, keeping
base layers, pins and outline (``signoff/zblend_drill.toml``). It is not
part of the release. On commit ``432ec15``::

    eco_spare: 4 nets to route: eco_drill_net0 eco_drill_net1 spare_13_tie_net0 u_coord_gen._1493_
    eco_spare: 0 router violations
    PASS  frozen       3 of 3 items passed, 86 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The touched path went from +241.2 to +199.7 ps of setup at SS and from
+97.9 to +113.5 ps of hold at FF, and the block's worst slacks did not move
(setup +32.0 ps, hold +14.1 ps). The spare mode took 11 s and the frozen
check 86 s. The stage was seen to fail on a patch that moves a cell that is
not a spare, and on one that leaves a load without a net.

A second drill, for review case S7, builds a register from spares on the
same net: ``eco/drill_register_patch.tcl`` feeds ``spare_13_flop0`` through
``spare_13_inv2`` (the flop has only ``QN``) and loads its output with
``spare_13_buf0``. The flop is already a sink of the ``clk`` tree, so the
patch wires no clock. On commit ``3b40499`` (``make eco_drill
DRILL_PATCH=eco/drill_register_patch.tcl
DRILL_BUILD=build/zblend_drill_register``)::

    eco_spare: 5 nets to route: eco_register_d eco_register_q spare_13_tie_net0 spare_13_tie_net2 u_coord_gen._1493_
    eco_spare: 0 router violations
    PASS  frozen       3 of 3 items passed, 102 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

The driver's worst paths went from +241.2 to +226.7 ps of setup and from
+97.9 to +86.4 ps of hold, and the block's worst slacks stayed at +32.0 ps
and +14.1 ps with the new register timed.

Not checked: the drills' copies got only the ``frozen`` check, not DRC,
LVS or the rest of sign-off, and both patches sit on a short net, so they
say little about the wire of a larger patch. No run patches a spare clock
gate (review case S7).
