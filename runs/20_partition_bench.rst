=====================================================
Runs 20 to 22: The Partition's Own Bench, Clean Build
=====================================================

1 The Survivors' Proofs
=======================

Run 17 left the partition at 25 of 30 mutants caught. The record of runs 14
to 19 (Section 5) said that the sign-off's set-aside analysis of survivors
1, 4, 11 and 18 had finished and found a difference with the partition's
ports free. That was read again here, and it needs a correction.

The sign-off's mutant check was run alone on the working build
(``--only mutants``, 6 cores, commit 671248b, no bench change), with each
proof's network copied as it was written. In that run, and in run 17, the
proof log of every survivor (1, 4, 11, 18, 21, 96 and 106) is empty. Its
command runs the proof under a limit of 20 s of CPU, and the same command on
survivor 18's network, run again by hand under that limit, was stopped with
exit status 137 and an empty log. So in the sign-off's own runs these
proofs ended with no verdict at all.

Run by hand without the limit, on the copied networks, each of the four
ended with a difference:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Result without the limit
     - CPU time
   * - 1
     - not equivalent, difference in frame 3
     - 47 s
   * - 4
     - not equivalent, difference in frame 1
     - 54 s
   * - 11
     - not equivalent, difference in frame 3
     - 53 s
   * - 18
     - not equivalent, difference in frame 0
     - 51 s

The analysis cuts the SRAMs out and takes their outputs as free inputs, so
a finished proof would have kept all four as survivors too; the time limit
does not change the score, and no row takes the 'tool:' prefix. The
counterexamples were not decoded, since the proof's inputs and outputs
carry no names.

One more weakness follows from reading the wrappers against the kit's SRAM
model, and is listed, not proved. In that model A_DOUT changes only on an
access with A_MEN (or A_BIST_MEN) and a read, and every such access also
loads the wrapper's read register; mutants 1, 4 and 11 add loads of that
register from A_DOUT (or, for 4, a write-through read), so they copy a
value that the register already holds or that the next read replaces
before any output uses it. By this reasoning no input at the partition's
ports reaches them; it was not checked by a proof with the kit's model in
place.

2 Run 20: A Bench at the Partition's Ports
==========================================

Survivor 18 holds the record SRAM's A_BIST_MEN high. Through the top, the
BIST controller never sends a write or read command without ``bist_men``,
so the top's bench cannot reach it. The wrappers pass ``bist_men`` to
A_BIST_MEN, which gates the access, so a command without it reaches no
macro; the Interface section 1.2 now states this as a rule of the
partition's ports, and ``tb/tb_acq_sweep.sv`` checks it there. The RTL is
unchanged.

The bench holds every other input idle and checks every output in every
cycle after reset. With ``bist_en`` high it writes background 0 at two
addresses, sends writes of 1 and reads with ``bist_men`` low, and then
compares both words with 0: no flag may rise. The same read compared with
1 must raise all eight flags in one cycle, so the compare can fail; a write
and compare of 1 with ``bist_men`` high then passes. It runs in 514 ns of
simulated time. On the RTL it passes; with ``bist_men_q`` held at 1 in all
eight wrappers (a hand-made mutant, not the draw's), it fails on the first
compare.

It is listed in ``signoff/acq_sweep.toml`` as an ``[[extra_bench]]``, which
counts for coverage and mutants but not at a release. The sign-off's
``--only coverage,mutants`` run on it (run 20) read:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 20
   * - Mutants, all
     - 25 of 30 (83%), open
     - 26 of 30 (87%), pass; survivor 18 caught
   * - Mutants, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Coverage, lines and branches
     - 99.4% and 97.0%
     - 99.4% and 97.0%

Its notes say that the design's own bench alone gives 83.3%, and that this
is what binds at a release. The pending rows of the partition's mutants and
of the top's ``levels`` check were removed (commit 1a96b45), since the
sign-off fails a pending row under which nothing fails.

3 Runs 21 and 22: Clean Build and Whole Sign-Off
================================================

A clean clone of commit 1a96b45, with an empty build folder, ran
``make -j 2 signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``: synthesis,
both layouts, views, every check of the project's own and a whole sign-off
of each level, the partition first. It took 5,542 s (92 min 22 s) and ended
with status 0.

.. code-block:: text

   acq_sweep   (run 21)  SIGNOFF PASS: 28 passed (N/A: lock, frozen, rebuilt, levels, faults, record)
   hilsar_acq  (run 22)  SIGNOFF PASS: 30 passed (N/A: lock, frozen, faults, record)

``lock`` is N/A in a clone outside the project's folder, where there is no
locked copy to compare; the ``lock`` check of CI runs in the project.
Every own check of ``make signoff`` passed: isolation, reset X, full
sweep, mutant ports, flat timing, views, scan shift, BIST and isolation
netlists, kit macros, the top's floorplan check (the version before commit
9e08609) and the UPF trace.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 / 18
     - Run 21 / 22
   * - Partition setup, hold (ns)
     - +0.420, +0.075
     - +0.420, +0.075
   * - Partition power (mW)
     - 16.35
     - 16.35
   * - Partition mutants, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20 (with the partition's bench)
   * - Partition coverage, lines and branches
     - 99.4%, 97.0%
     - 99.4%, 97.0%
   * - Partition cells, utilization
     - 34,037, 55.9%
     - 34,037, 55.9%
   * - Top setup, hold (ns)
     - +0.710, +0.087
     - +0.370, +0.091
   * - Top power (mW)
     - 38.84
     - 38.73
   * - Top mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Top coverage, lines and branches
     - 97.97%, 96.39%
     - 97.97%, 96.39%
   * - Flat timing, setup and hold (ns)
     - not run
     - +0.117, +0.055
   * - DRC time, partition and top
     - n/a
     - 2,933 s, 2,164 s

The top's layout differs from run 18's because commits 671248b and
ec57df9 hold the clamps through repair; its setup slack fell from 0.710 to
0.370 ns and is met. The static IR drops of run 21 were VSS 0.0405% and
VDD_SW 0.0236%, those of run 22 VDD_AO 0.0689%, VDD_SW 0.0115% and VSS
0.0875%. The top's clock skew was 0.137 ns with an insertion of 2.490 ns,
the partition's 0.184 ns and 1.758 ns.

Every ``note:`` line of both reports was read. They are the same as those
of runs 17 and 18 (record of runs 14 to 19, Section 8), except that the
top's partial-proof note counts 367 of 9,367 points, against 372.

The GDS of this build differ from those of the working build only in the
GDS timestamps (2,898 bytes of BGNLIB and BGNSTR records); the DEF files
are equal. The reports were read from the clone's build folder, which the
machine did not keep, so the figures above are the ones read at the time
and the clean run of the release (record of run 23 onwards) repeats them.
