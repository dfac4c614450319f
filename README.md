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

The picture is the routed top level of release 1.1 (`flow/picture.tcl` on
`build/eco1/hilsar_acq/6_final.def`, the ECO's final layout of runs 27 and
28), with the partition as its abstract in the south and the two
coefficient SRAMs on the north edge. The ECO's cells lie among release
1.0's in the north band, which the picture does not tell apart.
`runs/acq_sweep_routed.png` shows the routed partition.

**Status: releases 1.0 and 1.1 signed off, SIGNOFF PASS at the release
bars.** Release 1.0 (commit d1ac786, design at db8696d) passed its whole
sign-off in a clean build of commit 1991e80 (runs 23 and 24) and the
release bars in the working build (runs 25 and 26). Release 1.1 adds the
lock hysteresis of ECO 1, a scripted functional ECO on release 1.0's
routed top with the partition unchanged. Its own sign-off configuration
passed whole with `--record` (run 27, commit 78d4123) and at the release
bars (run 28, commit bf9d760), with 283 cells added, 116 removed and none
moved. A clean clone of commit fcd528d, which has bf9d760's design files,
rebuilt and signed off all three configurations with `make signoff` in 72
minutes (runs 29 to 31, all SIGNOFF PASS, every own check passing), and
made and checked release 1.1's hand-off in one more minute. The ECO's
bench then gained `test=lock_window` for review findings H1 and H3, and
the same layout passed again whole (run 32) and at the release bars (run
33, design at commit 86a66ba). Release 1.1 is commit f04604f. A clean
clone of it rebuilt and signed off all three configurations with `make
signoff` in 74 minutes (runs 34 to 36, all SIGNOFF PASS, every own check
passing, layouts equal byte for byte to those of runs 29 to 31), and made
and checked the hand-off in one more minute.
The RTL is frozen at commit 4a16d95; commit 341ca53 merged the three SRAM
wrappers after it, with equal netlists but for the macros' instance paths.

## Targets and results

The table gives each target of the specification against the measured
result of each release. Release 1.0's figures come from runs 23 and 24, the
whole sign-off runs of the partition and the top in the clean build of
commit 1991e80, and from the project's checks in that build. Release 1.1
keeps release 1.0's partition, so its partition figures are release
1.0's. Its top figures come from run 27, the ECO's whole sign-off, and from
the project's checks on the ECO's layout in the working build of commit
bf9d760; runs 31 (clean build) and 32 (with `test=lock_window`) gave the
same layout figures, and run 32's coverage is given (records in `runs/`).

