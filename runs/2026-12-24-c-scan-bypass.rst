Scan through the macro bypass
=============================

Review case S3 left the registers behind the macros untested by scan: the
1.4 capture unload had 400 unknown bits in the crossbar's column flops, and
the comparison left them out (``runs/2026-12-23-d-scan-capture.rst``).
Release 1.5 gives each macro wrapper a bypass selected by ``s_test_mode``
and the test register ``macro_test_q``. The three scan targets now load
that register, refuse any unknown bit, and plant faults at the bypass.

All figures below come from the placed netlist of the 1.5 RTL (``rtl/`` as
in ``318849b`` and ``cfac512``), built with ``make PNR_THREADS=4 place``
(``place.def`` sha256 ``8b8b8b3ef3ab170a...``), and the scripts of
``07fde03``.

What changed
------------

``make scan_shift``
    The chain tracer finds the test register and fails if it is missing, is
    not a scan flop or sits on no chain. The shift bench follows the
    register through the whole shift, in the block and in both instances
    of the pair.

``make scan_capture``
    Every load sets the test register to 1, and the functional inputs are
    drawn at random for each pattern instead of being held idle. Every
    unloaded bit is compared, and an unknown bit, an unknown prediction or
    an unknown enable fails the run. The macros read unknown data in this
    simulation (``tests/scan_macros.sv``), since no load sets their
    contents. The behavioural models used before keep what the shift writes
    into them, so a netlist with the bypass stuck off still unloaded known
    bits and passed. A ninth capture is taken with ``rst_n`` low, and the
    test register must unload 0 after it. That is review case R5.1 on the
    netlist, kept in this target.

``make scan_capture_faults``
    The 256 enable faults run as before. Then 24 faults at the bypass are
    simulated over 128 patterns and compared with a good run of the same
    length. An unseen fault is listed with the gates of the flops that its
    site feeds and how often the good run opened them.

Shift and capture
-----------------

::

    scan_chains: test register macro_test_q$_SDFF_PP0_ on chain 3, position 163 of 940 counted from s_scan_in[3]
    scan_shift: test register of instance 0 on chain 3 at position 163: held the shifted bit on all 2229 cycles
    scan_shift: test register of instance 1 on chain 3 at position 1103: held the shifted bit on all 3169 cycles

The chains hold 939, 940, 940, 940, 940, 940, 825 and 825 flops, and the
test register is one of the 5,639 ``clk`` flops.

::

    scan_capture: unknown bits: unloaded 0, predicted 0, flops behind an unknown enable 0
    scan_capture: test register loaded with 1 and unloaded 1 in 8 of 8 patterns with rst_n high
    scan_capture: test register loaded with 1 and unloaded 0 after the capture under core reset
    scan_capture: PASS, 8 patterns and one under core reset

=========================================  ===================  ===================
figure                                     1.4 bench            this change
=========================================  ===================  ===================
unknown bits in the unload                 400 (1.4 layout),    0
                                           960 (this layout)
unknown bits left out of the comparison    all of them          none
captures under core reset                  0                    1
enable faults seen, stuck at 0 and 1       104, 118 of 128      120, 118 of 128
``make scan_shift``                        4.5 s                4.3 s
``make scan_capture``                      5.6 s                5.8 s
``make scan_capture_faults``               102 s (1.2 layout)   290 s, 4 at a time
=========================================  ===================  ===================

The 1.4 bench is the one of ``c7e1249``, which ``main`` kept until this
change. Its 960 unknown bits come from a run on this layout with the
unknown macro models. It loads the test register with a random bit, which
was 0 in two of its eight patterns. The shift and capture times of both
columns are from this layout, one after the other on the same machine.

Faults at the bypass
--------------------

Synthesis merged the bypass into the A/B select and moved the key's XOR
behind it, so no net of the placed netlist carries a wrapper's read bit.
``tests/plant_fault.py`` therefore plants a read-bit fault in two places.
It ties the macro's own read bit at the select, which covers the macro leg.
Each read of the pin that builds the test word bit (bit % 8 of
``{we, ce, addr}``) within that bit's select is replaced by a net that makes
the word bit equal the stuck value, and cells on the way that other bits
may share are copied. The keys come from ``zblend_pkg::macro_key`` through
a simulation of ``tests/macro_keys.sv``. The A/B select fault ties every
functional load of ``buffer_q2`` (67 pins, its scan path kept). The
motion address fault ties the source of ``addr_in[0]`` of motion macro 0,
which feeds the macro pin and the test word (3 pins).

