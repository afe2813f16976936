# zblend

`zblend` is the zoom-transition temporal blender of a phone camera ISP. It
blends each incoming pixel tile with a motion-compensated, warped window of
the reference frame and hands the result on, at 1.1 GHz (`clk`, 909 ps), with
an APB register file on `pclk` (10 ns). It is hardened as an ASAP7 macro of
267.84 by 135.00 um with ten SRAM macros (eight `fakeram7_64x256` for the
reference buffers, two `fakeram7_64x28` for the motion field), and is placed
twice, north over south, as `zblend_pair`.

![zblend after routing](runs/zblend_route.png)

## Targets against results

Every figure comes from `make signoff SIGNOFF_FLAGS=--record` run from a clean
checkout of commit `2feccbe`, and from the project's scripts that it runs
(`runs/2026-12-22-t-release.rst`, `runs/signoff.csv`). Release 1.0, tagged
`v1.0`, adds only that run's records and documents to `2feccbe`.

| target | limit | zblend | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed; `record` not applicable in a recording run), and 29 passed with `--release` | `signoff run signoff/zblend.toml` |
| clock | 909 ps | setup +35.7 ps at SS, hold +12.3 ps at FF | sign-off `slack` |
| placed cells | about 48,000 | 46,312 (41,433 synthesized) | sign-off `size` |
| die area at 53% starting utilization | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um) | sign-off `goals` |
| utilization | at most 60% | 53.8% floorplan, 55.2% final | `make utilization` |
| clock insertion delay, SS TT FF | at most 350 ps | `clk` 231.2, 183.1, 159.3 ps; `pclk` 190.6, 150.9, 130.9 ps | `make clock_report` |
| clock skew, SS TT FF | at most 80 ps | `clk` 29.5, 27.1, 27.3 ps; `pclk` 7.7, 8.0, 8.5 ps | `make clock_report` |
| Liberty agreement, both modes | 10 ps | 0 of 862 figures over, at SS, TT and FF | `make liberty_agree` |
| SLVT share | at most 32% | 4.9% | `make slvt_share` |
| static IR drop, VDD and VSS | 3% over both levels | block 1.62% and 1.63%, pair 0.87% and 0.87%, sum 2.49% and 2.50% | `make ir_sum` |
| power | | 72.8 mW a block, 51.8 mW of it the SRAMs (estimated) | sign-off `power` |
| throughput | 2,048 cycles a tile | 2,048 | bench |
| latency | at most 24 cycles | 16 | bench |
| coverage | 90% lines and branches | 99.1% lines, 98.2% branches | sign-off `coverage` |
| mutants | 85% | 100% (30 of 30), control 100% (20 of 20) | sign-off `mutants` |

| target | zblend_pair | from |
|---|---|---|
| sign-off | SIGNOFF OPEN: every check passes except `slack`, open in `signoff/pending` as a fault of the check; `--release` fails on it | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | func setup +28.6 ps SS, hold +12.6 ps FF; shift setup +1,385.0 ps SS, hold +12.6 ps FF | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 96.7% (29 of 30), control 95% | sign-off `mutants` |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in both modes, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func` and `shift`, skew at most 29.5 ps and insertion delay at most 231.2 ps (SS); pair: open on port slack only, which flat timing passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in both modes at SS, TT and FF | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC, seam DRC and flat timing in both modes | `make signoff`, `runs/2026-12-22-s-pair-slack-stand-in.rst` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Closed and open

Release 1.0 is the commit tagged `v1.0`. `zblend` is signed off (SIGNOFF PASS).
`zblend_pair` is not: its sign-off is SIGNOFF OPEN on one row, listed below
with its best figure, and fails `--release` on it. CI (`.ci/run`) passed all
11 steps from a clean clone of `2feccbe` with an empty HOME in 14.5 minutes.

Closed: full RTL (frozen at `a93773c`), reference model and both benches,
scan, clock trees, routing, ECO, GDS and every hand-off view from a clean
checkout; the review cases in `doc/design_review.rst`; the pair's IR drop,
parasitics, unconstrained outputs and mutant score.

Open:

- `zblend_pair:slack` (`signoff/pending`): the pair's own timing check counts
  port budgets from a clock arrival of 0, since its mean arrival leaves
  hardened blocks out, and misses port hold by up to 184 ps and output setup
  by up to 248 ps. Flat timing of both levels stands in and passes on the
  same paths (`runs/2026-12-22-s-pair-slack-stand-in.rst`).
- Clock gating, which the requirements ask for, is not in the design.
  Synthesis found no enable it could take, and the RTL has no clock-gate
  wrapper. Adding one is an RTL change after the freeze, with a new layout,
  and is not started.
- The SRAM views are typical only, so paths through them, power and IR drop
  are estimates.
- One pair mutant survives (a load enable of `cr_hold` that looks like a
  power saving only), and a draw with another seed leaves a test-mode
  mutant, since no pair run drives `s_test_mode` to 1.
- The agent's reset check can report a false error when a core reset falls
  exactly on a `clk` falling edge; the benches avoid that phase.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the function checks of both levels (lock, design, bench, coverage,
mutants), the block through placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off of both levels, the pair's
synthesis, the scan shift simulation and the reset simulation.

| target | what it does |
|---|---|
| `make handoff` | the block to GDS and its hand-off set in `build/zblend/handoff` |
| `make signoff` | both levels from a clean checkout: layout, the sign-off command, the project's scripts and the pictures (`SIGNOFF_FLAGS=--record` records the runs) |
| `make pair_final flat_timing seam_drc` | the pair from the hand-off set, flat timing and seam DRC |
| `make clock_report liberty_agree slvt_share utilization ir_sum` | the project's own measures |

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
