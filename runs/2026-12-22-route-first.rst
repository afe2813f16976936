First routed layouts and their sign-off timing
==============================================

Three runs took a placement through the clock tree, global and detailed
routing, the timing ECO and the views. Run 1 started from the placement of
05:47, runs 2 and 3 from that of 05:58 (5,455 ``clk`` sinks against 5,570).
Global routing left no overflow in any run. A few gcell edges went over the
capacity that the layer adjustment of 0.25 leaves, with free tracks left on
each, and the detailed router ended with no violation. Timing met on the
global routes with margin, so every run went on to detailed routing.

Routing moved hold at FF from the 12 ps that the repairs aim at down to 2 to
5 ps once the wires were extracted. The ECO stage repaired hold on the
extracted parasitics back to about 13 ps, with 260 to 300 buffers, and left
setup as it was.

Sign-off's ``slack`` and ``electrical`` checks were run on each final layout
(``--only slack,electrical``). Run 1 failed ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: win_ready

Timing repair had taken out the port buffer of ``win_ready``. The ECO now
puts a buffer on every port whose net meets logic (the clocks and the two
constant test pins aside). On run 1's routed database it added exactly one,
on ``win_ready``. Run 2 then failed on slew::

    fail slew/func/SS: 2 pins over; worst hold7785/A 0.3441 ns (at most 0.32), hold7790/A 0.3202 ns (at most 0.32)

Hold buffers from the clock tree stage loaded a net that had met its slew
limit before. The stage reports had shown it (``route_electrical.rpt``), but
no figure counted it. ``repair_design`` now runs after the hold repairs of the
clock tree, global route and ECO stages, and every stage writes
``electrical_violations`` to its figures. Run 3 passed both checks.

====================================  ==============  ==============  ==============
figure                                run 1           run 2           run 3
====================================  ==============  ==============  ==============
placement                             05:47           05:58           05:58
setup WNS, SS func, global route      +11.1 ps        +11.4 ps        +11.4 ps
hold WNS, FF, global route            +12.3 ps        +12.5 ps        +10.6 ps
edges over adjusted capacity          6               3               1
setup WNS, SS func, routed            +15.1 ps        +16.7 ps        +16.8 ps
hold WNS, FF, routed                  +2.2 ps         +3.2 ps         +4.9 ps
router violations                     0               0               0
setup WNS, SS func, after ECO         +15.1 ps        +16.7 ps        +16.8 ps
setup WNS, SS shift, after ECO        +734.7 ps       +728.7 ps       +728.8 ps
hold WNS, FF, after ECO               +13.8 ps        +13.0 ps        +12.9 ps
slew and load violations, after ECO   not counted     1               0
sign-off setup slack, SS              41.4 ps         45.8 ps         37.0 ps
sign-off hold slack, FF               13.6 ps         12.7 ps         12.8 ps
sign-off ``electrical``               fail (port)     fail (slew)     pass
====================================  ==============  ==============  ==============

TNS was 0 at SS and FF in both modes after every repair. The flow times
``func`` paths with its own mean-arrival reference, and sign-off read 20 ps
more setup slack in run 3, where the worst path runs from ``mv_tuser`` to
``mv_tready`` through 115 ps of logic between two 360 ps port budgets.

On run 3, sign-off's ``placement``, ``macros``, ``grid``, ``routing`` and
``clocks`` checks also passed (no router violation, 14 ps of register skew,
195 ps of latency, port skew 8 ps against 45 ps), ``antenna`` was N/A for
the kit, and ``drc`` and ``lvs`` passed on its GDS. The deck ran on 76 of
the die's 378 windows, and the fakeram macros were black boxes there. A rerun
of run 3 with the final scripts (the SPEF read again after each SDC in the
stage reports, and the global-route gate at 10 ps) gave the same figures.

The project's own checks on run 3's views all passed:

=========================  ==============  ==============  ==============
check                      SS              TT              FF
=========================  ==============  ==============  ==============
``clk`` insertion delay    231.8 ps        186.7 ps        164.6 ps
``clk`` skew, macros in    31.5 ps         29.7 ps         30.2 ps
``pclk`` insertion delay   191.3 ps        150.9 ps        130.4 ps
``pclk`` skew              5.3 ps          5.0 ps          5.5 ps
worst model difference     8.8 ps          7.0 ps          5.6 ps
=========================  ==============  ==============  ==============

The latest ``clk`` sinks are SRAM clock pins. The SLVT share is 9.4% and the
core utilization 54.9% at the end (53.4% at the floorplan).

.. image:: zblend_route.png

Not run here: sign-off's function, logic, power and IR groups, and the scan
shift, four-state and flat pair checks. The SRAM views are typical only, so
the slack of paths through the macros is an estimate.
