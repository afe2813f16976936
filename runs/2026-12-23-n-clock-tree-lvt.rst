Clock trees from LVT buffers
============================

Release 1.3 built both clock trees from SLVT buffers (``BUFx12f`` and
``BUFx16f``), including the SRAM buffers and the gates' subtrees. The vt
stage leaves the clock network alone, so after the swap those 456 buffers
held about half of the standard-cell leakage at SS (0.194 of 0.403 mW,
``runs/2026-12-23-f-leakage.rst``). ``flow/cts.tcl`` now builds every tree
from the LVT versions of the same two cells. The SRAM buffers are
``BUFx12f`` LVT too. Nothing else in the flow changed, and the runs below
start from the 1.3 base's placed database (same RTL, floorplan and
placement), so every difference comes from the tree.

Measuring the clock network
---------------------------

``make power_corners`` reported the clock network's power but not its cells.
It now also gives the count and leakage of the clock network's cells by
threshold voltage, and it fails if these do not add up to the report's clock
network line. A clock network cell is one that drives a clock net: tree
buffers, clock gates and any clock port buffer. On the 1.3 release views with
the 1.3 sign-off workload the script gives the same table as before, plus::

    clock network leakage      LVT              0.001       0.000       0.000
                               RVT              0.000       0.000       0.000
                               SLVT             0.193       0.029       0.018
    clock network cells        LVT                 20          20          20
                               RVT                  0           0           0
                               SLVT               494         494         494

The 494 are the 456 tree buffers and 38 of the 58 clock gates. To see the
sum check fail once, a copy of the script that looked at only the first 100
clock nets was run at SS on the new layout, and stopped with::

    power: FAIL the clock network's cells leak 0.0055 mW, the report's clock network 0.0471 mW

Trials
------

The tree builder picks the clock gates' sizes and flavours itself (all 58
leave placement as ``ICGx1`` RVT). Four trees went from the same placement
to the vt stage. The leakage is the stage's own figure with default
activity, so it ranks the trials but is not the release figure.

=====================================  =========  =========  =========  =========
trial                                  placed     cell area  std-cell   SLVT
                                       cells      um2        leakage    after
                                                             at SS, mW  the swap
=====================================  =========  =========  =========  =========
1.3, SLVT tree                         49,256     7,164.7    0.358      1,326
A: LVT tree                            49,985     7,294.2    0.224      877
B: LVT tree, SLVT gates barred         49,819     7,241.9    0.231      1,039
C: LVT tree, SLVT trunk (93 buffers)   49,550     7,187.2    0.255      932
D: B and C                             49,525     7,214.3    0.245      1,125
=====================================  =========  =========  =========  =========

The LVT tree is about 38 ps slower at SS, and the 5% OCV derate on it costs
setup before repair: after the tree, ``func`` setup at SS read -22.2 ps
(142 ends) against -17.1 ps (107 ends) with SLVT. Repair closes that at the
clock tree stage (+52.7 against +57.8 ps) and at global routing (+52.8
against +47.7 ps), and the vt stage ends at its +32 ps bound in every trial.
An SLVT trunk (C) takes back part of that setup (-19.7 ps after the tree) and
saves about 430 repair cells, but its 93 SLVT buffers leak more than the swap
then recovers. Barring SLVT gates (B) leaves more SLVT in the logic. The
LVT tree everywhere (A) leaks least, so no branch keeps SLVT. The tree builder
still makes 41 of the 58 gates SLVT (38 in 1.3), to drive the slower
subtrees.

The cost of A is hold repair and larger flops. The longer tree adds OCV
pessimism to the scan paths in ``shift``, and the clock tree stage put in
1,769 hold buffers against 1,314. Repair also left 417 more flops upsized
from ``SDFHx1`` to ``SDFHx2``, ``SDFHx3`` or ``SDFHx4``.

Result
------

