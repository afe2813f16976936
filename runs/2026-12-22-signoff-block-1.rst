First whole sign-off of the block
=================================

The first whole ``signoff run signoff/zblend.toml`` ran on the layout of run
``2026-12-22-backend-3`` (RTL of commit 10f33da, 32 coefficient phases). It
took 18 minutes with 6 jobs. 25 checks passed, and four failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: win_x[0], win_x[1], win_y[0], win_y[1]
            fail unread_input: mv_tdata[28], mv_tdata[29], mv_tdata[30], mv_tdata[31]
    FAIL  crossings    3 of 7 items passed
            fail reset/rst_n: presetn to u_apb_regs.a_gain_q[0][0]: stage 1 of 2 ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: ERROR @0: n_fsync=1, expected s_fsync of the previous cycle (0)
    ERROR record       runs/signoff.csv has no row for zblend

Causes and fixes:

- The constant and unread bits are part of the format: a window corner is a
  multiple of 4, and motion bits 31:28 carry nothing. They are listed under
  ``[[allow]]`` with that reason.
- Synthesis built the reset bypass ``test_mode ? arst_n : stage2`` as a mux
  with a consensus term, ``(presetn | q)``, which the case analysis on
  ``s_test_mode`` cannot cut. The raw ``presetn`` then reached every register
  that the synchronized reset clears. Each leg of the bypass is now a kept
  AND, and synthesis keeps the synchronizers whole.
- The ``s_fsync`` pin register has no reset, and the bench judged ``n_fsync``
  from the first edge. Netlist simulation starts from random states, so the
  bench now judges it from the second edge on.
- The first crossing entries were too broad (a qualified entry took the error
  acknowledge synchronizers). They now list the handshake registers first.

==============================  ==================
figure (sign-off, this run)     value
==============================  ==================
setup slack, SS                 +37.0 ps
hold slack, FF                  +12.8 ps
clock latency, clk              195 ps
clock skew                      14 ps
IR drop                         1.63% (11.4 mV)
power (workload)                72.6 mW, 51.8 mW of it the SRAMs
die                             267.84 x 135.00 um
utilization                     55.2%
DRC                             pass (76 of 378 windows)
==============================  ==================

The SRAM views are typical only, so paths through them, power and IR drop
are estimates.
