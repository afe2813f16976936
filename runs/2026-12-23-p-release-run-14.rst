Release 1.4 run, stopped at the pair's flat timing
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``2c241fe`` with ``build/`` empty (61 minutes, 19:20 to 20:22). It built the 1.4 base
to GDS and signed it off, measured it with the project's scripts, ran the
scans, the reset simulation, the frames at size, the gate, hold-branch and
mutant tests and the spare drill on it, built the pair from its hand-off
folder, and stopped with exit 2 in ``make flat_timing``, the stand-in for
the pair's ``slack`` row, before the pair's sign-off and the IR sum. Those
were then run by hand on the same build (``signoff run
signoff/zblend_pair.toml``, ``make ir_sum seam_drc``), without ``--record``.
Commit ``2c241fe`` is therefore not a release. The RTL step below is a run of the same RTL
with release 1.3's clock tree settings (``flow/cts.tcl`` of ``125ee00``),
made on the working tree of ``9bcb2b3`` before the timing ECO took on the
``s_scan_en`` hold repair.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed
``zblend`` ``--release``               not run, since the run made no release
``zblend_pair``                        not reached; by hand: 28 passed,
                                       ``slack`` open, ``record`` failed (not
                                       recorded)
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 204 s
``make frame_max``                     127 x 255 tiles, 32,385 windows, 817 s,
                                       3,571 MB
``make gate_row``                      61 tiles on the routed netlist, pass
``make gate_open``                     128 clock gates, each matched to one
                                       check, 0 rises with the condition false,
                                       and three planted faults caught
``make hold_dead``                     16 dead checkers on 32 registers, 0
                                       misses in 24 runs of the 1.3 RTL; two
                                       widened gates caught
``make mutant_tests``                  pass on the RTL, and each of four write
                                       decodes held at 1 fails
``make eco_drill``                     ``frozen`` passes, 4 nets rerouted
scans, reset                           ``scan_shift``, ``scan_capture``,
                                       ``scan_capture_faults`` (104 and 118 of
                                       128), ``reset_xcheck`` pass
flat timing of the pair                FAIL: ``func`` setup -32.8 ps at SS on
                                       ``rst_n``; hold +12.6 ps at FF
IR sum                                 by hand: VDD 2.454%, VSS 2.460%
seam DRC                               by hand: no new marker within 1 um of
                                       the seam
=====================================  ==========================================

Figures in two steps
--------------------

Each column is one run on the locked bench and its workload. 1.3 is the
release run ``runs/2026-12-23-k-release.rst`` (the ECO block). The RTL step
is the 1.4 RTL on 1.3's SLVT clock tree, and the final column is this run.
Power is the sign-off ``power`` figure at TT, split by ``make
power_corners``. The clock network's figures for 1.3 come from the 1.3
release views measured with the same script
(``runs/2026-12-23-n-clock-tree-lvt.rst``).

=========================================  ================  ================  ================
figure                                     1.3               RTL step          1.4
=========================================  ================  ================  ================
synthesized cells                          41,331            35,651            35,651
synthesized cell area, um2                 5,839.0           5,349.9           5,349.9
placed cells, with spares                  49,256            44,139            44,500
placed cells, without spares               48,350            43,237            43,598
placed cell area, um2                      7,164.7           6,814.0           6,833.0
clock gates                                58                128               128
power at TT, mW                            69.72             69.80             69.46
  clock network                            4.10              4.17              3.86
  registers                                5.97              6.15              6.11
  other logic                              8.10              7.91              7.93
  SRAM estimate                            51.79             51.80             51.80
standard-cell leakage SS / TT / FF, mW     0.403 / 0.053 /   0.410 / 0.055 /   0.242 / 0.028 /
                                           0.033             0.035             0.018
clock network leakage SS / TT / FF, mW     0.194 / 0.030 /   0.247 / 0.038 /   0.078 / 0.010 /
                                           0.018             0.023             0.006
