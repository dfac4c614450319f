=============================================
Run 05: Partition Grid Pitch, Own IR Estimate
=============================================

The sign-off's IR check needs a passing workload run, which the testbench
did not yet give, so the partition's grid was judged first by an estimate of
the project's own: a vectorless static analysis (activity 0.2 on inputs and
as default, slow corner, extracted parasitics, the partition's TopMetal1
pins as sources). This rests on an assumed activity, not on the workload,
and is an estimate only.

The estimate gave 77.1 mW (SRAMs 37.7 mW, sequential 16.8 mW, clock
10.1 mW). The worst VSS point was a clock buffer on a short row between the
middle row's gap and the record SRAMs, which reached only one strap. The
results are listed below against the partition's share of 0.6%.

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch
     - VDD_SW worst
     - VSS worst
   * - 50 um
     - 0.21%
     - 0.56%
   * - 25 um
     - 0.09%
     - 0.23%

The pitch is now 25 um. Routed timing with the denser grid: setup +0.262 ns,
hold +0.072 ns, DRC 0.