Layout of commit ``3b70952`` on the 1.3 base RTL. Power comes from
``make power_corners`` with the activity of a sign-off ``power`` run on each
layout. Timing and clock figures come from the sign-off ``timing`` checks
(``--only timing``: all 8 passed) and ``make clock_report``. 1.3 is the
release views (the ECO, whose clock tree is the base's), and the clock
figures of 1.3's base and ECO are equal.

=======================================  ==============  ==============
figure                                   1.3             LVT tree
=======================================  ==============  ==============
clock network cells, SLVT / LVT / RVT    494 / 20 / 0    41 / 476 / 3
tree buffers, SLVT                       456             0
clock network leakage, SS / TT / FF mW   0.194 / 0.030   0.047 / 0.006
                                         / 0.018         / 0.003
std-cell leakage, SS / TT / FF mW        0.403 / 0.053   0.245 / 0.028
                                         / 0.033         / 0.018
SLVT share of the block                  2.7% (1,326)    1.8% (877)
placed cells (906 spares)                49,256          49,985
cell area                                7,164.7 um2     7,294.2 um2
utilization at the end                   56.1%           56.4%
setup at SS, ``func``                    +32.7 ps        +35.5 ps
hold at FF, ``func`` and ``shift``       +14.0 ps        +14.2 ps
sign-off clock arrival, ``clk`` SS       211.9 ps        241.9 ps
sign-off clock skew, port skew           23.4, 9.2 ps    21.4, 10.8 ps
power at TT (sign-off ``power``)         69.72 mW        69.75 mW
clock network, registers, other logic    4.06, 5.92,     3.68, 6.12,
at TT                                    7.96 mW         8.16 mW
=======================================  ==============  ==============

``make clock_report``, insertion delay and skew in ps (limits 350 and 80).
``func`` and ``shift`` give the same figures at every corner, since both
modes time the same trees at the same edges:

======  ================  ================  ================  ================
corner  ``clk`` 1.3       ``clk`` LVT       ``pclk`` 1.3      ``pclk`` LVT
======  ================  ================  ================  ================
SS      245.0, 35.6       283.2, 39.7       219.4, 13.0       254.0, 15.8
TT      192.6, 28.4       217.3, 31.4       171.9, 8.6        192.9, 10.3
FF      168.5, 27.2       181.8, 28.2       147.8, 8.9        159.6, 9.4
======  ================  ================  ================  ================

The latest ``clk`` pin at every corner is the SRAM ``g_ram[6]``, whose
buffer stands beside a leaf buffer 52 um from the macro's clock pin.

Power at TT does not move. The clock network's power falls by 0.38 mW, and
the registers and other logic take 0.40 mW more, from the larger flops and
the hold buffers on scan paths (a hold buffer between ``QN`` and ``SI``
switches with the data).

``make slvt_share`` (1.8%), ``make utilization`` and ``make liberty_agree``
pass on this layout.

The abstract
------------

``make lef_compare`` compares the outline and every pin's layer and shapes
with the released abstract (``LEF_BEFORE``, the 1.3 hand-off LEF). Against
this layout's LEF it passes with 449 pins. ``make lef_compare_moved`` moves
``clk`` by one M4 track in a copy of the 1.3 LEF, and the comparison fails
on that pin alone::

    lef_compare: pin clk: M4 west y 40.512 RECT 0 40.512 0.084 40.536 became M4 west y 40.608 RECT 0 40.608 0.084 40.632
    FAIL lef_compare: 1 difference in outline and pins

The new RTL
-----------

The 1.4 RTL as far as it had landed (``e091fa3``) was built in a scratch copy
with this tree. ``flow/floorplan.tcl`` sizes the core from the synthesized
cell area, so it was held at 492 rows to keep the 267.84 x 135.00 um outline.
The macros then stand where they did in 1.3, and ``make lef_compare`` passes.
The run gave 44,300 placed cells, 6,835.5 um2, setup +32.1 ps at SS and hold
+13.7 ps at FF after the vt stage, ``clk`` 295.7 ps of insertion delay and
45.2 ps of skew at SS (``pclk`` 251.5 and 18.4), and 0.222 mW of
standard-cell leakage at SS by the vt stage's default activity. Hold at
global routing read +6.6 ps there.

Not checked
-----------

Only the sign-off ``timing`` and ``power`` checks ran on this layout. DRC,
LVS, IR drop, the netlist simulations, equivalence, the scan and reset
scripts, the spare drill, the pair's flat timing and seam DRC were not run
on it. The pair's flat timing matters, because the tree's later arrival moves
the block's port timing. The new RTL's layout had no sign-off run, and its
leakage has no workload activity behind it. Only one seed of each trial was
run, so differences of about 100 cells between trials are within the noise.
