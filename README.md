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

The picture is the routed top level (`flow/picture.tcl` on
`build/hilsar_acq/6_final.def`, layout of commit 3525528), with the
partition as its abstract in the south and the two coefficient SRAMs on the
north edge. `runs/acq_sweep_routed.png` shows the routed partition.

**Status: not signed off, SIGNOFF OPEN on both levels.** A clean clone of
commit 006e948 ran `make signoff` in 114 minutes 45 seconds (runs 17 and
18). Both levels passed every check but the partition's mutant score (25 of
30 caught, 26 needed) and the top's `levels` check, which waits for a
partition run that passes; both stand in `signoff/pending` with their
reasons. Of the project's own checks in that run, only the netlist UPF
failed, because timing repair had merged one isolation clamp with the gate
after it. The top now holds its clamps through repair (commit 3525528) and
was laid out again. Its whole run on that layout (run 19) passed every
check up to DRC, which had not finished when the session ended, so it was
not recorded; `make test-upf`, the scan-shift, BIST, isolation, kit-macro
and floorplan checks passed on that layout. The top's figures below are
run 18's. The RTL is frozen at commit 4a16d95; commit 341ca53 merged the
three SRAM wrappers after it, with equal netlists but for the macros'
instance paths.

## Targets and results

The table gives each target of the specification against the measured
result. Runs 17 and 18 are the whole sign-off runs of the partition and the
top in the clean build of commit 006e948, and the project's checks ran on
the same layouts (records in `runs/`). The top's final layout, with its
clamps held, differs from run 18's only by that repair.

| Target | Limit | Result | Run |
|---|---|---|---|
| Standard cells, `LANES` = 2 | about 31,000 (estimate) | 60,693 at synthesis (26,656 top, 34,037 partition); a multiplier costs about 1,000 cells in this kit and each of the three Farrow interpolators holds eight | runs 17 and 18 |
| Die area, frozen outline | 3,320,000 um2 (top), 2,100,000 um2 (partition) | 3,319,187 um2 (2,567.52 x 1,292.76 um), 2,099,127 um2 (2,547.36 x 824.04 um) | runs 17 and 18 |
| Live latency, closing sample to output | 14 cycles | 10 cycles | bench `test=workload`, runs 17 and 18 |
| Live latency with VDD_SW off | equal | 10 cycles, equal | bench `test=rail_off_live`, run 18 |
| Timing loop, error to NCO | 18 cycles | 13 cycles | bench `test=workload` (matches the model at 13, not at 12 or 14) |
| Replay period | 8,300 cycles | 8,209 cycles, checked to the cycle | bench `test=sweep_edges`, run 17 |
| Placed setup within 5% of the period | -0.36 ns | -0.143 ns (`acq_sweep`), +0.371 ns (`hilsar_acq`) | runs 01 and 04 |
| Utilization at placement | 52% +/- 3 | 53.3% (`hilsar_acq`), 54.8% (`acq_sweep`) | `make test-floorplan-top`, `make test-floorplan` |
| Setup, `acq_sweep`, every mode and corner | 0 ns | +0.420 ns | run 17 |
| Hold, `acq_sweep` | 0 ns | +0.075 ns | run 17 |
| Setup, `hilsar_acq` (partition by its views) | 0 ns | +0.710 ns | run 18 |
| Hold, `hilsar_acq` | 0 ns | +0.087 ns | run 18 |
| Flat setup and hold of both levels, every mode | 0 ns | setup +0.214 ns, hold +0.042 ns | `make test-flat` on the parasitics of runs 17 and 18 |
| Top's Liberty views against flat timing | 3 ps + 0.3% an arc | every arc within it at three corners | `make test-views` on runs 17 and 18 |
| Clock skew and insertion delay on `clk`, slow corner | none given | skew 0.151 ns (top), 0.184 ns (partition), 0.322 ns flat; mean insertion 2.63 ns (top) and 2.47 ns (partition); SRAM clocks 0.52 and 0.49 ns ahead | `make test-flat`, run 18 |
| Static IR drop per rail, both levels added, at 1.25 times the workload's power | 2% | VDD_AO 0.086%, VDD_SW 0.044%, VSS 0.160% | runs 17 and 18, `make handoff` |
| Static IR drop, `hilsar_acq`, five feed points a rail | 1.0% | 0.087% (VSS), 0.069% (VDD_AO), 0.012% (VDD_SW) | run 18 |
| Static IR drop, `acq_sweep`, at the workload's power | 0.6% | 0.041% (VSS), 0.024% (VDD_SW) | run 17 |
| Power at the workload, typical corner | none given | 38.84 mW, 16.35 mW of it in the partition | run 18 |
| DRC and LVS, both levels | clean | clean | runs 17 and 18 |
| Coverage, lines and branches | 90% | lines 98.0%, branches 96.4% (top); 99.4% and 97.0% (partition) | runs 17 and 18 |
| Mutants caught, all and control | 85%, 70% | 83% and 90% (`acq_sweep`, 25 of 30, open), 87% and 80% (`hilsar_acq`) | runs 17 and 18 |
| Bench from three random starts and from all ones, both netlists | pass | pass | gatesim, runs 17 and 18 |
| Isolation with VDD_SW off, four-state | no unknown | none on the RTL and on the final netlists | `make test-iso`, `make test-iso-netlist` |
| No control output unknown after reset | none | none (RTL) | `make test-xreset` |
| Memory BIST, all ten macros, final netlists | pass | pass in 2,575 cycles; planted faults in COEF A and SNAP 0 reported with their own macro and address | `make test-bist-netlist` |
| Scan shift through all eight chains, final netlists | no wrong bit | 0 wrong or unknown bits | `make test-scan-shift` |
| Kit SRAMs in the merged GDS | the kit's layout | all four masters equal on every layer | `make test-kit-macros` |
| Hand-off UPF on the final netlists | every name found | 166 clamps and the enable found (layout of commit 3525528) | `make test-upf` |
| Hand-off SDC against the sign-off, every mode | 10 ps | within 2.6 ps in every mode on the layouts of runs 14 and 15; not run on the final layouts | `make test-handoff-sdc` |

