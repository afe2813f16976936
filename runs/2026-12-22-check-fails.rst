Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.tcl`` was run on a copy of the placed DEF in which
macro A0 (``u_ref_path.u_ref_buf.g_ram[0]``) was turned from ``FN`` (MY) to
``N`` (R0), so that its pins face the west region instead of channel 1::

    $ sed 's/\(g_ram\\\[0\\\].* FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' place.def > place_flipped.def

The check failed on that target alone and exited with 1::

    PASS utilization: 53.3% at the floorplan, target 53%
    PASS outline: core 261.36 x 130.68 um, width over height 2.000
    FAIL macros: 8 reference and 2 motion macros, wrong: {A0 R0}
    PASS keep_outs: 0 rows inside a macro halo
    PASS pins: 447 ports checked
    PASS layers: signals on M2 to M6, supply wires above M6:
    PASS scan: 8 chains hold 7395 of 7395 scan flops
    check: 1 targets missed

On the placed DEF as written by the flow every target passed. A DEF that
cannot be read stops the script with an error, and the run exits with 1.
