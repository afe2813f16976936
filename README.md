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
1.2 base. The 1.4 base, on `main` and not yet released, drops the hold
muxes that the clock gates made redundant, gives the narrower registers
gates of their own (128 in all), folds the output-reset fix into the RTL
and builds the clock trees from LVT buffers: 44,500 placed cells against
49,256, and 0.242 mW of standard-cell leakage at SS against 0.403.

![zblend after routing](runs/zblend_route.png)

## Targets against results

The 1.4 column comes from `make signoff SIGNOFF_FLAGS=--record` run from a
clean clone of commit `2c241fe` (`runs/2026-12-23-p-release-run-14.rst`).
That run passed the block and stopped at the pair's flat timing, so it made
no release, and the pair's sign-off and IR sum were then run by hand on the
same build. The 1.3 column is release 1.3, the ECO block, from the run on
`938ef69` (`runs/2026-12-23-k-release.rst`).

| target | limit | zblend 1.4 base (`2c241fe`) | zblend 1.3 (ECO) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`record` not applicable in a run that records) | SIGNOFF PASS, 29 passed with `frozen` | `signoff run signoff/zblend.toml` |
| clock | 909 ps | setup +33.1 ps at SS, hold +12.4 ps at FF | +32.7 ps, +14.0 ps | sign-off `slack` |
| synthesized cells | | 35,651, 5,349.9 um2 | 41,331, 5,839.0 um2 | sign-off `size`, `make synth` |
| placed cells | about 48,000 | 44,500 with 902 spares, 43,598 without | 49,256 with 906 spares | `vt` stage metrics |
| cell area | | 6,833.0 um2 | 7,164.7 um2 | sign-off figures |
| die area | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um), the 1.3 LEF's outline and pins kept | the same | sign-off `goals`, `make lef_compare` |
| utilization | at most 60% | 52.4% floorplan, 55.1% final | 53.8%, 56.1% | `make utilization` |
| clock insertion delay, SS TT FF | at most 350 ps | `clk` 271.4, 205.8, 171.1 ps; `pclk` 246.0, 186.3, 153.9 ps | `clk` 245.0, 192.6, 168.5 ps; `pclk` 219.4, 171.9, 147.8 ps | `make clock_report` |
| clock skew, SS TT FF | at most 80 ps | `clk` 44.2, 33.0, 28.1 ps; `pclk` 14.7, 10.4, 9.6 ps | `clk` 35.6, 28.4, 27.2 ps; `pclk` 13.0, 8.6, 8.9 ps | `make clock_report` |
| Liberty agreement, both modes | 10 ps | 0 of 862 figures over 10 ps at SS, TT and FF | the same | `make liberty_agree` |
| SLVT share | at most 32% | 1.6%; clock network 95 of 658 cells, all clock gates | 2.7%; 494 of 514 | `make slvt_share power_corners` |
| static IR drop, sum of both levels | 3% a rail | VDD 2.454%, VSS 2.460% (run by hand on the same build) | VDD 2.457%, VSS 2.463% | `make ir_sum` |
| power at TT | | 69.46 mW | 69.72 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.242, 0.028, 0.018 mW | 0.403, 0.053, 0.033 mW | `make power_corners` |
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

| target | zblend_pair on the 1.4 base (`2c241fe`) | zblend_pair 1.3 | from |
|---|---|---|---|
| sign-off | not reached by `make signoff`; run by hand on the same build: 28 passed, `slack` open (output setup down to -235.7 ps, port hold down to -221.4 ps), `record` failed, since that run did not record | SIGNOFF OPEN on `slack` (28 passed) | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | FAIL: `func` setup -32.8 ps at SS on the `rst_n` bound into each instance's reset bypass; hold +12.6 ps at FF | func setup +26.1 ps SS, hold +14.1 ps FF | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam (by hand) | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 93.3% (28 of 30), control 95% (19 of 20); survivors 8, 14 and 100 each caught by `make mutant_tests` (`runs/2026-12-23-q-pair-survivors.rst`) | 96.7% (29 of 30), control 100% | sign-off `mutants` |
| coverage | 99.1% lines, 97.9% branches | 99.1% lines, 98.3% branches | sign-off `coverage` |