SLVT share of the block                    2.7%              2.8%              1.6%
SLVT cells in the clock network            494 of 514        618 of 657        95 of 658
setup at SS (``func``)                     +32.7 ps          +36.4 ps          +33.1 ps
hold at FF (both modes)                    +14.0 ps          +13.1 ps          +12.4 ps
gating setup (``func``, SS)                +62.7 ps          +97.6 ps          +90.8 ps
gating hold (``func``, FF)                 +63.3 ps          +42.8 ps          +48.6 ps
``s_scan_en`` hold at its test pins        +15.7 ps          -27.1 ps (SS)     +28.3 ps
``clk`` insertion / skew, SS               245.0 / 35.6 ps   244.8 / 41.3 ps   271.4 / 44.2 ps
``clk`` insertion / skew, TT               192.6 / 28.4 ps   193.9 / 34.5 ps   205.8 / 33.0 ps
``clk`` insertion / skew, FF               168.5 / 27.2 ps   169.0 / 31.8 ps   171.1 / 28.1 ps
``pclk`` insertion / skew, SS              219.4 / 13.0 ps   221.9 / 18.6 ps   246.0 / 14.7 ps
``pclk`` insertion / skew, TT              171.9 / 8.6 ps    173.2 / 12.5 ps   186.3 / 10.4 ps
``pclk`` insertion / skew, FF              147.8 / 8.9 ps    148.0 / 11.6 ps   153.9 / 9.6 ps
block IR drop VDD / VSS                    1.623 / 1.629%    1.624 / 1.629%    1.623 / 1.629%
IR sum of both levels VDD / VSS            2.457 / 2.463%    not run           2.454 / 2.460%
utilization, floorplan / end               53.8 / 56.1%      52.4 / 55.1%      52.4 / 55.1%
block lines / branches                     99.1 / 92.7%      99.1 / 96.8%      99.1 / 96.8%
block mutants, all / control               29 of 30 /        29 of 30 /        29 of 30 /
                                           20 of 20          19 of 20          19 of 20
pair mutants, all / control                29 of 30 /        not run           28 of 30 /
                                           20 of 20                            19 of 20
pair lines / branches                      99.1 / 98.3%      not run           99.1 / 97.9%
stuck-at 0 / 1 seen in capture             49 / 25 of 58     104 / 118 of 128  104 / 118 of 128
``clk`` / ``pclk`` edges, share of an      50.3 / 2.0%       50.0 / 1.7%       50.0 / 1.7%
ungated design (``make gate_activity``)
=========================================  ================  ================  ================

The RTL step takes 5,680 synthesized cells and 489 um2 out, and 5,117
placed cells (the hold muxes and the logic that fed them). Its clock network
grows with the 70 new gates and their subtrees, all on SLVT buffers, so
its leakage rises (0.194 to 0.247 mW at SS) and the block's standard-cell
leakage at SS barely moves (0.403 to 0.410 mW). It also missed the
project's own ``s_scan_en`` hold check at SS by 27.1 ps at ``fsync_q``, a
path that both sign-off modes hold by case analysis. The clock tree step
builds the trees from LVT buffers, and the timing ECO now repairs hold on
``s_scan_en`` with its case analysis taken off (27 hold buffers). The tree
is 27 ps slower at SS, the OCV on it costs setup before repair, and repair
after the tree gives it back, so no branch keeps SLVT buffers. The 95 SLVT
cells left in the clock network are clock gates, whose size and flavour
the tree builder picks. Standard-cell leakage at SS falls to 0.242 mW, and
the clock network's to 0.078 mW.

Figures that got worse: hold at FF (+14.0 to +12.4 ps, above the +10 ps
target) sits on a one-stage scan path in the pixel counter, whose 24.7 ps of
capture-late skew comes from the slower tree. The ``clk`` insertion delay
rises by 26.4 ps at SS and the skew by 8.6 ps, within 350 and 80 ps. The
control mutants fall from 20 to 19 of 20, with one survivor that
``make gate_open`` and ``make mutant_tests`` catch (below). Power at TT is
0.26 mW lower. The clock network saves 0.24 mW, while the registers take
0.14 mW more through the 70 new gates' enables and the larger flops that
repair chose. At the pair, flat timing fails on the ``rst_n`` bound (below),
the ``tool:`` slack row reads about 20 ps worse (output setup -235.7 ps,
port hold -221.4 ps, against -216.7 and -198.6), since it counts from a
clock arrival of 0 while the block's arcs carry the later LVT tree, and
the pair's mutants fall from 29 to 28 of 30.

