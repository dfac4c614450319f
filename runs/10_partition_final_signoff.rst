===============================================
Run 10: Whole Sign-off of acq_sweep, Final Bench
===============================================

The whole ``signoff run signoff/acq_sweep.toml --record`` ran from 22:17
to 23:08 on the partition's final build, whose GDS is byte for byte the one
of run 08, with the bench of commit 2a176a0 (the ``sweep_edges`` run added).
It ended in SIGNOFF OPEN: 27 checks passed, and only mutants failed, which
stand in ``signoff/pending``. The main lines are listed below.

::

   PASS  bench        8 of 8      PASS  gatesim      10 of 10
   PASS  coverage     3 of 3      (lines 98.97%, branches 96.77%)
   PASS  slack        63 of 63    (setup +0.420 ns, hold +0.075 ns)
   PASS  ir           2 of 2      (VSS 0.041%, VDD_SW 0.024%, against 0.6%)
   PASS  power        3 of 3      (16.35 mW at the workload)
   PASS  lvs          12 of 12    PASS  drc          3 of 3 (2,529 s)
   OPEN  mutants      1 of 2      all: 24 of 30 caught (80%, at least 85)
                                  control: 18 of 20 caught (90%)

The mutant score rose from 20 of 30 in run 08 to 24 of 30 with the runs
added since: the BIST and register runs, the sweep whose best is not the
first hypothesis, and the lane loop on its rail. The survivors are listed
below with what each changes.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no test sees it
   * - 1, 3
     - a read of the read register on a BIST read of another macro
     - the BIST controller drives one memory enable to all ten macros and
       raises it with every BIST read, so the terms never differ
   * - 5
     - REC LO's BIST enable stuck at 1
     - the macro ignores its BIST pins while A_BIST_EN is low, and is
       enabled anyway during BIST
   * - 6
     - a snapshot read with every register write
     - the read data is overwritten by the next read before any use
   * - 17
     - the capture-done flag inverted each cycle
     - the sweep waits one cycle longer for the capture, and the
       specification gives no exact sweep length
   * - 21
     - leading-one position 22 of the metric read as 18
     - the metric is at most 2^21 (512 symbols of at most 4,096)

The figures of the run are in ``runs/signoff.csv``. Its layout figures are
those of run 08, since the layout is the same.
