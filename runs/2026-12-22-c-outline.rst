Outline and the north macro row
===============================

The floorplan check failed on the first full-size floorplan in two ways. The
north macros ended 36 nm above the core, because macro placement puts the
macro pins on the M4 tracks (0.048 um pitch) and moved each north macro up to
the next track. The utilization was also off target after the first fix,
which rounded the row count up to the next row that puts the north macros on
a track::

    FAIL macros: ... wrong: {A0 MY not flush} {A2 MY not flush} {B0 R0 not flush} {B2 R0 not flush}
    FAIL utilization: 51.5% at the floorplan, target 53%

The core height is now the row count nearest the target for which the north
row starts on an M4 track, and the flop area is counted at the size of the
scan flops that replace the flops in the same stage.

==========================  ===================  ===================
figure                      before               after
==========================  ===================  ===================
core                        265.68 x 132.84 um   261.36 x 130.68 um
utilization at floorplan    51.5%                53.3%
north macros                36 nm over the core  flush
==========================  ===================  ===================

The placed slack of these runs moved between -35 and -92 ps with the outline
alone, so a single placement does not rank two settings. Routing was not run.