Registers and their gates
-------------------------

The specification's "Clock gating" table lists every gate with its enable,
its registers and their load conditions, and the hold of each:

- the gate alone holds 32 registers whose load condition was their 1.3
  gate's enable, among them the accumulators and stage 0 of the pixel
  path, the active set and its targets, the fill's low half, the motion
  write and the counters' outer conditions;
- 88 registers moved to a gate of their own condition: each word of the
  programmed set, each interpolated term, the window corner, centre row and
  slots, the tile and field counts, the vector, the fill's write word and
  block column, and T;
- 12 keep their mux, each with its reason in the table and the RTL:
  single bits (``req_q``, ``reload_q``, ``imm_q``, ``issue_q``,
  ``ref_buf``, and CTRL's ``bypass_q``, now on the free clock), counters
  whose hold is the carry into the increment (``index_q``, ``pix_row``,
  ``centre_column``, ``block_y``), and the two motion read addresses, where
  two gates would cost as much as the muxes;
- ``cr_hold`` loads with stage 11 for every pixel, with the reasoning in
  the specification.

``doc/stripped_registers.txt`` lists the 120 registers whose mux was
dropped, with their 1.3 and 1.4 gates and their 1.3 conditions.

Which check covers each dropped branch
--------------------------------------

==================================  =============================================  ==============
registers                           check                                          result
==================================  =============================================  ==============
32 whose condition was their        ``make hold_dead``: a checker on the 1.3 RTL   0 misses in
1.3 gate's enable                   that every rise of the gated clock with        4,427,306
                                    ``s_scan_en`` 0 came with the condition, in    (block) and
                                    every block and pair run                       4,948,737
                                                                                   (pair) rises
88 on a gate of their own           ``make hold_equiv_rest``: the equivalence      equivalent,
condition, and the 32 above         checker, 1.3 against 1.4 with ``cr_hold``'s    84 s
                                    old condition put back, gates as enables,
                                    test pins at 0
the whole change, ``cr_hold``       ``make hold_equiv``                            no answer
included                                                                           (exit 2) after
                                                                                   668 s: a fail
``cr_hold``                         the reasoning in the specification; pair       not proved
                                    mutant 10 of 1.2 (its old condition held at
                                    1) survived every bench
==================================  =============================================  ==============

The 88 have live checkers in ``make hold_dead``, which showed that their 1.3
branch did run under their 1.3 gate, as the move to a gate of their own
requires. The equivalence proof pairs no registers, so it covers each
register through what the ports and the macro pins see, and it leaves out
the gate cells, scan shift, capture and the test bypasses
(``runs/2026-12-23-l-hold-dead.rst``, ``tools/README.rst``).

Review cases
------------

The change was reviewed before the RTL against the requirements, the plan
and the specification (``doc/design_review.rst``, cases H1 to H14). H1 to H4
found registers whose condition is narrower than their group's gate (the
window group, the vector, the interpolated terms, the set words), which
gained gates of their own. H5 corrected the promise for the gates forced
open: the pair's ``open_gates`` case now leaves shift under both resets and
then needs a bit-exact frame after a core reset. H6 to H8 shaped the checks
above, H11 made ``make gate_open`` count the RTL's gates, H12 moved the
spare drills to nets of the 1.4 base, and H13 is a note in the interface.
H10 is listed below. Two behaviours of 1.3 outside the change, N1 and N2,
stay open.

Scan capture
------------

``make scan_capture_faults`` sees 104 of 128 enables stuck at 0 and 118 of
128 stuck at 1 (1.3: 49 and 25 of 58). The 34 unseen are those the
specification predicts:

