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
1.2 base. Release 1.4 is a new base. It drops the hold
muxes that the clock gates made redundant, gives the narrower registers
gates of their own (128 in all), folds the output-reset fix into the RTL
and builds the clock trees from LVT buffers: 43,819 placed cells against
49,256, and 0.235 mW of standard-cell leakage at SS against 0.403.

![zblend after routing](runs/zblend_route.png)

## Targets against results

The 1.4 column comes from `make signoff SIGNOFF_FLAGS=--record` run from a
clean clone of commit `923f5d5` (`runs/2026-12-23-r-release-14.rst`), and
`signoff run signoff/zblend.toml --release` on that layout. The 1.3 column is release 1.3, the ECO block, from the run on
`938ef69` (`runs/2026-12-23-k-release.rst`).

| target | limit | zblend 1.4 (`923f5d5`) | zblend 1.3 (ECO) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`record` not applicable in a run that records); with `--release`, SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed with `frozen` | `signoff run signoff/zblend.toml` |
| clock | 909 ps | setup +31.0 ps at SS, hold +12.3 ps at FF | +32.7 ps, +14.0 ps | sign-off `slack` |
| synthesized cells | | 35,651, 5,349.9 um2 | 41,331, 5,839.0 um2 | sign-off `size`, `make synth` |
| placed cells | about 48,000 | 43,819 with 902 spares, 42,917 without | 49,256 with 906 spares | `vt` stage metrics |
| cell area | | 6,739.1 um2 | 7,164.7 um2 | sign-off figures |
| die area | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um), the 1.3 LEF's outline and pins kept | the same | sign-off `goals`, `make lef_compare` |
| utilization | at most 60% | 52.4% floorplan, 54.9% final | 53.8%, 56.1% | `make utilization` |
| clock insertion delay, SS TT FF | at most 350 ps | `clk` 285.8, 219.6, 183.2 ps; `pclk` 251.2, 190.5, 157.2 ps | `clk` 245.0, 192.6, 168.5 ps; `pclk` 219.4, 171.9, 147.8 ps | `make clock_report` |
| clock skew, SS TT FF | at most 80 ps | `clk` 40.6, 34.2, 30.7 ps; `pclk` 21.0, 14.6, 11.2 ps | `clk` 35.6, 28.4, 27.2 ps; `pclk` 13.0, 8.6, 8.9 ps | `make clock_report` |
| Liberty agreement, both modes | 10 ps | 0 of 862 figures over 10 ps at SS, TT and FF | the same | `make liberty_agree` |
| SLVT share | at most 32% | 1.5%; clock network 96 of 655 cells, all clock gates | 2.7%; 494 of 514 | `make slvt_share power_corners` |
| static IR drop, sum of both levels | 3% a rail | VDD 2.451%, VSS 2.457% | VDD 2.457%, VSS 2.463% | `make ir_sum` |
| power at TT | | 69.20 mW | 69.72 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.235, 0.027, 0.017 mW | 0.403, 0.053, 0.033 mW | `make power_corners` |
| throughput | 2,048 cycles a tile | 2,048 | 2,048 | bench `workload` |
| frame period | 18,333,333 cycles (60 Hz) | 18,215,519 for a 61 x 135 frame | the same | `make frame_full` |
| latency | at most 24 cycles | 16 | 16 | bench |
| coverage | 90% lines and branches | 99.1% lines, 96.8% branches | 99.1%, 92.7% | sign-off `coverage` |
| mutants | 85%, control 70% | 96.7% (29 of 30), control 95% (19 of 20); both survivors caught by `make gate_open`, one also by `make mutant_tests` | 96.7%, 100% | sign-off `mutants` |
| scan capture | | 104 and 118 of 128 enables stuck at 0 and at 1 seen | 49 and 25 of 58 | `make scan_capture_faults` |

The hold branches dropped in 1.4 were shown dead on the 1.3 RTL before they
went (`make hold_dead`, 0 misses in every block and pair run), and the 1.4
RTL is proved equal to 1.3's with the gates read as enables, except for
`cr_hold`'s dropped load condition, on which the equivalence checker gives
no answer (`runs/2026-12-23-l-hold-dead.rst`). The two steps of the change,
the RTL on 1.3's clock tree and then the LVT tree, are measured apart in the
run record. The block stands further below the estimate of 48,000 cells,
because the removed cells served no function, and it is not padded back.

| target | zblend_pair 1.4 (`923f5d5`) | zblend_pair 1.3 | from |
|---|---|---|---|
| sign-off | SIGNOFF OPEN on `slack` alone (28 passed), its `tool:` row: output setup down to -290.9 ps, port hold down to -237.4 ps | SIGNOFF OPEN on `slack` (28 passed) | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | pass: `func` setup +23.7 ps at SS (the `rst_n` bound +196.7 ps), hold +12.4 ps at FF; `shift` passes | func setup +26.1 ps SS, hold +14.1 ps FF | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 93.3% (28 of 30), control 95% (19 of 20); survivors 8, 14 and 100 each caught by `make mutant_tests` (`runs/2026-12-23-q-pair-survivors.rst`) | 96.7% (29 of 30), control 100% | sign-off `mutants` |
| coverage | 99.1% lines, 97.9% branches | 99.1% lines, 98.3% branches | sign-off `coverage` |

