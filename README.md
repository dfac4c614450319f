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
`build/hilsar_acq/6_final.def`, layout of commit 4a16d95), with the
partition as its abstract in the south and the two coefficient SRAMs on the
north edge. `runs/acq_sweep_routed.png` shows the routed partition.

**Status: not signed off, SIGNOFF OPEN on both levels.** Both levels are
routed, have GDS and have had a whole sign-off run on their final layouts
(runs 12 and 13). Every check passes, DRC and LVS among them, except the
partition's mutant score (24 of 30 caught, 26 needed), and the top's
`levels` check, which waits for a partition run that passes. Both items
stand in `signoff/pending` with their reasons. The RTL is frozen at commit
4a16d95.

## Targets and results

The table gives each target of the specification against the measured
result, with the run that measured it. Runs 12 and 13 are the whole
sign-off runs of the partition and the top, made from the RTL, benches and
layout scripts of commit 080f363 (records in `runs/`). They repeat runs 10
and 11 on the same layouts, with equal figures, after an assertion change.

| Target | Limit | Result | Run |
|---|---|---|---|
| Live latency, closing sample to output | 14 cycles | 10 cycles | bench `test=workload`, runs 12 and 13 |
| Live latency with VDD_SW off | equal | 10 cycles, equal | bench `test=rail_off_live`, run 13 |
| Timing loop, error to NCO | 18 cycles | 13 cycles | bench `test=workload` (matches the model at 13, not at 12 or 14) |
| Replay period | 8,300 cycles | 8,216 cycles | bench `test=workload`, run 13 |
| Placed setup within 5% of the period | -0.36 ns | -0.143 ns (`acq_sweep`), +0.371 ns (`hilsar_acq`) | runs 01 and 04 |
| Utilization at placement | 52% +/- 3 | 53.5% (`hilsar_acq`), 54.8% (`acq_sweep`) | `make test-floorplan-top`, `make test-floorplan` |
| Setup, `acq_sweep`, every mode and corner | 0 ns | +0.420 ns | whole sign-off, run 12 |
| Hold, `acq_sweep` | 0 ns | +0.075 ns | whole sign-off, run 12 |
| Setup, `hilsar_acq` (partition by its views) | 0 ns | +0.810 ns | whole sign-off, run 13 |
| Hold, `hilsar_acq` | 0 ns | +0.095 ns | whole sign-off, run 13 |
| Flat setup and hold of both levels, every mode | 0 ns | setup +0.214 ns, hold +0.051 ns | `make test-flat` on the parasitics of runs 12 and 13 |
| Clock skew and insertion delay on `clk`, slow corner | none given | skew 0.127 ns (top), 0.184 ns (partition), 0.293 ns flat; mean insertion 2.72 ns (top) and 2.57 ns (partition); SRAM clocks 0.51 and 0.49 ns ahead | `make test-flat`, run 13 |
| Static IR drop, `hilsar_acq`, five feed points a rail | 1.0% | 0.096% (VSS), 0.077% (VDD_AO), 0.012% (VDD_SW) | whole sign-off, run 13 |
| Static IR drop, `acq_sweep`, at the workload's power | 0.6% | 0.041% (VSS), 0.024% (VDD_SW) | whole sign-off, run 12 |
| Power at the workload, typical corner | none given | 39.04 mW, 16.35 mW of it in the partition | whole sign-off, run 13 |
| DRC and LVS, both levels | clean | clean | whole sign-off, runs 12 and 13 |
| Coverage, lines and branches | 90% | lines 97.8%, branches 96.3% (top); 99.0% and 96.8% (partition) | whole sign-off, runs 12 and 13 |
| Mutants caught, all and control | 85%, 70% | 80% and 90% (`acq_sweep`, open), 87% and 75% (`hilsar_acq`) | whole sign-off, runs 12 and 13 |
| Bench from three random starts and from all ones, both netlists | pass | pass | gatesim, runs 12 and 13 |
| Isolation with VDD_SW off, four-state | no unknown | none on the RTL and on the final netlists (2,841 flops, 94 output bits) | `make test-iso`, `make test-iso-netlist` |
| No control output unknown after reset | none | none in 420 samples (RTL) | `make test-xreset` |
| Memory BIST, all ten macros, final netlists | pass | pass in 2,575 cycles; planted faults at COEF A 101 and SNAP 0 100 reported with their own macro and address | `make test-bist-netlist` |
| Scan shift through all eight chains, final netlists | no wrong bit | 0 wrong or unknown bits, `rail_off_ok` low | `make test-scan-shift` |
| Kit SRAMs in the merged GDS | the kit's layout | all four masters equal on every layer | `make test-kit-macros` |

## Closed and open

Closed:
- The specification, the bit-accurate reference model and the full RTL of
  both levels, two lanes, 60,392 cells at first synthesis. The RTL is
  frozen at commit 4a16d95; a later RTL change needs a reason from a
  report, a review or a failing test. One followed: commit 080f363 changed
  only the SRAM wrappers' BIST-enable assertions, which had fired at the
  reset-applying edge in RTL runs from random starts, and left both
  netlists unchanged.
- The self-checking testbench: ten runs at the top and five at the
  partition pass in Verilator and in the four-state simulator, and on the
  synthesized and final netlists from random starts. Coverage passes and
  runs in CI. Mutants pass at the top.
- Constraints for every mode, both levels placed within 5% of the period,
  with clock trees, routed with no router violation, and with GDS.
- Whole sign-off runs of both levels on their final layouts (runs 12 and
  13): setup, hold, electrical, clocks, power, IR, DRC, LVS, equivalence
  and crossings all pass.
- The project's own checks on the final netlists: scan shift through all
  eight chains, March C- on all ten macros with planted faults, the
  isolation check with VDD_SW off, flat timing across both levels, the
  floorplan and scan targets, and the kit SRAMs in the merged GDS. On the
  RTL: the isolation and four-state reset checks, the 255- and
  256-hypothesis sweeps, and all ten bench runs from random starts with no
  assertion fired (30 of 30, record of runs 12 and 13).
- Hand-off views of both levels: LEF and one Liberty file a corner
  (`doc/integration.rst`).
- A power-up fault that the top's gatesim found from random starts (run
  09): the switched clock now starts a cycle before the switched reset is
  released, so the partition's first clock edge falls inside its reset.
  This also explained the BIST-enable assertion that fired from random
  starts in earlier RTL runs.

Open:
- Mutants of the partition: 24 of 30 caught, 26 needed
  (`signoff/pending`). Three attempts added tests: the BIST and register
  runs, the best-not-first sweep, and the lane loop on its rail. No test or
  analysis found a port that the six survivors change in a way the
  specification fixes: survivor 21 sits at a leading-one position that the
  metric cannot reach, 1, 3 and 5 change only BIST enables of macros that
  are idle or tested together, 6 adds a read whose data is overwritten
  before use, and 17 makes a sweep one cycle longer, a length that the
  specification does not state (run 10 lists them).
- The top's `levels` check, which needs a partition run that passes.
- The three SRAM wrappers (`rtl/acq_sram_256x{32,48,64}.sv`) differ only in
  their width. They were not merged into one before the freeze, because
  that would have redrawn the partition's mutants and redone both layouts
  after their sign-off runs.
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
