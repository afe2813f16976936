Pair bench for release 1.4
==========================

Release 1.4 takes review case B1 into the RTL and drops the hold branches of
registers whose gate already holds them. With ``s_scan_en`` at 1 every gate
is open, so those registers load on every edge and the traffic through the
block is lost. Two changes to ``tb/zblend_pair_tb.sv`` follow from that, each
in its own commit. The locked block bench and the agent are unchanged.

Changes
-------

``+hold_in_reset`` in every pair run
    Every entry of ``bench.plusargs`` in ``design.json`` takes
    ``+hold_in_reset``, so the agents hold each output to the interface
    through a core reset (data kept, ``pix_out_user`` and ``pix_out_last``
    0). The agent reads the plusarg into its variable ``hold_in_reset`` at
    start, and the pair bench writes that variable in both agents whenever
    ``s_scan_en`` changes: 0 while it is 1, the plusarg's value otherwise.
    In shift the output registers pass scan data, so the check cannot apply
    there.

``open_gates`` case
    The old case ran checked frames with the gates open and required them
    bit-exact, which the 1.4 RTL no longer promises. The case now does the
    following:

    1. Enter test mode with ``s_scan_en`` 1 under both resets and release
       them. With the gates open no APB transfer is made, so the read
       through the resets and the readback after them are left out here.
    2. Drive random data for 1,500 ``clk`` cycles on ``s_scan_in``, on every
       APB pin (both selects included) and on all three streams of both
       instances. No beat carries a start marker and ``s_fsync`` stays low,
       so each instance drops the beats and starts no frame.
    3. Drop ``s_scan_en`` in capture for 20 cycles, then leave test mode
       under both resets with the usual read through them and readback.
    4. Reset the core alone for 4 cycles and run one checked frame in each
       instance (2x1 and 1x2 tiles) with the pixel source pausing.

    From step 1 to the end of step 4, every control output is checked for X
    and Z at each edge of its clock: the three ``tready``, ``win_valid``,
    ``win_sof``, ``pix_out_valid``, ``pix_out_user`` and ``pix_out_last`` of
    each instance and ``n_fsync``, ``n_scan_en`` and ``n_test_mode`` at
    ``clk``, and ``s_pready``, ``s_pslverr``, ``n_penable`` and ``n_pwrite``
    at ``pclk``. The run prints how many edges were checked (16,028 ``clk``
    and 1,456 ``pclk`` edges in the ``resets,test_mode,open_gates`` run of
    the sign-off runs below). The pair has no interrupt or status output.

Results
-------

Every sign-off run below is
``signoff run signoff/zblend_pair.toml --only lock,design,bench -j 3`` on the
twelve pair runs (``lock`` left out on the scratch copies, where it has no
lock to compare with). The RTL copies were made from the 1.4 work: commit
2c62f1a folds ``eco/output_reset.patch`` into ``rtl/``, e091fa3 is a
midway commit of the gated groups, and 6b0b931 is the last commit of that
work when these runs were made, with the specification's gate table. The four-state runs use the
simulator on the same files, from power-up.

=================================  =========  ============  =======  =======
run                                1.3 base   2c62f1a (B1)  e091fa3  6b0b931
=================================  =========  ============  =======  =======
sign-off ``bench``, 12 runs        10 pass    12 pass       12 pass  12 pass
``resets`` in its run              38 errors  pass          pass     pass
``test_mode`` in its run           10 errors  pass          pass     pass
``open_gates`` in its run          pass       pass          pass     pass
``errors``                         20 errors  pass          pass     pass
``open_gates`` alone, four states  pass       pass          pass     pass
``resets,test_mode,open_gates``,   B1 errors  pass          pass     pass
four states                        only
old ``open_gates``                 pass       not run       fails    not run
=================================  =========  ============  =======  =======

On the 1.3 base every error in the two failing runs is B1, at the core
resets of ``resets`` and ``test_mode`` and in ``errors``::

    ERROR u_lo @24493000 cycle 26946: in reset: pix_out_data=0x00170 user=0 last=0, expected data 0x000b4, user 0 last 0
    ERROR u_lo @12766000 cycle 14045: in reset: pix_out_data=0x001f3 user=0 last=0, expected data 0x7617f, user 0 last 0

