Release 1.4 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``923f5d5`` with ``build/`` empty (87 minutes, 21:59 to 23:26, sharing the machine with CI and the ``--release`` run). It built the
1.4 base to GDS and signed it off, measured it with the project's scripts,
ran the scans, the reset simulation, the frames at size, the gate,
hold-branch and mutant tests and the spare drill on it, built the pair from
its hand-off folder, timed the pair flat, and signed the pair off.
``signoff run signoff/zblend.toml --release`` then ran on the same layout
(``--out`` of its own). The run on ``2c241fe`` (run p) had stopped at the
pair's flat timing, and ``923f5d5`` holds its fix.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``zblend``                             SIGNOFF PASS, 28 passed
``zblend`` ``--release``               SIGNOFF PASS, 29 passed (``record``
                                       included), 17 minutes
``zblend_pair``                        SIGNOFF OPEN, 28 passed, open only on
                                       ``slack`` (its ``tool:`` row)
``make frame_full``                    ``FIGURE frame_cycles 18215519`` (limit
                                       18,333,333), 218 s
``make frame_max``                     127 x 255 tiles, 32,385 windows, 795 s
``make gate_row``                      61 tiles on the routed netlist, pass
``make gate_open``                     128 clock gates, each matched to one
                                       check, 0 rises with the condition false
                                       in the 12 runs, three planted faults
                                       caught
``make hold_dead``                     16 dead checkers, 0 misses in 4,427,306
                                       block and 4,978,096 pair rises; two
                                       widened gates caught
``make mutant_tests``                  pass on the RTL, and each of four write
                                       decodes held at 1 fails
``make eco_drill``                     ``frozen`` passes, 4 nets rerouted
scans, reset                           ``scan_shift``, ``scan_capture``,
                                       ``scan_capture_faults`` (104 and 118 of
                                       128), ``reset_xcheck`` pass
flat timing of the pair                pass in both modes at SS and FF:
                                       ``func`` setup +23.7 ps at SS, hold
                                       +12.4 ps at FF
IR sum                                 VDD 2.451%, VSS 2.457% (limit 3%)
seam DRC                               no new marker within 1 um of the seam
=====================================  ==========================================

The fix
-------

Run p failed the pair's flat timing by 32.8 ps on the ``set_max_delay``
from ``rst_n`` to each instance's reset-synchronizer bypass. The pair counts
the input delay from its own mean clock arrival, which its tree moves
121.4 ps later than the block's, so a block that met its one-period bound
with 88.6 ps to spare had none left in the pair. The block's bound is now
779 ps, the period less 130 ps, and the specification ("Port budgets") and
the integration notes give the parent that allowance. Repair then replaced
the 16-buffer chain from the pin (512 ps inside ``u_hi``) with a shorter
one, and the pair's worst path on that bound has 196.7 ps to spare::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_hi/u_core_reset._04_/B (internal path endpoint)
       0.0  374.6 v input external delay
      77.6  452.2 v input386/Y (BUFx4_ASAP7_75t_R)
      ...
       2.7  712.3 v u_hi/u_core_reset._04_/B (AND2x2_ASAP7_75t_L)
     909.0  909.0   max_delay
           196.7   slack (MET)

With the new placement the route stage stopped at its own gate (hold
-6.7 ps at FF on the global routes). The second ``repair_design`` after hold
repair had rebuffered the long write-data nets of ``u_ref_buf.g_ram[5]``,
whose clock arrives 48 ps after their registers', and taken out their hold
buffers (+12.0 ps before it, -6.6 ps after it, traced step by step on the
same database). ``flow/route.tcl`` now repairs hold again in both modes
after that step, and the stage ends at +12.4 ps.

Figures in two steps
--------------------

Each column is one run on the locked bench and its workload. 1.3 is the
release run ``runs/2026-12-23-k-release.rst`` (the ECO block). The RTL step
is the 1.4 RTL on 1.3's SLVT clock tree (``runs/2026-12-23-p-release-run-14.rst``),
and the final column is this run. Power is the sign-off ``power`` figure at
TT, split by ``make power_corners``.

=========================================  ================  ================  ================
figure                                     1.3               RTL step          1.4 (``923f5d5``)
=========================================  ================  ================  ================
synthesized cells                          41,331            35,651            35,651
synthesized cell area, um2                 5,839.0           5,349.9           5,349.9
placed cells, with spares                  49,256            44,139            43,819
placed cells, without spares               48,350            43,237            42,917
placed cell area, um2                      7,164.7           6,814.0           6,739.1
clock gates                                58                128               128
power at TT, mW                            69.72             69.80             69.20
  clock network                            4.10              4.17              3.77
  registers                                5.97              6.15              5.94
  other logic                              8.10              7.91              7.69
  SRAM estimate                            51.79             51.80             51.79
standard-cell leakage SS / TT / FF, mW     0.403 / 0.053 /   0.410 / 0.055 /   0.235 / 0.027 /
                                           0.033             0.035             0.017
clock network leakage SS / TT / FF, mW     0.194 / 0.030 /   0.247 / 0.038 /   0.073 / 0.009 /
                                           0.018             0.023             0.005
