=====================================================
Runs 23 to 26: The Partition's Own Bench and Release
=====================================================

1 The Partition's Own Bench
===========================

At a release the sign-off counts only the design's own bench, and the
partition's was the top's bench with the partition inside it, which
caught 25 of 30 of the partition's mutants. Survivor 18 shows only at the
partition's BIST port, with a command that the top never sends, and the
extra bench that caught it (run 20) does not count there. So the partition
was given a bench of its own (commit ab422d1). ``tb/tb_acq_sweep.sv``
drives every port as the Interface section 1.2 states and checks every
output in every cycle, with the records, picks and cycles from the model
(``model/gen_port_vectors.py``). Its nine runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=bist_port``
     - Commands with ``bist_men`` low reach no macro
   * - ``test=bist_march``
     - March C- on all eight macros, a planted fault in each, flags and
       their latency exact
   * - ``test=registers``
     - Every word of every macro written and read back, width masks,
       the broadcast index, back-to-back accesses
   * - ``test=capture``
     - Dense, gapped and sparse windows, accesses refused during capture
   * - ``test=sweep``
     - Counts 1, 2, 3 and 6 against the model, seeds and every record
   * - ``test=sweep_edges``
     - Count 0 and 257, start with abort, zero and full-scale snapshots,
       a start during capture
   * - ``test=abort``
     - Abort in capture, in each replay and in the best pick
   * - ``test=reset``
     - Reset during accesses, capture and replay
   * - ``test=workload``
     - The workload's first 2,048 samples and its sweep

