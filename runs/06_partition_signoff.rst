=======================================
Run 06: First Whole Sign-off, acq_sweep
=======================================

The first whole ``signoff run signoff/acq_sweep.toml`` ran on the build of
run 02c (TopMetal1 at a 50 um pitch) and ended in SIGNOFF FAIL with 22
checks passed. DRC (2,795 s with the kit's extra rules) and LVS passed, as
did every timing, layout and equivalence check. These failed:

::

   bench     test=sweep: outputs before the seed request matching the model is 0x0, expected 0x65
             test=workload: 867 mismatches
   coverage, mutants, gatesim, power, ir   the same bench runs fail
   record    no row for acq_sweep in runs/signoff.csv

The bench failed on the RTL too. The cause was in the testbench, which
sampled outputs on the clock edge that changes them: Verilator read the
cycle count one cycle late, so every output looked one cycle early. The
bench now drives and reads on falling edges, and a real fault it then found
(the last sweep's replay count shown during a new capture) was fixed in the
register file. ``signoff --only lock,design,bench`` then passed 13 of 13
items.

The final build of the day (TopMetal1 at 25 um, port buffers) passed every
check except the decks and the bench-based ones in an ``--only`` run,
listed below. Its whole run, with DRC and LVS again, is still to be done.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.420 ns
   * - Hold slack, func at the fast corner
     - +0.075 ns
   * - Clock latency, skew, port skew
     - 1.76 ns, 0.184 ns, 0.073 ns
   * - Clock slew at typical
     - 59 ps
   * - SRAM clock lead at slow
     - 0.42 to 0.57 ns
   * - Router violations
     - 0
   * - Wire, vias
     - 2.49 m, 308,806
   * - Utilization
     - 55.9%