SLVT share of the block                    2.7%              2.8%              1.5%
SLVT cells in the clock network            494 of 514        618 of 657        96 of 655
setup at SS (``func``)                     +32.7 ps          +36.4 ps          +31.0 ps
hold at FF (both modes)                    +14.0 ps          +13.1 ps          +12.3 ps
gating setup (``func``, SS)                +62.7 ps          +97.6 ps          +107.0 ps
gating hold (``func``, FF)                 +63.3 ps          +42.8 ps          +48.1 ps
``clk`` insertion / skew, SS               245.0 / 35.6 ps   244.8 / 41.3 ps   285.8 / 40.6 ps
``clk`` insertion / skew, TT               192.6 / 28.4 ps   193.9 / 34.5 ps   219.6 / 34.2 ps
``clk`` insertion / skew, FF               168.5 / 27.2 ps   169.0 / 31.8 ps   183.2 / 30.7 ps
``pclk`` insertion / skew, SS              219.4 / 13.0 ps   221.9 / 18.6 ps   251.2 / 21.0 ps
``pclk`` insertion / skew, TT              171.9 / 8.6 ps    173.2 / 12.5 ps   190.5 / 14.6 ps
``pclk`` insertion / skew, FF              147.8 / 8.9 ps    148.0 / 11.6 ps   157.2 / 11.2 ps
block IR drop VDD / VSS                    1.623 / 1.629%    1.624 / 1.629%    1.623 / 1.629%
IR sum of both levels VDD / VSS            2.457 / 2.463%    not run           2.451 / 2.457%
utilization, floorplan / end               53.8 / 56.1%      52.4 / 55.1%      52.4 / 54.9%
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

Against 1.3, the 1.4 base has 5,680 fewer synthesized cells, 5,437 fewer
placed cells and 425.6 um2 less cell area. Standard-cell leakage at SS falls
from 0.403 to 0.235 mW, most of it in the clock network (0.194 to 0.073 mW).
Setup at SS (+31.0 ps) and hold at FF (+12.3 ps) meet the job's +30 and
+10 ps. The RTL step alone and the move to an LVT tree are discussed in run
p, whose reasoning holds here.

Figures that got worse against 1.3, each within its limit:

- Setup at SS falls from +32.7 to +31.0 ps. The worst path is the same
  18-stage chroma product as in run p, with 44.0 ps of launch-late skew.
- Hold at FF falls from +14.0 to +12.3 ps, on the one-stage scan path in
  the pixel column counter, whose capture clock is 25.1 ps late.
- The ``clk`` insertion delay at SS rises from 245.0 to 285.8 ps (LVT tree,
  and 14.4 ps more than run p's layout), within 350 ps. The skew stays
  within 41 ps, against 80.
- The ``pclk`` skew at SS rises from 13.0 to 21.0 ps.
- The control mutants of the block fall from 20 to 19 of 20. The survivor
  is caught by ``make gate_open`` and ``make mutant_tests`` (run p).

Power at TT is 0.52 mW lower than 1.3's (69.72 to 69.20 mW). In the split,
the clock network falls by 0.33 mW and the other logic by 0.41 mW, from the
LVT tree and fewer cells. The 1.3 split sums to 0.24 mW more than its
sign-off figure, so the parts and the whole do not subtract exactly.

The pair's sign-off
-------------------

``zblend_pair`` passed 28 checks, among them ``levels`` on this block's
run, and is open only on ``slack``, its ``tool:`` row in
``signoff/pending``. The row was tried again on this layout with signoff
1.6d and reads as before: the pair has no register of its own, the command's
mean clock arrival leaves hardened blocks out, and the pair's port budgets
then count from an arrival of 0 while the blocks' Liberty arcs carry their
own latency (248 ps mean at SS). Port hold fails by up to 237.4 ps and
output setup by up to 290.9 ps, against 198.6 and 216.7 ps in 1.3; the LVT
tree's later arrival is the difference. The flat timing of both routed
netlists with their SPEFs stands in for it and passes in both modes at SS
and FF (table above, and the row's reason).

The pair's mutants are 28 of 30 and 19 of 20 in control, with the same
three survivors as in run p (8, 14 and 100). Each is caught by the pair test
of ``make mutant_tests`` (``runs/2026-12-23-q-pair-survivors.rst``), which
landed after ``923f5d5``. The draw still counts them, since the command
simulates mutants on the pair's own bench alone.

The abstract
------------

``make lef_compare`` on this run's hand-off LEF against release 1.3's, built
again with ``make final`` from a clean clone of ``938ef69`` after the run,
passed: the same SIZE (267.84 by 135.00 um), CLASS and origin, and all 449
pins with the same layers, shapes, direction and use. ``make
lef_compare_moved`` on the same LEF failed on the moved pin ``clk`` alone,
as it must. The 1.3 release block is the ECO on that base, whose ``frozen``
check found no change to pins or outline.

What was not run or stays open
------------------------------

- ``make hold_equiv`` (the whole change, ``cr_hold`` included) is not part
  of ``make signoff`` and gave no answer in run l; ``cr_hold`` rests on the
  reasoning in the specification.
- The pair mutant tests of ``runs/2026-12-23-q-pair-survivors.rst`` landed
  after ``923f5d5`` and were run on the RTL by hand (``make mutant_tests``,
  109 s, pass, all seven mutants caught), not in this run.
- Review cases S3, N1 and N2, the marks' part of B1, and the typical-only
  SRAM views stay open, as in the README.