The worst path of each check on release 1.4 (`make worst_paths`):

| check | slack | from | to | what dominates |
|---|---|---|---|---|
| `func` setup, SS | +31.0 ps | `u_gain_blend.flags_0[3]` | `u_gain_blend.chroma_product_1[19]` | 802.1 ps in 18 stages of the chroma product, and 44.0 ps of launch-late skew |
| hold, FF, both modes | +12.3 ps | `u_frame_ctrl.pix_col[1]` | `u_frame_ctrl.pix_col[2]` (scan input) | a one-stage scan path of 27.7 ps against 25.1 ps of capture-late skew |
| `shift` setup, SS | +767.6 ps | `s_pstrb[3]` | `n_pstrb[3]` | the APB feedthrough, 205.3 ps in 4 stages |
| gating setup, SS | +107.0 ps | `u_frame_ctrl.tile_count[1]` | `u_frame_ctrl.u_reference_gate` enable | 689.6 ps in 17 stages, with the gate's clock pin 70.5 ps earlier than the launch register's |
| gating hold, FF | +48.1 ps | `ref_tvalid` | `u_frame_ctrl.u_reference_gate` enable | a four-stage path of 56.6 ps from the port |
| `s_scan_en` hold at the test pins, FF | +27.2 ps | `s_scan_en` | `fsync_q` | repaired by the timing ECO |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in both modes, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func` and `shift`, gating checks included, skew at most 40.6 ps and insertion delay at most 285.8 ps (SS), over every register, gated or not; pair: open on port slack (a `tool:` row), and flat timing, which stands in for it, passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in both modes at SS, TT and FF | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC passes, seam DRC finds no new marker within 1 um of the seam, flat timing passes in both modes at SS and FF | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.4 is commit `c7e1249`, which adds the records of the run on
  `923f5d5` to it. Its design files, bench and sign-off configuration equal
  those of `923f5d5`, apart from the reason text of the pair's pending row
  (`runs/2026-12-23-r-release-14.rst`). The pair tests of `make
  mutant_tests` came after `923f5d5` and were run by hand.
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

Release 1.4 is closed: `zblend` is signed off (SIGNOFF PASS, and SIGNOFF
PASS with `--release`, on `923f5d5`), and `zblend_pair` is open only on its
`tool:` slack row, with the flat timing that stands in for it passing. CI
(`.ci/run`) passed all 13 steps with an empty HOME from clean clones of
`923f5d5` (15.1 minutes, while the release run shared the machine) and of
`3564a46` (13.8 minutes), which differs from release 1.4 only in a run
record.

Closed on `main` since 1.3:

- Registers behind a clock gate no longer keep a hold mux where the gate
  holds them, narrower registers have gates of their own, and every kept mux
  has a written reason (the specification's "Clock gating"). The review of
  the change (cases H1 to H14) is in `doc/design_review.rst`.
- Review case B1 is in the RTL, and every block and pair run takes
  `+hold_in_reset`. `make signoff` builds one base again.
- The clock trees are LVT: the clock network's leakage at SS fell from 0.194
  to 0.073 mW.
- The block bounds `rst_n` to 779 ps, which leaves a parent 130 ps of clock
  insertion ahead of `clk` (the pair's is 121.4 ps), and the pair's flat
  timing passes on that bound again.
- `make gate_open` checks all 128 gates, `make hold_dead` and `make
  hold_equiv_rest` cover the dropped branches, and `make mutant_tests`
  covers the block's control survivor and the pair's three survivors.
- The outline, pins and macro placement are those of 1.3 (`make
  lef_compare` against 1.3's LEF passes), and the floorplan now holds the
  outline whatever the cell area.

Open:

- `zblend_pair:slack` (`signoff/pending`, a `tool:` row): the pair's own
  timing check counts port budgets from a clock arrival of 0. Tried again
  with signoff 1.6d on `923f5d5`, the same.
- The sign-off mutant draw of the pair still counts survivors 8, 14 and
  100, which only `make mutant_tests` catches. Survivor 100's test sees it
  only through review case N1, so once N1 is fixed no port shows it.
- `make hold_equiv` gives no answer on the whole change (exit 2), because of
  `cr_hold`, whose dropped load condition rests on the reasoning in the
  specification.
- The marks' part of B1 was never seen in a run.
- Review cases N1 (a frame sync right after a short core reset starts on the
  default set, seen but not judged by `make mutant_tests`) and N2 (a
  one-edge core reset in test mode, not covered by any run), found in the
  review of 1.4; S3 (SRAM read data unknown in capture); the capture limits
  (34 of 256 enable faults unseen, as the specification lists); no run
  patching a spare clock gate; the decap effect unmeasured; typical-only
  SRAM views.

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
| `make gate_open` | every clock gate held to its open condition on the bench, and three planted faults caught |
| `make hold_dead hold_equiv hold_equiv_rest` | the dropped hold branches shown dead on the 1.3 RTL, and the 1.3 and 1.4 RTL compared |
| `make mutant_tests` | tests outside the locked benches for their surviving mutants |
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
