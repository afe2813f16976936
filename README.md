# zblend

`zblend` is the zoom-transition temporal blender of a phone camera ISP. It
blends each incoming pixel tile with a motion-compensated, warped window of
the reference frame and hands the result on, at 1.1 GHz (`clk`, 909 ps), with
an APB register file on `pclk` (10 ns). It is hardened as an ASAP7 macro of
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
1.2 base.

![zblend after routing](runs/zblend_route.png)

## Targets against results

Every figure of release 1.3 comes from `make signoff SIGNOFF_FLAGS=--record`
run from a clean checkout of commit `938ef69` (`runs/2026-12-23-k-release.rst`,
`runs/signoff.csv`). The 1.3 block is the 1.2 base with one metal-only ECO
(review case B1), judged by `signoff/zblend_eco.toml`. The 1.2 column comes
from the same run on commit `8c23b54` (`runs/2026-12-23-g-release.rst`).

| target | limit | zblend 1.3 (ECO) | zblend 1.2 | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `frozen` (0 changes to base layers, pins and outline); the base's own sign-off in the same run: SIGNOFF PASS, 28 passed | SIGNOFF PASS | `signoff run signoff/zblend_eco.toml`, `signoff/zblend.toml` |
| clock | 909 ps | setup +32.7 ps at SS, hold +14.0 ps at FF | the same | sign-off `slack` |
| placed cells | about 48,000 | 49,256 with 906 spares, of which 2 now in use | 49,256 | sign-off `size` |
| die area | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um) | the same | sign-off `goals` |
| utilization | at most 60% | 53.8% floorplan, 56.1% final | the same | `make utilization` |
| clock insertion delay, SS TT FF | at most 350 ps | `clk` 245.0, 192.6, 168.5 ps; `pclk` 219.4, 171.9, 147.8 ps | the same | `make clock_report` |
| clock skew, SS TT FF | at most 80 ps | `clk` 35.6, 28.4, 27.2 ps; `pclk` 13.0, 8.6, 8.9 ps | the same | `make clock_report` |
| Liberty agreement, both modes | 10 ps | 0 of 862 figures over, at SS, TT and FF | the same | `make liberty_agree` |
| SLVT share | at most 32% | 2.7% | 2.7% | `make slvt_share` |
| static IR drop, sum of both levels | 3% a rail | VDD 2.457%, VSS 2.463% | 2.43%, 2.43% | `make ir_sum` |
| power at TT | | 69.7 mW, on the new workload | 67.2 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.403, 0.053, 0.033 mW | 0.404, 0.053, 0.033 mW | `make power_corners` |
| throughput | 2,048 cycles a tile | 2,048 on 61-tile rows with 8% blanking and 500 cycles of fill latency | 2,048 on 3x2 frames | bench `workload` |
| frame period | 18,333,333 cycles (60 Hz) | 18,215,519 for a 61 x 135 frame | not run | `make frame_full` |
| latency | at most 24 cycles | 16 | 16 | bench |
| frames at size | | 61x2, 127x2, 1x255 (CI), 61x135, 127x255, 61x1 on the routed netlist, all bit-exact | at most 4x3 | `make frames frame_full frame_max gate_row` |
| coverage | 90% lines and branches | 99.1% lines, 92.7% branches | the same | sign-off `coverage` |
| mutants | 85%, control 70% | 96.7% (29 of 30), control 100% | 93.3%, 95% | sign-off `mutants` |
| scan capture | | as in 1.2: 49 of 58 enables stuck at 0 and 25 of 58 stuck at 1 seen | | `make scan_capture_faults` |

The bench's new cases, the fault that they found and its ECO are recorded
in `runs/2026-12-23-h-bench-at-size.rst`, `runs/2026-12-23-i-bench-cases.rst`
and `runs/2026-12-23-j-eco-output-reset.rst`. The power rose because the
workload changed (full-width blend rows instead of small frames that began
in bypass), not the design: the `clk` flops see 50.3% of an ungated
design's edges on it, against 44.3% before.