The worst path of each check on the 1.4 base (`make worst_paths`):

| check | slack | from | to | what dominates |
|---|---|---|---|---|
| `func` setup, SS | +33.1 ps | `u_gain_blend.flags_0[3]` | `u_gain_blend.chroma_product_1[18]` | 782.8 ps in 18 stages of the chroma product, and 45.3 ps of launch-late skew |
| hold, FF, both modes | +12.4 ps | `u_frame_ctrl.pix_col[1]` | `u_frame_ctrl.pix_col[2]` (scan input) | a one-stage scan path of 28.1 ps against 24.7 ps of capture-late skew |
| `shift` setup, SS | +752.5 ps | `s_pstrb[3]` | `n_pstrb[3]` | the APB feedthrough, 220.5 ps in 4 stages |
| gating setup, SS | +90.8 ps | `u_frame_ctrl.tile_count[14]` | `u_frame_ctrl.u_request_gate` enable | 698.1 ps in 10 stages, with the gate's clock pin 72.0 ps earlier than the launch register's |
| gating hold, FF | +48.6 ps | `ref_tvalid` | `u_frame_ctrl.u_reference_gate` enable | a four-stage path of 54.9 ps from the port |
| `s_scan_en` hold at the test pins, FF | +28.3 ps | `s_scan_en` | `fsync_q` | repaired by the timing ECO since `2c241fe` |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in both modes, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func` and `shift`, gating checks included, skew at most 44.2 ps and insertion delay at most 271.4 ps (SS), over every register, gated or not; pair: open on port slack, and flat timing, which stands in for it, fails on the `rst_n` bound | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in both modes at SS, TT and FF | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | open on `main`: pair DRC passes, seam DRC no new marker within 1 um of the seam (by hand), flat timing fails in `func` at SS on the `rst_n` bound (passes in 1.3) | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.4 is not made yet. Its run on `2c241fe` passed the block and
  failed the pair's flat timing (see "Closed and open").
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

On `main`, `zblend` is signed off (SIGNOFF PASS on `2c241fe`) and
`zblend_pair` is not: its flat timing, which stands in for its open `slack`
row, fails. CI (`.ci/run`) passed all 13 steps from a clean clone of
`2c241fe` with an empty HOME in 15.2 minutes, while the release run shared
the machine.

Closed on `main` since 1.3:

- Registers behind a clock gate no longer keep a hold mux where the gate
  holds them, narrower registers have gates of their own, and every kept mux
  has a written reason (the specification's "Clock gating"). The review of
  the change (cases H1 to H14) is in `doc/design_review.rst`.
- Review case B1 is in the RTL, and every block and pair run takes
  `+hold_in_reset`. `make signoff` builds one base again.
- The clock trees are LVT: the clock network's leakage at SS fell from 0.194
  to 0.078 mW.
- `make gate_open` checks all 128 gates, `make hold_dead` and `make
  hold_equiv_rest` cover the dropped branches, and `make mutant_tests`
  covers the block's control survivor and the pair's three survivors.
- The outline, pins and macro placement are those of 1.3 (`make
  lef_compare` against 1.3's LEF passes), and the floorplan now holds the
  outline whatever the cell area.

Open:

- The pair's flat timing misses the one-period bound from `rst_n` by 32.8
  ps at SS. The pair counts the pin from its own mean clock arrival, 121 ps
  after the block's, which the block's own bound does not allow for. A
  tighter bound in the block's constraints is the fix; one trial stopped at
  the route stage's hold gate (-6.7 ps at an SRAM's write data) and is not
  committed. Release 1.4 waits on it.
- `zblend_pair:slack` (`signoff/pending`, a `tool:` row): the pair's own
  timing check counts port budgets from a clock arrival of 0.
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
