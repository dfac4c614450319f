======================================================
Runs 50 to 53: Seed Load Mended, New Layout of the Top
======================================================

1 Cause
=======

A seed load that ended OKAY could seed the live loops with the rate word
1.0 and set 0 in place of the sweep's result. The register file decided a
load (``SEED_CMD.load``, or ``CTRL.seed_auto`` when a sweep completes) on
``seed_valid_q`` in one cycle and raised ``seed_load`` for the next, and the
output stage copied ``seed_step`` and ``seed_set`` in that next cycle. Where
the seed registers cleared at the end of the deciding cycle, the copy took
the cleared values, and a rate word of 0 is stored as 1.0. Three cases
reach it on the RTL of commit 38402fa.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Event
     - Outcome on 38402fa
   * - 1
     - ``SEED_CMD.load`` executed in P + 6, the last cycle before a new
       capture's end clears the partition's seed (P + 7)
     - OKAY, then ``LIVE_STEP`` 0x01000000 and ``LIVE_SET`` 0
   * - 2
     - ``SEED_CMD.load`` executed in the cycle in which the domain leaves
       ready during a capture
     - the same
   * - 3
     - ``SWEEP_CMD.abort`` executed in the cycle in which
       ``SWEEP_STATUS.done`` rises, with ``CTRL.seed_auto`` set
     - the same

2 Change
========

Commit 1a5485b forms the load decision once in the register file
(``seed_take``) and copies the seed's step and set into ``load_step`` and
``load_set`` in the deciding cycle, behind a clock gate of their own. The
output stage takes its pending values from those registers one cycle later,
as before. This adds 38 flops and one clock gate to the top, and changes no
other register or port.

Commit ae10cca adds the runs ``seed_load_last``, ``seed_load_lost`` and
``seed_auto_abort`` to the extra bench (``tests/extra``). Each steps one
write over five consecutive execute cycles around the clearing event,
checks every offset's outcome, and checks that both outcomes (taken and
refused, or loaded and not loaded) occur in that order, so that one offset
meets the boundary cycle itself. On 38402fa each fails on the boundary
cycle's taken load:

.. code-block:: text

   seed load aimed at P + 6, taken: LIVE_STEP reads 0x01000000, expected 0x01400000
   seed load aimed at x + 3, taken: LIVE_STEP reads 0x01000000, expected 0x01400000
   abort aimed at P + 8226, done in P + 8226: LIVE_STEP 0x01000000 and LIVE_SET 0,
       expected 0x01400000 and 5 or 0x03000000 and 9

All three pass on 1a5485b, and so do the nine earlier runs of the extra
bench. The locked release 1.1 bench passes on the new RTL (16 of 16 runs,
with its coverage and mutant checks, ``make test-function-hilsar_acq``).
The extra bench now has twelve runs.

3 Results
=========

3.1 Runs
--------

Only the top's RTL changed, so the top was laid out again from synthesis
and the partition's layout is the one of runs 40 and 47. The new layout
was built twice, in the working build and in a clean clone, and the two
final DEFs are equal. The whole flow of the top takes about two minutes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Run
     - Level, commit
     - Verdict
   * - 50
     - ``hilsar_acq``, ``--only timing,structure,crossings,equiv``, working
       build of the mend
     - SIGNOFF PARTIAL, 11 passed. Setup +0.608 ns, hold +0.051 ns.
   * - 51
     - ``make release-1.1``, a clone of f04604f in the build folder
     - SIGNOFF PASS in all three configurations: ``acq_sweep`` 29 passed,
       ``hilsar_acq`` 31 passed, ``hilsar_acq_eco1`` 32 passed. Its own
       checks passed and its hand-off was written, in 173 minutes beside
       other runs.
   * - 52
     - ``acq_sweep``, whole, ``--record``, clean clone of 13c1f8c in the
       project's folder (``make signoff SIGNOFF_FLAGS=--record``)
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30); lock passed; not
       applicable: frozen, rebuilt, levels, faults, record. Every figure
       equals run 47: setup +0.481 ns, hold +0.022 ns, 20.37 mW. 50 minutes.
   * - 53
     - ``hilsar_acq``, whole, ``--record``, the same clone
     - SIGNOFF OPEN, 30 passed, open: levels; not applicable: frozen,
       faults, record. Setup +0.608 ns, hold +0.051 ns, 33.41 mW with the
       partition, every goal met, mutants 28 of 30 and 17 of 20 (27 and 16
       by the locked bench alone), coverage 98.5% of lines and 96.9% of
       branches, IR drop 0.069% (VSS), DRC clean in 2,254 s, 38 minutes.

