=========================================
Run 07: First Whole Sign-off, hilsar_acq
=========================================

The first whole ``signoff run signoff/hilsar_acq.toml`` ran from 18:38 to
20:05 on the top's layout of that afternoon and ended in SIGNOFF FAIL with
19 checks passed. The partition rewrote its views and GDS one minute after
the run started, so the checks that compare the top with the partition's
files compared two different partition layouts. The failing checks are
listed below.

::

   macros      lef/acq_sweep: 2 differences from the LEF that the layout was made with: pin VDD_SW, pin VSS
   parasitics  4 of 30136 loaded nets have no or partial parasitics: clknet_11_0_0_clk, ...
   power, ir   the parasitics do not fit the layout (instance u_coef_bank.g_bank\[1\].u_sram_clock_tap:A not found)
   lvs         gds/macros: 1 macros differ from their own GDS files: acq_sweep
   drc         rule/metal1_pin_Offgrid 6144 markers, from (2512.80, 666.70), all inside the partition
               M1.b 101 and NW.b1 2 at x = 794.5 um, where the two coefficient banks abutted
   bench, gatesim, coverage, mutants   the testbench's sweep run (fixed since, run 06)
   levels      acq_sweep: no run of its own has judged this GDS
   record      runs/signoff.csv has no row for hilsar_acq

Three causes were fixed in the layout. The SRAM clock taps were named after
their wrapper, with brackets that the extracted parasitics wrote escaped and
the timer then missed, so they are now ``sram_clock_tap_N``. The coefficient
banks abutted and broke M1.b and NW.b1, so bank B stands one halo from bank
A. The views mismatch goes away once both levels are built from one
partition layout. The Metal1 pin markers inside the partition are not
explained yet; the partition's own DRC run passed on its GDS.

On the rebuilt layout, an ``--only`` run of structure, grid, crossings,
macros, antenna, parasitics, electrical, slack, clocks, routing, power and
ir passed all twelve. Its figures are listed below. The partition's current
is left out of the top's IR run until the partition's own power run passes,
so the VDD_SW and VSS figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.732 ns
   * - Hold slack
     - +0.090 ns
   * - Power at the workload (top alone)
     - 22.6 mW
   * - IR drop VDD_AO, VSS, VDD_SW (limit 1.0%)
     - 0.064%, 0.075%, 0% (estimate)
   * - Extracted hold before and after the ECO stage
     - -0.550 ns, +0.101 ns
   * - Router violations
     - 0
