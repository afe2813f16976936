Whole sign-off of the block after RTL freeze
============================================

``signoff run signoff/zblend.toml --record`` ran on the layout built by
``make final`` from the RTL of the freeze commit (the registered tready
of 9182db4, and simulation checks that start at the first reset), with 8
jobs. It ended on SIGNOFF PASS. The run before it, on commit 9182db4, failed
only the exceptions check: the reset false path to outputs matched no path,
since no output depends on a reset pin once every tready is registered. That
exception was removed (b0a8b12).

::

    PASS  lock         2 of 2 items passed,
    N/A   frozen       the configuration freezes nothing 
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed,
    PASS  size         2 of 2 items passed,
    PASS  structure    7 of 7 items passed,
    N/A   antenna      the kit has no antenna
    PASS  equiv        6 of 6 items passed,
    PASS  crossings    7 of 7 items passed,
    PASS  placement    4 of 4 items passed,
    PASS  grid         7 of 7 items passed,
    PASS  lvs          7 of 7 items passed,
    PASS  coverage     3 of 3 items passed,
    PASS  bench        16 of 16 items passed,
    PASS  parasitics   3 of 3 items passed,
    PASS  electrical   13 of 13 items passed,
    PASS  slack        39 of 39 items passed,
    PASS  corners      11 of 11 items passed,
    PASS  power        4 of 4 items passed,
    PASS  macros       11 of 11 items passed,
    PASS  routing      6 of 6 items passed,
    PASS  ir           2 of 2 items passed,
    PASS  rtl          7 of 7 items passed,
    PASS  gatesim      24 of 24 items passed,
    PASS  clocks       16 of 16 items passed,
    PASS  constrained  19 of 19 items passed,
    PASS  exceptions   3 of 3 items passed,
    PASS  sdc          21 of 21 items passed,
    PASS  drc          3 of 3 items passed,
    PASS  mutants      2 of 2 items passed,
    N/A   levels       no macro is a hardened
    PASS  goals        2 of 2 items passed,
    N/A   faults       no [[fault]] is listed for
    N/A   record       16 figures were written to
    SIGNOFF PASS         zblend: 28 passed; not applicable:

Mutant survivors (90% caught, bar met)::

    survivor 16: rtl/zblend.sv:297: ref_hold_data[114] stuck at 1
    survivor 17: rtl/reset_sync.sv:33: u_apb_reset.arst_n stuck at 0 in 'arst_n & test_mode'
    survivor 19: rtl/frame_ctrl.sv:405: 'ref_held && ref_open' stuck at 0
    survivor 103: rtl/frame_ctrl.sv:402: 'ref_first || !ref_user' stuck at 1

Three of them show that no bench case lets a reference beat with an
unexpected marker wait in the holding register and enter the next frame.
The fourth shows that no case runs with ``s_test_mode`` at 1.

==============================  ==================
figure (sign-off, this run)     value
==============================  ==================
setup slack, SS                 +35.7 ps
hold slack, FF                  +12.3 ps
clock latency, clk              196 ps
clock skew                      17 ps
IR drop                         1.63% (11.4 mV)
power (workload)                72.8 mW, 51.8 mW of it the SRAMs
placed cells                    46,312 (41,433 synthesized)
die                             267.84 x 135.00 um
utilization                     55.6%
coverage                        99.1% lines, 98.2% branches
DRC                             pass (76 of 378 windows)
==============================  ==================

The project's scripts on the same layout (``make clock_report liberty_agree
slvt_share utilization``)::

    PASS clock clk at ss: 5645 pins, insertion delay 231.2 ps (limit 350), skew 29.5 ps (limit 80)
    PASS clock clk at tt: 5645 pins, insertion delay 183.1 ps (limit 350), skew 27.1 ps (limit 80)
    PASS clock clk at ff: 5645 pins, insertion delay 159.3 ps (limit 350), skew 27.3 ps (limit 80)
    PASS clock pclk at ss: 1652 pins, insertion delay 190.6 ps (limit 350), skew 7.7 ps (limit 80)
    PASS liberty agreement at ss, tt, ff: 862 figures compared, 0 over 10 ps
    PASS SLVT share 4.9% (limit 32%)
    PASS utilization at the floorplan 53.8% (target 53% within a point)
    PASS utilization at the end 55.2% (limit 60%)

The SRAM views are typical only, so paths through them, power and IR drop
are estimates. The sign-off's utilization (55.6%) and the project's script
(55.2%) count the macros' halo differently.
