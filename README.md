# zblend

`zblend` is the zoom-transition temporal blender of a phone camera ISP. It
blends each incoming pixel tile with a motion-compensated, warped window of
the reference frame and hands the result on, at 1.1 GHz (`clk`, 909 ps), with
an APB register file on `pclk` (10 ns). It is hardened as an ASAP7 macro of
267.84 by 135.00 um with ten SRAM macros (eight `fakeram7_64x256` for the
reference buffers, two `fakeram7_64x28` for the motion field), and is placed
twice, north over south, as `zblend_pair`. Release 1.1 adds clock gating: 58
clock gates in the RTL hold 94.9% of the `clk` flops and 98.8% of the `pclk`
flops.

![zblend after routing](runs/zblend_route.png)

## Targets against results

Every figure of release 1.1 comes from `make signoff SIGNOFF_FLAGS=--record`
run from a clean checkout of commit `6b6ee11`, and from the project's
scripts that it runs (`runs/2026-12-23-c-release.rst`, `runs/signoff.csv`).
The 1.0 column comes from the same run on commit `2feccbe`
(`runs/2026-12-22-t-release.rst`).

| target | limit | zblend 1.1 | zblend 1.0 | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed; `record` not applicable in a recording run), and 29 passed with `--release` on `f92b931` | SIGNOFF PASS | `signoff run signoff/zblend.toml` |
| clock | 909 ps | setup +48.6 ps at SS, hold +12.1 ps at FF | +35.7 ps, +12.3 ps | sign-off `slack` (gating checks included) |
| placed cells | about 48,000 | 48,720 (41,326 synthesized), `COEF_PHASES` 32 | 46,312 (41,433) | sign-off `size` |
| die area at 53% starting utilization | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um) | the same | sign-off `goals` |
| utilization | at most 60% | 53.8% floorplan, 55.8% final | 53.8%, 55.2% | `make utilization` |
| clock insertion delay, SS TT FF | at most 350 ps | `clk` 267.4, 215.6, 189.5 ps; `pclk` 219.0, 170.7, 145.9 ps | `clk` 231.2 ps at SS | `make clock_report` |
| clock skew, SS TT FF | at most 80 ps | `clk` 48.0, 46.6, 48.1 ps; `pclk` 15.6, 9.5, 7.7 ps | `clk` 29.5 ps at SS | `make clock_report` |
| flops behind a clock gate | | `clk` 5,356 of 5,642 (94.9%), `pclk` 1,632 of 1,652 (98.8%) | none | `make clock_report`, `make gate_activity` |
| Liberty agreement, both modes | 10 ps | 0 of 862 figures over, at SS, TT and FF | the same | `make liberty_agree` |
| SLVT share | at most 32% | 13.5% | 4.9% | `make slvt_share` |
| static IR drop, VDD and VSS | 3% over both levels | block 1.62% and 1.63%, pair 0.80% and 0.80%, sum 2.43% and 2.43% | sum 2.49%, 2.50% | `make ir_sum` |
| power | | 67.1 mW a block, 51.8 mW of it the SRAMs (estimated) | 72.8 mW | sign-off `power` |
| throughput | 2,048 cycles a tile | 2,048 | 2,048 | bench |
| latency | at most 24 cycles | 16 | 16 | bench |
| coverage | 90% lines and branches | 99.1% lines, 98.3% branches | 99.1%, 98.2% | sign-off `coverage` |
| mutants | 85%, control 70% | 90% (27 of 30), control 95% (19 of 20) | 100%, 100% | sign-off `mutants` |

Power on the locked bench's workload, at TT, in mW (`runs/2026-12-23-b-power.rst`):

| | 1.0 | 1.1 | change |
|---|---|---|---|
| whole block | 72.80 | 67.13 | -7.8% |
| SRAM macros (estimate) | 51.77 | 51.77 | 0 |
| logic, without the macros | 21.03 | 15.35 | -27.0% |
| of it, clock network | 5.19 | 3.35 | -35.5% |
| of it, registers | 9.29 | 5.17 | -44.3% |
| of it, other logic | 6.56 | 6.84 | +4.3% |