Branch coverage fell because a gated register's hold branch now runs only
when its gate is open while its enable is 0. In 1.1 the gates were open in
every test-mode run, and now they never are, so those branches can no
longer be reached (review case S1).

Power and leakage of release 1.2 on the 1.2 bench's workload, in mW, from `make
power_corners` at SS and FF and the sign-off `power` check at TT
(`runs/2026-12-23-f-leakage.rst`). The SRAM parts are the typical view's
at every corner with the specification's allowance, so they are estimates.

| | SS 1.1 | SS 1.2 | TT 1.1 | TT 1.2 | FF 1.1 | FF 1.2 |
|---|---|---|---|---|---|---|
| whole block | 65.32 | 64.79 | 67.13 | 67.23 | 72.00 | 72.19 |
| leakage, SRAMs included | 2.10 | 1.69 | 1.41 | 1.34 | 1.37 | 1.32 |
| standard-cell leakage | 0.810 | 0.404 | 0.122 | 0.053 | 0.078 | 0.033 |

| target | zblend_pair 1.3 | zblend_pair 1.2 | from |
|---|---|---|---|
| sign-off | SIGNOFF OPEN: every check passes except `slack` (28 passed), open in `signoff/pending` as a fault of the check; built from the ECO's hand-off folder | SIGNOFF OPEN on `slack` | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | func setup +26.1 ps SS, hold +14.1 ps FF | the same | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | the same | `make seam_drc` |
| mutants | 96.7% (29 of 30), control 100% | 93.3%, 95% | sign-off `mutants` |
| branch coverage | 98.3% | 92.7% | sign-off `coverage` |

The worst path of each check, the same in release 1.3 and 1.2 (`make worst_paths`):

| check | slack | from | to | what dominates |
|---|---|---|---|---|
| `func` setup, SS | +32.7 ps | `u_luma_resamp.taps_y_q[3][12]` | `u_luma_resamp.vertical_sum_q[0][10]` | 800.7 ps in 16 stages of the vertical filter's adders, and 35.3 ps of launch-late skew from the tap line's gated branch |
| hold, FF, both modes | +14.0 ps | `u_interp.low2_q[8]` | `u_interp.low2_q[9]` (scan input) | a one-stage scan path of 27.8 ps against 23.6 ps of capture-late skew |
| `shift` setup, SS | +740.9 ps | `s_paddr[6]` | `n_paddr[6]` | the APB feedthrough, 232.1 ps in 5 stages between its 6 ns input and 3 ns output budgets |
| gating setup, SS | +62.7 ps | `u_frame_ctrl.tile_count[7]` | `u_ref_fill.u_write_gate` enable | 681.5 ps in 15 stages from the tile count, with the gate's clock pin 95.5 ps earlier than the launch register's |
| gating hold, FF | +63.4 ps | `u_gain_blend.valid[14]` | `u_gain_blend.u_stage_15_gate` enable | a two-stage path of 58.0 ps, the gate's clock pin 10.1 ps after the launch register's |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in both modes, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func` and `shift`, gating checks included, skew at most 35.6 ps and insertion delay at most 245.0 ps (SS), over every register, gated or not; pair: open on port slack only, which flat timing passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in both modes at SS, TT and FF | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC, seam DRC and flat timing in both modes | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.3 is commit `e9715dd`, which adds the records of the run on
  `938ef69` to it. Its design files, bench and sign-off configuration equal
  those of `938ef69`, where the figures above come from, and the commits
  between change only documents, tool notes and records. The released block
  is the metal-only ECO of `make metal_eco` on the 1.2 base
  (`build/zblend_eco/handoff`); the base's RTL in `rtl/` is that of 1.2,
  and `eco/output_reset.patch` holds the change.
- Release 1.2 is commit `3b40499`, which adds the records and documents
  of the run on `8c23b54` to it. Its design files (RTL, constraints, flow
  and sign-off configuration) equal those of `8c23b54`, where the figures
  above come from. The commits between them change only
  `scripts/power_corners.tcl` (the decap cells counted with the fill),
  documents and records, and the commits after it only the drill target,
  a second drill patch, documents and records. On a checkout of `3b40499` with that run's
  layout, `signoff run signoff/zblend.toml --release` gave SIGNOFF PASS
  (29 passed, `record` included).
