Gate open checks on the 1.4 RTL
===============================

Release 1.4 gives many register groups a gate of their own, so the RTL now
holds 128 ``clock_gate`` instances where release 1.3 had 58. ``make
gate_open`` still bound the 58 checks of 1.3. Where a group had become a
vector of gated clocks (``warp_clk``, ``gain_clk``, ``coef_clk``,
``term_clk``, ``slot_clk``) the old check watched bit 0 alone, and gates
such as ``u_factor_gate``, ``u_tile_column_gate`` or ``u_vector_gate`` had
no check at all. The script counted 58 ``checked`` lines, so it passed. Its
check that every resampler gate opens in the workload read
``test=workload.log``, but since every run takes ``+hold_in_reset`` the log
is ``test=workload,hold_in_reset.log``, and the check was skipped::

    grep: build/tests/gate_open/good/test=workload.log: No such file or directory
    gate_open: PASS, logs in build/tests/gate_open

Changes
-------

Every ``clock_gate`` instance now carries a probe that prints its path and
the number of rises of its output. Each check names the gate that it
watches by its path inside the module it is bound to (for example
``g_coef[7].u_coef_gate``). After each run the script matches every probe
to exactly one check with the same number of rises, and fails on a gate
with no check or two, on a check of a gate that does not exist, on a run
whose gate count differs from the other runs, and on any ``gate_open`` line
that it cannot read. The expected count is therefore the elaborated
design's, and no number is written into the script.

Each check's open condition is its gate's enable expression in the RTL.
Where a term of that expression is a wire that the module forms only for
its gates, the check forms it again from its sources:

- A programmed set word opens on ``~set_rst_n`` or at the edge that ends a
  write which the block answers without PSLVERR (``psel``, ``penable``,
  ``pready_q``, ``pwrite`` high and ``pslverr_q`` low), at the byte address
  of the register map in the interface document. The RTL's ``write_set``,
  ``write_control``, ``write_warp``, ``write_gain`` and ``write_coef`` are
  not read.
- The centre and row gates of ``coord_gen`` are formed from the walker's
  state and ``win_taken``, the tile and field ends of ``frame_ctrl`` from
  the counters, and the run start of ``motion_buf`` from ``pix_col``.
- Pipeline stages take their valid bits rebuilt from ``issue_q``,
  ``pix_take`` or ``rd_valid``, as before.

Stream takes, ``load``, ``start``, ``commit_go``, ``frame_go`` and the error
handshake terms are taken from the RTL, because the bench sees a fault in
them through the function.

The workload's log is named by the same function that names every log, and
a missing log fails. The two planted copies (``valid[6]`` of ``ref_path``
held at 1, the tap line's test pin tied) apply to the 1.4 RTL unchanged, and
a third holds the coefficient write decode at 1 (mutant 98 below). The copies are
built one after the other and their workloads run side by side.

Results
-------

``make gate_open`` on 9bcb2b3 with this branch, four threads:

==================================  =======================  ==========================
figure                              before (58 checks)       after
==================================  =======================  ==========================
clock gates in the elaborated RTL   not counted              128 (59 on ``pclk``)
checks bound                        58                       128, each matched to a gate
gates without a check               about 70, unseen         0
runs passing, misses                12 of 12, 0              12 of 12, 0
resampler gates in the workload     skipped (no such file)   all 10 opened
planted copies                      2                        3
run time                            7 min 36 s               7 min 15 s
==================================  =======================  ==========================

The two times were taken at different loads (a load average of 12 to 17 on
15 cores during the first, 2 at the start of the second). In the second run
the RTL bench was built in 68 s, the three copies were built by 377 s, and
the total was 434 s. The twelve runs took 3.7 to 75.9 s of simulation each
at -O0 (``edges`` the longest, the workload 58 s). Every one of the 128
gates rose at least once in the workload, counting the rises in reset.
Every run printed::

    gate_open: +test=workload +hold_in_reset: 128 clock gates, 128 checked, 0 rises with the condition false

The count agrees with the specification's gating table (128 gates, 59 on
``pclk``): 59 in ``apb_regs``, 19 in ``shadow_regs`` with its interpolator,
8 in ``frame_ctrl``, 11 in ``coord_gen``, 3 each in ``motion_buf`` and
``ref_fill``, 15 in ``ref_path`` with its buffer, crossbar and resamplers,
and 10 in ``gain_blend``.

Failing inputs
--------------