The pixel pipeline is busy in 93.5% of the workload's cycles, and the flops
of `clk` see 43.3% of the clock edges of an ungated block, those of `pclk`
3.4%. A stream with more blanking saves more.

| target | zblend_pair 1.1 | from |
|---|---|---|
| sign-off | SIGNOFF OPEN: every check passes except `slack`, open in `signoff/pending` as a fault of the check | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | func setup +7.8 ps SS, hold +12.4 ps FF; shift setup +1,434.5 ps SS, hold +12.4 ps FF | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 93.3% (28 of 30), control 95% | sign-off `mutants` |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in both modes, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func` and `shift`, gating checks included, skew at most 48.1 ps and insertion delay at most 267.4 ps (SS), over every register, gated or not; pair: open on port slack only, which flat timing passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in both modes at SS, TT and FF, with the clock arcs through the gates | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC, seam DRC and flat timing in both modes | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.1 is commit `f92b931`, which adds the records and documents of
  the run on `6b6ee11` to it. Its design files equal those of `6b6ee11`,
  where the figures above come from. On a checkout of `f92b931` with that
  run's layout, `signoff run signoff/zblend.toml --release` gave SIGNOFF
  PASS (29 passed, `record` included). The commits after it change only the
  project's scripts in `tests/` and `scripts/`, documents and reasons, with
  the same results.
- Release 1.0 is commit `6a9bbeb`, whose design files equal those of
  `2feccbe`: setup +35.7 ps, hold +12.3 ps, 46,312 placed cells, 72.8 mW,
  no clock gate. It still builds from its own checkout with `make signoff`.

## Closed and open

`zblend` is signed off (SIGNOFF PASS). `zblend_pair` is not: its sign-off
is SIGNOFF OPEN on one row, listed below with its best figure, and a
`--release` run fails on it. CI (`.ci/run`) passed all 11 steps from a clean
clone of `36f9ee3` with an empty HOME in 11.5 minutes, while a sign-off run
shared the machine.

Closed: the clock gating that the requirements ask for, planned in the
specification's "Clock gating", reviewed (cases G1 to G9 in
`doc/design_review.rst`) and built as 58 gates in the RTL
(`runs/2026-12-23-a-clock-gating.rst`); the locked bench of 1.0 passes
unchanged on the gated RTL and both netlists; scan stays full, with every
flop behind a gate on a chain and every gate open in shift; new hand-off
views, and the pair built again from them without edits. Also closed from
1.0: full RTL, reference model and both benches, scan, clock trees,
routing, ECO, GDS and every hand-off view from a clean checkout, the pair's
IR drop, parasitics and unconstrained outputs.

Open:

- `zblend_pair:slack` (`signoff/pending`): the pair's own timing check counts
  port budgets from a clock arrival of 0, since its mean arrival leaves
  hardened blocks out, and misses port hold by up to 189 ps and output setup
  by up to 224 ps. Flat timing of both levels stands in and passes on the
  same paths, with the pair's input paths at +7.8 ps at SS, 20.8 ps less than
  in 1.0 (`runs/2026-12-23-c-release.rst`).
- The gates are open whenever `s_test_mode` is 1, in capture too, as the
  specification requires, so scan patterns do not test their enable logic
  (review case G6).
- Mutant survivors, none of them a function that the locked bench checks:
  two gates held open (power only), two long counters that no short test
  reaches at the block; at the pair a gate held open, the `cr_hold` load
  enable and a held window `tlast` that no pair run produces. The bench is
  locked, so none has a new test (`runs/2026-12-23-a-clock-gating.rst`,
  `runs/2026-12-23-c-release.rst`).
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
synthesis, the scan shift simulation and the reset simulation.

| target | what it does |
|---|---|
| `make handoff` | the block to GDS and its hand-off set in `build/zblend/handoff` |
| `make signoff` | both levels from a clean checkout: layout, the sign-off command, the project's scripts and the pictures (`SIGNOFF_FLAGS=--record` records the runs) |
| `make pair_final flat_timing seam_drc` | the pair from the hand-off set, flat timing and seam DRC |
| `make clock_report liberty_agree slvt_share utilization ir_sum` | the project's own measures |
| `make gate_activity` | each clock gate's open share on the sign-off workload, after `make signoff` |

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
