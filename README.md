# zblend

`zblend` is the zoom-transition temporal blender of a phone camera ISP. It
blends each incoming pixel tile with a motion-compensated, warped window of
the reference frame, and hands the result on, at 1.1 GHz (`clk`, 909 ps) with
an APB register file on `pclk` (10 ns). It is hardened as an ASAP7 macro
with ten SRAM macros (eight `fakeram7_64x256` for the reference buffers, two
`fakeram7_64x28` for the motion field) and is placed twice, north over
south, as `zblend_pair`. The specification is in `doc/specification.rst`,
ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the parent's guide in `doc/integration.rst`.

![zblend after routing](runs/zblend_route.png)

The routed block, 267.84 by 135.00 um: the eight reference macros in facing
pairs around two channels, the motion macros at the west, logic between.

## Status

The figures below come from the whole sign-off runs of commit `a93773c`
(the RTL freeze) recorded in `runs/signoff.csv` and `runs/`, and from the
project's scripts on the same layout.

| level | stage reached | sign-off |
|---|---|---|
| `zblend` | GDS, hand-off views | SIGNOFF PASS (28 checks passed, 6 not applicable) |
| `zblend_pair` | GDS (two blocks abutted in a 5 um ring) | not signed off: open items in `signoff/pending` |

**RTL freeze** is declared at commit `a93773c`. It holds the RTL of
`9182db4` with one later change: simulation checks in
`frame_ctrl`, `motion_buf` and `ref_buf` start at the first reset (the pair's
netlist simulation from random states failed on them). From here on an RTL
change needs a reason from a report, a review or a failing test.

### Targets against results (zblend)

| target | limit | measured | from |
|---|---|---|---|
| clock | 909 ps | setup +35.7 ps at SS, hold +12.3 ps at FF | sign-off, `runs/2026-12-22-signoff-block-2.rst` |
| placed cells | about 48,000 | 46,312 (41,433 synthesized), `COEF_PHASES` = 32 | same |
| die outline at 53% starting utilization | | 267.84 x 135.00 um, `die_area_um2` 36,158 | same |
| utilization | 53% at the floorplan, at most 60% | 53.8% floorplan, 55.2% final | `make utilization` |
| clock insertion delay (SS, TT, FF) | at most 350 ps | clk 231.2, 183.1, 159.3 ps | `make clock_report` |
| clock skew (SS, TT, FF) | at most 80 ps | clk 29.5, 27.1, 27.3 ps | `make clock_report` |
| SLVT share | at most 32% | 4.9% | `make slvt_share` |
| Liberty agreement | 10 ps | 0 of 862 figures over 10 ps at SS, TT, FF | `make liberty_agree` |
| static IR drop | 2% (block share of 3%) | 1.63% | sign-off |
| power (workload) | | 72.8 mW, 51.8 mW of it the SRAMs (estimate) | sign-off |
| throughput | 2,048 cycles a tile | 2,048 | bench `workload` |
| latency | at most 24 cycles | 16 | bench `workload` |
| frame gap | at most 118,831 cycles | 523 | bench `workload` |
| coverage | 90% lines and branches | 99.0% lines, 98.2% branches | sign-off |
| mutants | | 90% killed, four survivors, listed below | sign-off |
| DRC, LVS | | pass (DRC on 76 of 378 windows; LVS traces metal to cell pins) | sign-off |

### zblend_pair

| check | result | from |
|---|---|---|
| flat timing across the seam (both netlists and SPEFs) | pass: func setup +29.0 ps SS, hold +12.6 ps FF; shift setup +1,385.9 ps SS, hold +12.6 ps FF | `make flat_timing`, `runs/2026-12-22-signoff-pair-2.rst` |
| seam DRC | pass: no new marker within 1 um of the seam | `make seam_drc` |
| sign-off | open (5 checks, each in `signoff/pending`) | `runs/2026-12-22-signoff-pair-2.rst` |

![zblend_pair after routing](runs/zblend_pair_route.png)

### Closed

- Full RTL, reference model and both testbenches (12 block runs, 2 pair
  runs), all passing in the sign-off's bench, netlist simulation, coverage
  and mutant checks.
- Scan (eight chains), clock trees, routing, ECO, GDS and every hand-off
  view, rebuilt from a clean checkout by `make signoff`.
- Review cases DR1 to DR10, the port ring and R2-1 to R2-5, each with the
  test named in `doc/design_review.rst`.

### Open

- `signoff/pending` lists what the pair's sign-off still fails, each with
  its figure and cause. In short: the pair's own timing check reads the
  blocks' Liberty views against budgets that leave out the blocks' clock
  latency (flat timing stands in and passes); nets joined by abutment at the
  seam have no wire to extract; the pair's static IR drop exceeds the 1%
  share; ten pair outputs have no timed path, since the blocks' timing views
  are written from the func constraints and drop the test feedthrough arcs
  (`n_scan_en`, `n_test_mode`) and the tied window bits; and the pair bench
  catches 73% of mutants against 85%.
- Four mutants survive at the block level (90% caught, bar met). Three show that no bench case lets a reference beat with an unexpected marker wait in the holding register and enter the next frame, and one that no case runs with `s_test_mode` at 1.
- The SRAM views are typical only, so paths through them, power and IR drop
  are estimates.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs, in order: the function checks of both levels (lock, design,
bench, coverage, mutants), the block through placement with the floorplan
and placement checks, equivalence of the placed netlist with the RTL, the
early sign-off of both levels, the pair's synthesis, the scan shift
simulation and the four-state reset simulation. From a clean clone with an
empty HOME and `SIGNOFF_JOBS=4` it took 13.4 minutes (all 11 steps passed).

Other targets:

| target | what it does |
|---|---|
| `make final` | the block to GDS, with the hand-off views in `build/zblend/handoff` |
| `make pair_final flat_timing seam_drc` | the pair's layout, merged GDS, flat timing and seam DRC |
| `make signoff` | both levels from a clean checkout, the sign-off command and the project's scripts |
| `make clock_report liberty_agree slvt_share utilization` | the project's own measures of the block |

`build/` may be a link to a folder elsewhere. Every stage reruns only when
its inputs' content changes.

## Tools

The project needs the installed `signoff` command: it is the project's
sign-off, and only SIGNOFF PASS is signed off. Synthesis, layout,
simulation and equivalence run on the tools listed, with their versions and
steps, in `tools/README.rst`. OpenROAD draws the pictures and reads DEF, and
KLayout merges the GDS. The ASAP7 kit comes from the flow's installation.
