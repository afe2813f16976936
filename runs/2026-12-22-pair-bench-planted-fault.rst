Pair testbench on planted APB faults
====================================

The pair testbench (``tb/zblend_pair_tb.sv``) was run on two copies of the
RTL, each with one fault planted by hand in ``apb_regs.sv``. The copies were
kept under ``build/tb2/`` and ``rtl/`` was not changed. Both runs of the
testbench, ``+test=apb`` and ``+test=frames``, were built with the simulator
and run once on each copy, with ``clk`` at 909 ps and ``pclk`` at 10 ns.

The first fault is the one that the review found in the plan. ``sel_q`` is
cleared by ``presetn``, so a transfer that waits through an APB reset takes the
response of the instance above, and at ``u_hi`` that is the parent's tie-off
(``n_pready`` at 1, ``n_prdata`` at 0)::

    always_ff @(posedge pclk) begin
      if (!presetn) begin
        sel_q <= 1'b0;
      end else begin
        sel_q <= psel;
      end
    end

The second fault swaps the arms of the response multiplexer, so that
``s_prdata = sel_q ? n_prdata : prdata_q``.

Results
-------

``+test=apb`` fails on both copies. On the first copy the read that waits
through the shared APB reset completes in reset with 0, for each instance::

    ERROR @7589000: APB read of 0x088: pready high while presetn is low
    ERROR @7624000: APB read of 0x088 completed in APB reset
    ERROR @7624000: u_lo read through the APB reset: 0x00000000 err 0
    ERROR @9404000: u_hi read through the APB reset: 0x00000000 err 0
    0 frames checked, 18 errors
    BENCH FAIL

On the second copy every read of ``u_lo`` returns the data of ``u_hi``'s
response, and the STATUS poll of ``u_hi`` never sees PENDING fall::

    ERROR @12064000: u_hi: STATUS.PENDING stayed set
    ERROR @12094000: u_lo read 0x000: 0x00000000 err 0, expected 0x00000001 err 0
    0 frames checked, 513 errors
    BENCH FAIL

=================  ===============  ==========================  ==================
run                ``rtl/``         ``sel_q`` reset by presetn  response mux swapped
=================  ===============  ==========================  ==================
``+test=apb``      PASS             FAIL, 18 errors             FAIL, 513 errors
``+test=frames``   PASS             PASS                        FAIL, 1 error
=================  ===============  ==========================  ==================

The ``rtl/`` column is the pair sign-off run
``signoff run signoff/zblend_pair.toml --only design,bench`` on the RTL as
committed, in which all six runs passed.

Not checked
-----------

``+test=frames`` passes with ``sel_q`` reset by ``presetn``, because it
applies no APB reset during a transfer. The first fault is therefore caught
by ``+test=apb`` alone. The copies were not synthesized, so neither fault was
tried on a netlist.