The pair's ``commit_reset`` passes on the base, unlike the block's. Each of
its core resets comes after both frames have finished, so no pixel is in
the output stage when the reset falls.

The old case passed on the base within its run, and was run alone on
e091fa3, where it fails as expected. The set reads back 0 after the resets
because the programmed set's registers load from the idle APB pins on every
``pclk`` edge in shift, and the frame with the gates open then stops on the
RTL's own stream assertion::

    ERROR @354000: u_lo read 0x000: 0x00000000 err 0, expected 0x00000001 err 0
    %Error: frame_ctrl.sv:755: Assertion failed in zblend_pair_tb.dut.u_lo.u_frame_ctrl

A first version of the new case kept the readback of step 1 and failed on
e091fa3 the same way (96 errors), which is why step 1 now makes no APB
transfer.

The 1.4 RTL makes the bench slower. Run back to back twice at a load
average of 6 to 8 on 15 cores, the twelve runs took 30.6 and 29.1 s of
simulation in all on the 1.3 base, and 35.7 and 39.3 s on 6b0b931. Sign-off
warns above 40 s, because gate simulation and mutants repeat the runs (it
did so once on e091fa3, with 46 s at a load average of 12). In the second
pair of runs every run was slower on 6b0b931 except ``dr3``, most of all
``commit_reset`` (1.5 s to 3.9 s).

Failing inputs
--------------

Two faults were planted in copies of the RTL, with ``rtl/`` left as it is.

Scan data kept through a reset
    In ``frame_ctrl.sv`` the pixel stream's skip count ``pix_skip`` loads
    ``{pix_in_tlast, mv_tlast, ref_tlast}`` while ``gates_open`` is 1, and
    its reset term is removed. On copies of both the 1.3 base and 6b0b931
    the new case fails, alone and in its run, because the pixel stream then
    drops the next frames::

        ERROR @65892000: u_lo frame 0: 0 of 4096 pixels came out
        ERROR @65892000: u_hi frame 0: 0 of 4096 pixels came out

    In the ``resets,test_mode,open_gates`` run, ``resets`` and
    ``test_mode`` pass on the 6b0b931 copy and show only their B1 errors on
    the base copy, so the lost reset is seen by ``open_gates`` alone.

Unknown control output in shift
    In the base's ``gain_blend.sv`` ``pix_out_last`` takes ``1'bx`` while
    ``gates_open`` is 1. In four states the case fails at the first ``clk``
    edge with the gates open (3,084 errors)::

        ERROR @186000: u_lo control output unknown: tready (pix, ref, mv), win valid and sof, pix_out valid, user and last 0000000x

    The sign-off bench simulates in two states, where the X became 1. The
    run failed there as well, on the check of the marks between pixels
    (``pix_out_user or pix_out_last high between pixels``), not on the X
    check.

What the pair bench checks less
-------------------------------

- No frame runs with the gates open. The old case checked two frames,
  bit-exact, with every gate open and the pixel source pausing.
- Entering test mode with the gates open makes no APB transfer. The read
  through both resets and the readback are still made on every other entry
  and exit of test mode.
- The agents' check of the output through a core reset is off while
  ``s_scan_en`` is 1.
- The X and Z check has effect only in a four-state simulation. The
  sign-off runs are two-state, and the four-state runs above were made by
  hand. No make target or CI step runs them.
- The RTL has no scan chains (``n_scan_out`` is tied to 0), so the data on
  ``s_scan_in`` reaches no register. In the RTL, shift changes the registers
  behind the gates only through their functional inputs. The shift phase
  runs at the ``clk`` period of the run (909 ps), not at the 10 ns of
  ``shift``.
- ``n_scan_out`` is not checked for X.

Not run
-------

Gate simulation, coverage and mutants of the pair were not run with the new
case. The X fault was planted in the base only.
