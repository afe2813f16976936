Scan chains of the APB side
===========================

An early sign-off run on the placed DEF, with a configuration written for
the trial outside the repository, passed but noted four scan ports that were
timed only by the crossing bound::

    note: timed by set_max_delay alone, with no port budget: n_scan_out[5], n_scan_out[7], presetn, rst_n, s_scan_in[5] and 1 more

The chains were divided by flop count and ordered by x, so the two pclk
chains took whatever port indices their columns fell on, while the
constraints timed every scan port on ``clk``. The scan step now gives clk
chains 0 to 5 and pclk chains 6 and 7, and both constraint files time
``s_scan_in[6:7]`` and ``n_scan_out[6:7]`` on ``pclk``. The second early run
named only the two resets, which are bounded by design.

=======================  =====================  ==============
figure                   before                 after
=======================  =====================  ==============
ports without a budget   6                      2 (resets)
chain lengths, clk       957 to 958 (6 chains)  959 to 960
chain lengths, pclk      825 (2 chains)         825
WNS at SS, func          -40.8 ps               -35.3 ps
=======================  =====================  ==============

The RTL changed between the two runs (34,270 to 35,946 cells), so the slack
figures are not a comparison of the scan change. Shift timing, hold repair
and a scan shift simulation were not run.
