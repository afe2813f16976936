Static IR drop of the pair
==========================

The pair's ``ir`` check read VSS 3.29% and VDD 1.51% against the pair's
share of 1% of the supply. Run ``build/pair_p3`` of this session
(``--only parasitics,power,ir,...``, each block at the 72.8 mW of its own
whole run) gave the same figures::

    fail drop/VDD: 1.5076 % (at most 1), 10.6 mV at u_hi (139.104, 208.608)
    fail drop/VSS: 3.2884 % (at most 1), 23 mV at u_hi (139.104, 208.224)
    note: static, with ideal supplies: VDD over its 27 pin shapes on M7; VSS over its 27 pin shapes on M7

Diagnosis
---------

The check feeds each rail over the pair's 27 M7 supply straps along their
whole length, so the feed points are the straps that the parent's M8 lands
on. Both nets are built alike in the pair's DEF: 27 M7 straps of 0.544 um
each, 916 V6 arrays of 4 by 7 cuts on VDD and 884 of 4 by 7 plus 20 of 4 by 4
on VSS (the smaller arrays where the outer VSS strap only partly covers the
blocks' pins), and every one of the 16 M6 supply pins of each net in both
blocks is crossed by every strap. The blocks' LEF pins are symmetric (16 M6
straps a net, 265.68 um long).

``ir/VSS.voltage.csv`` puts each block's current on one terminal at the
middle of its pin boxes, ``u_hi`` at (139.104, 208.224) for VSS and
(139.104, 208.608) for VDD. ``ir/VSS.current.csv`` shows where it goes: the
analysis draws the block's current at x = 139.104 um on each of its 16 M6
straps, 6.5 mA a strap, and the largest currents run along M6 from there to
the nearest M7 crossing::

    VSS  M6 (139.104, 8.424) to (143.316, 8.424)   3.937 mA   4.2 um to the crossing
    VDD  M6 (137.916, 8.808) to (139.104, 8.808)   5.687 mA   1.2 um to the crossing

With the straps in a 10.8 um pattern, the nearest VDD strap was 1.2 um from
the blocks' middle column and the nearest VSS strap 4.2 um (6.6 um on the
other side). At about 1.3 ohm per um of M6 strap, that distance sets the
drop, so VSS read about twice VDD.

Fix
---

``flow/pair/pdn.tcl`` now places the M7 straps in VDD and VSS pairs, 0.544 um
wide and 0.544 um apart, with the pairs at the same 10.8 um pitch. The offset
is taken from ``u_lo``'s placement so that one pair straddles the blocks'
middle, each strap centred 0.544 um from it (VSS at x = 138.56 um, VDD at
139.648 um in the pair). The number of straps, vias and feed points is
unchanged.

``signoff run signoff/zblend_pair.toml --only ir`` (``build/pair_ir3``)::

    drop/VDD 0.87071 % (at most 1), 6.09 mV at u_hi (139.104, 208.608)
    drop/VSS 0.87071 % (at most 1), 6.09 mV at u_hi (139.104, 208.224)

Drop over both levels
---------------------

``scripts/ir_sum.py`` (``make ir_sum``, run by ``make signoff``) adds each
rail's worst drop of the block's and the pair's sign-off reports and fails
above 3%. On the reports before the fix it failed::

    rail    block %   pair %    sum %
    VDD       1.623    1.508    3.131  over
    VSS       1.629    3.288    4.917  over
    FAIL ir sum

and after it::

    VDD       1.623    0.871    2.494  ok
    VSS       1.629    0.871    2.500  ok
    PASS ir sum

Limits of the estimate
----------------------

The SRAM views have no power model, so the block's 72.8 mW holds estimates
for its ten macros, and the pair's figure follows from it. The analysis
draws a block's current at one column, which is harsher than the block's
spread load, so the parent must keep a strap pair over that column
(``doc/integration.rst``).
