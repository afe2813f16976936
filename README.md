# zblend

`zblend` is the zoom-transition temporal blender of a phone camera ISP. It
blends each incoming pixel tile with a motion-compensated, warped window of
the reference frame and hands the result on, at 1.25 GHz (`clk`, 800 ps)
since release 1.6 and at 1.1 GHz (909 ps) before it, with an APB register
file on `pclk` (10 ns). It is hardened as an ASAP7 macro of
267.84 by 135.00 um with ten SRAM macros (eight `fakeram7_64x256` for the
reference buffers, two `fakeram7_64x28` for the motion field), and is placed
twice, north over south, as `zblend_pair`. Release 1.1 added 58 clock gates
in the RTL. Release 1.2 is the production base: the gates follow their
enables in scan capture, 906 spare cells stand ready for metal-only fixes,
the free rows hold decap cells, and cells were swapped to higher threshold
voltages after routing to recover leakage. Release 1.3 runs the testbench
at the operating point (whole frames of 61 by 135 tiles and the largest
frame, 127 by 255) and fixes the one fault that its new cases found, the
output stage in a core reset, by a metal-only ECO from spare cells on the
1.2 base. Release 1.4 is a new base. It drops the hold
muxes that the clock gates made redundant, gives the narrower registers
gates of their own (128 in all), folds the output-reset fix into the RTL
and builds the clock trees from LVT buffers: 43,819 placed cells against
49,256, and 0.235 mW of standard-cell leakage at SS against 0.403.
Release 1.5 is a new base on the same outline, pins and macro placement. A
test bypass in each SRAM wrapper, selected by `s_test_mode` and a test
register that only a scan load sets, lets scan test the logic behind the
macros, and the block is signed off in a third mode, `capture`. A frame
sync after a core reset now waits for the reload of the programmed set.
Release 1.6 is the 1.25 GHz grade of the 1.5 base, signed off with `clk` at
800 ps on the same outline, pins, macro placement, supply straps, function
and cycle behaviour. Its paths use more LVT and SLVT cells, the layout
leaves out the DC clock gates, and the stream ports of `frame_ctrl` select
next states worked out from the registered state, proved equal to the 1.5
RTL.

![zblend after routing](runs/zblend_route.png)

## Targets against results

The 1.6 column comes from `make signoff SIGNOFF_FLAGS=--record` run from a
clean clone of `a6c69ee` with `build/` empty, `signoff run
signoff/zblend.toml --release` on that layout, and the steps after the spare
drill on the same build from the release commit `fe1dc06`. A clean run on
`fe1dc06` repeated the block's figures (`runs/2026-12-24-m-release-16.rst`). The 1.5 column is release 1.5, from the
run on `eb9bdcb` (`runs/2026-12-24-h-release-15-commit.rst`). Figures in
picoseconds are at 800 ps for 1.6 and at 909 ps for 1.5.