====================  ==========================  ===========================
fault                 stuck at 0                  stuck at 1
====================  ==========================  ===========================
reference 0, bit 6    seen (4 flops, 10 patt.)    seen (3 flops, 7 patt.)
reference 1, bit 35   seen (4 flops, 9 patt.)     seen (3 flops, 9 patt.)
reference 2, bit 64   seen (4 flops, 11 patt.)    seen (2 flops, 5 patt.)
reference 3, bit 93   seen (3 flops, 6 patt.)     seen (2 flops, 3 patt.)
reference 4, bit 122  seen (3 flops, 8 patt.)     seen (4 flops, 9 patt.)
reference 5, bit 151  seen (2 flops, 8 patt.)     seen (4 flops, 9 patt.)
reference 6, bit 180  seen (2 flops, 10 patt.)    seen (2 flops, 5 patt.)
reference 7, bit 209  seen (2 flops, 2 patt.)     seen (1 flop, 1 patt.)
motion 0, bit 11      not seen                    not seen
motion 1, bit 22      not seen                    not seen
A/B select            seen (480 flops, 28 patt.)  seen (480 flops, 29 patt.)
motion 0, address 0   seen (4 flops, 1 patt.)     seen (4 flops, 1 patt.)
====================  ==========================  ===========================

Twenty of the 24 faults are seen. The motion read bits reach one flop each,
behind ``u_motion_buf.u_vector_gate``, which loads only when a pixel is
taken at the start of a run::

    motion_0_bit_11 stuck-at 0: no capture carried a difference to a flop; its site feeds 1 flop behind u_motion_buf.u_vector_gate.u_cell (open in 2 of 129 captures)

Random loads seldom put the frame control into a state that takes a pixel,
so these four stay unseen. The address fault was seen in one pattern only.
A pattern built for that gate, with the frame control loaded in a running
state and ``pix_in_tvalid`` at 1, would reach them, and no such pattern is
written. With eight patterns and idle inputs, on the first layout of this
change, only 6 of the 24 faults were seen, so the inputs are now drawn at
random and the bypass faults run over 128 patterns.

Seen to fail
------------

Each new check was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - target
     - result
   * - test register left as ``DFFHQN`` and taken off its chain
     - ``make scan_shift``
     - FAIL: ``test register macro_test_q$_SDFF_PP0_ is a
       DFFHQNx1_ASAP7_75t_R, not a scan flop``
   * - header with the register one place further on
     - shift bench
     - FAIL: ``wrong on 927 of 2228 cycles``
   * - ``tests/scan_chains.py --test-register nothing_q``
     - chain tracer
     - FAIL: ``0 flops of that name in the netlist``
   * - bypass select (``_3728_``) held at 0
     - ``make scan_capture``
     - FAIL with 1,920 unknown bits. The 1.4 bench passes on it, and so did
       the new bench with the behavioural macro models.
   * - reset leg of the test register removed (``_5001_.B`` tied to 1)
     - ``make scan_capture``
     - FAIL: ``the core reset did not clear the test register (review case
       R5.1)``
   * - bypass select held at 0
     - ``make scan_capture_faults``
     - FAIL at the good run
   * - read bit 5 of motion macro 0, whose ``addr_in[5]`` is tied to 0
     - ``tests/plant_fault.py``
     - FAIL: ``no read of addr_in[5] near the select``

What stays open
---------------

- The read-bit fault model is correct by construction. It was not proved
  equal to the same fault in the RTL. Such proofs were tried with the
  equivalence step on copies of the netlist and the RTL. The good netlist
  equalled the RTL with ``s_test_mode`` free in 14 s. The faulty copies of
  read bit 6 of reference macro 0 (stuck at 0 and at 1) and of the motion
  address had no answer after about 500 s. The A/B select copy could not
  be compared, because the faulty reference drops the four macros that the
  select no longer reads. No script for these tries is kept.
- The motion read bits are unseen, as above.
- A stuck-at 1 on ``macro_test`` or on one wrapper's select still gives
  the good unload (R5.9). The capture under core reset does not change
  that, because its edge still reads with the register at 1.
- Only one capture has ``rst_n`` low, and ``presetn`` stays high.
- The enable faults keep the limits of the 1.4 record: 18 of the 256 are
  unseen, 8 of them on gates that no pattern opened.

The specification's "Modes and test" now gives these chain lengths, the
test register's place, what the capture check does, the count of bypass
faults and the motion vector limit.