After run 53 the make went on to the isolation, reset, full-sweep and
mutant-port checks, which passed, and stopped on ``make test-flat``
(Section 4) after 95.6 minutes in all. ``make -k`` then ran the remaining
checks in the same clone. ``make test-views``, ``test-scan-shift``,
``test-bist-netlist``, ``test-iso-netlist``, ``test-kit-macros``,
``test-floorplan-top``, ``test-upf``, ``test-abstract`` and
``test-census`` passed, the cell count of ``test-census`` aside
(``tb/pending``). ``make handoff`` wrote 44 files, and
``make test-handoff-sdc`` passed.

.. code-block:: text

   Static IR drop, both levels added (ir/RAIL.txt)
     VDD_AO  0.0442 % at 1.25 times the workload's power (limit 2.0 %), PASS
     VDD_SW  0.0814 % at 1.25 times the workload's power (limit 2.0 %), PASS
     VSS     0.1517 % at 1.25 times the workload's power (limit 2.0 %), PASS

     mode        check  corner            sign-off  hand-off  difference
     func        setup  slow_1p08V_125C     0.6080    0.6080     +0.0 ps
     func        hold   fast_1p32V_m40C     0.0508    0.0513     +0.5 ps

3.2 Before and After
--------------------

The table compares the top's layout of runs 47 and 49 (commit a813c23)
with that of runs 52 and 53. The partition's figures are equal.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Runs 47 and 49
     - Runs 52 and 53
   * - Top cells at synthesis
     - 24,031
     - 23,959
   * - Top cells added by the layout (``make test-census``)
     - 2,483
     - 2,606, of which 86 port and SRAM hold delay cells
   * - Top flops behind clock gates
     - 2,161 of 2,854, 64 gates
     - 2,199 of 2,892, 65 gates
   * - Top setup and hold
     - +0.563 ns, +0.053 ns
     - +0.608 ns, +0.051 ns
   * - Power at the workload, top with partition
     - 33.04 mW
     - 33.41 mW
   * - Flat setup and hold, fast corner hold
     - +0.382 ns, -0.003 ns
     - +0.382 ns, -0.003 ns (the same partition scan path)
   * - Flat recovery, partition's switched reset
     - 2.77 ns
     - 3.03 ns
   * - Flat recovery, ``rst_n`` pin to its synchronizer
     - 0.68 ns
     - 0.64 ns
   * - Both levels added, VDD_AO, VDD_SW, VSS
     - 0.053%, 0.081%, 0.146% (run 41, before the mends)
     - 0.044%, 0.081%, 0.152%
   * - Hand-off SDC against the sign-off
     - within 1.6 ps (run 43, before the mends)
     - within 0.5 ps

4 Not Done or Not Met
=====================

- ``make test-flat`` fails. The flat hold at the fast corner misses by
  0.003 ns on the partition's scan path from ``g_lane[1].in_q[3]`` to the
  snapshot's ``sample_i[0]``, which the partition's own sign-off meets by
  0.022 ns, as before. The slack from ``rst_n`` to its synchronizer is
  0.64 ns, under the check's 3.0 ns and within the pin's budget of one
  period. The partition's switched reset now meets 3.0 ns (3.03 ns).
- The partition's mutant score (25 of 30, bar 26) keeps it and the top's
  ``levels`` check open. No run at the release bars was made.
- ``make test-handoff`` fails on its third planted case, which expects the
  top's run to hold the LEF frozen as release 1.1's ECO run did. Its first
  two planted cases stopped the hand-off as they must.
- The top's cells added by the layout rose from 2,483 to 2,606 against
  the limit of 1,700, most of it in placement buffers (1,670).
- CI (``.ci/run`` in a clean clone with an empty HOME) passed at 13c1f8c
  in 28.3 minutes, beside the release rebuild's sign-off runs, over its aim
  of 20 minutes.
