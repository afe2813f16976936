Motion read-bit faults and exact planting
==========================================

Release 1.5 left four of its 24 bypass faults unseen: the read bits of the
two motion wrappers (``motion_0_bit_11`` and ``motion_1_bit_22``, stuck at
0 and at 1). Their only observer is the motion vector register, whose gate
opened in 2 of 129 random captures (``runs/2026-12-24-c-scan-bypass.rst``).
The way the read-bit faults were planted was not proved exact either. This
change adds capture patterns that load the vector register, plants the
read-bit faults on a copy of all the logic behind the read bit, and checks
every planted copy against the good netlist before it is simulated.

All figures come from the placed netlist of the release 1.5 design
(``rtl/``, ``constraints/`` and ``flow/`` as in ``eb9bdcb``), built with
``make PNR_THREADS=3 place`` (``place.def`` sha256 ``8b8b8b3ef3ab170a...``,
the layout of ``runs/2026-12-24-c-scan-bypass.rst``). The "before" column
is the scripts of ``3a6d9f4`` and the "after" column those of ``1280470``,
both with ``FAULT_JOBS=1`` on the same netlist.

Biased patterns
---------------

In ``rtl/motion_buf.sv`` the vector register loads through
``u_vector_gate`` when a pixel is taken at the start of a run, and takes
the word of the macro that ``pix_buf`` selects. ``tests/capture_bias.py``
finds the same thing in the netlist. It follows each motion macro's read
bits to the flops that first take them, builds the cone of their gate
enable and D pins, and evaluates it with the cells' Liberty functions over
16,384 random fills, with the test register at 1 and the ports as the
bench holds them::

    capture_bias: motion macro read bits reach 28 flops behind u_motion_buf.u_vector_gate.u_cell
    capture_bias: the cone holds 233 cells, 73 scan flops, 2 input bits and 57 other leaves
    capture_bias: u_motion_buf.g_macro[0].u_ram.u_macro: its whole word is captured in 140 of 16384 lanes
    capture_bias: u_motion_buf.g_macro[0].u_ram.u_macro: the same in every such lane: u_frame_ctrl.pix_buf$_SDFF_PP0_=0, u_frame_ctrl.pix_col[0]$_SDFF_PP0_=0, u_frame_ctrl.pix_col[1]$_SDFF_PP0_=0, u_frame_ctrl.pix_col[2]$_SDFF_PP0_=0
    capture_bias: u_motion_buf.g_macro[0].u_ram.u_macro: 3 patterns capture each of its 28 word bits at 0 and at 1
    capture_bias: u_motion_buf.g_macro[1].u_ram.u_macro: its whole word is captured in 149 of 16384 lanes
    capture_bias: u_motion_buf.g_macro[1].u_ram.u_macro: 4 patterns capture each of its 28 word bits at 0 and at 1

A fill counts for a macro where the gate is open and each observer's D
follows that macro's read bit when the test register is 0. The 57 other
leaves are the 56 macro read bits and the core reset synchronizer, and a
fill is kept only where two draws of those leaves agree. Beyond
``pix_buf`` and ``pix_col[2:0]``, the pixel take is an OR of the port and
held-marker paths, so no other flop has one value in every kept fill. The
two input bits are ``pix_in_tvalid`` and ``pix_in_tuser``.

The capture bench runs the seven patterns after its random ones. Each is a
random load whose fill is overwritten on those 73 flops and 2 inputs, and
the bench fails if the gate is closed in any of them. ``make scan_capture``
runs 8 random patterns, the 7 biased ones and the capture under core
reset::

    scan_capture: unknown bits: unloaded 0, predicted 0, flops behind an unknown enable 0
    scan_capture: test register loaded with 1 and unloaded 1 in 15 of 15 patterns with rst_n high
    scan_capture: biased patterns with u_motion_buf.u_vector_gate.u_cell open: 7 of 7
    scan_capture: PASS, 8 patterns, 7 biased and one under core reset

Planting
--------

