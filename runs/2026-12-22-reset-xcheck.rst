Reset X check
=============

``scripts/reset_xcheck.sh`` was run on the synthesized netlist (``synth.v``,
sha256 ``c73c764c...``) and on a netlist written by OpenROAD from the placed
DEF (``place.def``, sha256 ``cf968387...``). The simulator ran each in four
states from X, with the kit's cell models and their specify blocks off. Both
resets were held low for 8 ``pclk`` cycles and released together, with
``clk`` at 909 ps and ``pclk`` at 10 ns. Every input was held at its idle
value, with the APB request, ``n_prdata``, ``n_pready``, ``n_pslverr``,
``s_fsync`` and the test pins at known levels. The outputs were then sampled
at every ``clk`` edge for 64 ``pclk`` cycles.

These 19 outputs were checked, and none was X in either netlist:
``pix_in_tready``, ``ref_tready``, ``mv_tready``, ``win_valid``,
``win_sof``, ``pix_out_valid``, ``pix_out_user``, ``pix_out_last``,
``s_pready``, ``s_pslverr``, ``n_fsync``, the APB feedthroughs (``n_paddr``,
``n_pprot``, ``n_penable``, ``n_pwrite``, ``n_pwdata``, ``n_pstrb``),
``n_scan_en`` and ``n_test_mode``. The data outputs were logged without a
verdict::

    reset_xcheck: n_scan_out not checked, known
    reset_xcheck: pix_out_data not checked, X in 698 samples
    reset_xcheck: s_prdata not checked, known
    reset_xcheck: win_x not checked, X in 698 samples
    reset_xcheck: PASS, 19 outputs known after reset

``win_x``, ``win_y`` and ``pix_out_data`` stay X while their valid is low,
as data without a reset may. Both runs together took 2 seconds.

Seen failure
------------

In a copy of ``synth.v`` the ``RESETN`` pins of both core reset synchronizer
flops (``u_core_reset.stage1`` and ``stage2``) were moved from ``rst_n`` to
the tie-high net that drives their ``SETN``, so the core is never reset. The
script was run on it with ``RESET_SYNTH`` and exited with 1::

    ERROR: tests/reset_xcheck.sv:144: reset_xcheck: pix_in_tready is X in 698 samples, first at 80000
    ERROR: tests/reset_xcheck.sv:144: reset_xcheck: win_valid is X in 698 samples, first at 80000
    reset_xcheck: FAIL, 5 of 19 outputs X after reset
    reset_xcheck: FAIL (synth)

================  ================  ==========================
output            ``synth.v``       copy with ``rst_n`` cut
================  ================  ==========================
three ``tready``  known             X
``win_valid``     known             X
``win_sof``       known             X
``pix_out_*``     known             known
APB side          known             known
================  ================  ==========================

Note that ``pix_out_valid``, ``pix_out_user`` and ``pix_out_last`` stayed
known without the core reset. With ``pix_in_tvalid`` held low their valid
pipeline fills with zeros long before the resets are released, so for
those three outputs the check proves little on its own.

Not checked
-----------

The APB reset was not cut, and the run with ``s_test_mode`` at 1, where the
synchronizers are bypassed, was not made. The check is zero-delay and says
nothing about the release timing of the synchronizers.
