# Hilsar-ACQ

Hilsar-ACQ is the blind symbol-rate acquisition engine of a wide-range SCPC
satellite demodulator, in IHP SG13G2 at 140 MHz. An always-on live path
interpolates, derotates and tracks samples of up to 35 Msample/s and sends
two samples per symbol to the equalizer. A sweep on a separately switched
supply (VDD_SW) captures 2,048 samples, scores up to 256 symbol-rate
hypotheses on two lanes, and seeds the live loops with the best one. The
block is built as two levels: the top `hilsar_acq` on VDD_AO and the
hardened partition `acq_sweep` on VDD_SW, with ten SRAMs in all.

![hilsar_acq placed, acq_sweep in the south](doc/layout_top.png)

The picture is the placed top level (`flow/picture.tcl` on
`build/hilsar_acq/3_place.def`, layout of commit ef41c2c), with the
partition as its abstract in the south and the two coefficient SRAMs on the
north edge. `runs/acq_sweep_routed.png` shows the routed partition.

**Status: not signed off.** Both levels are routed with no router
violation and have GDS. Each level has had one whole sign-off run, both
ending in SIGNOFF FAIL, mostly on a testbench fault that has since been
fixed (runs 06 and 07). The open items are listed in `signoff/pending` and
under "Closed and open" below.

## Targets and results

The table gives each target of the specification against the measured
result, with the run that measured it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Live latency, closing sample to output | 14 cycles | 10 cycles | bench `test=workload`, commit bef2205 |
| Live latency with VDD_SW off | equal | 10 cycles, equal | bench `test=rail_off_live`, commit bef2205 |
| Timing loop, error to NCO | 18 cycles | 13 cycles | bench `test=workload` (matches the model at 13, not at 12 or 14) |
| Replay period | 8,300 cycles | 8,216 cycles | bench `test=workload` |
| Placed setup within 5% of the period | -0.36 ns | -0.143 ns (`acq_sweep`), +0.371 ns (`hilsar_acq`) | runs 01 and 04 |
| Setup, `acq_sweep`, routed, every mode and corner | 0 ns | +0.420 ns | sign-off `--only`, run 06, commit fa3d1aa |
| Hold, `acq_sweep`, routed | 0 ns | +0.075 ns | sign-off `--only`, run 06 |
| Setup, `hilsar_acq`, routed (partition by its views) | 0 ns | +0.732 ns | sign-off `--only`, run 07, commit ef41c2c |
| Hold, `hilsar_acq`, routed | 0 ns | +0.090 ns | sign-off `--only`, run 07 |
| Static IR drop, `hilsar_acq` | 1.0% | 0.075% (VSS), partition current left out | sign-off `--only ir`, run 07 |
| Static IR drop, `acq_sweep` | 0.6% | 0.23% (VSS), own vectorless estimate | run 05 |
| Isolation with VDD_SW off, four-state | no unknown | no unknown in 281 always-on flops and the outputs (RTL) | `make test-iso` |
| No control output unknown after reset | none | none (RTL) | `make test-xreset` |
| Memory BIST, all ten macros | pass | pass on the RTL (`test=bist`); not run on the netlist | |

## Closed and open

Closed: the specification, the bit-accurate reference model and the full RTL
of both levels (two lanes, 60,392 cells at first synthesis); the
self-checking testbench, whose nine runs pass in Verilator and in the
four-state simulator, with `signoff --only lock,design,bench` passing on
both levels; coverage of lines and branches (passes); constraints for every
mode; both levels placed within 5% of the period, with clock trees, routed
with no router violation and with GDS; setup and hold met on the routed
layouts at every corner with extracted parasitics; the placed partition
proved equal to its RTL in CI.

Open, each with its figure in `signoff/pending` or below:
- Mutants: 19 of 30 caught at the top and 20 of 30 in the partition
  (85% needed). Survivors wait for better tests.
- A whole sign-off of each level on its final layout; the last whole runs
  (06, 07) judged earlier layouts. DRC of the top's GDS showed 6,144
  Metal1 pin off-grid markers inside the partition, not yet explained.
- Gate-level simulation, power and the sign-off's IR check on the
  partition, which need the whole run.
- Flat timing across both levels, the scan shift simulation through all
  eight chains, March C- and the isolation check on the final netlists,
  and the planted-fault BIST check of review R6: not written yet.
- An RTL assertion on the BIST enable (`a_bist_en_idle_before`/`_after`)
  fires in RTL runs from some random start states; gate-level runs have no
  assertions, so the sign-off does not see it, but it is not explained.
- RTL freeze has not been declared.

## Use

The build needs the machine's EDA tools and its `signoff` command; the
team's synthesis, layout, simulation and equivalence tools and their
versions are listed in `tools/README.rst`.

| Command | Result |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make acq_sweep-place`, `make hilsar_acq-place` | a level through placement |
| `make acq_sweep-gds`, `make hilsar_acq-gds` | a level through routing and GDS |
| `make signoff` | every level to GDS and the whole sign-off |

`build/` is a link to a folder outside the checkout; a fresh clone creates
it as a plain folder.

## Documents

| File | Contents |
|---|---|
| `doc/specification.rst` | the specification, with floorplan and clocking |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `runs/runs.rst` | the run table and a record of each run that decided something |