``tests/check_planting.py`` compares a planted copy with the good netlist.
The copy must keep every cell and connection except the site's moved pins.
Every added cell must copy one good cell, with each input on the same net,
on the copy of its driver, on a literal, or tied to the stuck value where
the original reads the macro's read bit. Each literal must be a copy of the
word's pin XORed with the write data bit, the pin, the key bit and the
value. No observer may still reach the raw read bit or pin. Last, the good
netlist is evaluated with the fault forced (the read bit at the value, and
every copy of the pin at write bit XOR key bit XOR value) and compared with
the copy at every flop, gate, macro pin and output behind the change, over
4,096 random fills. The forced model holds only where no observer takes a
second read bit through the same pin and none reads the logic in front of
the pin other than through it, and the check tests both. A stem fault
(``--flop``, ``--macro-pin``, ``--net``) must tie exactly the functional
loads of its net.

Run on the release planter's copies, the comparison found two sites where
the copy does not compute the fault::

    check_planting: FAIL observer u_motion_buf.mv_y[1]$_DFF_P_.D still reads the good logic
    check_planting: FAIL an observer still reads u_motion_buf._221_, a copy of addr_in[3]
    check_planting: FAIL u_motion_buf.mv_y[1]$_DFF_P_.D differs from the good netlist with the fault forced
    check_planting: FAIL an observer still reads u_ref_path._2765_, a copy of addr_in[1]
    check_planting: FAIL u_ref_path.u_win_xbar.column_cr_q[1][0][0][9]$_DFF_P_.D differs from the good netlist with the fault forced
    check_planting: FAIL u_ref_path.u_win_xbar.column_cr_q[1][0][1][9]$_DFF_P_.D differs from the good netlist with the fault forced

The release planter tied the read bit at the select cell and rebuilt the
word only on the way into that cell. For motion macro 0 bit 11 the word
term (``_223_``) also reaches ``mv_y[1]`` through a NAND behind the select,
and for reference macro 7 bit 209 through a cell beside it, so those copies
still carried the good word there. The other 16 read-bit copies agreed with
the forced model at every observer, and the A/B select and address copies
passed in full.

``tests/plant_fault.py`` now copies every cell between the read bit, or a
read of the pin, and the flops that the read bit reaches, ties the read bit
and replaces the pin in the copies, and moves only those flops' D pins. All
24 copies pass the check, with 1 to 4 observers and 3 to 15 copied cells
each. The bench's own verdict on a read-bit copy is now FAIL, because its
prediction reads the D net of the good netlist, which the moved observers
no longer use. Faults are judged on the unload alone, as before.

Results
-------

======================================  =========================  =========================
figure                                  before                     after
======================================  =========================  =========================
patterns, enable runs                   8 random                   8 random, 7 biased
patterns, bypass runs                   128 random                 128 random, 7 biased
enables seen, stuck at 0                120 of 128                 125 of 128
enables seen, stuck at 1                118 of 128                 118 of 128
bypass faults seen                      20 of 24                   24 of 24
planted copies checked                  none                       24 of 24 exact
unknown bits in the unload              0                          0
``make scan_capture_faults``            1,249 s                    1,401 s
======================================  =========================  =========================

The five enables newly seen at 0 are those of ``u_motion_buf.u_vector_gate``,
``u_motion_buf.u_write_gate``, ``u_coord_gen.u_row_gate``,
``u_coord_gen.g_slot[1].u_slot_gate`` and ``u_ref_fill.u_low_gate``, which
no random pattern opened. The 13 enables still unseen are those of the
release record less these five. ``u_shadow_regs.u_interp.u_valid_gate``
stuck at 1 is one of them. A biased pattern now closes it, but only with D
equal to Q.

::

    motion_0_bit_11      read-bit   yes (1 flop, patterns 2 random, 1 biased)      yes (1 flop, patterns 0 random, 2 biased)
    motion_1_bit_22      read-bit   yes (1 flop, patterns 0 random, 1 biased)      yes (1 flop, patterns 0 random, 3 biased)
    macro faults seen: stuck-at 0 12 of 12, stuck-at 1 12 of 12
    scan_capture_faults: 1401 s, table in build/tests/scan_capture_faults/summary.txt
    scan_capture_faults: PASS