| target | limit | zblend 1.6 (`fe1dc06`), 800 ps | zblend 1.5 (`eb9bdcb`), 909 ps | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `func`, `shift` and `capture`, 28 passed (`record` not applicable in a run that records); with `--release`, SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed; with `--release`, 29 passed | `signoff run signoff/zblend.toml` |
| `func` setup at SS | +30 ps (crosstalk margin) | +30.8 ps | +31.4 ps | sign-off `slack` |
| gating setup at SS, hold at FF | +30 ps, above 0 | +60.5 ps, +54.8 ps | +98.5 ps, +43.4 ps | `make worst_paths` |
| hold at FF, every mode | +10 ps | +13.7 ps | +12.6 ps | sign-off `slack` |
| `shift` and `capture` at 10 ns | passing at SS and FF | setup +754.9 ps at SS, hold +13.7 ps at FF | +768.3 ps, +12.6 ps | sign-off `slack` |
| `s_scan_en` hold at the test pins | above 0 | +31.6 ps at FF, +68.6 ps at SS | +35.1 ps at FF | gating reports |
| reset and crossing bounds, recovery and removal | passing | pass: `rst_n` bound +235.1 ps, `presetn` +9,336.7 ps, `pclk` to `clk` crossing +231.1 ps, `clk` to `pclk` +636.9 ps at SS; the 8 asynchronous pins reached only from `rst_n` and `presetn` | pass | sign-off `slack`, `make bound_paths` |
| read path from a macro, SS | | +81.5 ps (`g_ram[2]`); bypass paths in `capture` +8,522.0 ps at SS, +59.5 ps hold at FF | +144.3 ps (`g_ram[2]`) | `make macro_read_paths` |
| synthesized cells | | 39,501, 7,295 registers | 37,384 | sign-off `size` |
| placed cells | about 48,000 | 48,704 with 902 spares, 47,802 without | 46,720 with 902 spares, 45,818 without | `vt` stage metrics |
| cell area | | 7,278.6 um2 | 7,126.4 um2 | sign-off figures |
| die area | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um), the 1.5 LEF's outline and pins kept | the same | sign-off `goals`, `make lef_compare` |
| utilization | at most 60% | 53.7% floorplan, 56.4% final | 53.2%, 56.0% | `make utilization` |
| clock insertion delay, SS TT FF, every mode | at most 350 ps | `clk` 314.7, 239.5, 198.7 ps; `pclk` 261.3, 199.3, 165.2 ps | `clk` 276.9, 213.2, 178.7 ps; `pclk` 249.1, 189.8, 157.4 ps | `make clock_report` |
| clock skew, SS TT FF, every mode | at most 80 ps | `clk` 48.6, 40.5, 36.8 ps; `pclk` 14.0, 11.4, 11.3 ps | `clk` 44.5, 34.1, 29.0 ps; `pclk` 12.5, 8.5, 7.8 ps | `make clock_report` |
| Liberty agreement, every mode | 10 ps | pass at SS, TT and FF in `func`, `shift` and `capture` | the same | `make liberty_agree` |
| SLVT share | at most 32% | 2.9% (1,399 SLVT, 9,760 LVT of 48,704); clock network 91 of 749 cells | 1.5% (703, 5,474 of 46,720); 86 of 671 | `make slvt_share power_corners` |
| static IR drop, block | 2% a rail | VDD 1.839%, VSS 1.845% | within 2% | sign-off `ir` |
| static IR drop, pair | 1% a rail | VDD 0.952%, VSS 0.952% | within 1% | sign-off `ir` of the pair |
| static IR drop, sum of both levels | 3% a rail | VDD 2.791%, VSS 2.797% | VDD 2.461%, VSS 2.467% | `make ir_sum` |
| power at TT | | 79.56 mW | 70.06 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.359, 0.044, 0.027 mW | 0.253, 0.029, 0.018 mW | `make power_corners` |
| throughput | 2,048 cycles a tile | 2,048 | 2,048 | bench `workload` |
| frame period | 18,333,333 cycles (60 Hz) | 18,215,519 for a 61 x 135 frame | 18,215,519 for a 61 x 135 frame | `make frame_full` |
| latency | at most 24 cycles | 16 | 16 | bench |
| coverage | 90% lines and branches | 99.3% lines, 97.3% branches | 99.1%, 96.6% | sign-off `coverage` |
| mutants | 85%, control 70% | 86.7% (26 of 30), control 95% (19 of 20); all five survivors caught by `make gate_open` or `make mutant_tests` | 96.7% (29 of 30), control 95% | sign-off `mutants` |
| scan capture | every fault that 1.5 sees | 0 unknown bits in the unload; 124 and 118 of 128 enables stuck at 0 and at 1 seen, 24 of 24 bypass faults; with the patterns of `f082866`, 125 and 118, every fault that 1.5 sees | 0; 125 and 118 of 128 (with the scripts of `1280470` and of `f082866`), 24 of 24 | `make scan_capture scan_capture_faults` |

The setup target is met with 0.8 ps to spare. Power rose 9.5 mW with the
clock rate: the SRAMs' typical-view power and the scaled macro figures of
the limits give 7.2 mW of it, and the standard cells 2.3 mW. Leakage rose
with the LVT and SLVT cells that the 800 ps paths need, after the
post-route swap took the SLVT share from 9.9% to 2.9%. The clock tree
leaves out the DC clock gates, whose enable setup at SS is about 30 ps
longer, so insertion delay at SS rose from 276.9 to 314.7 ps (review case
R6.3). With the release's scripts, one scan enable fault that 1.5 sees,
`u_ref_fill.u_low_gate` stuck at 0, was not seen on 1.6, because 1.5 opened
that gate in a biased pattern by chance. The capture patterns of `f082866`,
after the release commit, open every `clk` gate that random fills seldom
open, and the 1.6 layout then sees every fault that 1.5 sees
(`runs/2026-12-24-n-scan-faults-16.rst`).

