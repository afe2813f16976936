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
voltages after routing to recover leakage.

![zblend after routing](runs/zblend_route.png)

## Targets against results

Every figure of release 1.2 comes from `make signoff SIGNOFF_FLAGS=--record`
run from a clean checkout of commit `8c23b54`, and from the project's
scripts that it runs (`runs/2026-12-23-g-release.rst`, `runs/signoff.csv`).
The 1.1 column comes from the same run on commit `6b6ee11`
(`runs/2026-12-23-c-release.rst`), and the 1.0 column from commit `2feccbe`.

| target | limit | zblend 1.2 | zblend 1.1 | zblend 1.0 | from |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed; `record` not applicable in a recording run), and 29 passed with `--release` on `3b40499` | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/zblend.toml` |
| clock | 909 ps | setup +32.7 ps at SS, hold +14.0 ps at FF | +48.6 ps, +12.1 ps | +35.7 ps, +12.3 ps | sign-off `slack` (gating checks included) |
| placed cells | about 48,000 | 49,256 with 906 spares, 48,350 without (41,331 synthesized), `COEF_PHASES` 32 | 48,720 (41,326) | 46,312 (41,433) | sign-off `size`, placement stage |
| die area at 53% starting utilization | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um) | the same | the same | sign-off `goals` |
| utilization | at most 60% | 53.8% floorplan, 56.1% final | 53.8%, 55.8% | 53.8%, 55.2% | `make utilization` |
| clock insertion delay, SS TT FF | at most 350 ps | `clk` 245.0, 192.6, 168.5 ps; `pclk` 219.4, 171.9, 147.8 ps | `clk` 267.4, 215.6, 189.5 ps | `clk` 231.2 ps at SS | `make clock_report` |
| clock skew, SS TT FF | at most 80 ps | `clk` 35.6, 28.4, 27.2 ps; `pclk` 13.0, 8.6, 8.9 ps | `clk` 48.0, 46.6, 48.1 ps | `clk` 29.5 ps at SS | `make clock_report` |
| flops behind a clock gate | | `clk` 5,354 of 5,640 (94.9%), `pclk` 1,632 of 1,652 (98.8%), spare flops aside | the same share | none | `make gate_activity` |
| Liberty agreement, both modes | 10 ps | 0 of 862 figures over, at SS, TT and FF | the same | the same | `make liberty_agree` |
| SLVT share | at most 32% | 2.7% (5.8% before the swap) | 13.5% | 4.9% | `make slvt_share`, `vt` stage |
| static IR drop, VDD and VSS | 3% over both levels | block 1.62% and 1.63%, pair 0.80% and 0.80%, sum 2.43% and 2.43% | sum 2.43%, 2.43% | sum 2.49%, 2.50% | `make ir_sum` |
| power at TT | | 67.2 mW a block, 51.8 mW of it the SRAMs (estimated) | 67.1 mW | 72.8 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.404, 0.053, 0.033 mW | 0.810, 0.122, 0.078 mW | | `make power_corners` |
| throughput | 2,048 cycles a tile | 2,048 | 2,048 | 2,048 | bench |
| latency | at most 24 cycles | 16 | 16 | 16 | bench |
| coverage | 90% lines and branches | 99.1% lines, 92.7% branches | 99.1%, 98.3% | 99.1%, 98.2% | sign-off `coverage` |
| mutants | 85%, control 70% | 93.3% (28 of 30), control 95% | 90%, 95% | 100%, 100% | sign-off `mutants` |
| scan capture | | good netlist passes, a gate's enable tied to 1 fails; 49 of 58 enables stuck at 0 and 25 of 58 stuck at 1 seen | gates open in capture | | `make scan_capture`, `make scan_capture_faults` |
| spare cells | 1 to 2% of cells, 30 um | 906 cells (1.8%) in 34 groups; every row point within 24.6 um of a group, four groups within 69.2 um, twelve `clk` spare flops within 69.5 um | none | none | placement stage |
| decap | | 53,543 cells, 12,437.8 um2 | none | none | `vt` stage |

Branch coverage fell because a gated register's hold branch now runs only
when its gate is open while its enable is 0. In 1.1 the gates were open in
every test-mode run, and now they never are, so those branches can no
longer be reached (review case S1).

Power and leakage on the locked bench's workload, in mW, from `make
power_corners` at SS and FF and the sign-off `power` check at TT
(`runs/2026-12-23-f-leakage.rst`). The SRAM parts are the typical view's
at every corner with the specification's allowance, so they are estimates.

| | SS 1.1 | SS 1.2 | TT 1.1 | TT 1.2 | FF 1.1 | FF 1.2 |
|---|---|---|---|---|---|---|
| whole block | 65.32 | 64.79 | 67.13 | 67.23 | 72.00 | 72.19 |
| leakage, SRAMs included | 2.10 | 1.69 | 1.41 | 1.34 | 1.37 | 1.32 |
| standard-cell leakage | 0.810 | 0.404 | 0.122 | 0.053 | 0.078 | 0.033 |

| target | zblend_pair 1.2 | zblend_pair 1.1 | from |
|---|---|---|---|
| sign-off | SIGNOFF OPEN: every check passes except `slack` (28 passed), open in `signoff/pending` as a fault of the check | SIGNOFF OPEN on `slack` | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | func setup +26.1 ps SS, hold +14.1 ps FF; shift setup +1,439.2 ps SS, hold +14.1 ps FF | func setup +7.8 ps SS, hold +12.4 ps FF | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 93.3% (28 of 30), control 95% | 93.3% (28 of 30), control 95% | sign-off `mutants` |

The worst path of each check in release 1.2 (`make worst_paths`):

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

`zblend` is signed off (SIGNOFF PASS). `zblend_pair` is not: its sign-off
is SIGNOFF OPEN on one row, listed below with its best figure, and a
`--release` run fails on it. CI (`.ci/run`) passed all 12 steps from a
clean clone of `4b90793` with an empty HOME in 10.9 minutes.

Closed in 1.2:

- Scan capture through the clock gates (review case G6): every gate's test
  pin is `s_scan_en`, and `make scan_capture` shows a flop behind a closed
  gate keeping its bit and a gate's enable tied to 1 changing the unload
  (`runs/2026-12-23-d-scan-capture.rst`). The layout's scan step had put
  the gates behind `s_test_mode` again on the first layout, which that test
  found.
- Spare cells, planned in the specification's "Spare cells", reviewed
  (cases S1 to S15 in `doc/design_review.rst`), placed by
  `flow/spares.tcl`, and drilled once: an inverter pair from spares put
  into one net by the ECO stage's spare mode passed the sign-off `frozen`
  check with base layers, pins and outline kept, 0 cells added, removed,
  resized or moved, and so did a spare register on the same net
  (`runs/2026-12-23-e-spares-decap.rst`).
- Decap cells of each threshold voltage ahead of the fillers.
- Leakage recovery after routing: SLVT 5.8% to 2.7%, with setup kept at
  +32.7 ps at SS and the port paths left alone so that the pair's flat
  timing passes (`runs/2026-12-23-f-leakage.rst`).
- The 1.1 record's cause of the pair's input setup loss is corrected: two
  hold buffers on the `pix_in_tlast` port net cost 72.3 ps, not the gated
  clocks (`runs/2026-12-23-c-release.rst`).

Open:

- `zblend_pair:slack` (`signoff/pending`): the pair's own timing check
  counts port budgets from a clock arrival of 0, since its mean arrival
  leaves hardened blocks out, and misses port hold by up to 198.6 ps and
  output setup by up to 216.7 ps. Retried with `signoff` 1.6d, it reads the
  same. Flat timing of both levels stands in and passes on the same paths,
  with the pair's input paths at +26.1 ps at SS.
- Review case S3: the SRAM read data is unknown in capture, so the logic
  between the macros and the registers that take their data is not tested
  by scan. A test-mode bypass in the SRAM wrappers would change their
  paths, and this release leaves them as they are.
- Scan capture does not test the resets' terms (resets held high), and the
  eight patterns of `make scan_capture_faults` never open 9 gates or close
  8 stage gates. An enable stuck at 1 behind a group with its own load
  condition (25 gates) is redundant and cannot be seen.
- No run patches a spare clock gate. The drills put an inverter pair into
  one short net and a spare register on it, and got only the `frozen`
  check.
- The kit's decap cells have no timing or power view and the machine has
  no dynamic drop analysis, so the decap fill's effect is not measured.
- The clock tree's SLVT buffers keep their flavour, and hold 0.196 mW of
  the 0.404 mW of standard-cell leakage left at SS.
- Mutant survivors, none of them a function that the locked bench checks
  (`runs/2026-12-23-g-release.rst`). The bench is locked, so none has a new
  test.
- The SRAM views are typical only, so paths through them, power and IR drop
  are estimates.
- The agent's reset check can report a false error when a core reset falls
  exactly on a `clk` falling edge; the benches avoid that phase.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the function checks of both levels (lock, design, bench, coverage,
mutants), the block through placement with its checks, equivalence of the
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
