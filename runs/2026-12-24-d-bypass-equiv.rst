Macro bypass against release 1.4
================================

The bypass commit (``22a578f``) adds a test word behind each of the ten SRAM
wrappers and the test register ``macro_test_q``, and is meant to leave
``func`` as it was. ``make bypass_equiv`` proves that. It takes the release
1.4 RTL from ``c7e1249`` (``BYPASS_BASE``) and the bypass RTL from
``22a578f`` (``BYPASS_COMMIT``) with ``git archive``, builds the bypass RTL
into a netlist with its registers kept by name, and compares it with the 1.4
RTL at the 154 output bits and the 2,194 pins of the ten macros, with
``s_scan_en`` and ``s_test_mode`` held at 0. The target is in
``flow/bypass_equiv.mk``, and the equivalence step is described in
``tools/README.rst``.

The new side is the bypass commit, not ``rtl/``. The commit after it
(``d9105cd``) changes the frame start after a core reset, which differs from
1.4 in ``func`` by design.

Result
------

================================  =================================  ============
run                               result                             time
================================  =================================  ============
``make bypass_equiv``             equivalent, pass                   14 s
``make hold_equiv_rest``          equivalent, pass                   93 s
``make hold_dead``                pass                               426 s
``make hold_equiv``               no answer, fails (listed)          710 s
================================  =================================  ============

Every run used 4 threads. The time is the whole target, of which the proof
itself took 10 s in ``bypass_equiv``.

Both RTLs have the same 55 ports and the same 71 ``clock_gate`` instances,
so the gates are compared as cells, unlike ``hold_equiv``, which reads them
as enables. The proof pairs no registers. Every power-up of the bypass RTL
must act as some power-up of 1.4, an x of the 1.4 RTL may take any value,
and glitches on clocks and resets are not looked for. These are the terms
of ``make equiv`` as well.

``macro_test_q`` has no partner in 1.4. With the registers free it needs
none, because with ``s_test_mode`` at 0 the select is 0 and the register
reaches no output and no macro pin. The proof says nothing about the
register itself.

Bad inputs
----------

``make bypass_equiv_fault BYPASS_FAULT=NAME`` runs the same proof on a copy
of the bypass RTL with one fault planted by ``scripts/bypass_fault.py``.

=============  =======================================  ===================  ======
fault          change in the copy                       result               time
=============  =======================================  ===================  ======
``enable``     ``ram_64x28``: ``.ce_in (ce & bypass)``  not equivalent,      44 s
                                                        fails
``select``     ``zblend``: ``macro_test =               no answer, fails     512 s
               macro_test_q``
``mux``        both wrappers: ``rdata = bypass ?        no answer, fails     591 s
               macro_data : test_word``
=============  =======================================  ===================  ======

The ``mux`` run was made with ``BYPASS_EQUIV_WALL_S=900``, before the
budget was set to 600 s, and the ``select`` run once at each budget (561 s
at 900 s). On ``enable`` the check named both motion macros' ``ce_in`` pins
as the points that differ, and the target printed::

    bypass_equiv: FAIL, not equivalent (exit 1)

The other two faults change only the read data, which reaches a port through
the crossbar, resampler and blend pipeline. On ``mux`` the checker named
508 register inputs that differ but found no run that carried the
difference to a port. On ``select`` it found no run in which the two RTLs
part. Both ended without an answer, which the target fails::

    bypass_equiv: FAIL, no answer (exit 2), which is not a proof

A second ``mux`` run by hand, with both resets named for 4 cycles and a
600 s budget, also ended without an answer. A fault in the read path
therefore fails the target, but only after the budget runs out, and it is
not reported as a difference.

The ``select`` fault differs from 1.4 only between power-up and the first
core reset, since ``macro_test_q`` is cleared by the reset and holds with
``s_scan_en`` at 0. The proof counts every power-up, so it must not pass on
it, and it does not.

Earlier release checks
----------------------

``make hold_dead``, ``make hold_equiv`` and ``make hold_equiv_rest`` were
written for the change from release 1.3 to 1.4. They now take every input
from its release commit, so that they keep comparing what they were written
for while ``rtl/`` and ``tb/`` move on.

- ``hold_equiv`` and ``hold_equiv_rest`` compare the 1.3 RTL (``e9715dd``
  with ``eco/output_reset.patch``) with the 1.4 RTL from ``c7e1249``
  (``HOLD_NEW``), where they used to read ``rtl/``.
- ``hold_dead`` runs the 1.3 RTL with the benches, models, checker file and
  run lists of ``c7e1249`` (``HOLD_DEAD_BENCH``). The release 1.5 benches
  add cases that fail on older RTL by design.

``hold_dead`` passed: 4 benches built in 232 s, all 26 runs passed, 0 misses
in 4,427,306 block and 4,978,096 pair rises of the 16 dead checkers, and
both widened gates caught (20,010 of 269,866 and 124 of 253 rises missed).
These are the figures of the release 1.4 record. ``hold_equiv_rest`` was
proved equivalent in 88 s of checker time. ``hold_equiv`` ended without an
answer after 702 s of its 1200 s budget, as it did in release 1.4. It named
73 register inputs that differ, with ``cr_hold``'s data bits as the
suspects. It stays a listed failure and is not part of ``make signoff``.

``make signoff`` now runs ``bypass_equiv`` after ``hold_dead``.

What was not checked
--------------------

- The proof holds both test pins at 0. Test-mode frames with the register
  at 0 (review case R5.1) are covered by the 1.4 benches on the bypass
  commit, not by this proof. A run by hand with ``s_test_mode`` left free
  and both resets named for 4 cycles ended without an answer after its
  600 s budget.
- The bypass word, the select and capture are outside the proof. ``make
  scan_capture`` and ``make scan_capture_faults`` cover them.
- The bypass netlist compared is the one that this target synthesizes, not
  the placed netlist, which ``make equiv`` compares with ``rtl/``.
- Faults that change only the read data end as no answer after the budget,
  as shown above.