## Closed and open

Closed:
- The specification, the bit-accurate reference model and the full RTL of
  both levels, two lanes. The RTL is frozen at commit 4a16d95. Two changes
  followed, each with its reason: commit 080f363 changed only the SRAM
  wrappers' BIST-enable assertions, and commit 341ca53 merged the three
  SRAM wrappers into one with the width as a parameter (run 14's record).
- The self-checking testbench: ten runs at the top and five at the
  partition pass on the RTL and on the synthesized and final netlists from
  random starts. The sweep's timing is specified to the cycle
  (`doc/interface.rst`, Section 1.3) and checked by the bench.
- Constraints for every mode, both levels placed, with clock trees, routed
  with no router violation, and with GDS inside the frozen outline.
- Whole sign-off runs of both levels in a clean build (runs 17 and 18):
  setup, hold, electrical, clocks, power, IR,
  DRC, LVS, equivalence, crossings, coverage and gatesim all pass, and the
  top's committed views equal a fresh build (`rebuilt`).
- The project's own checks on the final layouts, all in `make signoff`: scan
  shift through all eight chains, March C- on all ten macros with planted
  faults, isolation with VDD_SW off, flat timing across both levels, the
  top's Liberty views against flat timing, the hand-off UPF on the final
  netlists, the floorplan and scan targets, the kit SRAMs in the merged
  GDS, the four-state reset check, the full sweeps, and the partition's
  ports under its unreachable mutants.
- Hand-off: `make handoff` collects GDS, netlists for timing and LVS, LEF
  and Liberty of both levels at three corners, SPEF, the top's SDC of each
  mode, the UPF of the RTL and of the netlist, IR reports per rail, a
  summary and a manifest (`doc/integration.rst`); it was run on the
  layouts of runs 14 and 15, and stops where a file does not belong to the
  sign-off run. The top's LEF, Liberty and SDC are committed in
  `views/hilsar_acq/`, equal to a fresh build.

Open:
- Mutants of the partition: 25 of 30 caught, 26 needed
  (`signoff/pending`), after three rounds of tests. Survivors 1, 11 and 18
  change the wrappers' BIST enables and 4 adds a read on a register write.
  The sign-off's analysis, which leaves the partition's ports free, finds a
  difference only with BIST commands or register orders that the port
  rules of `doc/interface.rst` (Section 1.2) exclude, and
  `make test-mutant-ports` shows every port unchanged under the bench with
  each of them. Survivor 21 is a leading-one position that no input
  reaches. A bench of the partition alone, driving its BIST port outside
  the top's command rules with that behaviour specified, would reach 18;
  it was not written, and such a bench does not count at a release.
- The top's `levels` check, which needs a partition run that passes.
- Release 1.0 waits for both levels to pass.
- The top's whole run on its final layout (run 19) and a clean build of the
  final commit: DRC had not finished when the session ended, and
  `make handoff` with its SDC check was not run on that layout.
- The flow and the project's flat timing read the kit's standard-cell
  Liberty (0.1.4), while the sign-off reads the open flow platform's copy
  (0.1.3). The newer one is slower, so the flat run's setup slack is the
  smaller figure.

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
| `make signoff` | every level to GDS, the whole sign-off of each and the project's own checks |
| `make handoff` | the hand-off views of the signed-off build in `build/handoff/`, with a manifest |
| `make update-views` | the top's committed views (`views/hilsar_acq/`) renewed from the build, after a layout change |

`.ci/run` installs what is missing and runs `make -j 3 test`: the lock,
bench, coverage and mutant checks of both levels, equivalence of the
partition's placed netlist, the early constraint checks, the partition's
floorplan and the isolation and reset checks. It passed in a clean clone
with an empty HOME in 15.1 minutes at commit 89c9785.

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
