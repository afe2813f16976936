Reset pins in functional mode
=============================

After the scan chains were given ends near their ports, the worst placed
paths started at ``rst_n``, which the functional constraints bound to 909 ps.
Synthesis had merged the test bypass of the core reset synchronizer with the
logic behind it into a gate the timer cannot resolve: with ``s_test_mode``
at 0 its output no longer depends on ``rst_n``, but the other inputs are not
constant, so the path stays timed::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_frame_ctrl.pix_tile_x[2]$_SDFFE_PP0P_
        ...  _5532_/Y (OA222x2_ASAP7_75t_SL) ...
                             -64.1   slack (VIOLATED)

Two ways to keep the bypass apart in synthesis were tried and gave the same
structure: keeping the synchronizer's output net, which synthesis renamed
instead, and keeping a border around ``reset_sync``. The functional
constraints now cut the paths from ``rst_n`` and ``presetn`` to data pins and
outputs, which are false while ``s_test_mode`` is 0. The bound to the
synchronizers' own reset pins stays, and the shift constraints time the
bypass in full.

=====================  ==================  ==================
figure                 before              after
=====================  ==================  ==================
synthesized cells      35,946              35,981
WNS at SS, func        -64.1 ps            -25.5 ps
TNS at SS, func        -518.8 ps           -89.2 ps
worst path             ``rst_n`` to data   ``u_chroma_resamp``
=====================  ==================  ==================

Whether sign-off accepts a false path from a reset pin to every data pin was
not yet checked: the early run judges only that the exception matches paths.
