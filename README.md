# zblend

`zblend` is the zoom-transition temporal blender of a phone camera ISP. It
blends each incoming pixel tile with a motion-compensated, warped window of
the reference frame and hands the result on, at 1.25 GHz (`clk`, 800 ps)
since release 1.6 and at 1.1 GHz (909 ps) before it, with an APB register
file on `pclk` (10 ns). It is hardened as an ASAP7 macro of
267.84 by 134.976 um with ten SRAM macros (eight `fakeram7_64x256` for the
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
RTL. Release 1.7 keeps the grade and mends four faults. A window requested
in the edge at which a stream error ends a frame is now dropped with that
frame. The falls of the six outputs that a synchronized reset gates are
timed from the reset pins, bounded and carried in the Liberty views. The
crossing entry of the APB registers names the registers that its reason
covers. The outline is 134.976 um high, a whole number of M4 and M6
pitches, so stacked instances keep their west and east pins on the
parent's tracks.

![zblend after routing](runs/zblend_route.png)

## Targets against results

The 1.7 column comes from `make signoff SIGNOFF_FLAGS=--record` run from a
clean clone with `build/` empty, which built the block and the pair from
`148bc10` and ran its tests from the release commit `8185a4c` (the files
between the two differ only in the planting check of `make
scan_capture_faults`, a specification line and run records), and from
`signoff run signoff/zblend.toml --release` on that layout
(`runs/2026-12-25-e-release-17.rst`). The 1.6 column is release 1.6, from
`runs/2026-12-24-m-release-16.rst`. Both are at 800 ps.

| target | limit | zblend 1.7 (`8185a4c`) | zblend 1.6 (`fe1dc06`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `func`, `shift` and `capture`, 28 passed (`record` not applicable in a run that records); with `--release`, SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed; with `--release`, 29 passed | `signoff run signoff/zblend.toml` |
| `func` setup at SS | +30 ps (crosstalk margin) | +34.2 ps | +30.8 ps | sign-off `slack` |
| gating setup at SS, hold at FF | +30 ps, above 0 | +61.0 ps, +46.1 ps | +60.5 ps, +54.8 ps | `make worst_paths` |
| hold at FF, every mode | +10 ps | +14.7 ps | +13.7 ps | sign-off `slack` |
| `shift` and `capture` at 10 ns | passing at SS and FF | setup +740.5 ps at SS, hold +14.7 ps at FF | +754.9 ps, +13.7 ps | sign-off `slack` |
| `s_scan_en` hold at the test pins | above 0 | +36.8 ps at FF, +90.6 ps at SS | +31.6 ps at FF, +68.6 ps at SS | gating reports |
| reset and crossing bounds, recovery and removal | passing | pass: `rst_n` to the synchronizers +313.7 ps, `presetn` +2,911.1 ps, `pclk` to `clk` crossing +327.6 ps, `clk` to `pclk` +617.7 ps at SS; the 8 asynchronous pins reached only from `rst_n` and `presetn` | pass | sign-off `slack`, `make bound_paths` |
| reset falls at the six gated outputs | bounded, traced, in the views | 319.3 to 345.7 ps from `rst_n`, 831.8 ps from `presetn` at SS, against 1,600 ps less the output delay; arcs in all three views | not timed, no arcs | `make bound_paths reset_arcs` |
| read path from a macro, SS | | +61.3 ps (`g_ram[1]`); bypass paths in `capture` pass; `func` times 22 bypass paths (a listed miss, see Open) | +81.5 ps (`g_ram[2]`) | `make macro_read_paths` |
| synthesized cells | | 37,742, 7,293 registers | 39,501, 7,295 registers | sign-off `size` |
| placed cells | about 48,000 | 47,828 with 902 spares, 46,926 without | 48,704, 47,802 | `vt` stage metrics |
| cell area | | 7,230.3 um2 | 7,278.6 um2 | sign-off figures |
| die area | at most 36,160 um2 | 36,152 um2 (267.84 x 134.976 um), a whole number of M4 and M6 pitches high; every pin as in 1.6, the north pins moved down with the edge by 0.024 um | 36,158 um2 (267.84 x 135.00 um) | sign-off `goals`, `make check_floorplan`, `make lef_compare` |
| utilization | at most 60% | 53.4% floorplan, 56.3% final | 53.7%, 56.4% | `make utilization` |
| clock insertion delay, SS TT FF, every mode | at most 350 ps | `clk` 306.1, 233.9, 194.4 ps; `pclk` 258.0, 196.3, 162.3 ps | `clk` 314.7, 239.5, 198.7 ps; `pclk` 261.3, 199.3, 165.2 ps | `make clock_report` |
| clock skew, SS TT FF, every mode | at most 80 ps | `clk` 46.5, 37.1, 32.1 ps; `pclk` 22.5, 14.8, 11.0 ps | `clk` 48.6, 40.5, 36.8 ps; `pclk` 14.0, 11.4, 11.3 ps | `make clock_report` |
| Liberty agreement, every mode | 10 ps | pass at SS, TT and FF in `func`, `shift` and `capture`, 868 figures each with the six reset falls | pass, 862 figures | `make liberty_agree` |
| SLVT share | at most 32% | 3.7% (1,760 SLVT, 9,145 LVT of 47,828); clock network 115 of 726 cells | 2.9% (1,399, 9,760 of 48,704); 91 of 749 | `make slvt_share power_corners` |
| static IR drop, block | 2% a rail | VDD 1.839%, VSS 1.845% | VDD 1.839%, VSS 1.845% | sign-off `ir` |
| static IR drop, pair | 1% a rail | VDD 0.954%, VSS 0.954% | VDD 0.952%, VSS 0.952% | sign-off `ir` of the pair |
| static IR drop, sum of both levels | 3% a rail | VDD 2.793%, VSS 2.799% | VDD 2.791%, VSS 2.797% | `make ir_sum` |
| power at TT | | 79.73 mW | 79.56 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.388, 0.049, 0.030 mW | 0.359, 0.044, 0.027 mW | `make power_corners` |
| throughput | 2,048 cycles a tile | 2,048 | 2,048 | bench `workload` |
| frame period | 18,333,333 cycles (60 Hz) | 18,215,519 for a 61 x 135 frame | 18,215,519 | `make frame_full` |
| latency | at most 24 cycles | 16 | 16 | bench |
| coverage | 90% lines and branches | 99.3% lines, 97.3% branches | 99.3%, 97.3% | sign-off `coverage` |
| mutants | 85%, control 70% | 86.7% (26 of 30), control 95% (19 of 20); the five survivors as in 1.6, each caught by `make gate_open` or `make mutant_tests` | 86.7%, 95% | sign-off `mutants` |
| scan capture | every fault that 1.6 sees | 0 unknown bits in the unload; 125 and 118 of 128 enables stuck at 0 and at 1 seen, 24 of 24 bypass faults | 125 and 118 with the patterns of `f082866`, 24 of 24 | `make scan_capture scan_capture_faults` |

Setup at SS rose from +30.8 to +34.2 ps because the Vt swap now stops at
+37 ps on the flow's own timing, which sign-off reads a few picoseconds
worse. That costs 0.029 mW of standard-cell leakage at SS and puts the SLVT
share at 3.7%. The reset falls are new figures. The timer leaves the
synchronizers' clear arcs out by default, and the `func` constraints now
turn them on, so sign-off, the flow and the views all time these paths.
The ECO stage now buffers each APB input at its pin where repair left the
nearest load more than 20 um away. Without it the views read the `s_pprot`
feedthroughs 10.1 ps longer than the block, over the agreement limit, and
with it the worst difference is 4.8 ps. The `shift` and `capture` setup
fell by 14.4 ps with those buffers, on 10 ns paths.

A 1.7 part passes at 909 ps as well, so a 1.1 GHz parent can take its GDS,
LEF, Liberty views, netlist and SPEF as they are. The port budgets are
absolute and no hold check depends on the period, so at 909 ps every `clk`
path in `func` has 109 ps more setup slack, except the outputs `n_fsync`
and `n_scan_out[5:0]`, whose output delay derives from the period (453 ps at
800 ps, 562 ps at 909 ps) and which keep their slack. The `pclk` paths and
the `shift` and `capture` modes keep theirs. The integration notes give
each figure that derives from the period at 800 and at 909 ps.

| target | zblend_pair 1.7 (`8185a4c`), 800 ps | zblend_pair 1.6 (`fe1dc06`), 800 ps | from |
|---|---|---|---|
| sign-off | SIGNOFF OPEN on `slack` alone (28 passed), its `tool:` row: output setup down to -198.2 ps, port hold down to -225.7 ps at SS | SIGNOFF OPEN on `slack` alone (28 passed), its `tool:` row: -216.4 ps, -252.8 ps | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | pass: `func` setup +37.0 ps at SS (inputs +62.5 ps, outputs +90.5 ps), hold +14.9 ps at FF; `shift` passes | pass: `func` setup +32.0 ps at SS, hold +13.9 ps at FF; `shift` passes | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | the same | `make seam_drc` |
| extra routing tracks for `u_hi`'s pins | none | M4 and M6 sets through `u_hi`'s west and east pins | `flow/pair/floorplan.tcl` |
| mutants | 90% (27 of 30), control 90% (18 of 20); survivors 9, 25, 28, 99 and 104 as in 1.6 | 90%, 90% | sign-off `mutants` |
| coverage | 99.3% lines, 98.4% branches | 99.3%, 98.4% | sign-off `coverage` |
| power at TT | 159.6 mW | 159.2 mW | sign-off `power` |

The pair has no `capture` mode, because every path between its instances
in capture is also timed in `func` or in `shift` (`doc/integration.rst`).

The worst path of each check on release 1.7 (`make worst_paths`, `make
bound_paths`, `make macro_read_paths`):

| check | slack | from | to | what dominates |
|---|---|---|---|---|
| `func` setup, SS | +34.2 ps | `u_gain_blend.ref_chroma_11[1]` | `u_gain_blend.chroma_offset_12[9]` | 673.5 ps in 13 stages, and 47.3 ps of launch-late skew |
| hold, FF, every mode | +14.7 ps | `u_shadow_regs.tiles_x_q[1]` | `u_shadow_regs.tiles_x_q[2]` (SI) | a one-stage scan path of 30.0 ps against 24.0 ps of capture-late skew |
| `shift` and `capture` setup, SS | +740.5 ps | `n_prdata[16]` | `s_prdata[16]` | the APB response chain, 232.5 ps in 5 stages |
| gating setup, SS | +61.0 ps | `mv_tuser` | `u_frame_ctrl.u_motion_gate` enable | the port budget |
| gating hold, FF | +46.1 ps | `mv_tlast` | `u_frame_ctrl.u_reference_gate` enable | four stages of 48.7 ps from the port |
| `s_scan_en` hold at the test pins, FF | +36.8 ps | `s_scan_en` | `u_shadow_regs.coef_q[108]` (SE) | one of 7,537 SE pins |
| `rst_n` to the synchronizers, SS | +313.7 ps | `rst_n` | `u_core_reset.stage2` (RESETN) | the bound of 670 ps from the mean clock arrival |
| reset falls, SS | +572.7 ps | `rst_n` | `pix_out_valid` | 345.7 ps from the pin against 1,600 ps less 400 ps of output delay |
| `pclk` to `clk` crossing, SS | +327.6 ps | `u_apb_reset.stage2` | `u_shadow_regs.u_req_sync.stage1` | the crossing bound of 800 ps |
| `clk` to `pclk` crossing, SS | +617.7 ps | `u_shadow_regs.need_q` | `u_apb_regs.u_need_sync.stage1` | the crossing bound of 800 ps |
| read path from a macro, SS | +61.3 ps | `u_ref_path.u_ref_buf.g_ram[1]` | `u_ref_path.u_win_xbar.column_luma_q[0][1][2][4]` | the macro's read (typical view, derated) and the crossbar |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in every mode, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func`, `shift` and `capture`, gating checks included, skew at most 46.5 ps and insertion delay at most 306.1 ps (SS), over every register, gated or not; pair: open on port slack (a `tool:` row), and flat timing, which stands in for it, passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in all three modes at SS, TT and FF, the reset falls included | `make liberty_agree`, `make reset_arcs` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC passes, seam DRC finds no new marker within 1 um of the seam, flat timing passes in both modes at SS and FF | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder and places `u_hi` on its own tracks, with no extra ones | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.7 is commit `8185a4c`. `make signoff SIGNOFF_FLAGS=--record`
  from a clean clone with `build/` empty built both levels from `148bc10`,
  whose design, constraint and flow files equal those of `8185a4c`, and the
  checkout was moved to `8185a4c` before its tests began, so that `make
  scan_capture_faults` ran with the planting check of `3fa371d`. It gave
  SIGNOFF PASS for `zblend` in all three modes at 800 ps, SIGNOFF OPEN for
  `zblend_pair` on its `tool:` slack row alone with flat timing passing, and
  every step passed, in 113 minutes. `make macro_read_paths`, run after it
  on the same build, fails on a listed miss (see Open). `signoff run
  signoff/zblend.toml --release` on that layout gave SIGNOFF PASS, 29
  passed (`runs/2026-12-25-e-release-17.rst`). The commits after `8185a4c`
  change run records, documents and the reason text of the pair's pending
  row.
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

Release 1.7 (`8185a4c`) is closed. On a clean clone, `zblend` is signed off
at 800 ps in `func`, `shift` and `capture` (SIGNOFF PASS, and SIGNOFF PASS
with `--release`), and `zblend_pair` is open only on its `tool:` slack row,
with the flat timing that stands in for it passing at 800 ps (`func` setup
+37.0 ps at SS). Every target of the grade is met. CI (`.ci/run`) passed all
13 steps with an empty HOME from a clean clone of `d7a2c63` in 17.1 minutes
on an otherwise idle machine, from a clean clone of `ac50a96` in 20.0
minutes beside a release run, from a clean clone of `c81839c` in 20.8
minutes, from a clean clone of `112a9e6` in 26.8 minutes (the two
function steps, with their mutant draws, took 590 and 576 s of it), and
from a clean clone of `103b6e6` in 22.8 minutes (523 and 482 s), above the
20-minute aim.

Closed in release 1.7:

- A window request issued in the edge at which a stream error ends the
  frame counts as in flight (`896d3c0`), so the reference stream drops its
  window and the next frame is bit-exact. The bench case `abort_request`
  (motion length errors on beats 1 to 6 of tile 0's field, one of them in
  the edge of the request) fails on the 1.6 RTL and passes on 1.7, in the
  sign-off bench and in `make bench_cases`. `make rtl_equiv` proves that the
  RTL differs from 1.6 by that mend alone.
- The falls of `pix_in_tready`, `mv_tready`, `ref_tready`, `win_valid` and
  `pix_out_valid` from `rst_n`, and of `s_pready` from `presetn`, are
  traced through the synchronizers' clear arcs, bounded in `func` (1,600 ps
  with the output delay, 1,818 ps at 909 ps) and carried in the `func`
  arcs of all three views. `make bound_paths` fails when either reset's
  path is missing, untraced, false or unbounded, and `make
  bound_paths_unbounded` shows it failing on two bad copies of the
  constraints; `make reset_arcs` fails on a view without the arcs (`make
  reset_arcs_missing`). Both SDC comments and the integration notes
  ("Resets") say what the outputs do and what a receiver that is not reset
  with the block must do.
- The qualified crossing entry of `u_apb_regs` names the programmed set
  registers and `imm_q`, in the block's and the drill's sign-off files.
- The outline is 134.976 um high, 2,812 M4 and 2,109 M6 pitches, so `u_hi`
  lies at (5.184, 140.160) um with its west and east pins on the pair's
  tracks, and the pair has no extra tracks. `make check_floorplan` (in CI)
  judges `stack_height`, which fails on the 135.00 um outline. The rows,
  macros, supply straps and every pin stay where they were; only the north
  pins move down with the edge by 0.024 um (`make lef_compare` against the
  1.6 LEF: 99 differences, the size and the 98 north pins).
- The Liberty agreement holds after the APB inputs are buffered at their
  pins, and it now compares the six reset falls too.

Closed after release 1.7, in the documents alone (`6c04b80`, the RTL and
layout of 1.7 unchanged): `make doc_timing` measures on the RTL at 800 and
909 ps the figures that the specification, the interface and the
integration notes give for the frame start after a core reset, the DMA
latency (1,564 cycles, edge to edge), the APB transfer after `presetn`,
ERROR, PENDING and the frame start, and the
COMMIT and APB reset rules against a frame sync and a held one (run record
`runs/2026-12-25-f-doc-timing.rst`). Three bounds were set by what the block
does rather than the figures first proposed: an error event that meets the
handshake of an earlier one of its bit takes up to 8.8 `pclk` cycles
measured (10 in the specification), a COMMIT is loaded by a held frame sync
only if written before the frame in progress drains, and a held frame sync
runs the defaults after an APB reset only if `presetn` rose three `pclk`
and one `clk` cycles before that.

Closed after that, in the documents and the measurement bench (`3a62275` to
`d15476f`, the RTL and layout of 1.7 unchanged; run record
`runs/2026-12-25-g-reload-bounds.rst`):

- The reload after a core reset is bounded from the stages that it crosses,
  so the figures hold at every `pclk` phase: the set is loaded at the 26th
  to 38th edge that sees `rst_n` high at 800 ps and the 23rd to 34th at
  909 ps, and tile 0's request follows 20 edges later. The interface states
  the condition, a first high edge more than three `pclk` cycles after the
  previous load, and the edges when the reset comes sooner (load at the
  3rd, start at the 23rd, and one more reload when the third `pclk` edge
  after the previous load comes no later than that 3rd edge).
- Between frames also needs no window request of an ended frame waiting for
  `win_ready`, and a held frame sync acts at the later of the drain and that
  request's handshake (read from the RTL, not run).
- `make doc_timing` ran its 909 ps cases with a 910 ps clock (1 ps time
  precision); at 1 fs the 909 ps figures were measured again, all within
  the documents' bounds.

Closed after that, in the documents alone (`2f7449d`, `bd7384b`, the RTL
and layout of 1.7 unchanged; run record `runs/2026-12-25-h-owed-reload.rst`):
the condition under which a core reset that meets the previous load's
request leaves one more reload owed. The interface gave it as two `pclk`
edges around the first edge that sees `rst_n` low, which an input at
800 ps with `pclk` at 10.006 ns meets without a reload: the APB side sends
a request and drops it on the acknowledge of the load at the third edge.
Read from the RTL, the reload is owed exactly when the third `pclk` edge
after the previous load comes no later than the third edge that sees
`rst_n` high; a local, uncommitted copy of the bench agreed in every trial
that loaded at the third edge, at 800 and 909 ps with `pclk` at 10.000 and
10.006 ns.

Open:

- `zblend_pair:slack` (`signoff/pending`, a `tool:` row): the pair's own
  timing check counts port budgets from a clock arrival of 0. Retried at
  800 ps with signoff 1.6d on the 1.7 layout, and again on the views of
  `7715639` (each corner's view written in a run of its own): output setup
  -198.2 ps and port hold -225.7 ps at SS both times. Flat timing stands in
  for it.
- `make macro_read_paths` fails (a listed miss): in `func` the timer traces
  22 bypass paths from `u_motion_buf.write_data_q` to the motion vector
  registers, the worst +341.7 ps at SS, through an `OA332` gate that holds
  the data net on two inputs of one OR group, where the constant on the
  bypass select does not block it. The paths are false in `func`, where the
  RTL equivalence holds with the test pins at 0, and they meet timing, but
  the check's claim that `func` times no bypass path is not true of this
  netlist. The capture runs of the check pass.
- Three enables stay unseen stuck at 0 (`u_coord_gen.u_tile_gate`,
  `u_coord_gen.u_tile_row_gate` and `u_shadow_regs.u_target_gate`), ten
  stuck at 1, and the `pclk` gates are left to the random patterns.
- `make rtl_equiv` proves the outputs equal with the registers free. A
  register-paired proof gave no answer on the whole block in 1.6 and was
  not run again.
- Pair survivors 25 (`u_lo`'s `pix_open_after[4]` inverted), 28 (`u_hi`'s
  `ref_ready_after` run term at 0) and 104 (`u_lo`'s `block_y` reset term
  `!rst_n` at 0, control) have no test yet. The pair's control draw is not
  the same from run to run.
- Block survivors 20, 21, 30, 31 and 99 stay in the sign-off draw, caught
  only by `make gate_open` and `make mutant_tests`. Survivor 31 is caught
  in test mode only, and that it cannot reach a port in `func` rests on
  reading the RTL.
- `abort_request` runs only motion length errors, on one seed, with
  `win_ready` held at 1, and only in the block's bench. A request still
  waiting for `win_ready` at the error counts as in flight by reading the
  RTL, and was not simulated; nor was a frame sync that meets such a
  request, which the specification describes from the RTL.
- `make bench_cases` and `make mutant_tests` run at the benches' default
  period of 909 ps; `abort_request` was also run at 800 ps, in the sign-off
  bench and by hand. `make bench_cases` took 851 s in one run.
- The sign-off bench runs took 45 s against the sign-off note of 40 s.
- Review cases R5.7, R5.8 and R5.9, the planting check's formula for the
  test word, the two bypass faults of `make bypass_equiv` with no answer,
  `make hold_equiv` with no answer on `cr_hold`, the test register case
  (R5.1) run only in `make bench_cases`, and the estimated SRAM power and
  IR figures stay as listed in release 1.6.

Noticed and left alone: the flow's timing reads some paths up to 6.5 ps
better than sign-off's, which the Vt swap's bound now allows for;
`runs/signoff.csv` still holds 1.3's `zblend_eco` rows; the comments of
`scripts/mutant_tests.sh` give 1.6's line numbers in `frame_ctrl.sv`.

Patches outside the build: `eco/output_reset.patch` is the 1.3 metal-only
fix, built by `make metal_eco` at `e9715dd`, and now only rebuilds the 1.3
RTL for `make hold_dead` and `make bench_cases`. `eco/drill_register_patch.tcl`
is the register drill of review case S7, last run on the 1.4 base at
`f1148d3`. `eco/drill_patch.tcl`, the inverter-pair drill, runs in `make
signoff` on each base, with its net picked again for 1.7.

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
| `make doc_timing` | the documents' timing figures measured on the RTL at 800 and 909 ps (a measurement that fails only when a case cannot run or finds an error) |
| `make bench_cases` | each bench case passing on the RTL and failing on the RTL it was written for, `abort_request` on the 1.6 RTL among them |
| `make stage_paths STAGE=place` | a stage's endpoints below 0 and +30 ps at SS in `func`, by unit and path group, and its ten worst paths |
| `make port_paths PORT_STAGE=place` | every endpoint of the stream ports and `win_ready` at SS in `func`, the worst per port |
| `make bound_paths bound_paths_unbounded` | the worst reset bound and crossing paths at SS, the six reset falls at the outputs, and the ports that reach the synchronizers' asynchronous pins, after `make signoff`; and the check failing on an untraced and on a falsely pathed copy of the constraints |
| `make reset_arcs reset_arcs_missing` | the reset falls in the three merged views, and the check failing on a view without them |
| `make check_floorplan` | the placed block against the floorplan and scan targets, the outline and its stack height among them |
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
