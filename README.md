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
Release 1.5 is a new base on the same outline, pins and macro placement. A
test bypass in each SRAM wrapper, selected by `s_test_mode` and a test
register that only a scan load sets, lets scan test the logic behind the
macros, and the block is signed off in a third mode, `capture`. A frame
sync after a core reset now waits for the reload of the programmed set.

![zblend after routing](runs/zblend_route.png)

## Targets against results

The 1.5 column comes from `make signoff SIGNOFF_FLAGS=--record` run from a
clean clone of the release commit `eb9bdcb`
(`runs/2026-12-24-h-release-15-commit.rst`), and `signoff run
signoff/zblend.toml --release` on that layout. That run rebuilt the layout
of the earlier run on `8cda933` (`runs/2026-12-24-f-release-15.rst`), with
the same DEF, netlist, SPEF and LEF, and gave the same figures. The 1.4 column
is release 1.4, from the run on `923f5d5`
(`runs/2026-12-23-r-release-14.rst`).

| target | limit | zblend 1.5 (`eb9bdcb`) | zblend 1.4 (`923f5d5`) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `func`, `shift` and `capture`, 28 passed (`record` not applicable in a run that records); with `--release`, SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed; with `--release`, 29 passed | `signoff run signoff/zblend.toml` |
| clock | 909 ps | `func` setup +31.4 ps at SS, hold +12.6 ps at FF | +31.0 ps, +12.3 ps | sign-off `slack` |
| `capture` | passing at SS and FF | setup +768.3 ps at SS, hold +12.6 ps at FF; bypass paths +8,458.6 ps and +58.9 ps | not a mode | sign-off `slack`, `make macro_read_paths` |
| read path from a macro, SS | | worst +144.3 ps (`g_ram[2]`) | +213.6 ps (`g_ram[5]`) | `make macro_read_paths` |
| synthesized cells | | 37,384, 5,614.1 um2 | 35,651, 5,349.9 um2 | sign-off `size`, `make synth` |
| placed cells | about 48,000 | 46,720 with 902 spares, 45,818 without | 43,819 with 902 spares, 42,917 without | `vt` stage metrics |
| cell area | | 7,126.4 um2 | 6,739.1 um2 | sign-off figures |
| die area | at most 36,160 um2 | 36,158 um2 (267.84 x 135.00 um), the 1.4 LEF's outline and pins kept | the same | sign-off `goals`, `make lef_compare` |
| utilization | at most 60% | 53.2% floorplan, 56.0% final | 52.4%, 54.9% | `make utilization` |
| clock insertion delay, SS TT FF, every mode | at most 350 ps | `clk` 276.9, 213.2, 178.7 ps; `pclk` 249.1, 189.8, 157.4 ps | `clk` 285.8, 219.6, 183.2 ps; `pclk` 251.2, 190.5, 157.2 ps | `make clock_report` |
| clock skew, SS TT FF, every mode | at most 80 ps | `clk` 44.5, 34.1, 29.0 ps; `pclk` 12.5, 8.5, 7.8 ps | `clk` 40.6, 34.2, 30.7 ps; `pclk` 21.0, 14.6, 11.2 ps | `make clock_report` |
| Liberty agreement, every mode | 10 ps | 0 of 862 figures over 10 ps at SS, TT and FF in `func`, `shift` and `capture` | the same in `func` and `shift` | `make liberty_agree` |
| SLVT share | at most 32% | 1.5%; clock network 86 of 671 cells | 1.5%; 96 of 655 | `make slvt_share power_corners` |
| static IR drop, sum of both levels | 3% a rail | VDD 2.461%, VSS 2.467% | VDD 2.451%, VSS 2.457% | `make ir_sum` |
| power at TT | | 70.06 mW | 69.20 mW | sign-off `power` |
| standard-cell leakage, SS TT FF | | 0.253, 0.029, 0.018 mW | 0.235, 0.027, 0.017 mW | `make power_corners` |
| throughput | 2,048 cycles a tile | 2,048 | 2,048 | bench `workload` |
| frame period | 18,333,333 cycles (60 Hz) | 18,215,519 for a 61 x 135 frame | 18,215,519 | `make frame_full` |
| latency | at most 24 cycles | 16 | 16 | bench |
| coverage | 90% lines and branches | 99.1% lines, 96.6% branches | 99.1%, 96.8% | sign-off `coverage` |
| mutants | 85%, control 70% | 96.7% (29 of 30), control 95% (19 of 20); both survivors caught by `make gate_open`, one also by `make mutant_tests` | the same | sign-off `mutants` |
| scan capture | | 0 unknown bits in the unload; 120 and 118 of 128 enables stuck at 0 and at 1 seen; 20 of 24 bypass faults seen as planted, two of the twelve sites not planted exactly (found after the release, `runs/2026-12-24-h-release-15-commit.rst`) | 400 unknown bits left out; 104 and 118 of 128 | `make scan_capture scan_capture_faults` |

