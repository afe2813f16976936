RTL against release 1.6 after the window request mend
=====================================================

Commit ``896d3c0`` changed ``window_requested`` in ``rtl/frame_ctrl.sv``
from ``(request_count != 15'd0)`` to ``(request_count != 15'd0) ||
request_issue``, so that a window request issued in the edge at which a
stream error ends the frame is dropped with that frame. The RTL in ``rtl/``
therefore no longer equals release 1.5, and ``make rtl_equiv``, which
compared it with ``eb9bdcb``, failed at ``ref_tready``.

The proof now takes the release 1.6 RTL from ``fe1dc06`` with ``git
archive`` and puts the same one-line mend into a copy of it. The edit must
find the old line exactly once, and it refused a base that already carries
the mend (``RTL_EQUIV_BASE=HEAD``, "no single window_requested line to
mend"). ``rtl/`` is then proved equal to the mended copy with ``s_scan_en``
and ``s_test_mode`` at 0, so it differs from 1.6 by that line alone. The
copy and ``rtl/`` differ only in the two comment lines above the mended
line. The proof is described in ``tools/README.rst``.

Two runs must fail. ``make rtl_equiv_unmended`` proves ``rtl/`` against 1.6
as released, which shows that the mend is a change seen at the ports.
``make rtl_equiv_fault`` keeps its copy of ``rtl/`` with the held beat of the
reference stream's tready cases inverted, now against the mended copy.

Results
-------

Every proof ran on 4 threads within its 600 s budget. The time is the whole
target, with the proof's own share in parentheses.

============================  ============================  ==================  ============
run                           golden side                   result              time
============================  ============================  ==================  ============
``make rtl_equiv``, before    1.5 (``eb9bdcb``)             not equivalent at   77 s (71 s)
                                                            ``ref_tready``
``make rtl_equiv``            1.6 with the mend             equivalent, pass    17 s (10 s)
``make rtl_equiv_unmended``   1.6 as released               not equivalent at   71 s (64 s)
                                                            ``ref_tready``
``make rtl_equiv_fault``      1.6 with the mend, against    not equivalent at   43 s (36 s)
                              the inverted held term        ``ref_tready``
============================  ============================  ==================  ============

The passing run printed::

    rtl_equiv: 55 ports, the same names, directions and widths
    rtl_equiv: PASS, the new RTL equals the release RTL with s_scan_en and s_test_mode at 0

and each failing one::

    rtl_equiv: FAIL, not equivalent (exit 1)

The run against 1.5 and the unmended run both name the same cell of the
built ``rtl/`` as the point to mend (``_39107_``, NAND2xp33, net
``_10512_``). The 1.5 failure is therefore the mend and nothing else, as
``git diff fe1dc06 -- rtl`` also shows. The faulty copy names the data pin
of ``u_frame_ctrl.ref_ready``, as it did against 1.5.

Other checks against older RTL
------------------------------

The checks of ``flow/*.mk``, ``scripts/*.sh``, ``.ci/run`` and the
``signoff`` target of the ``Makefile`` were read for inputs taken from an
older commit. CI does not run ``rtl_equiv``, and ``make signoff`` runs
``rtl_equiv`` alone of its targets.

=====================  ==================================  ======================  ============
check                  older RTL                           reads ``rtl/``          run
=====================  ==================================  ======================  ============
``rtl_equiv``          1.6 with the mend                   yes, must equal it      above
``bench_cases``        1.4 (``c7e1249``), ``7bb2b48~1``    yes, cases must pass    pass, 711 s
``bypass_equiv``       1.4 against ``22a578f``             no                      pass, 17 s
``hold_dead``,         1.3 (``e9715dd``) with 1.4's        no                      not run
``hold_equiv``         benches, 1.4 against 1.3
=====================  ==================================  ======================  ============

``make bench_cases`` ran with 4 jobs and passed: 9 cases pass on ``rtl/``
and 11 fail on the older and edited copies, as they must. It does not need
``rtl/`` to equal an older release, but its cases run on it, so it was run.
Its edits of the copies touch ``shadow_regs``, ``zblend`` and ``coord_gen``
only. It took 711 s on a machine shared with other runs, 78 s longer than
at release 1.5, and just over 10 minutes.

``bypass_equiv``, ``hold_dead``, ``hold_equiv`` and ``hold_equiv_rest`` take
both sides from release commits, so the mend cannot change them.
``bypass_equiv`` was run once, as a cheap control. ``gate_open``,
``reset_xcheck``, ``scan_shift``, ``scan_capture``, ``scan_capture_faults``,
``mutant_tests`` and ``bench_grade`` read only ``rtl/`` or the built
layout, with edited copies of ``rtl/`` where they plant faults. The mutant
patterns of ``frame_ctrl`` match by text, and their line numbers in
``scripts/mutant_tests.sh`` are those of the 1.6 draw (667 and 792 are now
669 and 794). ``lef_compare`` compares layouts, not RTL.

What was not run
----------------

- ``hold_dead`` (426 s at 1.5), ``hold_equiv`` (a listed failure without an
  answer, 710 s) and ``hold_equiv_rest``, which read no file of ``rtl/``.
- ``mutant_tests``, ``gate_open``, ``bench_grade`` and the scan and reset
  checks on the mended RTL. They compare with no older RTL, but they do run
  on ``rtl/``, and no sign-off run of the mended RTL was made here.
- A proof with the registers paired, which gave no answer on the whole
  block at 1.5.