- stuck at 0 where no pattern opens the gate, because the gate's enable
  comes from a port held still in capture, or needs a state that a load
  never gives (the slots, centre row, corner, the accumulators' gates,
  stage 0, the output stage, the fill, the motion write and vector, seven
  of the nine terms and the active set): 25;
- stuck at 1 where no pattern closes the gate (stage gates and the valid
  and error groups): 7;
- stuck at 1 that is redundant, since every register behind the gate still
  keeps its own load condition (STATUS and the motion read addresses): 2.

Mutants
-------

Block survivors of the sign-off draw, each with a test outside the locked
bench:

- ``rtl/ref_path.sv:37``, ``valid[6]`` stuck at 1: a stage gate held open,
  which changes power alone. ``make gate_open`` catches it (11 gates miss).
- ``rtl/apb_regs.sv:286``, ``write_coef`` stuck at 1: each coefficient
  word's gate opens on every set write, and a read's extra load takes the
  word's own value back. ``make gate_open`` (32 gates miss) and ``make
  mutant_tests`` (refused and idle writes leave the set as it was) catch it.

The draw set one mutant aside by the command's rule (scan mode only):
``rtl/frame_ctrl.sv:178``, the position gate's enable at 1 in ``pix_row``'s
condition, which differs only while ``s_scan_en`` holds the gate open.

Pair survivors of the sign-off draw, run by hand on the same build. None
has a test yet:

- 8, ``u_lo``'s tap-line gate with its test pin at 1: a stage gate held
  open, as pair survivor 6 of 1.3, which changes power alone. ``make
  gate_open`` catches the same fault on the block bench (its ``taps_se``
  copy), not on the pair's.
- 14, bit 22 of ``u_lo``'s ``centre_row_y`` at 0, and 100 (control), the
  reset term of ``u_hi``'s third term gate at 1. Neither was analysed.


The pair's flat timing
----------------------

Flat timing of both routed netlists with their SPEFs fails in ``func`` at
SS on one bound, the one-period ``set_max_delay`` from the ``rst_n`` pin to
the reset synchronizer's test-mode bypass in each instance::

    flat: func ss inputs       setup    -32.8 ps  hold     81.2 ps  pair inputs to their first registers
    FAIL flat func ss: inputs setup: slack -32.8 ps

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_hi/u_core_reset._04_/B (internal path endpoint)
       0.0  353.8 v input external delay
      75.7  429.5 v input386/Y (BUFx4_ASAP7_75t_R)
      ...   16 buffers inside u_hi, 512 ps
       1.3  941.8 v u_hi/u_core_reset._04_/B (AND2x2_ASAP7_75t_L)
     909.0  909.0   max_delay
           -32.8   slack (VIOLATED)

The bound counts from the input delay at the pair's mean clock arrival,
353.8 ps at SS, while the block's own constraints count it from the block's
mean arrival, 232.4 ps. The pair's tree adds those 121 ps ahead of the
block's ``clk`` pin, so the block passes the bound with room that the pair
does not have. In release 1.3 the pair's worst input setup was +26.1 ps.
The LVT tree moved the mean clock arrival about 27 ps later, which is part
of the 59 ps change. The rest, in the buffer chain from the pin, was not
traced against 1.3's layout. All other flat timing passes: ``func`` hold +12.6 ps at FF,
outputs +78.1 ps setup at SS, and ``shift`` as before.

The fix is in the block's constraints: a bound on ``rst_n`` short of the
period by the pair's tree (779 ps), so that the block's repair shortens
that chain. One trial with that bound on ``2c241fe`` stopped at the route
stage's own gate, with hold -6.7 ps at FF on the global routes, on the
write data of ``u_ref_buf.g_ram[5]``, whose clock arrives 48 ps after its
registers'. Neither the trial's layout nor the fix was taken further in
this run, so the fix is not committed, and the release of 1.4 is open.

The abstract
------------

``make lef_compare`` on this run's hand-off LEF against release 1.3's
(built from ``938ef69``) passed: the same SIZE (267.84 by 135.00 um),
CLASS and origin, and all 449 pins with the same layers, shapes, direction
and use.
