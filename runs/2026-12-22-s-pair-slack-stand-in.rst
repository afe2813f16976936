Pair slack and its flat-timing stand-in
=======================================

The pair's ``slack`` check was run again after the views gained both modes'
arcs and the seam gained wires (``build/pair_p3``). It still fails on the
pair's ports alone::

    fail output_setup/func/SS: -0.24839 ns, u_hi/pix_out_valid to hi_pix_out_valid; 113 of 200 endpoints miss
    fail hold/func/SS:  -0.18429 ns, hi_pix_in_tvalid to u_hi/pix_in_tvalid; 430 of 488 endpoints miss
    fail output_setup/func/TT: -0.062824 ns, u_hi/n_scan_out[1] to n_scan_out[1]; 13 of 200 endpoints miss
    fail hold/func/TT:  -0.14736 ns, hi_ref_tdata[75] to u_hi/ref_tdata[75]
    fail hold/func/FF:  -0.1329 ns, hi_ref_tdata[52] to u_hi/ref_tdata[52]
    fail hold/shift/SS, TT, FF: the same paths as in func

The 28 other items (register-to-register setup and hold, input setup, output
hold at every corner and mode, and the clock items) pass. The constraints
count port budgets from ``at_mean_arrival``, which leaves hardened blocks out
of the registers it averages. The pair has no register of its own, so the
budgets count from a clock arrival of 0, while each block's Liberty arcs
carry the block's own clock latency (196 ps at SS). Every failing path is a
port path: pair input to a block's input pin (hold) or a block's output pin
to a pair output (setup). The row stays open as a fault of the check.

Stand-in
--------

``make flat_timing`` reads both routed block netlists with their SPEFs under
the pair's netlist and SPEF, one session for each mode and corner, so the
registers inside the blocks set the mean arrival. Its ``inputs`` and
``outputs`` groups cover the same port paths (``-from`` every input but the
clocks, ``-to`` every output). On the layout of commit c4db388::

    flat: func ss inputs    setup   28.6 ps  hold  83.3 ps
    flat: func ss outputs   setup   30.3 ps  hold  93.3 ps
    flat: func ff inputs    setup  246.0 ps  hold  33.0 ps
    flat: func ff outputs   setup  191.8 ps  hold  45.9 ps
    flat: shift ss inputs   setup 1385.0 ps  hold  83.3 ps
    flat: shift ss outputs  setup 1385.0 ps  hold  93.3 ps
    flat: shift ff inputs   setup 1656.5 ps  hold  33.0 ps
    flat: shift ff outputs  setup 1656.5 ps  hold  45.9 ps

Flat timing runs SS and FF, not TT. The TT items of the check lie between
the two, and are not timed flat.
