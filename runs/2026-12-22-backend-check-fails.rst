Back-end checks on bad inputs
=============================

Each back-end check was run once where it must fail, on the views of the
routed layout of 05:47 (clock and model checks) and of 05:58 (SLVT share and
utilization). Each failed on the bad input alone and exited with 1. On the
real input every one passed.

Clock report with a skew limit of 20 ps instead of 80::

    $ MAX_SKEW_PS=20 CORNER=ss CLOCK_DEF=... CLOCK_SPEF=... scripts/clock_report.tcl
    FAIL clock clk at ss: 5580 pins, insertion delay 225.8 ps (limit 350), skew 27.1 ps (limit 20)
    PASS clock pclk at ss: 1652 pins, insertion delay 190.7 ps (limit 350), skew 8.9 ps (limit 20)

Liberty agreement on a copy of the SS model in which the late clock-to-output
arc of ``pix_out_valid`` was made 25 ps slower, in both its rise and fall
tables::

    agree: ss, 862 figures compared, 1 over 10 ps, 0 timed on one side only
        pix_out_valid clock_to_output_late       block     120.2  model      94.0  difference   26.2 ps
    FAIL liberty agreement at ss

A first edit, of the early arc's rise table alone, was not caught. The early
output time takes the smaller of rise and fall, and the fall table was then
the smaller, so the edit changed no timing. An edit of a model must move the
arc that timing uses for it to show.

SLVT share with a limit of 4%::

    slvt: 45361 cells, LVT 6130, RVT 37041, SLVT 2190
    FAIL SLVT share 4.8% (limit 4%)

Utilization with an end limit of 54%::

    PASS utilization at the floorplan 53.4% (target 53% within a point)
    FAIL utilization at the end 55.1% (limit 54%)

A missing DEF, SPEF or model makes each script print the path and exit
with 1 before it reads anything.
