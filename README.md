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
`build/hilsar_acq/6_final.def`), with the partition as its abstract in the
south and the two coefficient SRAMs on the north edge. It was drawn again
from the final layout of runs 23 to 26 and is equal to the committed one
byte for byte. `runs/acq_sweep_routed.png` shows the routed partition.

**Status: signed off, SIGNOFF PASS on both levels at the release bars.**
A clean clone of commit 1991e80 ran `make signoff` in 134 minutes 8 seconds
(runs 23 and 24, SIGNOFF PASS on both levels, every own check passed),
with other runs beside it. The working build, whose layouts and netlists
are equal to the clean build's byte for byte, then passed
`signoff run --release` on the partition (run 25, commit a44ff0d) and on
the top (run 26, commit db8696d), its `levels` check reading run 25. This
state is release 1.0 (below).
The RTL is frozen at commit 4a16d95; commit 341ca53 merged the three SRAM
wrappers after it, with equal netlists but for the macros' instance paths.

## Targets and results

The table gives each target of the specification against the measured
result. Runs 23 and 24 are the whole sign-off runs of the partition and the
top in the clean build of commit 1991e80, and the project's checks ran in
`make signoff` on the same layouts (records in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Standard cells, `LANES` = 2 | about 31,000 (estimate) | 60,693 at synthesis (26,656 top, 34,037 partition); a multiplier costs about 1,000 cells in this kit and each of the three Farrow interpolators holds eight | runs 23 and 24 |
| Die area, frozen outline | 3,320,000 um2 (top), 2,100,000 um2 (partition) | 3,319,187 um2 (2,567.52 x 1,292.76 um), 2,099,127 um2 (2,547.36 x 824.04 um) | runs 23 and 24 |
| Live latency, closing sample to output | 14 cycles | 10 cycles | top bench `test=workload`, run 24 |
| Live latency with VDD_SW off | equal | 10 cycles, equal | top bench `test=rail_off_live`, run 24 |
| Timing loop, error to NCO | 18 cycles | 13 cycles | top bench `test=workload` (matches the model at 13, not at 12 or 14) |
| Replay period | 8,300 cycles | 8,209 cycles at the partition's ports, to the cycle; 8,216 as polled through APB | partition bench `test=workload` (run 23), top bench (run 24) |
| Placed setup within 5% of the period | -0.36 ns | -0.143 ns (`acq_sweep`), +0.371 ns (`hilsar_acq`) | runs 01 and 04 |
| Utilization at placement | 52% +/- 3 | 53.3% (`hilsar_acq`), 54.8% (`acq_sweep`) | `make test-floorplan-top` (clean build), `make test-floorplan` |
| Setup, `acq_sweep`, every mode and corner | 0 ns | +0.420 ns | runs 23 and 25 |
| Hold, `acq_sweep` | 0 ns | +0.075 ns | runs 23 and 25 |
| Setup, `hilsar_acq` (partition by its views) | 0 ns | +0.370 ns | runs 24 and 26 |
| Hold, `hilsar_acq` | 0 ns | +0.091 ns | runs 24 and 26 |
| Flat setup and hold of both levels, every mode | 0 ns | setup +0.117 ns, hold +0.055 ns | `make test-flat`, clean build of 1991e80 |
| Top's Liberty views against flat timing | 3 ps + 0.3% an arc | every arc within it at three corners; worst -4.1 ps on the 4.33 ns early clock-to-output arc of `test_scan_out[4]` | `make test-views`, clean build of 1991e80 |
| Clock skew and insertion delay on `clk`, slow corner | none given | skew 0.137 ns (top), 0.184 ns (partition), 0.323 ns flat; flat insertion 2.40 to 2.73 ns at the flops (mean 2.55 ns), SRAM clocks 0.53 ns ahead on average | runs 23 and 24, `make test-flat` |
| Static IR drop per rail, both levels added, at 1.25 times the workload's power | 2% | VDD_AO 0.086%, VDD_SW 0.091%, VSS 0.183% | runs 23 and 24, `make handoff` |
| Static IR drop, `hilsar_acq`, five feed points a rail | 1.0% | 0.096% (VSS), 0.069% (VDD_AO), 0.021% (VDD_SW) | run 24 |
| Static IR drop, `acq_sweep`, at the workload's power | 0.6% | 0.052% (VDD_SW), 0.050% (VSS) | run 23 |
| Power at the workload, typical corner | none given | 52.60 mW, of which 30.22 mW in the partition from its own bench's workload run, an upper estimate; with the partition in place in the top's workload run, 16.35 mW of 38.73 mW (run 21) | run 24 |
| DRC and LVS, both levels | clean | clean | runs 23 to 26 |
| Coverage, lines and branches | 90% | lines 98.0%, branches 96.4% (top); 99.4% and 98.1% (partition, its own bench) | runs 23 and 24 |
| Mutants caught, all and control | 85%, 70% | 87% and 90% (`acq_sweep`, 26 of 30 and 18 of 20, its own bench alone), 87% and 80% (`hilsar_acq`, 26 of 30 and 16 of 20) | runs 23 to 26 |
| Bench from three random starts and from all ones, both netlists | pass | pass | gatesim, runs 23 and 24 |
| Isolation with VDD_SW off, four-state | no unknown | none on the RTL and on the final netlists | `make test-iso`, `make test-iso-netlist` |
| No control output unknown after reset | none | none (RTL) | `make test-xreset` |
| Memory BIST, all ten macros, final netlists | pass | pass in 2,575 cycles; planted faults in COEF A and SNAP 0 reported with their own macro and address | `make test-bist-netlist` |
| Scan shift through all eight chains, final netlists | no wrong bit | 0 wrong or unknown bits | `make test-scan-shift` |
| Kit SRAMs in the merged GDS | the kit's layout | all four masters equal on every layer | `make test-kit-macros` |
| Hand-off UPF on the final netlists | every name found | 166 clamps for 166 outputs and the enable found | `make test-upf`, `make test-floorplan-top` |
| Hand-off SDC against the sign-off, every mode | 10 ps | within 1.1 ps in every mode (setup at slow, hold at fast) | `make test-handoff-sdc`, clean build of 1991e80 |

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
- The clean run's time (134 minutes) was taken with the release runs and
  a second build beside it on the same machine, so it is longer than the
  92 minutes of runs 21 and 22.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its sign-off runs read the design at commit
db8696d; the commits up to the tag change only this README, the
integration notes and the run records. It contains the RTL and both testbenches, the
constraints of every mode, the synthesis and layout scripts, the sign-off
configurations with their locked limits and `runs/signoff.csv`, and the
top's committed views; `make signoff` and `make handoff` rebuild the rest.

| Level | Run | Verdict at the release bars |
|---|---|---|
| `acq_sweep` | 25 | SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults |
| `hilsar_acq` | 26 | SIGNOFF PASS, 32 passed; not applicable: frozen, faults |

At a release the sign-off skips the kit's extra DRC rules for a design of
over 10,000 cells; runs 23 and 24 ran them and passed. The items of
"Open, or met with a reason" above are the release's known limits; none is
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
| `make signoff` | every level to GDS, the whole sign-off of each and the project's own checks |
| `make handoff` | the hand-off views of the signed-off build in `build/handoff/`, with a manifest |
| `make update-views` | the top's committed views (`views/hilsar_acq/`) renewed from the build, after a layout change |

`.ci/run` installs what is missing and runs `make -j 3 test`: the lock,
bench, coverage and mutant checks of both levels, equivalence of the
partition's placed netlist, the early constraint checks, the partition's
floorplan and the isolation and reset checks. It passed in a clean clone
with an empty HOME in 15.4 minutes at commit db8696d.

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
