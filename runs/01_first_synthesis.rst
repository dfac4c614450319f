=====================================
Run 01: First Synthesis and Outline
=====================================

Both levels were synthesized from the full RTL at the slow corner with
registers kept under their names (``make acq_sweep-synth hilsar_acq-synth``,
commit 11f4bb5).

The first synthesis gave 26,683 cells in ``hilsar_acq`` and 33,709 in
``acq_sweep``, against the plan's 13,500 and 17,500. Each Farrow
interpolator is about 9,650 cells against the planned 4,000, because a
16-bit multiplier costs about 1,000 cells in this kit and the interpolator
holds eight. The three copies (live path and two lanes) account for most of
the difference. The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Flops
     - Cell area
     - SRAM area
   * - ``hilsar_acq``
     - 26,683
     - 22,452
     - 2,841
     - 0.361 mm2
     - 0.186 mm2
   * - ``acq_sweep``
     - 33,709
     - 29,544
     - 3,796
     - 0.470 mm2
     - 0.569 mm2

The plan's rule sets ``LANES`` to the value from 2 to 3 that brings the
total nearest 31,000 cells. Two lanes give 60,392 and three about 75,000,
so ``LANES`` stays 2. No logic was added or removed for size. Both levels
stay under the sign-off's bound of 1.5 times the locked cell counts (40,500
and 52,500).

The outline was derived again with every flop at its scan flop's area
(14.5 um2 more a flop): 0.402 and 0.525 mm2 of cells and 0.755 mm2 of SRAM
at 52% give 3.235 mm2, a core of 2,547.36 x 1,270.08 um, with the
partition 824.04 um tall. The first floorplan, drawn from the plan's
estimate of 2,872 x 1,429 um (an earlier, larger netlist), placed
``acq_sweep`` at 54.5% with a placed WNS of -0.314 ns. On the new outline
it placed at 54.7% with a WNS of -0.143 ns (slow corner, func, ideal
clocks).