- Release 1.1 is commit `f92b931`, whose design files equal those of
  `6b6ee11`: setup +48.6 ps, hold +12.1 ps, 48,720 placed cells, SLVT
  13.5%, 67.1 mW, 58 clock gates open in capture.
- Release 1.0 is commit `6a9bbeb`, whose design files equal those of
  `2feccbe`: setup +35.7 ps, hold +12.3 ps, 46,312 placed cells, 72.8 mW,
  no clock gate.

## Closed and open

`zblend` is signed off: the 1.2 base and its 1.3 ECO each end on SIGNOFF
PASS. `zblend_pair` is not: its sign-off is SIGNOFF OPEN on one row, listed
below. CI (`.ci/run`) passed all 13 steps from a clean clone of `e6a4b3b`
with an empty HOME in 11.9 minutes, while the release run shared the
machine.

Closed in 1.3:

- The bench runs at the operating point: three frames at size in CI, a whole
  61 by 135 frame with 8% blanking and 500 cycles of fill latency
  (`frame_cycles` 18,215,519 against 18,333,333), the largest frame of 127
  by 255 tiles, and a full tile row on the routed netlist. No frame at size
  showed a fault.
- Review cases G1 (a pixel marker held over a core reset) and G8 (the
  output between pixels) have cases of their own, the agent's false reset
  error is fixed and resets at and beside both clock edges are run, and the
  pair has a run in test mode.
- Mutant survivors 28, 92 (block) and 106 (pair) are caught by the bench,
  and block 19 and pair 6, two gates held open, by `make gate_open`.
- Review case B1, found by the new output check: in a core reset the output
  register took one more pixel and its marks. Fixed by a metal-only ECO from
  two spare AO22 cells and one moved enable, with 0 router violations and
  the `frozen` check passing (`runs/2026-12-23-j-eco-output-reset.rst`).

Open:

- `zblend_pair:slack` (`signoff/pending`): the pair's own timing check
  counts port budgets from a clock arrival of 0, since its mean arrival
  leaves hardened blocks out, and misses port hold by up to 198.6 ps and
  output setup by up to 216.7 ps. Flat timing of both levels stands in and
  passes on the same paths.
- The ECO's routed netlist is not proved equal to the patched RTL by the
  project's equivalence tool: it gave no answer within 600 s, nor within
  900 s with the resets named (`make eco_equiv`, left out of `make
  signoff`). The sign-off `equiv` and `rtl` checks of the ECO pass; the `rtl`
  check rests 58 of 24,216 compare points on 20,000 random cycles.
- Sign-off still counts block 19 and pair 6 as survivors, since its mutant
  simulation drops assertions; only `make gate_open` catches them. Pair
  survivor 10 of the 1.2 draw (the `cr_hold` load enable) has no input that
  shows it.
- The marks' part of B1 (`pix_out_user` or `pix_out_last` high in a reset)
  was not seen in any run, since no reset fell with a marked pixel in stage
  15; the data part was.
- The pair's function checks read the base RTL, and its layout the ECO's
  views.
- Review case S3 (SRAM read data unknown in capture), the capture limits
  (resets held high, 9 gates never opened, 8 never closed), no run patching a
  spare clock gate, the decap effect unmeasured, and typical-only SRAM views
  stay as in 1.2.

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
| `make scan_capture scan_capture_faults` | capture through the clock gates, and every gate enable stuck at 0 and at 1 |
| `make power_corners worst_paths` | power and leakage at SS, TT and FF, and the worst path of each check, after `make signoff` |
| `make eco_spare ECO_PATCH=FILE` | a spare-cell patch on the routed block, metal only |
| `make frames`, `make frame_full`, `make frame_max`, `make gate_row` | bench frames at size on the RTL, and a tile row on the routed netlist |
| `make gate_open` | every clock gate held to its open condition on the bench, and two gates held open caught |
| `make metal_eco eco_fault` | the metal-only ECO on the routed base into `build/zblend_eco`, and its fault case on the base and on the patched RTL |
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
