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
violation and have GDS. The partition's whole sign-off on its final build
(run 08) passed 27 checks, DRC and LVS among them, and failed only on
mutants, which stand in `signoff/pending`.
The top level's last whole run (run 07) judged an earlier layout and
failed; its final layout passes every timing, layout, power and IR check
in `--only` runs, but has had no whole run with DRC and LVS. The open items
are listed in `signoff/pending` and under "Closed and open" below.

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
| Static IR drop, `acq_sweep`, at the workload's power (16.35 mW) | 0.6% | 0.04% (VSS), 0.02% (VDD_SW) | whole sign-off, run 08, commit 4c5295f |
| DRC and LVS, `acq_sweep` | clean | clean | whole sign-off, run 08 |
| Isolation with VDD_SW off, four-state | no unknown | none on the RTL (281 flops) and on the final netlists (2,841 flops, 94 output bits) | `make test-iso`, `make test-iso-netlist` |
| No control output unknown after reset | none | none (RTL) | `make test-xreset` |
| Memory BIST, all ten macros, final netlists | pass | pass in 2,575 cycles; planted faults at COEF A 101 and SNAP 0 100 reported with their own macro and address | `make test-bist-netlist` |
| Scan shift through all eight chains, final netlists | no wrong bit | 0 wrong or unknown bits, `rail_off_ok` low | `make test-scan-shift` |
| Flat timing of both levels, every mode | 0 ns | setup +0.214 ns, hold +0.033 ns | `make test-flat` |

## Closed and open

Closed:
- The specification, the bit-accurate reference model and the full RTL of
  both levels, two lanes, 60,392 cells at first synthesis.
- The self-checking testbench: nine runs pass in Verilator and in the
  four-state simulator, and `signoff --only lock,design,bench` passes on
  both levels. Coverage passes. Mutants pass at the top (26 of 30, control
  15 of 20).
- Constraints for every mode, both levels placed within 5% of the period,
  with clock trees, routed with no router violation, and with GDS.
- Setup and hold met at every corner on both routed levels with extracted
  parasitics, by the sign-off per level and by the project's flat run.
- The project's own checks on the final netlists: scan shift through all
  eight chains, March C- on all ten macros with planted faults, and the
  isolation check with VDD_SW off. On the RTL: the isolation and
  four-state reset checks and the 255- and 256-hypothesis sweeps.
- The partition's whole sign-off: 27 checks pass, DRC and LVS among
  them; only mutants fail (run 08).

Open:
- Mutants of the partition: 23 of 30 caught, 26 needed (`signoff/pending`).
- A whole sign-off of the top on its final layout, with DRC and LVS. The
  last whole run showed 6,144 Metal1 pin off-grid markers inside the
  partition on the merged GDS, on shapes of the SRAMs' own cells whose names
  clash with the top's copies of the same SRAM GDS; not yet explained.
- RTL freeze is not declared.
- An RTL assertion on the BIST enable (`a_bist_en_idle_before` and
  `_after`) fires in some RTL runs from random start states. Gate-level
  runs have no assertions, so the sign-off does not see it; the cause is
  not found yet.
- The top's own abstract and timing model for the chip are not built.
- The flow and the project's flat timing read the kit's standard-cell
  Liberty (0.1.4), while the sign-off reads the open flow platform's copy
  (0.1.3). The newer one is slower: the partition's worst setup is +0.420
  ns in the sign-off and +0.214 ns in the flat run.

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
