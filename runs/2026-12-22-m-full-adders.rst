Full adder cells
================

The worst placed paths of the resamplers ran through chains of ``FAx1``,
the kit's only full-adder cell, which synthesis chose for the hand-written
carry-save trees. Eight of them in series took 640 ps of the 909 ps::

    Startpoint: u_ref_path.u_luma_resamp.column_value_q[1][14]$_DFF_P_
    Endpoint: u_ref_path.u_luma_resamp.horizontal_carry_q[22]$_DFF_P_
     ... _18328_/SN (FAx1_ASAP7_75t_R) ... _18352_/SN (FAx1_ASAP7_75t_L)
                             -55.1   slack (VIOLATED)

Synthesis now bars ``FAx1``, so the trees are built from other gates, and
placement bars it too. The same RTL was synthesized both ways and placed at
three densities:

=============================  ===========================  ===========================
figure                         with FAx1                    without FAx1
=============================  ===========================  ===========================
synthesized cells              37,997                       40,515
cell area, synthesized (um2)   5,333                        5,789
placed cells, density 0.62     41,472                       43,881
WNS at 0.55, 0.62, 0.70 (ps)   (+16.6, -55.1, -37.5) [1]_   -16.2, -25.6, -0.2
TNS at 0.62 (ps)               -524.6                       -51.4
=============================  ===========================  ===========================

.. [1] Measured on the netlist of the RTL before the last change (38,160 cells).

The spread of the placed slack fell from about 80 to 25 ps, and the
resampler and blend paths left the top of the list. The worst path is now
``mv_tuser`` to ``mv_tready``, a combinational path from input to output.
Cell area grows by 8.6%, the synthesized count by 6.6% and the placed count
by 2,409 cells. Routing and timing repair were not run.
