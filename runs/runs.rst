==========
Run Table
==========

Each run that decided something is listed below, oldest first, with a
record of its own where the cause and fix need more than a line. Slack is
at the slow corner in ``func`` unless a column says otherwise; placement
and clock-tree figures rest on estimated wires, routed figures on extracted
ones.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 8 8 10 7 10 16

   * - Run
     - Level, change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 01a
     - ``acq_sweep``, plan-size outline
     - placement
     - -0.314
     - n/a
     - n/a
     - 0.0998 (GPL)
     - n/a
     - 54.5%
     - 01_first_synthesis.rst
   * - 01b
     - ``acq_sweep``, outline from synthesis
     - placement
     - -0.143
     - -1.823
     - n/a
     - n/a
     - n/a
     - 54.7%
     - 01_first_synthesis.rst
   * - 02a
     - ``acq_sweep``, abutted middle row
     - global route
     - n/a
     - n/a
     - n/a
     - 13,794
     - n/a
     - 55.8%
     - 02_partition_macro_wall.rst
   * - 02b
     - ``acq_sweep``, 80 um row gaps
     - detailed route
     - +0.403
     - 0
     - +0.052
     - 2 edges
     - 4
     - 55.8%
     - 02_partition_macro_wall.rst
   * - 02c
     - ``acq_sweep``, records one row clear
     - detailed route
     - +0.403
     - 0
     - +0.052
     - 2 edges
     - 0
     - 55.8%
     - 02_partition_macro_wall.rst
   * - 03
     - both, platform LEF and port buffers
     - sign-off timing
     - +0.345 / +0.618
     - 0
     - +0.065 / +0.091
     - n/a
     - 0
     - 55.9% / 54.1%
     - 03_signoff_views.rst
   * - 04
     - ``hilsar_acq``, VSS seam strap
     - placement
     - +0.371
     - 0
     - n/a
     - n/a
     - n/a
     - 53.1%
     - 04_top_vss_island.rst
   * - 05
     - ``acq_sweep``, TopMetal1 pitch 25 um
     - detailed route
     - +0.262
     - 0
     - +0.072
     - n/a
     - 0
     - n/a
     - 05_partition_ir_estimate.rst
   * - 06
     - ``acq_sweep``, final build of the day
     - sign-off checks but decks
     - +0.420
     - 0
     - +0.075
     - 2 edges
     - 0
     - 55.9%
     - 06_partition_signoff.rst
   * - 07
     - ``hilsar_acq``, bank gap, tap names
     - whole sign-off (earlier layout), then checks but decks
     - +0.732
     - 0
     - +0.090
     - 0
     - 0 (router)
     - 54.6%
     - 07_top_first_signoff.rst
   * - 08
     - ``acq_sweep``, whole sign-off of the final build
     - sign-off
     - +0.420
     - 0
     - +0.075
     - 2 edges
     - 0 (deck)
     - 55.9%
     - 08_partition_whole_signoff.rst
   * - 09
     - ``hilsar_acq``, whole sign-off of the final layout
     - sign-off, gatesim failed
     - +0.732
     - 0
     - +0.090
     - 0
     - 0 (deck)
     - 54.6%
     - 09_top_rail_reset.rst
   * - 10
     - ``acq_sweep``, whole sign-off with the final bench
     - sign-off, open on mutants
     - +0.420
     - 0
     - +0.075
     - 2 edges
     - 0 (deck)
     - 55.9%
     - 10_partition_final_signoff.rst
   * - 11
     - ``hilsar_acq``, rail fix, whole sign-off
     - sign-off, open on levels
     - +0.810
     - 0
     - +0.095
     - 0
     - 0 (deck)
     - 54.9%
     - 11_top_final_signoff.rst
   * - 12
     - ``acq_sweep``, assertion change, whole sign-off again
     - sign-off, open on mutants
     - +0.420
     - 0
     - +0.075
     - 2 edges
     - 0 (deck)
     - 55.9%
     - 12_assertion_reruns.rst
   * - 13
     - ``hilsar_acq``, assertion change, whole sign-off again
     - sign-off, open on levels
     - +0.810
     - 0
     - +0.095
     - 0
     - 0 (deck)
     - 54.9%
     - 12_assertion_reruns.rst
   * - 14
     - ``acq_sweep``, one SRAM wrapper
     - sign-off, open on mutants
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 14_closure_runs.rst
   * - 15
     - ``hilsar_acq``, views on the router's extraction
     - sign-off, fail on record
     - +0.588
     - 0
     - +0.065
     - 0
     - 0 (deck)
     - 54.7%
     - 14_closure_runs.rst
   * - 16
     - ``hilsar_acq``, views on the sign-off's extraction
     - sign-off timing only
     - +0.710
     - 0
     - +0.087
     - 0
     - n/a
     - n/a
     - 14_closure_runs.rst
   * - 17
     - ``acq_sweep``, clean build of 006e948
     - sign-off, open on mutants (25 of 30)
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 14_closure_runs.rst
   * - 18
     - ``hilsar_acq``, clean build of 006e948
     - sign-off, open on levels
     - +0.710
     - 0
     - +0.087
     - 0
     - 0 (deck)
     - 54.8%
     - 14_closure_runs.rst
   * - 19
     - ``hilsar_acq``, clamps held through repair
     - sign-off up to DRC, not finished
     - n/a
     - 0
     - n/a
     - 0
     - not finished
     - 54.6%
     - 14_closure_runs.rst
   * - 20
     - ``acq_sweep``, partition bench as extra bench
     - coverage and mutants only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20_partition_bench.rst
   * - 21
     - ``acq_sweep``, clean build of 1a96b45
     - sign-off, SIGNOFF PASS
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 20_partition_bench.rst
   * - 22
     - ``hilsar_acq``, clean build of 1a96b45
     - sign-off, SIGNOFF PASS
     - +0.370
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.6%
     - 20_partition_bench.rst
   * - 23
     - ``acq_sweep``, own bench, clean build of 1991e80
     - sign-off, SIGNOFF PASS
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 23_release.rst
   * - 24
     - ``hilsar_acq``, clean build of 1991e80
     - sign-off, SIGNOFF PASS
     - +0.370
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.6%
     - 23_release.rst
   * - 25
     - ``acq_sweep``, working build of a44ff0d
     - release, SIGNOFF PASS
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 23_release.rst
   * - 26
     - ``hilsar_acq``, working build of db8696d
     - release, SIGNOFF PASS
     - +0.370
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.6%
     - 23_release.rst
   * - 27a
     - ``hilsar_acq_eco1``, first ECO layout
     - ECO, partial sign-off
     - -0.331
     - -0.331
     - +0.091
     - 0
     - 0
     - 54.8%
     - 27_eco1.rst
   * - 27b
     - ``hilsar_acq_eco1``, layout gates matched, repair of new nets
     - ECO, partial sign-off
     - +0.131
     - 0
     - +0.091
     - 0
     - 0
     - 54.8%
     - 27_eco1.rst
   * - 27c
     - ``hilsar_acq_eco1``, biased match, second repair only on a miss
     - ECO, partial sign-off
     - +0.261
     - 0
     - +0.091
     - 0
     - 0
     - 54.8%
     - 27_eco1.rst
   * - 27
     - ``hilsar_acq_eco1``, whole sign-off at 78d4123, recorded
     - SIGNOFF PASS
     - +0.261
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.8%
     - 27_eco1.rst
   * - 28
     - ``hilsar_acq_eco1``, release bars at bf9d760
     - release, SIGNOFF PASS
     - +0.261
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.8%
     - 27_eco1.rst
   * - 29
     - ``acq_sweep``, clean build of fcd528d
     - SIGNOFF PASS
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 27_eco1.rst
   * - 30
     - ``hilsar_acq``, clean build of fcd528d
     - SIGNOFF PASS
     - +0.370
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.6%
     - 27_eco1.rst
   * - 31
     - ``hilsar_acq_eco1``, clean build of fcd528d
     - SIGNOFF PASS
     - +0.261
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.8%
     - 27_eco1.rst
   * - 32
     - ``hilsar_acq_eco1``, bench with ``test=lock_window``, at 86a66ba, recorded
     - SIGNOFF PASS
     - +0.261
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.8%
     - 27_eco1.rst
   * - 33
     - ``hilsar_acq_eco1``, release bars at 86a66ba
     - release, SIGNOFF PASS
     - +0.261
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.8%
     - 27_eco1.rst
   * - 34
     - ``acq_sweep``, clean build of f04604f (release 1.1)
     - SIGNOFF PASS
     - +0.420
     - 0
     - +0.075
     - 0
     - 0 (deck)
     - 55.9%
     - 27_eco1.rst
   * - 35
     - ``hilsar_acq``, clean build of f04604f (release 1.1)
     - SIGNOFF PASS
     - +0.370
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.6%
     - 27_eco1.rst
   * - 36
     - ``hilsar_acq_eco1``, clean build of f04604f (release 1.1)
     - SIGNOFF PASS
     - +0.261
     - 0
     - +0.091
     - 0
     - 0 (deck)
     - 54.8%
     - 27_eco1.rst
   * - 37
     - ``acq_sweep``, release 1.2, whole, d8a6677
     - SIGNOFF OPEN (mutants)
     - +0.542
     - 0
     - +0.053
     - 0
     - 0 (deck)
     - 55.5%
     - 37_release_1_2.rst
   * - 38
     - ``acq_sweep``, run 37's layout again, 4ad3c0b
     - SIGNOFF OPEN (mutants)
     - +0.542
     - 0
     - +0.053
     - 0
     - 0 (deck)
     - 55.5%
     - 37_release_1_2.rst
   * - 39
     - ``hilsar_acq``, whole, 4ad3c0b
     - stopped, gatesim failed
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 37_release_1_2.rst
   * - 40
     - ``acq_sweep``, clean clone of 3320dbb
     - SIGNOFF OPEN (mutants)
     - +0.481
     - 0
     - +0.022
     - 0
     - 0 (deck)
     - 55.0%
     - 37_release_1_2.rst
   * - 41
     - ``hilsar_acq``, the same build, 1e1485e
     - SIGNOFF OPEN (levels)
     - +0.660
     - 0
     - +0.047
     - 0
     - 0 (deck)
     - 53.3%
     - 37_release_1_2.rst
   * - 42
     - ``acq_sweep``, ``--release``, working build
     - SIGNOFF FAIL (mutants)
     - +0.481
     - 0
     - +0.022
     - 0
     - 0 (deck)
     - 55.0%
     - 37_release_1_2.rst
   * - 43
     - ``hilsar_acq``, whole, working build of e3dacc8
     - SIGNOFF FAIL (levels)
     - +0.660
     - 0
     - +0.047
     - 0
     - 0 (deck)
     - 53.3%
     - 37_release_1_2.rst
   * - 44
     - ``hilsar_acq``, ``--release``, working build
     - not run
     - n/a
     - 0
     - n/a
     - 0
     - 0 (deck)
     - 53.3%
     - 37_release_1_2.rst
   * - 45
     - ``acq_sweep``, whole, working build of 2b26319
     - SIGNOFF OPEN (mutants)
     - +0.481
     - 0
     - +0.022
     - 0
     - 0 (deck)
     - 55.0%
     - 45_rtl_faults.rst
   * - 46
     - ``hilsar_acq``, whole, working build of 16d0688
     - stopped in drc, lvs error
     - n/a
     - 0
     - n/a
     - 0
     - n/a
     - 53.5%
     - 45_rtl_faults.rst
   * - 47
     - ``acq_sweep``, clean clone of 16d0688, ``--record``
     - SIGNOFF OPEN (mutants)
     - +0.481
     - 0
     - +0.022
     - 0
     - 0 (deck)
     - 55.0%
     - 45_rtl_faults.rst
   * - 48
     - ``hilsar_acq``, the same clone
     - SIGNOFF OPEN (levels)
     - +0.543
     - 0
     - +0.054
     - 0
     - 0 (deck)
     - 53.5%
     - 45_rtl_faults.rst
   * - 49
     - ``hilsar_acq``, the same clone at a813c23, ``--record``
     - SIGNOFF OPEN (levels)
     - +0.563
     - 0
     - +0.053
     - 0
     - 0 (deck)
     - 53.5%
     - 45_rtl_faults.rst
   * - 50
     - ``hilsar_acq``, seed load mend, working build, timing only
     - sign-off, partial
     - +0.608
     - 0
     - +0.051
     - 0
     - n/a
     - 53.7%
     - 50_seed_load.rst
   * - 51
     - ``make release-1.1``, clone of f04604f, three configurations
     - SIGNOFF PASS (each)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - n/a
     - 50_seed_load.rst
   * - 52
     - ``acq_sweep``, clean clone of 13c1f8c, ``--record``
     - SIGNOFF OPEN (mutants)
     - +0.481
     - 0
     - +0.022
     - 0
     - 0 (deck)
     - 55.0%
     - 50_seed_load.rst
   * - 53
     - ``hilsar_acq``, the same clone, ``--record``
     - SIGNOFF OPEN (levels)
     - +0.608
     - 0
     - +0.051
     - 0
     - 0 (deck)
     - 53.7%
     - 50_seed_load.rst