A 1.6 part passes at 909 ps as well, so a 1.1 GHz parent can take its GDS,
LEF, Liberty views, netlist and SPEF as they are. The port budgets are
absolute and no hold check depends on the period, so at 909 ps every `clk`
path in `func` has 109 ps more setup slack, except the outputs `n_fsync`
and `n_scan_out[5:0]`, whose output delay derives from the period (453 ps at
800 ps, 562 ps at 909 ps) and which keep their slack. The `pclk` paths and
the `shift` and `capture` modes keep theirs. The integration notes give
each figure that derives from the period at 800 and at 909 ps.

| target | zblend_pair 1.6 (`fe1dc06`), 800 ps | zblend_pair 1.5 (`eb9bdcb`), 909 ps | from |
|---|---|---|---|
| sign-off | SIGNOFF OPEN on `slack` alone (28 passed), its `tool:` row: output setup down to -216.4 ps, port hold down to -252.8 ps at SS | SIGNOFF OPEN on `slack` alone (28 passed), its `tool:` row | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | pass: `func` setup +32.0 ps at SS (inputs +58.9 ps, outputs +97.0 ps), hold +13.9 ps at FF; `shift` passes | pass: `func` setup +32.1 ps at SS, hold +12.9 ps at FF; `shift` passes | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 90% (27 of 30), control 90% (18 of 20); survivors 9 and 99 as in 1.5, 25, 28 and 104 new and without a test | 96.7% (29 of 30), control 95% (19 of 20) | sign-off `mutants` |
| coverage | 99.3% lines, 98.4% branches | 99.1% lines, 97.6% branches | sign-off `coverage` |

The pair has no `capture` mode, because every path between its instances
in capture is also timed in `func` or in `shift` (`doc/integration.rst`).

The worst path of each check on release 1.6 (`make worst_paths`, `make
bound_paths`):

