# Hilsar-ACQ

Hilsar-ACQ is the blind symbol-rate acquisition engine of a wide-range SCPC
satellite demodulator, in IHP SG13G2 at 140 MHz. An always-on live path
interpolates, derotates and tracks samples of up to 35 Msample/s and sends
two samples per symbol to the equalizer. A sweep on a separately switched
supply (VDD_SW) captures 2,048 samples, scores up to 256 symbol-rate
hypotheses on two lanes, and seeds the live loops with the best one. The
block is built as two levels: the top `hilsar_acq` on VDD_AO and the
hardened partition `acq_sweep` on VDD_SW, with ten SRAMs in all.

![hilsar_acq routed, acq_sweep in the south](doc/layout_top.png)

The picture is the routed top level of release 1.2 (`flow/picture.tcl` on
`build/hilsar_acq/6_final.def` of commit 13c1f8c, the layout of run 53), with the
partition as its abstract in the south and the two coefficient SRAMs on
the north edge. `runs/acq_sweep_routed.png` shows the routed partition.

**Status: releases 1.0 and 1.1 signed off, SIGNOFF PASS at the release
bars. Release 1.2 is built, and not signed off.** Release 1.2 (`doc/release_1_2.rst`, record
`runs/37_release_1_2.rst`) adds clock gates on every register bank that
loads on a qualifier, designed reset, scan-enable and tie trees, and a
repair policy that buffers only where timing needs it. It keeps release
1.1's function, ports, outline and abstract, and release 1.1's locked
testbenches pass on it to the cycle. Seven faults of the top's RTL, at the
APB bridge's core reset, the BIST and sweep interlocks, the seed registers,
the replay count, the BIST fail flag and the output stage's reset, were
mended afterwards (commit 2b26319, record `runs/45_rtl_faults.rst`), each
with a run of the extra bench that failed before and passes now. A seed
load taken in the last cycle before the seed cleared loaded the cleared
seed, and was mended after them (commit 1a5485b, record
`runs/50_seed_load.rst`), again with three runs of the extra bench. The top
was laid out again and its whole sign-off (run 53, a clean clone of commit
13c1f8c) ends in SIGNOFF OPEN, with only `levels` open, which reads the
partition's run 52 (SIGNOFF OPEN on its mutants). Power at the workload fell
from 52.67 mW to 33.41 mW (partition 30.22 to 20.37 mW), and each level's
setup and hold, IR drop, DRC and LVS are met. The hand-off was built again
from runs 52 and 53, and its SDC check and the IR drop of both levels
added pass. Open:
the partition's mutant score under the locked bench (24 of 30 drawn
mutants caught, 25 with the extra bench, against 26), which also fails the
top's `levels` check and both release runs; the cells added by the layout
(4,747 against 3,200 in the partition, 2,606 against 1,700 in the top); the
flat recovery slack from the `rst_n` pin to its synchronizer (0.64 ns
against the check's 3.0 ns); flat hold on a scan path inside the partition
(-0.003 ns at the fast corner); and one planted case of `make
test-handoff`. Details are under "Open" below.

Release 1.0 (commit d1ac786, design at db8696d) passed its whole sign-off
in a clean build of commit 1991e80 (runs 23 and 24) and the release bars in
the working build (runs 25 and 26). Release 1.1 (commit f04604f) adds the
lock hysteresis of ECO 1, a scripted functional ECO on release 1.0's routed
top, and passed whole and at the release bars (runs 27 to 36). Both were
rebuilt from their commits on this machine with `make release-1.0` and
`make release-1.1`, and the rebuild of release 1.1 passed all three of its
configurations again.

## Targets and results

The table gives each target of the specification against the measured
result of each release. Release 1.0's figures come from runs 23 and 24, the
whole sign-off runs of the partition and the top in the clean build of
commit 1991e80, and from the project's checks in that build. Release 1.1
keeps release 1.0's partition, so its partition figures are release
1.0's, and its top figures come from run 27 and the project's checks on
the ECO's layout (runs 31 and 32 gave the same). Release 1.2's figures come
from runs 52 and 53, the whole sign-off of the partition and the top in a
clean clone of commit 13c1f8c after the RTL mends, from the project's
checks and the hand-off in that clone (records in `runs/`). The
partition's layout is the same as in runs 40 and 47. The `make eco1-*` targets named for release 1.1 are those of its
own commit, f04604f.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Runs |
|---|---|---|---|---|---|
| Standard cells, `LANES` = 2 | about 31,000 (estimate) | 60,693 at synthesis (26,656 top, 34,037 partition); a multiplier costs about 1,000 cells in this kit and each of the three Farrow interpolators holds eight | 60,854 (26,817 top at the patched RTL's synthesis); in the layout 283 cells added and 116 removed | 56,400 at synthesis (23,959 top, 32,441 partition), the clock gates taking the place of load multiplexers | 23, 24, 27; 52, 53 |
| Die area, frozen outline | 3,320,000 um2 (top), 2,100,000 um2 (partition) | 3,319,187 um2 (2,567.52 x 1,292.76 um), 2,099,127 um2 (2,547.36 x 824.04 um) | equal, outline frozen | equal, outline frozen | 23, 24, 27; 52, 53 |
| Live latency, closing sample to output | 14 cycles | 10 cycles | 10 cycles | 10 cycles | top bench `test=workload`, 24, 27; 52, 53 |
| Live latency with VDD_SW off | equal | 10 cycles, equal | 10 cycles, equal | 10 cycles, equal | top bench `test=rail_off_live`, 24, 27; 52, 53 |
| Timing loop, error to NCO | 18 cycles | 13 cycles (matches the model at 13, not at 12 or 14) | 13 cycles | 13 cycles | top bench `test=workload`, 24, 27; 52, 53 |
| Replay period | 8,300 cycles | 8,209 cycles at the partition's ports, to the cycle; 8,216 as polled through APB | as 1.0 | 8,209 and 8,216 cycles, as 1.0 | partition bench `test=workload` (23), top bench (24, 27); 52, 53 |
| Placed setup within 5% of the period | -0.36 ns | -0.143 ns (`acq_sweep`), +0.371 ns (`hilsar_acq`) | no placement stage | -0.154 ns (`acq_sweep`), +0.079 ns (`hilsar_acq`) | runs 01 and 04; 52, 53 |
| Utilization at placement | 52% +/- 3 | 53.3% (`hilsar_acq`), 54.8% (`acq_sweep`) | no placement stage | 51.8% (`hilsar_acq`), 54.0% (`acq_sweep`) | `make test-floorplan-top` (clean build), `make test-floorplan`; 52, 53 |
| Setup, `acq_sweep`, every mode and corner | 0 ns | +0.420 ns | as 1.0 | +0.481 ns (goal +0.420 ns) | 23, 25; 52, 53 |
| Hold, `acq_sweep` | 0 ns | +0.075 ns | as 1.0 | +0.022 ns | 23, 25; 52, 53 |
| Setup, `hilsar_acq` (partition by its views) | 0 ns | +0.370 ns | +0.261 ns, on the lock decision | +0.608 ns (goal +0.261 ns) | 24, 26, 27, 28; 52, 53 |
| Hold, `hilsar_acq` | 0 ns | +0.091 ns | +0.091 ns | +0.051 ns | 24, 26, 27, 28; 52, 53 |
| Flat setup and hold of both levels, every mode | 0 ns | setup +0.117 ns, hold +0.055 ns | setup +0.063 ns, hold +0.054 ns | setup +0.382 ns; hold -0.003 ns at the fast corner on a scan path inside the partition, which the partition alone meets by +0.022 ns, **open** | `make test-flat`, `make eco1-test-flat`; 52, 53 |
| Top's Liberty views against flat timing | 3 ps + 0.3% an arc | every arc within it at three corners; worst -4.1 ps on the 4.33 ns early clock-to-output arc of `test_scan_out[4]` | the same | every arc within it at three corners | `make test-views`, `make eco1-test-views`; 52, 53 |
| Clock skew and insertion delay on `clk`, slow corner | none given | skew 0.137 ns (top), 0.184 ns (partition), 0.323 ns flat; flat insertion 2.40 to 2.73 ns at the flops (mean 2.55 ns), SRAM clocks 0.53 ns ahead on average | top skew 0.137 ns | top skew 0.116 ns, flat 0.367 ns; flat insertion 2.94 to 3.31 ns at the flops (mean 3.06 ns) | 23, 24, 27, `make test-flat`; 52, 53 |
| Static IR drop per rail, both levels added, at 1.25 times the workload's power | 2% | VDD_AO 0.086%, VDD_SW 0.091%, VSS 0.183% | VDD_AO 0.086%, VDD_SW 0.091%, VSS 0.183% | VDD_AO 0.044%, VDD_SW 0.081%, VSS 0.152% | 23, 24, 28, `make handoff`; 52, 53 |
| Static IR drop, `hilsar_acq`, five feed points a rail | 1.0% | 0.096% (VSS), 0.069% (VDD_AO), 0.021% (VDD_SW) | 0.096%, 0.069%, 0.021% | 0.069% on the worst rail (VSS) | 24, 27; 52, 53 |
| Static IR drop, `acq_sweep`, at the workload's power | 0.6% | 0.052% (VDD_SW), 0.050% (VSS) | as 1.0 | 0.053% on the worst rail | 23; 52, 53 |
| Power at the workload, typical corner | none given | 52.60 mW, of which 30.22 mW in the partition from its own bench's workload run, an upper estimate; with the partition in place in the top's workload run, 16.35 mW of 38.73 mW (run 21) | 52.67 mW, with the same 30.22 mW | 33.41 mW with the partition (run 53), of which 20.37 mW in the partition from its own workload run (run 52) | 24, 27; 52, 53 |
| DRC and LVS, both levels | clean | clean | clean, the kit's extra DRC rules included | clean, the kit's extra DRC rules included | 23 to 28; 52, 53 |
| Coverage, lines and branches | 90% | lines 98.0%, branches 96.4% (top); 99.4% and 98.1% (partition, its own bench) | 98.1% and 96.5% on the patched RTL and bench with `test=lock_window` (98.0% and 96.4% before it) | lines 98.5%, branches 96.9% (top); 99.4% and 98.0% (partition) | 23, 24, 27, 32; 52, 53 |
| Mutants caught, all and control | 85%, 70% | 87% and 90% (`acq_sweep`, 26 of 30 and 18 of 20, its own bench alone), 87% and 80% (`hilsar_acq`, 26 of 30 and 16 of 20) | 87% and 80% on the patched RTL, the same draw and survivors | top 28 of 30 and 17 of 20 with the extra bench (27 of 30 and 16 of 20 by the locked bench alone); partition 25 of 30 and 18 of 20 (24 of 30 alone), **open** | 23 to 33; 52, 53 |
| Bench from three random starts and from all ones, both netlists | pass | pass | pass, twelve runs | pass, both levels | gatesim, 23, 24, 27, 32; 52, 53 |
| Isolation with VDD_SW off, four-state | no unknown | none on the RTL and on the final netlists | none on the patched RTL and the final netlists | none on the RTL and the final netlists | `make test-iso`, `make test-iso-netlist`, `make eco1-test-iso`, `make eco1-test-iso-netlist`; 52, 53 |
| No control output unknown after reset | none | none (RTL) | none (patched RTL) | none (RTL) | `make test-xreset`, `make eco1-test-xreset`; 52, 53 |
| Memory BIST, all ten macros, final netlists | pass | pass in 2,575 cycles; planted faults in COEF A and SNAP 0 reported with their own macro and address | pass, with the planted faults | pass, with the planted faults | `make test-bist-netlist`, `make eco1-test-bist-netlist`; 52, 53 |
| Scan shift through all eight chains, final netlists | no wrong bit | 0 wrong or unknown bits | 0, chains of 907, 907, 901 and 134 flops in the top | 0 wrong or unknown bits, chains of 920, 920, 918 and 134 flops in the top | `make test-scan-shift`, `make eco1-test-scan-shift`; 52, 53 |
| Kit SRAMs in the merged GDS | the kit's layout | all four masters equal on every layer | equal | equal | `make test-kit-macros`, `make eco1-test-kit-macros`; 52, 53 |
| Hand-off UPF on the final netlists | every name found | 166 clamps for 166 outputs and the enable found | the same | 166 clamps for 166 outputs and the enable found | `make test-upf`, `make eco1-test-upf`; 52, 53 |
| Hand-off SDC against the sign-off, every mode | 10 ps | within 1.1 ps in every mode (setup at slow, hold at fast) | within 1.1 ps in every mode | within 0.5 ps in every mode | `make test-handoff-sdc`; 52, 53 |
| ECO: cells moved, added and removed, nets rerouted | 0, 319, 447, 1,232 (the ECO's goals) | not applicable | 0, 283, 116, 826 | not applicable, a full layout | 27, 28, 31 to 33, 36; 52, 53 |

## Targets of release 1.2

Release 1.2 has targets of its own, set against release 1.1's layouts.
Those that the sign-off reports are goals of each level's configuration,
and the rest are measured by `flow/census.tcl` (`make test-census`) and the
flat timing (`make test-flat`), each seen to fail on a planted fault.

| Target | Limit | Release 1.1 | Release 1.2 | Run or check |
|---|---|---|---|---|
| Reset tree depth, each reset, each level | 8 buffer levels | chains of up to 30 (partition) and 19 (top) | 4 for the core reset (1,184 pins) and the partition's port (973), 2 for the APB reset (42) | `make test-census` |
| Flat recovery slack, slow corner | 3.0 ns for each reset | 0.82 ns, slowest reset | 4.86 ns (core reset), 18.55 ns (APB reset), 3.03 ns (partition's reset port); **0.64 ns from the `rst_n` pin to its synchronizer, open**, within the pin's own budget of one period | `make test-flat` |
| Flat removal, fast corner | met | met | met: 0.30, 0.44 and 0.61 ns | `make test-flat` |
| Buffers and inverters on tie nets | none | 667 (partition), 318 (top) | 0 and 0 | `make test-census` |
| Cells added by the layout | 3,200 (partition), 1,700 (top) | 6,406 and 3,432 | **4,747 and 2,606, open** | `make test-census` |
| Flops behind clock gates | reported | 3,005 of 3,806 (79%), 468 of 2,841 (16%) | 3,530 of 3,806 (93%), 2,199 of 2,892 (76%) | `make test-census` |
| Power at the workload, typical corner | 28.70 mW (partition), 47.40 mW (top with the partition) | 30.22 mW, 52.67 mW | 20.37 mW and 33.41 mW, goals met | goal `power_mw`, runs 52 and 53 |
| Setup slack | +0.420 ns (partition), +0.261 ns (top), +0.063 ns (flat) | as the limits | +0.481 ns, +0.608 ns, flat +0.382 ns | goal `setup_slack_ns`, runs 52 and 53, `make test-flat` |
| Hold, every level and flat | met | met | +0.022 ns, +0.051 ns, flat -0.003 ns on a partition scan path at the fast corner, **open** | runs 52 and 53, `make test-flat` |
| Top's abstract | equal to release 1.1's | | outline, pins, positions and order equal; antenna figures follow the routing | `make test-abstract` |

## Closed and open

Closed in release 1.2:
- Clock gates on every register bank that loads on a qualifier, through
  `acq_clock_gate` with its test enable on the scan enable, with the banks
  that stay on the free clock and their reasons listed in the plan
  (Section 3.3). The locked testbenches of release 1.1 pass on the new RTL
  to the cycle at both levels, with live latency 10, loop latency 13 and
  replay period 8,209 cycles, and from random starts on both netlists.
- Reset, scan-enable and tie nets built by `flow/fanout_tree.tcl` as trees
  by position of at most eight loads a cell, four buffer levels deep, with
  no buffer on a tie net, and the tree cells kept at their sizes.
- Repair by need: hold margins of 0.1 ns only at the SRAM inputs and the
  sample-input registers, setup buffering only under the stage margin,
  and the routed ECO on the extraction scaled by corner as the sign-off
  reads it.
- The top's tree balanced against the mean arrival at the partition's
  registers, with the partition's pin off the tree while it is built.
- Seven faults of the top's RTL mended (commit 2b26319): a write met by a
  short core reset ended with PSLVERR and was still executed, a BIST pin
  edge and a sweep start in one cycle started both, a domain lost just
  before a sweep's result or during a cancelled sweep left a seed valid,
  the replay count of the previous sweep showed after an abort, a domain
  lost in BIST's last cycle gave a pass, and the sample outputs were not 0
  in reset. Each has a run of the extra bench (`tests/extra`) that failed
  on the RTL before and passes now, and the locked bench passes unchanged.
- A seed load taken in the last cycle before the seed cleared (at a new
  capture's end, a domain lost in a capture, or an abort in the cycle of
  `SWEEP_STATUS.done` with `CTRL.seed_auto`) loaded the rate word 1.0 and
  set 0. The register file now keeps the seed's step and set from the
  cycle that takes the load (commit 1a5485b), and three runs of the extra
  bench that failed before pass now.
- Whole sign-off of both levels in a clean clone of commit 13c1f8c in the
  project's folder, the partition (run 52) and the top (run 53): every
  check but the partition's mutants, and the top's `levels`, which follows
  it, passes, the lock and the goals on power and setup among them. The
  project's own checks pass but for `make test-flat` and one planted case
  of `make test-handoff` (Open).
- The design review of the plan (findings P1 to P8 in
  `doc/design_review.rst`, each with the test or run that covers it).
- The hand-off of release 1.2 from runs 52 and 53 (`make handoff`),
  compared file by file with release 1.1's as rebuilt by `make
  release-1.1`, with `make test-handoff-sdc` within 0.5 ps of the sign-off
  and the IR drop of both levels added within its limit
  (`doc/integration.rst`, Section 10).

Open, or met with a reason:
- Release 1.2 is not signed off. The partition's locked bench catches 24
  of the 30 mutants drawn on the gated RTL, and 25 with the extra bench in
  `tests/extra`, against 26 (`tb/pending`). The five survivors change no
  port that a test within the specification reaches (reasons in the
  record). The top's `levels` check needs the partition's PASS, so the top
  is open too, and at the release bars, which count the locked bench
  alone, both runs are open.
- The cells added by the layout miss their limits at both levels. The
  kit's fanout limit of 8 sets about 1,900 of the partition's 4,747 (trees,
  tie cells and the clock tree), and timing-driven placement buffers most
  of the rest. Four placement and repair policies were tried
  (record, Section 3.3); `tb/pending` lists both rows. The top's new
  layout adds 2,606 cells, 123 more than the one before the seed mend.
- The flat timing misses hold by 0.003 ns at the fast corner on a scan
  path inside the partition (`g_lane[1].in_q` to the snapshot), which the
  partition's own sign-off meets by 0.022 ns. The `out_*` ports, which
  missed by 0.044 ns once their registers were gated, keep 0.2 ns of hold
  in the top's flow and now meet it. `make test-flat` fails on it.
- The flat recovery slack from the `rst_n` pin to its synchronizer is
  0.64 ns, under the check's 3.0 ns and within the pin's own budget of one
  period. The partition's switched reset has 3.03 ns on this layout (2.77
  ns on the one before), close to the target, as review finding P2
  foresaw.
- `make test-handoff` fails on its third planted case, which expects the
  top's run to hold the LEF frozen as release 1.1's ECO run did. Release
  1.2's LEF differs from 1.1's in its antenna figures, and its frozen parts
  are checked by `make test-abstract` instead.
- A weakness found by reasoning is not mended. A second core reset
  released less than three `apb_pclk` cycles after the first can let the
  bridge read the first reset's flag as its own, so an access in progress
  may end with PSLVERR and still be executed (interface, Section 5).
- The extra bench's `bist_sweep_same_cycle` accepts either order in the
  shared cycle as long as exactly one start is taken and the other refused;
  it does not find which pin offset is the shared cycle.
- The top's run at the release bars was not made. It cannot pass
  while the partition's release run fails, since `levels` reads it.
- The sign-off's own extra bench runs (`tests/extra`) count for
  coverage and mutants at `--record` only.
- The partition's power comes from its own bench's workload run, an upper
  estimate of its share in the top's workload (run 21 of release 1.0).
- The flow and the project's flat timing read the kit's standard-cell
  Liberty (0.1.4), while the sign-off reads the open flow platform's copy
  (0.1.3). The newer one is slower, so the flat run's setup slack is the
  smaller figure.
- The top's bench reads the replay period by polling through APB and gives
  8,216 cycles; the partition's bench gives the exact 8,209.
- A window (`LOCK_CFG.window`) changed while a lock block is open can give
  that block up to 10,240 symbols and a saturated value (review findings
  H1 and H3). `test=lock_window` covers writes that land between two
  on-time samples; a write that lands between cycles P + 9 and P + 10 of a
  block's last sample is placed by no run.
- The testbench reads its vectors from `build/eco1/src/tests/cases/`, the
  path of release 1.1's patched copy, since the locked bench names it. `make
  bench-cases` copies `tests/cases` there before every bench run.

## Releases

Each release is named by its commit, since tags do not reach the landed
repository. Release 1.0 is commit d1ac786 (design at db8696d), release 1.1
is ECO 1 on release 1.0's top, commit f04604f (design at 86a66ba). Release
1.2 is a full layout of both levels. Its mainline, with the seven RTL
mends of commit 2b26319 and the seed load mend of commit 1a5485b, is
commit 13c1f8c (top's views included); its runs are 52 for the partition
and 53 for the top, runs 40 to 43 and 47 to 49 were earlier layouts of the
top, and it is not signed off (Open, below).

ECO 1's scripts (`flow/hilsar_acq/eco1.tcl`, with `flow/eco_cones.py`
and `flow/eco_except.py`) stay in the tree as the method of release 1.1.
Neither the build nor CI runs them here, since release 1.2 is a full
layout. They run at commit f04604f, whose `eco/eco1.mk` gives the `make
eco1-*` targets, and `make release-1.1` runs them there.

A release contains the RTL and testbenches, the constraints of every mode,
the synthesis and layout scripts, the sign-off configurations with their
locked limits and `runs/signoff.csv`, and the top's committed views
(`views/hilsar_acq` for the mainline, `views/hilsar_acq_eco1` for release
1.1, whose abstract release 1.2 keeps). `make signoff` and `make handoff`
rebuild release 1.2. `make release-1.0` and `make release-1.1` clone the
repository at the release's commit into `build/releases/NAME` and run that
commit's own `make signoff` and `make handoff` there, so each rebuild checks
the release as it was signed off, with its own scripts. The rebuild of
release 1.1 on this machine (run 51) took 173 minutes beside other work and ended
with SIGNOFF PASS in all three of its configurations (`acq_sweep`,
`hilsar_acq` and `hilsar_acq_eco1`) and its hand-off of 44 files, which
release 1.2's hand-off is compared with.

| Release | Level | Run | Verdict at the release bars |
|---|---|---|---|
| 1.0 | `acq_sweep` | 25 | SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults |
| 1.0 | `hilsar_acq` | 26 | SIGNOFF PASS, 32 passed; not applicable: frozen, faults |
| 1.1 | `acq_sweep` | 25 | release 1.0's partition, unchanged |
| 1.1 | `hilsar_acq_eco1` | 33 | SIGNOFF PASS, 33 passed; not applicable: faults |
| 1.2 | `acq_sweep` | 42 | SIGNOFF FAIL, 29 passed; failed: mutants (24 of 30 by the locked bench, which binds at a release) |
| 1.2 | `hilsar_acq` | none | not run; `levels` fails while the partition's release run fails. Whole run 53 (`--record`): SIGNOFF OPEN, 30 passed, open: levels |

## Use

The build needs the machine's EDA tools and its `signoff` command, which is
the project's sign-off; only its SIGNOFF PASS counts as signed off. The
team's synthesis, layout, simulation and equivalence tools and their
versions are listed in `tools/README.rst`.

| Command | Result |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make acq_sweep-place`, `make hilsar_acq-place` | a level through placement |
| `make acq_sweep-gds`, `make hilsar_acq-gds` | a level through routing and GDS |
| `make views` | the abstract and timing views of both levels |
| `make signoff` | both levels to GDS, the whole sign-off of each and the project's own checks |
| `make test-census`, `make test-flat`, `make report-power` | cell classes, reset trees, tie nets and clock gates; flat timing with recovery and removal; power by class |
| `make handoff` | release 1.2's hand-off views in `build/handoff/`, with a manifest compared with release 1.1's |
| `make release-1.0`, `make release-1.1` | an earlier release rebuilt from its commit in `build/releases/NAME` |
| `make update-views` | the top's committed views renewed from the build, after a layout change |

`.ci/run` installs what is missing and runs `make -j 3 test`: the lock,
bench, coverage and mutant checks of both levels, equivalence of the
partition's placed netlist, the early constraint checks, the partition's
floorplan and the isolation and reset checks. It passed in a clean clone
with an empty HOME in 28.3 minutes at commit 13c1f8c, beside the rebuild
of release 1.1 (run 51), and in 25.2 minutes at commit 16d0688, beside the
sign-off runs 47 and 48 (both over its aim of 20 minutes), in 12.6 minutes at commit 25a603f and in 13.2
minutes at commit ab94292 (exit 0, the partition's mutant row open), and earlier in 13.4 minutes at release 1.1's
commit f04604f.

`build/` is a link to a folder outside the checkout; a fresh clone creates
it as a plain folder.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | the specification, with floorplan and clocking |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/integration.rst` | hand-off views, supplies, rail sequence and test |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `runs/runs.rst` | the run table and a record of each run that decided something |
| `runs/27_eco1.rst` | ECO 1: the patch, the ECO script's runs, its goals and sign-off |
| `doc/release_1_2.rst` | the plan of release 1.2: causes, clock gating, trees, repair and targets |
| `runs/37_release_1_2.rst` | release 1.2: causes, changes, runs 37 to 43, classes before and after |