=========================================  ===========================================  ========================
input                                      what failed                                  run
=========================================  ===========================================  ========================
checks with ``g_coef[31]`` left out        every run: ``g_coef[31].u_coef_gate: 0       scratch copy of the
(the loop bound one short)                 checks``, 128 gates and 127 checks           checks, 183 s, exit 1
``valid[6]`` of ``ref_path`` held at 1     11 gates missed, among them                  planted copy in every
                                           ``u_luma_resamp.u_vertical_gate`` and        ``make gate_open``
                                           ``u_chroma_resamp.u_row_gate``
test pin of ``u_taps_gate`` tied to 1      ``u_luma_resamp.u_taps_gate`` alone          planted copy
``write_coef`` held at 1                   all 32 ``g_coef[p].u_coef_gate``, bench      planted copy
                                           still ``BENCH PASS``
=========================================  ===========================================  ========================

The scratch run used ``GATE_OPEN_CHECKS`` for the changed check file and an
empty ``GATE_OPEN_VARIANTS``. The matching script was also given a log that
does not exist and exited 1. The branch of the shell script that fails on a
missing log was not run.

Surviving mutants
-----------------

The sign-off mutant draw on an intermediate 1.4 RTL left three block
survivors. Their lines below are those of that draw.

``rtl/frame_ctrl.sv:178``, ``pix_take`` held at 1 around ``if (pix_col == 6'd63)`` in ``pix_row``
    ``pix_row`` sits behind ``u_pixel_gate``, whose enable is ``!rst_n ||
    frame_go || pix_take``, and its first branch takes reset and
    ``frame_go``. When the gate follows its enable, the second branch is
    reached only with ``pix_take`` at 1, so the condition is redundant in
    ``func`` and in capture, and the ``u_pixel_gate`` check saw no rise
    without its condition in any of the twelve runs. The mutant differs only
    while ``s_scan_en`` holds the gate open without a pixel: in the RTL the
    row then steps at every column 63. The specification defines no output
    in ``shift`` and a core reset clears ``pix_row`` before the next frame,
    and in the netlist the register takes scan data in ``shift``. No port
    can show it, and no test was written.

``rtl/ref_path.sv:37``, ``valid[6]`` held at 1
    Holds the stage gates behind it open and changes power alone. Caught by
    ``make gate_open`` (the ``valid6`` copy, 11 gates).

``rtl/apb_regs.sv:287`` (286 on 9bcb2b3), ``write_coef`` held at 1
    Every phase's gate then opens whenever ``paddr`` selects its word, in
    any cycle, and the word loads ``merged``. On a read the strobes are 0,
    so ``merged`` is the word's own value. In the block bench the bus rests
    on a coefficient word with strobes set only after an accepted write to
    it, with the same data, and the refused writes go to T and A_GAIN, so
    the bench passed. A refused write to a coefficient word, or an idle bus
    resting on it with other data and strobes set, changes the word.
    Caught by ``make gate_open`` (the ``write_coef`` copy, 32 gates) and by
    the new test ``tests/mutant_set_write.sv`` (``make mutant_tests``,
    included from ``flow/mutant_tests.mk``).

``make mutant_tests`` writes every set word, rests the idle bus on each word
with data and strobes driven, commits, writes every word again while the
load is pending (each answered with PSLVERR), rests the bus again, serves
the load with ``s_fsync`` and reads the set back after each step. It took
37 s for the RTL and four copies:

==========================  =============================================  ========
copy                        set words changed (idle, refused, idle, load)  result
==========================  =============================================  ========
RTL                         0, 0, 0, 0 of 57                               PASS
``write_coef`` held at 1    32, 32, 32, 0                                  FAIL
``write_control`` at 1      3, 3, 3, 0                                     FAIL
``write_warp`` at 1         12, 12, 12, 0                                  FAIL
``write_gain`` at 1         10, 10, 10, 0                                  FAIL
==========================  =============================================  ========

A first version of the test drove the APB pins with nonblocking
assignments at the ``pclk`` edge, which raced the block's sampling in the
simulator: each transfer took two access cycles and COMMIT was decoded
twice, so the test failed on the RTL. The pins now change 1 ns after the
edge.

Not checked
-----------

- A gate that stays closed when its condition holds is not a gate-open
  fault, and only the bench sees it through the function.
- Terms taken from the RTL (stream takes, ``load``, ``start``,
  ``commit_go``, ``frame_go``, ``interp_wr`` with its index, the error
  handshake) are checked only as wired to the gate, not in themselves.
- The matching of probe and check by rise count cannot tell two gates
  apart whose counts are equal, such as two coefficient words written the
  same number of times. A check bound to the wrong bit of a gated clock
  vector would pass in that case.
- The crossbar and resampler checks rebuild their valid bits without a
  reset, and the block bench never raises ``s_scan_en``, so the scan term
  of every check is not exercised here. The pair bench does not run the
  checks.
- Mutant 1 has no test, for the reason above.
