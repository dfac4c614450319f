================================================
Run 08: Whole Sign-off of the Final acq_sweep
================================================

The whole ``signoff run signoff/acq_sweep.toml --record`` ran on the final
build of the partition (commit fa3d1aa, the testbench of commit bef2205 and
its fixes). It passed 27 checks and failed only on mutants, which stand
in ``signoff/pending``. The results are listed below.

::

   PASS  bench        5 of 5      PASS  gatesim      4 of 4
   PASS  coverage     3 of 3      PASS  power        3 of 3
   PASS  equiv        6 of 6      PASS  ir           2 of 2
   PASS  rtl          7 of 7      PASS  lvs          12 of 12
   PASS  slack        63 of 63    PASS  routing      6 of 6
   PASS  electrical   28 of 28    PASS  macros       15 of 15
   PASS  clocks       15 of 15    PASS  crossings    4 of 4
   PASS  drc          3 of 3      (3,217 s, the kit's extra rules on)
   FAIL  mutants      0 of 2      (listed in signoff/pending)

The run's figures are in ``runs/signoff.csv``: setup slack +0.420 ns, hold
slack +0.075 ns, power 16.35 mW at the workload, 34,037 synthesized cells.
The sign-off's static IR analysis at the workload's power gave a worst drop
of 0.28 mV on VDD_SW (0.02%) and 0.49 mV on VSS (0.04%), against the
partition's 0.6%. The ``rtl`` check proved all but 511 of 13,324 compare
points; the rest, all in the Farrow's product registers, rest on 20,000
random cycles, as the sign-off's note says.

The mutants of this run were those of the partition's first bench (sweep
and workload runs only). With ``test=bist`` and ``test=registers`` added to
the partition's bench and new sweep checks, a later ``--only mutants`` run
caught 23 of 30 over all modules (85% needed) and passed the control draw.