| Target | Limit | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|---|
| Standard cells, `LANES` = 2 | about 31,000 (estimate) | 60,693 at synthesis (26,656 top, 34,037 partition); a multiplier costs about 1,000 cells in this kit and each of the three Farrow interpolators holds eight | 60,854 (26,817 top at the patched RTL's synthesis); in the layout 283 cells added and 116 removed | 23, 24, 27 |
| Die area, frozen outline | 3,320,000 um2 (top), 2,100,000 um2 (partition) | 3,319,187 um2 (2,567.52 x 1,292.76 um), 2,099,127 um2 (2,547.36 x 824.04 um) | equal, outline frozen | 23, 24, 27 |
| Live latency, closing sample to output | 14 cycles | 10 cycles | 10 cycles | top bench `test=workload`, 24, 27 |
| Live latency with VDD_SW off | equal | 10 cycles, equal | 10 cycles, equal | top bench `test=rail_off_live`, 24, 27 |
| Timing loop, error to NCO | 18 cycles | 13 cycles (matches the model at 13, not at 12 or 14) | 13 cycles | top bench `test=workload`, 24, 27 |
| Replay period | 8,300 cycles | 8,209 cycles at the partition's ports, to the cycle; 8,216 as polled through APB | as 1.0 | partition bench `test=workload` (23), top bench (24, 27) |
| Placed setup within 5% of the period | -0.36 ns | -0.143 ns (`acq_sweep`), +0.371 ns (`hilsar_acq`) | no placement stage | runs 01 and 04 |
| Utilization at placement | 52% +/- 3 | 53.3% (`hilsar_acq`), 54.8% (`acq_sweep`) | no placement stage | `make test-floorplan-top` (clean build), `make test-floorplan` |
| Setup, `acq_sweep`, every mode and corner | 0 ns | +0.420 ns | as 1.0 | 23, 25 |
| Hold, `acq_sweep` | 0 ns | +0.075 ns | as 1.0 | 23, 25 |
| Setup, `hilsar_acq` (partition by its views) | 0 ns | +0.370 ns | +0.261 ns, on the lock decision | 24, 26, 27, 28 |
| Hold, `hilsar_acq` | 0 ns | +0.091 ns | +0.091 ns | 24, 26, 27, 28 |
| Flat setup and hold of both levels, every mode | 0 ns | setup +0.117 ns, hold +0.055 ns | setup +0.063 ns, hold +0.054 ns | `make test-flat`, `make eco1-test-flat` |
| Top's Liberty views against flat timing | 3 ps + 0.3% an arc | every arc within it at three corners; worst -4.1 ps on the 4.33 ns early clock-to-output arc of `test_scan_out[4]` | the same | `make test-views`, `make eco1-test-views` |
| Clock skew and insertion delay on `clk`, slow corner | none given | skew 0.137 ns (top), 0.184 ns (partition), 0.323 ns flat; flat insertion 2.40 to 2.73 ns at the flops (mean 2.55 ns), SRAM clocks 0.53 ns ahead on average | top skew 0.137 ns | 23, 24, 27, `make test-flat` |
| Static IR drop per rail, both levels added, at 1.25 times the workload's power | 2% | VDD_AO 0.086%, VDD_SW 0.091%, VSS 0.183% | VDD_AO 0.086%, VDD_SW 0.091%, VSS 0.183% | 23, 24, 28, `make handoff` |
| Static IR drop, `hilsar_acq`, five feed points a rail | 1.0% | 0.096% (VSS), 0.069% (VDD_AO), 0.021% (VDD_SW) | 0.096%, 0.069%, 0.021% | 24, 27 |
| Static IR drop, `acq_sweep`, at the workload's power | 0.6% | 0.052% (VDD_SW), 0.050% (VSS) | as 1.0 | 23 |
| Power at the workload, typical corner | none given | 52.60 mW, of which 30.22 mW in the partition from its own bench's workload run, an upper estimate; with the partition in place in the top's workload run, 16.35 mW of 38.73 mW (run 21) | 52.67 mW, with the same 30.22 mW | 24, 27 |
| DRC and LVS, both levels | clean | clean | clean, the kit's extra DRC rules included | 23 to 28 |
| Coverage, lines and branches | 90% | lines 98.0%, branches 96.4% (top); 99.4% and 98.1% (partition, its own bench) | 98.1% and 96.5% on the patched RTL and bench with `test=lock_window` (98.0% and 96.4% before it) | 23, 24, 27, 32 |
| Mutants caught, all and control | 85%, 70% | 87% and 90% (`acq_sweep`, 26 of 30 and 18 of 20, its own bench alone), 87% and 80% (`hilsar_acq`, 26 of 30 and 16 of 20) | 87% and 80% on the patched RTL, the same draw and survivors | 23 to 33 |
| Bench from three random starts and from all ones, both netlists | pass | pass | pass, twelve runs | gatesim, 23, 24, 27, 32 |
| Isolation with VDD_SW off, four-state | no unknown | none on the RTL and on the final netlists | none on the patched RTL and the final netlists | `make test-iso`, `make test-iso-netlist`, `make eco1-test-iso`, `make eco1-test-iso-netlist` |
| No control output unknown after reset | none | none (RTL) | none (patched RTL) | `make test-xreset`, `make eco1-test-xreset` |
| Memory BIST, all ten macros, final netlists | pass | pass in 2,575 cycles; planted faults in COEF A and SNAP 0 reported with their own macro and address | pass, with the planted faults | `make test-bist-netlist`, `make eco1-test-bist-netlist` |
| Scan shift through all eight chains, final netlists | no wrong bit | 0 wrong or unknown bits | 0, chains of 907, 907, 901 and 134 flops in the top | `make test-scan-shift`, `make eco1-test-scan-shift` |
| Kit SRAMs in the merged GDS | the kit's layout | all four masters equal on every layer | equal | `make test-kit-macros`, `make eco1-test-kit-macros` |
| Hand-off UPF on the final netlists | every name found | 166 clamps for 166 outputs and the enable found | the same | `make test-upf`, `make eco1-test-upf` |
| Hand-off SDC against the sign-off, every mode | 10 ps | within 1.1 ps in every mode (setup at slow, hold at fast) | within 1.1 ps in every mode | `make test-handoff-sdc` |
| ECO: cells moved, added and removed, nets rerouted | 0, 319, 447, 1,232 (the ECO's goals) | not applicable | 0, 283, 116, 826 | 27, 28, 31 to 33, 36 |

## Closed and open

Closed:
- The specification, the bit-accurate reference model and the full RTL of
  both levels, two lanes. The RTL is frozen at commit 4a16d95. Two changes
  followed, each with its reason: commit 080f363 changed only the SRAM
  wrappers' BIST-enable assertions, and commit 341ca53 merged the three
  SRAM wrappers into one with the width as a parameter (run 14's record).
- The self-checking testbenches: ten runs at the top, and nine at the
  partition's own ports (commit ab422d1), pass on the RTL and on the
  synthesized and final netlists from random starts. The sweep's timing
  and the partition's port latencies are specified to the cycle
  (`doc/interface.rst`, Sections 1.2 and 1.3) and checked by the benches.
- Constraints for every mode, both levels placed, with clock trees, routed
  with no router violation, and with GDS inside the frozen outline.
- Whole sign-off runs of both levels in a clean build (runs 23 and 24) and
  at the release bars (runs 25 and 26): setup, hold, electrical, clocks,
  power, IR, DRC, LVS, equivalence, crossings, coverage, mutants, gatesim,
  the record and the top's `levels` and `rebuilt` checks all pass.
- The project's own checks on the final layouts, all in `make signoff`: scan
  shift through all eight chains, March C- on all ten macros with planted
  faults, isolation with VDD_SW off, flat timing across both levels, the
  top's Liberty views against flat timing, the hand-off UPF on the final
  netlists, the floorplan and scan targets, the kit SRAMs in the merged
  GDS, the four-state reset check, the full sweeps, and the partition's
  ports under its surviving wrapper mutants.
- Hand-off: `make handoff` collects GDS, netlists for timing and LVS, LEF
  and Liberty of both levels at three corners, SPEF, the top's SDC of each
  mode, the UPF of the RTL and of the netlist, IR reports per rail, a
  summary and a manifest (`doc/integration.rst`). It was made in the clean build of commit 1991e80 (44 files), and its SDC
  and fault checks passed there. The working build's hand-off after runs
  25 and 26 lists the same 44 files: 33 equal by SHA-256 (GDS, netlists,
  LEF, Liberty, SDC, UPF, IR reports), the six SPEF differing only in their
  date line, and the two reports and the summary naming their own runs. The top's
  LEF, Liberty and SDC are committed in `views/hilsar_acq/`, equal to a
  fresh build. GDS are written without timestamps, so two builds of one
  layout give equal files.

- ECO 1, the lock hysteresis of release 1.1: the change was reviewed
  before its patch was written (findings H1 to H7 in
  `doc/design_review.rst`), the patches in `eco/eco1` leave release 1.0's
  files as they are, and `flow/hilsar_acq/eco1.tcl` makes the ECO on
  release 1.0's routed top. The ECO's own sign-off configuration
  (`signoff/hilsar_acq_eco1.toml`) holds the layout frozen and bounds the
  change by goals, and passed whole (runs 27, 31, 32 and 36) and at the
  release bars (runs 28 and 33). The project's own checks pass on the
  ECO's layout and the patched RTL (`make eco1-own-checks`), and the new
  bench run `test=lock_hysteresis` fails 17 of its 553 checks on release
  1.0's RTL, as it must. `test=lock_window` checks a window written in
  mid-block (findings H1 and H3) to the cycle, passes on both releases'
  RTL, whose window logic is the same, and fails 8 of its 146 checks on a
  planted count compare.

Open, or met with a reason:
- Four of the partition's 30 drawn mutants survive its bench (1, 4 and 11
  in the SRAM wrappers' read paths, 21 a leading-one position that no
  input reaches), and two of its 20 control mutants; reasons in the record
  of runs 23 to 26. The sign-off's analysis that could set 1, 4 and 11
  aside stops at its 20 s limit with no verdict, so `make test-mutant-ports`
  stands in: every partition port is equal in every cycle of the nine bench
  runs under each of them, and two mutants that change a port are seen.
- The partition's power comes from its own bench's workload run, a capture
  and one sweep with both lanes replaying throughout and random data on
  unqualified inputs, and the top's sign-off counts the partition with it.
  The top's 52.60 mW is therefore an upper estimate; in the top's own
  workload run the partition drew 16.35 mW (run 21).
- The flow and the project's flat timing read the kit's standard-cell
  Liberty (0.1.4), while the sign-off reads the open flow platform's copy
  (0.1.3). The newer one is slower, so the flat run's setup slack is the
  smaller figure.
- The top's bench reads the replay period by polling through APB and gives
  8,216 cycles; the partition's bench gives the exact 8,209.
- Release 1.0's clean run (134 minutes) was taken with the release runs
  and a second build beside it on the same machine, so it is longer than
  the 92 minutes of runs 21 and 22. The clean runs of release 1.1 (runs
  29 to 31 and 34 to 36, 72 and 74 minutes for all three configurations)
  had the machine to themselves.
- A window (`LOCK_CFG.window`) changed while a lock block is open can give
  that block up to 10,240 symbols and a saturated value (review findings
  H1 and H3). The logic is release 1.0's and unchanged, and the documents
  give the outcome and ask for the window to be written with the live
  path stopped. `test=lock_window` covers writes that land between two
  on-time samples; a write that lands between cycles P + 9 and P + 10 of
  a block's last sample is placed by no run.
- The ECO's goals were derived from the patch's edit list before its first
  whole sign-off run, but after partial runs of its script's development,
  and once again when the cone shrank from 263 to 247 gates (record of
  runs 27 to 33).
- The ECO's layout script names new cells `eco1_g*` and reuses layout
  gates by simulation, which is no proof; the sign-off's `equiv` and `rtl`
  checks prove the result.

## Releases

Each release is named by its commit, since tags do not reach the landed
repository. Release 1.0 is commit d1ac786; its sign-off runs read the
design at commit db8696d, and the commits up to d1ac786 change only this
README, the integration notes and the run records. Release 1.1 is ECO 1
on release 1.0's top, commit f04604f. Its release run (run 33) read the
design at commit 86a66ba, and commit f04604f records it; later commits
change only documents. Its first release run (run 28, commit bf9d760)
had the same layout and a bench without `test=lock_window`. A release
contains the RTL and testbenches (for 1.1 with the patches in
`eco/eco1`), the constraints of every mode, the synthesis, layout and ECO
scripts, the sign-off configurations with their locked limits and
`runs/signoff.csv`, and the top's committed views
(`views/hilsar_acq` for 1.0, `views/hilsar_acq_eco1` for 1.1). `make
signoff` and `make handoff` rebuild the rest; `make handoff-1.0` writes
release 1.0's hand-off.

| Release | Level | Run | Verdict at the release bars |
|---|---|---|---|
| 1.0 | `acq_sweep` | 25 | SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults |
| 1.0 | `hilsar_acq` | 26 | SIGNOFF PASS, 32 passed; not applicable: frozen, faults |
| 1.1 | `acq_sweep` | 25 | release 1.0's partition, unchanged |
| 1.1 | `hilsar_acq_eco1` | 33 | SIGNOFF PASS, 33 passed; not applicable: faults (run 28 before `test=lock_window`: the same) |

At a release the sign-off skips the kit's extra DRC rules for a design of
over 10,000 cells; runs 23, 24, 27, 29 to 32 and 34 to 36 ran them and
passed. From a clean clone, `make signoff` rebuilds and signs off both
releases whole: for 1.0 in runs 23 and 24 (commit 1991e80), for both in
runs 29 to 31 (commit fcd528d, 72 minutes) and in runs 34 to 36 (release
1.1's commit f04604f, 74 minutes), each `record` check equal to
`runs/signoff.csv`. The items of
"Open, or met with a reason" above are the releases' known limits; none is
a failing check.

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
| `make signoff` | every level to GDS, ECO 1 included, the whole sign-off of each and the project's own checks |
| `make eco1-layout`, `make eco1-gds` | ECO 1 on release 1.0's routed top, in `build/eco1/` |
| `make eco1-signoff`, `make eco1-own-checks` | the ECO's whole sign-off and the project's own checks on its layout |
| `make handoff` | release 1.1's hand-off views in `build/handoff/`, with a manifest compared with release 1.0's |
| `make handoff-1.0` | release 1.0's hand-off views in `build/handoff_1.0/` |
| `make update-views`, `make eco1-update-views` | the top's committed views of 1.0 and 1.1 renewed from the build, after a layout change |

`.ci/run` installs what is missing and runs `make -j 3 test`: the lock,
bench, coverage and mutant checks of both levels and of the ECO's patched
design (`test-function-eco1`), equivalence of the partition's placed
netlist, the early constraint checks, the partition's floorplan and the
isolation and reset checks. It passed in a clean clone with an empty HOME
in 18.2 minutes at commit bfaa08d, and in 13.4 minutes at release 1.1's
commit f04604f, with `test=lock_window` in the ECO's bench.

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
