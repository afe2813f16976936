Power before and after clock gating
===================================

The figures after come from the release 1.1 run (``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``6b6ee11``,
``runs/2026-12-23-c-release.rst``), and those before from the release 1.0 run
on commit ``2feccbe`` (``runs/2026-12-22-t-release.rst``). Both are the
sign-off ``power`` check: the routed block with its extracted parasitics, at
TT, on the activity of the locked bench's workload run (``+test=workload``),
which is the same bench in both releases. The SRAMs have no power model, so
their share is the 2.5 mW and 0.4 mW a macro that the specification sets, an
estimate that is the same in both.

=========================  ==========  ==========  =========
power, mW                  1.0         1.1         change
=========================  ==========  ==========  =========
whole block                72.80       67.13       -7.8%
SRAM macros (estimate)     51.77       51.77       0
logic, without the macros  21.03       15.35       -27.0%
of it, clock network       5.19        3.35        -35.5%
of it, registers           9.29        5.17        -44.3%
of it, other logic         6.56        6.84        +4.3%
leakage, in the above      1.34        1.41        +5.3%
=========================  ==========  ==========  =========

The clock network is the clock power group of the sign-off report: the tree
buffers, the gates and the clock nets. The registers' own clock pins count
under registers, which is where most of the saving is. The other logic grew
with the gates' enable terms, the test net's buffers and the resizing of the
ECO.

How much the gates save depends on the workload. ``make gate_activity``
reads the workload's toggle rates on the final netlist and gives each gate's
share of open cycles:

================================================  ==========  =============
gates                                             flops       open
================================================  ==========  =============
pixel stages n to n+16, pixel counters, position  756         93.5%
reference path, edges n+3 to n+10                 1,871       74.8 to 76.3%
reference fill                                    386         8.8%
motion buffer                                     72          1.5 to 11.7%
coefficient table (``pclk``)                      1,024       2.8%
sets, interpolator, window, other counters        2,879       0 to 17.6%
================================================  ==========  =============

The pixel pipeline is busy in 93.5% of the workload's cycles, the share of
cycles with a pixel take. The reference path runs in 74.8%, because bypass
frames and the cycles between frames read no reference. The programmed and
active sets load only at writes and frame starts.

=====  ============  ===============  ==================================
clock  flops         behind a gate    clock edges at the flops, against
                                      an ungated block
=====  ============  ===============  ==================================
clk    5,642         5,356 (94.9%)    43.3%
pclk   1,652         1,632 (98.8%)    3.4%
=====  ============  ===============  ==================================

A workload with more line blanking or longer frame gaps than the bench's
would save more, and one with no bypass frames somewhat less in the
reference path. The 8% line blanking of the 8K60 stream is close to the
6.5% of idle cycles here.

Not checked: power at SS or FF, glitch power (the activity comes from a run
without cell delays), and the SRAMs' own power, which has no model.