Power at TT rose 0.86 mW, mostly in logic: synthesis put the key's XOR
behind the A/B select, so an XNOR on each read bit toggles with every read.
The placed count rose by 2,901 with the bypass and the hold buffers on the
macros' input nets, which now also feed the test words. Both are explained
in the run record. The 1.4 RTL and the bypass commit are proved equal with
both test pins at 0 (`make bypass_equiv`), and every new bench case fails
on the RTL that it was written for (`make bench_cases`).

| target | zblend_pair 1.5 (`eb9bdcb`) | zblend_pair 1.4 (`923f5d5`) | from |
|---|---|---|---|
| sign-off | SIGNOFF OPEN on `slack` alone (28 passed), its `tool:` row: output setup down to -237.9 ps, port hold down to -221.4 ps; `min_period` +32.1 ps (on `8cda933` it failed through the views, fixed in `1219f05`) | SIGNOFF OPEN on `slack` alone (28 passed) | `signoff run signoff/zblend_pair.toml` |
| flat timing across the seam | pass: `func` setup +32.1 ps at SS, hold +12.9 ps at FF; `shift` passes | pass: `func` setup +23.7 ps at SS, hold +12.4 ps at FF; `shift` passes | `make flat_timing` |
| seam DRC | no new marker within 1 um of the seam | no new marker within 1 um of the seam | `make seam_drc` |
| mutants | 96.7% (29 of 30), control 95% (19 of 20); survivor 9 changes power alone (caught by `make gate_open` and `make mutant_tests`), survivor 100 is equivalent at the ports since N1 is fixed | 93.3% (28 of 30), control 95% (19 of 20) | sign-off `mutants` |
| coverage | 99.1% lines, 97.6% branches | 99.1% lines, 97.9% branches | sign-off `coverage` |

The pair has no `capture` mode, because every path between its instances
in capture is also timed in `func` or in `shift` (`doc/integration.rst`).

The worst path of each check on release 1.5 (`make worst_paths`):

| check | slack | from | to | what dominates |
|---|---|---|---|---|
| `func` setup, SS | +31.4 ps | `u_ref_path.u_luma_resamp.column_value_q[0][11]` | `u_ref_path.u_luma_resamp.horizontal_carry_q[11]` | 786.3 ps in 17 stages, and 45.1 ps of launch-late skew |
| hold, FF, every mode | +12.6 ps | `u_frame_ctrl.pix_row[0]` | `u_frame_ctrl.pix_col[0]` | a one-stage path of 28.7 ps against 25.7 ps of capture-late skew |
| `shift` and `capture` setup, SS | +768.3 ps | `s_pwdata[1]` | `n_pwdata[1]` | the APB feedthrough, 204.7 ps in 5 stages |
| gating setup, SS | +98.5 ps | `u_frame_ctrl.tile_count[7]` | `u_ref_fill.u_block_gate` enable | 690.9 ps in 15 stages, with the gate's clock pin 70.5 ps earlier than the launch register's |
| gating hold, FF | +43.4 ps | `ref_tvalid` | `u_frame_ctrl.u_reference_gate` enable | a four-stage path of 50.8 ps from the port |
| `s_scan_en` hold at the test pins, FF | +35.1 ps | `s_scan_en` | `u_shadow_regs.coef_q[695]` | repaired by the timing ECO |

## Exit criteria

| criterion | result | shown by |
|---|---|---|
| sign-off at SS and FF in every mode, skew and insertion delay met and measured | block: pass at SS, TT and FF in `func`, `shift` and `capture`, gating checks included, skew at most 44.5 ps and insertion delay at most 276.9 ps (SS), over every register, gated or not; pair: open on port slack (a `tool:` row), and flat timing, which stands in for it, passes | `make signoff`, `make clock_report` |
| the Liberty models pass the agreement check at all three corners | pass in all three modes at SS, TT and FF | `make liberty_agree` |
| two abutted instances pass DRC and feedthrough timing across the seam | pass: pair DRC passes, seam DRC finds no new marker within 1 um of the seam, flat timing passes in both modes at SS and FF | `make signoff` |
| handed over: GDS, LEF, three models, pin order and constraints, integrated by the pair without edits | pass: `make handoff`, and the pair takes every view from that folder | `flow/pair.mk`, `doc/integration.rst` |

