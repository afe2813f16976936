Leakage recovery after routing
==============================

The SLVT share rose from 4.9% in release 1.0 to 13.5% in 1.1, where timing
repair took SLVT cells for the gated tree's extra stage. Release 1.2 swaps
cells to a higher threshold voltage after routing, where slack allows
(``flow/vt.tcl`` and ``flow/vt_swap.tcl``, the specification's "Threshold
voltages"). ASAP7's flavours of a cell share footprint and pins, so the
swap changes masters only and no wire moves.

Margin before the swap
----------------------

Timing repair aims 40 ps past zero setup at SS at the clock tree, global
route and ECO stages (5 and 10 ps before), so that the routed block has
slack to give back. The 1.2 layout read +55.4 ps after the ECO stage, with
SLVT at 5.8% (2,867 cells) before the swap, against 13.5% in 1.1.

First swap: the port paths
--------------------------

With every cell free, the swap took the block to its +32 ps bound:

::

    vt_swap: 2074 cells from SLVT to LVT, 4810 from LVT to RVT
    vt_swap: after SLVT 793, LVT 5892, RVT 42571 of 49256 cells, SLVT share 1.6%
    vt_swap: after func setup 32.0 ps at SS, hold 14.1 ps at FF

The pair's flat timing then failed at SS in ``func``::

    flat: func ss inputs       setup    -14.8 ps  hold     84.2 ps  pair inputs to their first registers
    flat: func ss outputs      setup     -9.0 ps  hold    112.8 ps  last registers to pair outputs

The pair reads a block's port paths about 58 ps tighter than the block's
own budgets (the 1.1 release record), and the swap had used that margin on
them. The cells between the ports and their first or last registers now
keep their flavour (12,491 cells), and the pair's flat timing passes again:
``func`` setup +26.1 ps at SS and hold +14.1 ps at FF.

Result
------

Commit ``432ec15``, ``vt`` stage log (the stage's own ``report_power`` with
default activity)::

    vt_swap: 12491 cells on port paths keep their flavour
    vt_swap: 35241 cells may change flavour
    vt_swap: 1541 cells from SLVT to LVT, 4129 from LVT to RVT
    vt_swap: after SLVT 1326, LVT 6040, RVT 41890 of 49256 cells, SLVT share 2.7%
    vt_swap: after func setup 32.0 ps at SS, hold 14.1 ps at FF
    vt_swap: done in 57 s

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
SLVT cells (share)                    2,867       1,326
                                      (5.8%)      (2.7%)
LVT cells                             8,628       6,040
RVT cells                             37,761      41,890
standard-cell leakage at SS           0.474 mW    0.358 mW
standard-cell leakage at FF           0.041 mW    0.030 mW
``func`` setup at SS                  +55.4 ps    +32.0 ps
``shift`` setup at SS                 +706.5 ps   +706.5 ps
hold at FF, both modes                +12.7 ps    +14.1 ps
====================================  ==========  ==========

Sign-off of that layout read setup +32.7 ps at SS and hold +14.0 ps at FF,
and every check but ``record`` passed.

Power at three corners
----------------------

``make power_corners`` times the final layout with the sign-off workload's
activity, one corner a session. Its TT total is within 0.3% of the sign-off
``power`` figure, since it reads the flow's extraction where sign-off
extracts its own. The SRAM figures are the typical view's at every corner
plus the specification's allowance, as in sign-off, so they are estimates.
Release 1.1 is its release build; 1.2 is the layout of commit ``432ec15``, which the release run on ``8c23b54`` built again to the same DEF.

======================================  =======  =======  =======
mW                                      SS       TT       FF
======================================  =======  =======  =======
1.1 standard-cell leakage               0.810    0.122    0.078
1.2 standard-cell leakage               0.404    0.053    0.033
1.1 standard cells, total               13.540   15.530   20.226
1.2 standard cells, total               13.012   15.650   20.415
1.1 block leakage, SRAMs included       2.099    1.411    1.367
1.2 block leakage, SRAMs included       1.693    1.342    1.322
1.1 block total                         65.317   67.307   72.004
1.2 block total                         64.786   67.425   72.192
======================================  =======  =======  =======

The sign-off ``power`` figure at TT is 67.13 mW for 1.1 and 67.23 mW for
this layout. Leakage of the standard cells halves at SS and falls by 57%
at TT, but it is under 1% of the block's power at TT, so the total barely
moves. The clock network takes 0.4 mW more than in 1.1 at TT (3.76 against
3.38 mW): its tree now has 112 spare flops among its sinks and a 30 ps skew
bound. Of the 0.404 mW of standard-cell leakage left at SS, 0.196 mW is in
the clock network, whose SLVT buffers the swap leaves alone.

Not covered: the decap cells' leakage (no power view), glitch power (the
activity comes from a zero-delay simulation), and the SRAMs beyond their
typical view.