The interface now states the port latencies that the bench checks (a
sweep's start and abort, count 0, back-to-back accesses, the BIST flag).
The sign-off's function checks were run on it with no extra bench, on
three cores, before it was committed: all nine runs passed in 4.4 s,
coverage reached 99.4% of lines and 98.1% of branches, and 26 of 30 drawn
mutants and 18 of 20 in control logic were caught. Runs 23 and 25 gave the
same figures on the committed bench, which also prints the replay period
and holds the BIST flag's latency to six cycles. The survivors and their
reasons are listed below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason
   * - 1, 11
     - A wrapper's read register also loads on a BIST read without
       its enables
     - The register then takes the macro's output, which has not changed
       since the last read that loaded it. Each user loads it again by
       its own read before using it. ``make test-mutant-ports`` shows
       every port equal in every cycle of the nine runs.
   * - 4
     - The snapshot macro also reads on a register write
     - The extra load lands after the write's answer, and every read
       loads the register again. No port changes in the nine runs.
   * - 21
     - The log of the metric when its leading one is bit 22
     - At most 512 on-time symbols of at most 4,096 give a metric below
       2^21, so no input reaches it
   * - 96, 106 (control)
     - ``lane_active`` set outside S_SETUP, ``lane_run`` cleared one
       write early
     - The values are equal where they are used, and the lane's clock
       stops a cycle sooner with its registers held

``make test-mutant-ports`` ran the top's bench with the partition's run
list, and failed once the list changed. It now runs the partition's own
bench, and survivor 18, which that bench catches, must show a port
difference, as mutant 110 must (commit 1991e80).

2 Runs 23 and 24: Clean Build
=============================

A clean clone of commit 1991e80, with an empty build folder, ran
``make -j 2 signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``. It ended with
status 0 after 8,048 s (134 min 8 s), with the working build's layout and
its two release runs on the same machine for part of that time. Two
earlier attempts did not finish. A clean build of ff7084a was stopped by
hand while the partition's DRC ran, once the partition's bench was
adopted, and a ``make signoff`` with ``--record --release`` together
stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The verdicts of runs 23 and 24 were:

.. code-block:: text

   acq_sweep   (run 23)  SIGNOFF PASS acq_sweep: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   hilsar_acq  (run 24)  SIGNOFF PASS hilsar_acq: 30 passed; not applicable: lock, frozen, faults, record

Every own check of ``make signoff`` passed. The figures that moved against
runs 21 and 22 are listed below; every layout figure is equal, and the
layouts, netlists and GDS of this build equal the working build's byte for
byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 21 / 22
     - Runs 23 / 24
   * - Partition power (mW)
     - 16.35
     - 30.22
   * - Top power (mW)
     - 38.73
     - 52.60
   * - Partition mutants, own bench alone
     - 25 of 30
     - 26 of 30 (18 of 20 control)
   * - Partition coverage, lines and branches
     - 99.4%, 97.0%
     - 99.4%, 98.1%
   * - Partition IR drop, VDD_SW and VSS
     - 0.024%, 0.041%
     - 0.052%, 0.050%
   * - Top IR drop, VDD_SW and VSS
     - 0.012%, 0.088%
     - 0.021%, 0.096%
   * - Partition replay period (cycles)
     - 8,216, polled through APB
     - 8,209, at the ports

The partition's power now comes from its own bench's workload run, a
capture of the workload's first 2,048 samples and one sweep of its
configuration. The lanes replay for nearly all of its 199 us, and inputs
that no valid qualifies carry random data, so it draws more than in the
top's workload run. The top's sign-off counts the partition with that
figure (its note: "each acq_sweep counts with the 30.22 mW of its own
run"), so the top's 52.60 mW and the IR drops built on it are upper
estimates. A workload run with idle inputs held would give a figure closer
to the partition's use in place; it was not written.

Every ``note:`` line of both reports was read against the list of the
record of runs 14 to 19 (Section 8). Three changed. The partition's
``bench`` note that it is tested only through the level above is gone,
since it has a bench of its own. The top's ``power`` note now counts the
partition with 30.22 mW, and its partial-proof note counts 367 of 9,367
compare points (372 in run 18). The mutant notes list the survivors of
Section 1 and, at the top, survivors 3, 12, 18 and 28 and control
survivors 91, 93, 99 and 107.

The hand-off of this build (``make handoff``) wrote 44 files. Its SDC
check read each mode's hand-off SDC against the final netlist and SPEF and
gave the sign-off's slack within 1.1 ps; both planted faults failed it, and
both planted faults of ``make test-handoff`` stopped the hand-off. The
summed IR drops at 1.25 times the workload's power were VDD_AO 0.086%,
VDD_SW 0.091% and VSS 0.183%, against 2%.

3 Runs 25 and 26: Release
=========================

The release runs read the working build, laid out again from commit
1991e80 and equal to the clean build byte for byte in its DEF, GDS and
netlists. They compare every figure with ``runs/signoff.csv``, so the
record of runs 23 and 24 was committed first (commits a44ff0d and
db8696d), and each ran as ``signoff run signoff/NAME.toml --release -j 8``
in the project's folder, where ``lock`` compares the locked limits.

.. code-block:: text

   acq_sweep   (run 25)  SIGNOFF PASS acq_sweep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   hilsar_acq  (run 26)  SIGNOFF PASS hilsar_acq: 32 passed; not applicable: frozen, faults

The partition's run took 18 minutes and the top's 25, since at a release
the sign-off skips the kit's extra DRC rules for a design of over 10,000
cells (its note); runs 23 and 24 ran them and passed. ``record`` passed on
every figure at both levels, and the top's ``levels`` check read run 25's
PASS. The figures and the other notes equal those of runs 23 and 24.

4 Hand-off and Manifests
========================

``make handoff test-handoff-sdc test-handoff`` ran after the release runs
in the working build, with only this record, the README and the
integration notes changed since commit db8696d, and passed. Its manifest
was compared with that of the clean build, file by file. Both list 44
files. The SHA-256 of 33 of the 42 views are equal: both GDS, the four
netlists, both LEF, the six Liberty models, the four SDC, both UPF and
the 13 IR reports and logs. The six SPEF differ only in their ``*DATE`` line, the
two sign-off reports and the summary name their own runs, and the two
manifest files follow from those.

5 Weaknesses Found
==================

- The hand-off SDC check leaves 4 drivers without parasitics in every
  session and does not name them; flat timing on the same files has none.
- On one netlist and parasitics the top's worst flat setup path
  (``u_timing_nco.mu_valid`` to ``u_farrow.tap_weight[2][13]``) has
  0.384 ns of slack in run 24, on the platform's cell Liberty, and
  0.117 ns in ``make test-flat``, on the kit's. Both meet timing, and the
  chip will time the models, which are built on the kit's.
- The two coefficient SRAMs draw about 0.3 uW each in the top's workload
  run. The Farrow interpolators cache their coefficient set and read the
  bank again only when the set changes or the banks swap, which that run
  does rarely, so the macros' read power is not exercised by it.
- The partition's power figure comes from a run with random data on idle
  inputs (Section 2).