## Releases

Each release is named by its commit.

- Release 1.5 is commit `eb9bdcb`. A full `make signoff
  SIGNOFF_FLAGS=--record` from a clean clone of that commit gave SIGNOFF
  PASS for `zblend` in all three modes, SIGNOFF PASS with `--release`, and
  SIGNOFF OPEN for `zblend_pair` on its `tool:` slack row alone, with flat
  timing passing (`runs/2026-12-24-h-release-15-commit.rst`). An earlier
  full run on `8cda933` (`runs/2026-12-24-f-release-15.rst`) built the same
  layout, before `1219f05` fixed the Liberty views' minimum period.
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

Release 1.5 (`eb9bdcb`) is closed. On a clean clone of that commit,
`zblend` is signed off in `func`, `shift` and `capture` (SIGNOFF PASS, and
SIGNOFF PASS with `--release`), and `zblend_pair` is open only on its
`tool:` slack row, with the flat timing that stands in for it passing.
CI (`.ci/run`) passed all 13 steps with an empty HOME from clean clones
of `b8279c8` (17.8 minutes) and `0e26b5e` (20.3 minutes).

Closed in release 1.5:

- Review case S3: each SRAM wrapper has a test bypass, selected by
  `s_test_mode` and the test register `macro_test_q`, so the scan capture
  unload has no unknown bit and the A/B select, both crossbar stages and
  the motion vector logic are tested by scan. `capture` is a sign-off mode
  with its own constraints and Liberty arcs.
- Review cases N1 and N2: a frame sync after a core reset waits for the
  reload of the programmed set, and a second one during the reload replaces
  it without an error.
- Review case R5.6: a frame sync level still high when a core reset ends is
  no longer a frame sync.
- The marks' part of B1 is seen failing on the 1.2 output stage and passing
  on 1.5 (`make bench_cases`).
- Pair survivor 14 is killed by the pair bench.
- The release 1.4 checks (`make hold_dead`, `make hold_equiv`, `make
  hold_equiv_rest`) take the RTL and benches from their release commits.

Closed on `main` after release 1.5, in the tests alone (the design files
equal those of `eb9bdcb`):

- The motion wrappers' read bits are seen by biased capture patterns, and
  every planted copy is checked against the good netlist before it runs.
  The check found that the release's planter did not compute the fault at
  two sites (`motion_0_bit_11` and `reference_7_bit_209`). On the release
  layout, `make scan_capture_faults` now sees all 24 bypass faults, and 125
  and 118 of 128 enables stuck at 0 and at 1
  (`runs/2026-12-24-g-motion-faults.rst`, scripts of `1280470`).
- The netlist simulations share one set-up file
  (`scripts/netlist_setup.sh`), the netlist scripts one forward walk
  (`Netlist.forward` in `tests/plant_fault.py`), and the RTL proofs one
  library in `tools/`. Nine targets gave the same results and outputs
  before and after (`runs/2026-12-24-i-repeated-code.rst`). The tied-enable
  refusal now fails when it cannot read its header (`0e26b5e`).

Open:

- `zblend_pair:slack` (`signoff/pending`, a `tool:` row): the pair's own
  timing check counts port budgets from a clock arrival of 0. Tried again
  with signoff 1.6d on `8cda933` and on `eb9bdcb`, the same. Flat timing
  stands in for it.
- Review case R5.7: a frame sync while `presetn` alone is low, or within
  about 30 cycles after it rises, runs the set from before the APB reset,
  as in 1.4. The specification, the interface and the integration notes
  state it and what the parent must do.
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
  gate_open` and `make mutant_tests`) and 100 (equivalent at the ports since
  N1 is fixed, a listed miss of `make mutant_tests`) stay in the draw.
- The test register case (R5.1) runs only in `make bench_cases`, with a
  deposit in place of a scan load; the shift load is tested on the netlist.
- The capture limits (enables unseen, as the specification lists); no run
  patching a spare clock gate; the decap effect unmeasured; typical-only
  SRAM views.

Noticed and left alone: both benches' runs take 60 to 70 s together against
the sign-off note of 40 s; `runs/signoff.csv` still holds 1.3's
`zblend_eco` rows.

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
| `make rtl_equiv rtl_equiv_fault` | the 1.5 RTL and the RTL in `rtl/` proved equal with both test pins at 0, and a copy with one inverted term refused |
| `make bench_cases` | each bench case of 1.5 passing on the RTL and failing on the RTL it was written for |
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