| check | slack | from | to | what dominates |
|---|---|---|---|---|
| `func` setup, SS | +30.8 ps | `u_shadow_regs.gain_q[0]` | `u_gain_blend.luma_product_1[16]` | 676.2 ps in 19 stages, and 44.4 ps of launch-late skew |
| hold, FF, every mode | +13.7 ps | `u_shadow_regs.gain_q[3]` | `u_shadow_regs.gain_q[1]` (SI) | a one-stage scan path of 28.8 ps against 22.6 ps of capture-late skew |
| `shift` and `capture` setup, SS | +754.9 ps | `s_pstrb[1]` | `n_pstrb[1]` | the APB feedthrough, 218.1 ps in 4 stages |
| gating setup, SS | +60.5 ps | `win_ready` | `u_coord_gen.u_window_gate` enable | the port budget |
| gating hold, FF | +54.8 ps | `ref_tvalid` | `u_ref_fill.u_block_gate` enable | six stages of 57.3 ps from the port |
| `s_scan_en` hold at the test pins, FF | +31.6 ps | `s_scan_en` | `fsync_q` (SE) | one of 7,539 SE pins |
| `rst_n` bound, SS | +235.1 ps | `rst_n` | `u_core_reset._04_/A` | the bound of 670 ps from the mean clock arrival |
| `pclk` to `clk` crossing, SS | +231.1 ps | `u_apb_regs.imm_q` | `u_shadow_regs.go_wait_q` | the crossing bound of 800 ps |
| `clk` to `pclk` crossing, SS | +636.9 ps | `u_shadow_regs.err_req_q[3]` | `u_apb_regs.u_err_sync.stage1[3]` | the crossing bound of 800 ps |
| read path from a macro, SS | +81.5 ps | `u_ref_path.u_ref_buf.g_ram[2]` | `u_ref_path.u_win_xbar.column_luma_q[1][3][2][2]` | 239.8 ps of the macro's read (typical view, derated) and six crossbar stages of 365 ps |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in every mode, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func`, `shift` and `capture`, gating checks included, skew at most 44.5 ps and insertion delay at most 276.9 ps (SS), over every register, gated or not; pair: open on port slack (a `tool:` row), and flat timing, which stands in for it, passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in all three modes at SS, TT and FF | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC passes, seam DRC finds no new marker within 1 um of the seam, flat timing passes in both modes at SS and FF | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.6, the 1.25 GHz grade, is commit `fe1dc06`. `make signoff
  SIGNOFF_FLAGS=--record` from a clean clone of `a6c69ee`, whose design,
  constraint and flow files equal those of `fe1dc06`, gave SIGNOFF PASS for
  `zblend` in all three modes at 800 ps and SIGNOFF PASS with `--release`,
  and stopped at the spare drill, whose net `fe1dc06` picks again on the 1.6
  netlist. The drill, the frames at size and the pair then ran on the same
  build from a checkout of `fe1dc06`: `zblend_pair` is SIGNOFF OPEN on its
  `tool:` slack row alone, with flat timing passing at 800 ps. A second
  clean run on `fe1dc06` gave the same block figures, SIGNOFF PASS, and
  SIGNOFF PASS with `--release`, and was stopped before its frames and the
  pair, which could not end within the session
  (`runs/2026-12-24-m-release-16.rst`). The commits after `fe1dc06` change
  the scan capture test, run records and documents.
- Release 1.5, the 1.1 GHz base, is commit `eb9bdcb`. A full `make
  signoff SIGNOFF_FLAGS=--record` from a clean clone of that commit gave
  SIGNOFF PASS for `zblend` in all three modes, SIGNOFF PASS with `--release`, and
  SIGNOFF OPEN for `zblend_pair` on its `tool:` slack row alone, with flat
  timing passing (`runs/2026-12-24-h-release-15-commit.rst`). An earlier
  full run on `8cda933` (`runs/2026-12-24-f-release-15.rst`) built the same
  layout, before `1219f05` fixed the Liberty views' minimum period. `make
  final` on a clean clone of `eb9bdcb` rebuilt it during the 1.6 run, with
  the same 46,720 placed cells and SLVT share, and its LEF is the one that
  `make lef_compare` takes for 1.6.
- Release 1.4 is commit `c7e1249`, which adds the records of the run on
  `923f5d5` to it. Its design files, bench and sign-off configuration equal
  those of `923f5d5`, apart from the reason text of the pair's pending row
  (`runs/2026-12-23-r-release-14.rst`).
- Release 1.3 is commit `e9715dd`, which adds the records of the run on
  `938ef69` to it. Its design files, bench and sign-off configuration equal
  those of `938ef69`. The released block is the metal-only ECO on the 1.2
  base, which that commit builds with `make metal_eco`; `main` no longer
  has that target.
- Release 1.2 is commit `3b40499`, whose design files equal those of
  `8c23b54`: setup +32.7 ps, hold +14.0 ps, 49,256 placed cells, SLVT 2.7%,
  67.2 mW. On a checkout of `3b40499` with that run's layout,
  `signoff run signoff/zblend.toml --release` gave SIGNOFF PASS.
- Release 1.1 is commit `f92b931`, whose design files equal those of
  `6b6ee11`: setup +48.6 ps, hold +12.1 ps, 48,720 placed cells, SLVT
  13.5%, 67.1 mW, 58 clock gates open in capture.
- Release 1.0 is commit `6a9bbeb`, whose design files equal those of
  `2feccbe`: setup +35.7 ps, hold +12.3 ps, 46,312 placed cells, 72.8 mW,
  no clock gate.

## Closed and open

Release 1.6 (`fe1dc06`) is closed. On clean clones of `a6c69ee` and
`fe1dc06`, `zblend` is signed off at 800 ps in `func`, `shift` and
`capture` (SIGNOFF PASS, and SIGNOFF PASS with `--release`), and
`zblend_pair` is open only on its `tool:` slack row, with the flat timing
that stands in for it passing at 800 ps (`func` setup +32.0 ps at SS). Every
target of the grade is met, the scan target with the patterns of `f082866`,
which came after the release commit. The pair's draw left three new
survivors without a test (see Open). CI (`.ci/run`) passed all 13 steps with an empty HOME from a clean clone of `9100d80` in 37.6 minutes, on a machine shared with an eight-thread sign-off run of the pair; the two function steps took 758 and 957 s of it, and the sign-off bench runs alone take 116 s (block) and 164 s (pair). The earlier clone of `bda74a3` passed in 38.2 minutes beside the second release build.

Closed in release 1.6:

- `clk` at 800 ps in both levels' limits and in every constraint, flat
  timing script, design description and bench script, each figure that
  derives from the period derived again (review cases R6.1, R6.2 and R6.4).
- `func` setup +30.8 ps at SS, gating +60.5 ps, hold +13.7 ps at FF (R6.7).
- The block's `func` port budgets on `clk` carry a 40 ps allowance for the
  pair's reading of its port paths, and the pair's port buffers are SLVT
  (R6.6).
- Every run list of both benches, the frames and the gate runs pass at
  0.800 ns (`make bench_grade`), and the frame sync and W1C cases still
  reach the edges that they were written for (`make grade_cases`,
  `runs/2026-12-24-j-bench-800.rst`). No bench item is a listed miss.
- `frame_ctrl`'s stream ports select next states worked out from the
  registered state, proved equal to release 1.5 at the outputs by `make
  rtl_equiv`.
- Survivors 21, 30 and 31 of the block's draw are caught by
  `tests/mutant_motion_stream.sv` (`make mutant_tests`, `1cbe8aa`).
- `make slvt_share` counts the flavours by unit (`bda74a3`).
- The spare drill's net is picked again on the 1.6 netlist (`fe1dc06`).
- Scan capture sees every enable fault that 1.5 sees, after `f082866`.

Open:

- `zblend_pair:slack` (`signoff/pending`, a `tool:` row): the pair's own
  timing check counts port budgets from a clock arrival of 0. Retried at 800 ps with signoff 1.6d on the 1.6 layout: output setup -216.4 ps and port hold -252.8 ps at SS.
  Flat timing stands in for it.
- Three enables stay unseen stuck at 0 on both 1.5 and 1.6
  (`u_coord_gen.u_tile_gate`, `u_coord_gen.u_tile_row_gate` and
  `u_shadow_regs.u_target_gate`), ten stuck at 1, and the `pclk` gates are
  left to the random patterns. The scan capture patterns of `f082866` were
  run by `make scan_capture_faults` on both layouts, and by `make
  scan_capture` only in CI.
- `make rtl_equiv` proves the RTL in `rtl/` equal at the outputs to release
  1.6 with the `window_requested` mend of `896d3c0`, with the registers
  free. The proof that pairs the registers gave no answer on the whole
  block.
- Pair survivors 25 (`u_lo`'s `pix_open_after[4]` inverted), 28 (`u_hi`'s
  `ref_ready_after` run term at 0, the reference-stream form of block
  survivor 31) and 104 (`u_lo`'s `block_y` reset term `!rst_n` at 0,
  control) of the 1.6 draw have no test yet. The run without `--record`
  drew 111 (`u_hi`'s `request_count[11]` at 0) in place of 104, so the
  pair's control draw is not the same from run to run.
- CI took 37.6 minutes against the aim of 20, on a shared machine, with the
  benches slower at 800 ps. A run on an idle machine was not made.
- Survivors 21, 30 and 31 stay in the sign-off draw, which counts 26 of 30,
  since the tests that catch them are outside the benches. Survivor 31 is
  caught in test mode only. That it cannot reach a port in `func` rests on
  reading the RTL.
- `make bench_cases` and `make mutant_tests` run at the benches' default
  period of 909 ps. The bench cases were not run at 800 ps, and the new
  motion stream test was run at 800 ps by hand.
- Review case R5.7: a frame sync while `presetn` alone is low, or within
  about 30 cycles after it rises, runs the set from before the APB reset.
  The specification, the interface and the integration notes state it and
  what the parent must do.
- Review case R5.8: after a core reset the frame waits while `presetn` is
  low, and the upstream stage stalls. Listed, with the parent's rule.
- Review case R5.9: a bypass select stuck at 1 is unseen by scan, and seen
  by a test-mode frame after a core reset.
- The planting check of `make scan_capture_faults` takes the test word's
  formula from the RTL, and does not cover the enable ties.
- `make bypass_equiv` fails as it must on one planted fault, but gives no
  answer (a fail) on two read-path faults, and it says nothing about test
  mode, which the 1.4 bench covers on the bypass commit.
- `make hold_equiv` gives no answer on the 1.4 change (exit 2), because of
  `cr_hold`.
- Pair survivors 9 (a clock gate held open, power alone, caught by `make
  gate_open` and `make mutant_tests`) and 99 (100 in 1.5, equivalent at the
  ports since N1 is fixed, a listed miss of `make mutant_tests`) stay in the
  draw.
- The test register case (R5.1) runs only in `make bench_cases`, with a
  deposit in place of a scan load. The shift load is tested on the netlist.
- The capture limits (enables unseen, as the specification lists), no run
  patching a spare clock gate, the decap effect unmeasured, and typical-only
  SRAM views, so the SRAM power and both IR figures are estimates.

Noticed and left alone: the block's sign-off bench runs took 116 s against
the sign-off note of 40 s; `runs/signoff.csv` still holds 1.3's
`zblend_eco` rows. The setup target is met with 0.8 ps to spare, so a change
to any `func` path of the block must be judged against it.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the function checks of both levels (lock, design, bench, coverage,
mutants), the bench frames at size, the block through placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off of both levels, the pair's
synthesis, the scan shift and scan capture simulations and the reset
simulation.

| target | what it does |
|---|---|
| `make handoff` | the block to GDS and its hand-off set in `build/zblend/handoff` |
| `make signoff` | both levels from a clean checkout: layout, the sign-off command, the project's scripts and the pictures (`SIGNOFF_FLAGS=--record` records the runs) |
| `make pair_final flat_timing seam_drc` | the pair from the hand-off set, flat timing and seam DRC |
| `make clock_report liberty_agree slvt_share utilization ir_sum` | the project's own measures |
| `make gate_activity` | each clock gate's open share on the sign-off workload, after `make signoff` |
| `make scan_capture scan_capture_faults` | capture with the macro bypass on, and every gate enable and 24 bypass faults stuck at 0 and at 1 |
| `make power_corners worst_paths` | power and leakage at SS, TT and FF, and the worst path of each check, after `make signoff` |
| `make eco_spare ECO_PATCH=FILE` | a spare-cell patch on the routed block, metal only |
| `make frames`, `make frame_full`, `make frame_max`, `make gate_row` | bench frames at size on the RTL, and a tile row on the routed netlist |
| `make gate_open` | every clock gate held to its open condition on the bench, and three planted faults caught |
| `make hold_dead hold_equiv hold_equiv_rest` | the dropped hold branches shown dead on the 1.3 RTL, and the 1.3 and 1.4 RTL compared, each taken from its release commit |
| `make bypass_equiv` | the 1.4 RTL and the bypass commit proved equal with both test pins at 0 |
| `make rtl_equiv rtl_equiv_unmended rtl_equiv_fault` | the RTL in `rtl/` proved equal to the 1.6 RTL with the `window_requested` mend, with both test pins at 0, and refused against 1.6 without the mend and on a copy with one inverted term |
| `make bench_cases` | each bench case of 1.5 passing on the RTL and failing on the RTL it was written for |
| `make stage_paths STAGE=place` | a stage's endpoints below 0 and +30 ps at SS in `func`, by unit and path group, and its ten worst paths |
| `make port_paths PORT_STAGE=place` | every endpoint of the stream ports and `win_ready` at SS in `func`, the worst per port |
| `make bound_paths` | the worst reset bound and crossing paths at SS, and the ports that reach the synchronizers' asynchronous pins, after `make signoff` |
| `make bench_grade`, `make grade_cases` | every sign-off bench run of both levels and the frames at 0.800 ns, and the frame sync and W1C cases at 800 and 909 ps |
| `make macro_read_paths` | the worst `func` path from each macro's read pins, and the bypass paths in `capture`, after `make signoff` |
| `make channel_density` | the logic cells' density in the macro channels and the centre strip |
| `make mutant_tests` | tests outside the benches for mutants that they leave alive, with listed misses |
| `make lef_compare LEF_BEFORE=FILE` | the abstract's outline and pins against a released LEF |
| `make eco_drill` | the spare drill: an inverter pair from spares into one net, judged by the sign-off `frozen` check |

`build/` may be a link to a folder elsewhere. Every stage reruns only when
its inputs' content changes. The documents are in `doc/`: the
specification, the interface, the review table and the integration notes.
Run records are in `runs/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, layout, simulation and
equivalence run on the tools listed, with their versions and steps, in
`tools/README.rst`. OpenROAD draws the pictures and reads DEF, and KLayout
merges the GDS. The ASAP7 kit comes from the flow's installation.

![zblend_pair after routing](runs/zblend_pair_route.png)
