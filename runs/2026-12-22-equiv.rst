Equivalence of the placed netlist
=================================

``make equiv`` was run on a fresh synthesis and placement at 32 phases. The
netlist was written by OpenROAD from ``place.def`` (sha256 ``dfd84a24...``
for ``place.v``), with the scan chains stitched and the ports buffered. It was
proved equal to the RTL of ``zblend`` in 13 s on 8 threads, with 1.5 GB of
memory::

    equiv: reference finding: x Const in zblend
    equiv: netlist copy without: n_scan_out
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
      with registers free (not paired one to one), assuming inputs held at constants:
      s_scan_en=0, s_test_mode=0; the golden powers up in whatever state serves;
      golden_x: dont_care (an x in the golden may be any value); control_rule: off
      (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 10
    equiv: PASS, zblend netlist equals the RTL

The report compared 146 outputs and 2,194 macro pins, with 7,165 register bits
in the reference against 7,097 flops in the netlist. The synthesis stages
were needed as hints, and writing them did not change the netlist (the same
file, byte for byte, with and without them). A job that also named the
resets (``rst_n`` and ``presetn`` at 0 for 8 cycles) passed as well, but it
claims less, so the job leaves them out.

Seen failures
-------------

Two copies of ``place.v`` were made, each with one gate swapped, and
``tools/equiv.sh`` was run on each. Both failed:

=======================================  ===================  ===============================
copy                                     equivalence check    time
=======================================  ===================  ===============================
``_4905_`` ``INVx1`` made ``BUFx2``,     exit 1, difference   43 s
on the select of the APB response        at ``s_prdata[3]``
bit 3
``u_gain_blend._3008_`` ``AND2x2``       exit 2, no answer    7 min 54 s, the search's
made ``OR2x2``                                                share of the 600 s budget
=======================================  ===================  ===============================

The first was found as a difference at the output::

    Found difference for PO: s_prdata[3] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
    equiv: FAIL, not equivalent (exit 1)

The second, deep in the blend datapath, was not traced to any port within
the budget, and the script failed it as no answer::

    diagnosis: no trace: runs made paired registers differ, but no port showed it; 2948 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 471 s; ...
    equiv: FAIL, no answer within the budget (exit 2)

Note that a fault can end as no answer rather than as a difference, so exit 2
must never be read as a pass. With the resets named the same copy also ended
as exit 2, after 774 s of a 900 s budget.

Not checked
-----------

The proof holds the test pins at 0, so scan shift, the reset synchronizer
bypass and the clock gate test inputs are not covered. The scan outputs are
left out on both sides. Glitches on clocks and resets are not looked for
(``control_rule: off``, needed with two clocks). The SRAM macros are compared
at their pins only.