``motion_0_bit_11`` stuck at 0 is also seen in two random patterns, which
open the vector gate with ``pix_buf`` at 0. With the exact planting those
captures differ from the good run, and the release planter's copy did not.
Each motion fault is seen by one to three of the seven biased patterns.

Each simulation took about 1.6 cores, so every run here used
``FAULT_JOBS=1`` to stay within three threads. The release record's 290 s
was four at a time. ``scripts/scan_capture.sh`` on the written netlist
with ``SIM_THREADS=2`` took 6.6 and 7.6 s before and 10.6 and 12.5 s after,
of which ``tests/capture_bias.py`` takes 2.5 s.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - result
   * - ``u_vector_gate``'s enable tied to 0 (``tests/tie_enable.py``)
     - ``tests/capture_bias.py``
     - FAIL: ``its whole word is captured in 0 of 16384 lanes``, ``no lane
       captures the word of u_motion_buf.g_macro[0].u_ram.u_macro``
   * - bias header with ``pix_col[0]`` flipped in every pattern
     - capture bench
     - FAIL: ``biased patterns with u_motion_buf.u_vector_gate.u_cell
       open: 0 of 7``, ``a biased pattern left ... closed``
   * - ``BIAS_CONE=random``: the seven patterns keep their random fill
     - ``scripts/scan_capture_faults.sh``
     - FAIL: three motion faults unseen, below
   * - motion macro 0 read bit 12 planted, checked as bit 11
     - ``tests/check_planting.py``
     - FAIL: ``mv_y[2]$_DFF_P_.D moved ... outside the site``, ``observer
       ... mv_y[1]$_DFF_P_.D still reads the good logic``
   * - reference macro 0 read bit 7 planted, checked as bit 6
     - ``make scan_capture_faults``, in every run
     - FAIL, as it must: ``column_luma_q[0][0][0][7]$_DFF_P_.D ... differs
       from the good netlist with the fault forced``
   * - motion macro 0 ``addr_in[1]`` planted, checked as ``addr_in[0]``
     - ``tests/check_planting.py``
     - FAIL: ``u_motion_buf._433_.B2 still reads u_motion_buf._113_`` and
       five endpoints differing
   * - the release planter's copies
     - ``tests/check_planting.py``
     - FAIL on all 20 read-bit copies by structure, four of them also by
       value, as above

With ``BIAS_CONE=random`` the seven extra patterns are plain random loads,
and the target fails (1,373 s)::

    scan_capture: biased patterns with u_motion_buf.u_vector_gate.u_cell open: 0 of 7
    motion_0_bit_11      read-bit   yes (1 flop, patterns 2 random, 0 biased)      no
    motion_1_bit_22      read-bit   no                                             no
    macro faults not seen: 3
      motion_0_bit_11 stuck-at 1: no capture carried a difference to a flop; its site feeds 1 flop behind u_motion_buf.u_vector_gate.u_cell (open in 2 of 136 captures)
    scan_capture_faults: FAIL

The enables seen at 0 fall to 123, with ``u_vector_gate`` and
``u_row_gate`` unseen again. The bench reports the gate count there
without failing, because the header says that the cone is left random.

The first full run of the new target also failed on two good copies, the
A/B select and the address fault, with ``the port declarations differ``.
The check compared declaration lines with their leading blank lines, and a
stem copy adds one. It now compares them with the whitespace folded, and
the run above passed.

What stays open
---------------

- The planting check takes the test word's formula (write data bit XOR pin
  bit % 8 XOR key bit) from the RTL and compares values on 4,096 random
  fills. It is not a proof of equivalence, which the release record found
  out of reach for these copies.
- The enable ties of ``tests/tie_enable.py`` are not checked by it.
- The biased patterns depend on the layout, since the fills are drawn
  from the placed netlist's cone. The script fails when eight patterns a
  macro cannot capture every word bit at 0 and at 1.
- Only the vector register observes the motion words, in seven captures.
- The enables unseen in the release record less the five above, as the
  specification lists.
