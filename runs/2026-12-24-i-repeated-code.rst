Repeated code in the test scripts
=================================

The scan, reset and equivalence scripts each carried their own copy of the
same set-up, and four Python tests walked the netlist forward with four
hand-written loops. This change puts each repeated piece in one place and
leaves every target's result as it was. The design (``rtl/``,
``constraints/``, ``flow/*.tcl``, ``signoff/``) and ``tb/`` are unchanged.

What was merged
---------------

.. list-table::
   :header-rows: 1

   * - shared piece
     - used by
     - what it holds
   * - ``Netlist.forward`` in ``tests/plant_fault.py``
     - ``tests/plant_fault.py``, ``tests/check_planting.py``,
       ``tests/capture_bias.py``, the fault table in ``scan_capture_faults.sh``
     - the forward walk from some nets to the cells that a caller's pattern
       stops at, returning the nets reached and the stopping pins in the
       order reached
   * - ``scripts/netlist_setup.sh``
     - ``scan_shift.sh``, ``reset_xcheck.sh``, ``scan_capture.sh``,
       ``scan_capture_faults.sh``
     - the kit's LEF settings, the netlist from the DEF, the file lists, the
       bench run, the chain trace, the biased patterns and the refusal of a
       tied enable
   * - ``tb/models/ICGx1_ASAP7_75t_R.sv``
     - ``gate_open.sh``, ``mutant_tests.sh``
     - the clock gate model, which both scripts wrote again into their build
       folders
   * - ``tools/equiv_lib.sh``
     - ``tools/bypass_equiv.sh``, ``tools/hold_equiv.sh``
     - the work folder, port comparison, reference, build, job and verdict of
       the RTL proofs

Each caller of ``Netlist.forward`` keeps its own stop rule. The planter and
the planting check stop at ``SDF|DFF|ASYNC|ICG|TIE|fakeram`` and drop the
``SI`` pin (the check also drops ``SE`` and the clocks, and adds the output
ports among the nets reached). The biased patterns and the fault table stop
at ``SDF|DFF|ASYNC|fakeram|ICG`` and keep the ``D`` pins of flops. The
walk skips a bus output of a cell that it passes, where the old loops
would have stopped with an error. None did in these runs, and every walk
stops at the macros, whose ``rd_out`` is a bus.

Each script still prints its own messages with its own prefix, and the exit
codes are the same. The scan scripts' file lists and the equivalence jobs
are written byte for byte as before. The one output that is gone is
``cells.sv`` in ``build/tests/gate_open`` and ``build/tests/mutants``, since
both targets now compile the bench's model. That model has the same latch
on ``ENA | SE`` while ``CLK`` is low.

Pair counts
-----------

``duplicates --most 40`` on ``b8279c8`` listed 177 pairs in 125 files, and
after this change it lists 167 pairs in 127 files. The pairs that the change
was to remove are gone, except that D36 leaves a pair of the same shape
marked boilerplate (lines 7-13 ~ 6-12, the scripts' settings):

=========================================================  ==========================  =====
pair on ``b8279c8``                                        shared lines                after
=========================================================  ==========================  =====
D5 ``tools/bypass_equiv.sh`` ~ ``tools/hold_equiv.sh``     83-134 ~ 150-197, +3 runs   gone
D9 ``scan_capture.sh`` ~ ``scan_capture_faults.sh``        16-44 ~ 22-50, +3 runs      gone
D13 ``reset_xcheck.sh`` ~ ``scan_shift.sh``                11-25 ~ 10-24, +3 runs      gone
D19 ``gate_open.sh`` ~ ``mutant_tests.sh``                 12-31 ~ 11-30               gone
D36 ``scan_capture.sh`` ~ ``scan_shift.sh``                7-16 ~ 6-15                 shape
=========================================================  ==========================  =====

``duplicates --change --base 3a6d9f4`` listed 6 pairs with the forward walks
of the planter, the planting check, the biased patterns and the fault table,
and now lists 4, none of them a forward walk:

- ``tools/equiv_lib.sh`` ~ ``tools/equiv.sh`` (shape), the reference step,
  which ``equiv.sh`` writes with its own parameters and removed ports;
- ``tests/check_planting.py`` 102-108 ~ 298-304 (shape), two backward
  walks with different stops;
- ``tests/check_planting.py`` ~ ``tests/plant_fault.py`` (shape), the
  argument parsers;
- ``tests/plant_fault.py`` 84-89 ~ 254-259 (shape), the forward walk and
  the planter's region walk over instances.

Runs
----

Every target ran on the placed design of the release 1.5 RTL, copied from
the build of the motion-fault change with its stamps current, so that make
rebuilt nothing (``place.def`` sha256 ``8b8b8b3ef3ab170a...``). They ran before on
a clone of ``b8279c8`` and after on this branch, one at a time on 4 threads
(``FAULT_JOBS=4`` with one simulator thread each, ``GATE_OPEN_JOBS=4``,
``MUTANT_TESTS_JOBS=4``, ``BYPASS_EQUIV_THREADS=4``,
``HOLD_EQUIV_THREADS=4``). The times are the whole make target, and they
move by the machine's load, which other jobs shared.

.. list-table::
   :header-rows: 1

   * - target
     - result, before and after
     - before
     - after
   * - ``make scan_shift``
     - PASS, 8 chains
     - 8 s
     - 6 s
   * - ``make scan_capture``
     - PASS, good netlist PASS, stuck-at copy FAIL
     - 9 s
     - 13 s
   * - ``make reset_xcheck``
     - PASS, 19 outputs known after reset
     - 2 s
     - 3 s
   * - ``make gate_open``
     - PASS, 128 clock gates each matched to one check
     - 629 s
     - 654 s
   * - ``make mutant_tests``
     - PASS with 1 listed miss (``hi_term2_reset``)
     - 89 s
     - 97 s
   * - ``make bypass_equiv``
     - PASS
     - 13 s
     - 16 s
   * - ``make hold_equiv_rest``
     - PASS
     - 94 s
     - 109 s
   * - ``make scan_capture_faults``
     - PASS, 243 of 256 gate faults and 24 of 24 macro faults seen
     - 480 s
     - 418 s
   * - ``make hold_equiv``
     - FAIL, no answer (exit 2), a listed fail
     - 660 s
     - 610 s

The outputs were compared with ``diff`` after the runs:

- ``scan_shift``, ``scan_capture`` and ``reset_xcheck``: the make output is
  the same apart from times and paths, and every file in their
  ``build/tests`` folders is byte for byte the same, the netlists and file
  lists included.
- ``scan_capture_faults``: ``summary.txt`` is byte for byte the same, and so
  is every other file in its folder, each planting and planting check log
  and ``scan_bias.svh`` included. The make output has the same lines, in
  another order where the fault simulations ran side by side.
- ``gate_open`` and ``mutant_tests``: the make output has the same lines
  (``gate_open`` in another order, from its parallel runs), and the 24
  simulation logs are the same apart from the simulator's wall and CPU
  time lines.
- ``bypass_equiv`` and ``hold_equiv_rest``: the job, the port log and the
  hashes of the 22 source files on each side are the same. The make output
  differs only in the time stamps of the proof's log lines.
- ``hold_equiv``: the same verdict (no relation between the registers was
  found, exit 2), the same job, port log and source hashes, and the same
  rewritten RTL on both sides. The make output differs only in time stamps.

The fault table in ``scan_capture_faults.sh`` walks forward only for a
macro fault that stays unseen, and no run has one. Its walk was therefore
run on a copy of the before run's folder in which every macro fault's
unload was replaced by the good one, with the table's Python from
``b8279c8`` and from this branch. Both printed the same table, with the
reached flops of all 24 faults, and exited 1.

Each shared piece was broken once in the worktree, every caller was run,
and the piece was put back with ``git checkout``:

.. list-table::
   :header-rows: 1

   * - deliberate error
     - caller
     - result
   * - ``write_netlist`` returns 1 before it runs the DEF reader
     - ``make scan_shift``, ``make reset_xcheck``, ``make scan_capture``,
       ``make scan_capture_faults``
     - ``scan_shift: FAIL no netlist at ...``, ``reset_xcheck: FAIL (placed
       netlist place)``, ``scan_capture: FAIL (netlist, ...)``,
       ``scan_capture_faults: FAIL (netlist, ...)``
   * - ``endmodule`` misspelt in the clock gate model
     - ``make gate_open``, ``make mutant_tests``
     - ``gate_open: FAIL the RTL's bench did not build``, ``mutant_tests:
       FAIL mutant_pair on the RTL (status 2)``
   * - ``equiv_work_folder`` returns 1
     - ``make bypass_equiv``, ``make hold_equiv``, ``make hold_equiv_rest``
     - each exits 1 before its work folder line
   * - ``Netlist.forward`` raises
     - ``make scan_capture`` (at the biased patterns), ``plant_fault.py``,
       ``check_planting.py``, the fault table's Python
     - each fails with the raised error

Every make target above exited 2 (its script exited 1), and each Python
caller exited 1.

What was left
-------------

- ``tools/equiv.sh`` writes its reference and job much as
  ``tools/equiv_lib.sh`` does, but with parameters, removed ports and
  constants of its own. It is outside this change and was not run.
- The argument parsing of ``bypass_equiv.sh`` and ``hold_equiv.sh`` is
  alike in shape only. ``hold_equiv.sh`` exits 1 with no message when no
  ``--`` is given, and ``bypass_equiv.sh`` prints a FAIL line. Merging them
  would change that message, so both stay.
- The variable settings at the top of ``scan_shift.sh`` and
  ``reset_xcheck.sh`` (same shape, other names) stay with each script.
- ``refuse_tied`` keeps the old behavior when its Python fails to read the
  header: the error goes to stderr, nothing is printed on stdout, and the
  netlist is taken as having no tied enable. That is a weakness of the
  check as it was, and it is listed here rather than changed.
- The walks of ``tests/check_planting.py`` that go backward
  (``cone_leaves`` and the observer check), and the planter's region walk,
  are other walks and stay as they are.

Tied-enable check
-----------------

The weakness above is fixed after this record's runs. ``refuse_tied`` in
``scripts/netlist_setup.sh`` now fails when its Python step exits non-zero,
instead of reading an empty list as no tie. Run on a header without the gate
table, it fails as it must::

    AttributeError: 'NoneType' object has no attribute 'group'
    scan_capture: FAIL (tied-enable check could not read /tmp/bad_header.svh, exit 1)

On the header of ``make scan_capture`` it returns 0, and ``make
scan_capture`` passes (8 patterns, 7 biased and one under core reset).
``make scan_capture_faults`` was not run again after this change.
