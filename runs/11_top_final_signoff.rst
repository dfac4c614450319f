=================================================
Run 11: Whole Sign-off of hilsar_acq, Final Layout
=================================================

The whole ``signoff run signoff/hilsar_acq.toml --record`` ran from 23:08
to 23:51 on the top synthesized and laid out again from the rail fix of
commit 4a16d95, with the partition of run 10. It ended in SIGNOFF OPEN: 29
checks passed, and only ``levels`` stayed open, because the partition's own
run is open on its mutants. The main lines are listed below.

::

   PASS  gatesim      20 of 20    (synthesized and final, three random starts and all ones)
   PASS  bench        14 of 14    PASS  coverage     3 of 3 (lines 97.8%, branches 96.3%)
   PASS  slack        90 of 90    (setup +0.810 ns, hold +0.095 ns)
   PASS  clocks       32 of 32    (skew 0.120 ns, insertion 2.57 ns at the slow corner)
   PASS  ir           3 of 3      (VSS 0.096%, VDD_AO 0.077%, VDD_SW 0.012%, against 1.0%)
   PASS  power        4 of 4      (39.04 mW at the workload, the partition's 16.35 mW included)
   PASS  mutants      2 of 2      (26 of 30, control 15 of 20)
   PASS  lvs          11 of 11    (78,018 instances, 30,184 nets, 163 ports)
   PASS  drc          3 of 3      (2,025 s, the partition a black box after run 10)
   OPEN  levels       0 of 1      acq_sweep: report.json says OPEN on mutants

The results against run 09, on the layout before the rail fix, are listed
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - gatesim
     - 0 of 18
     - 20 of 20
   * - Setup slack, worst mode and corner
     - +0.732 ns
     - +0.810 ns
   * - Hold slack
     - +0.090 ns
     - +0.095 ns
   * - Synthesized cells of the top
     - 26,646
     - 26,656
   * - Power at the workload
     - 38.95 mW
     - 39.04 mW
   * - IR drop on VSS
     - 0.084%
     - 0.096%

The flat run across both levels (``make test-flat``) on the parasitics of
runs 10 and 11 gave a worst setup slack of +0.214 ns and a worst hold slack
of +0.051 ns, with the kit's newer standard-cell Liberty. Its clock figures
at the slow corner are listed below.

.. list-table::
   :header-rows: 1

   * - Group on ``clk``
     - Pins
     - Mean arrival (ns)
     - Skew (ns)
   * - Top flops
     - 2,707
     - 2.720
     - 0.127
   * - Partition flops
     - 3,806
     - 2.574
     - 0.184
   * - All flops
     - 6,513
     - 2.635
     - 0.293
   * - Top SRAM clock pins
     - 4
     - 2.206
     - 0.002
   * - Partition SRAM clock pins
     - 16
     - 2.083
     - 0.195

The SRAM clocks lead the mean flop by 0.51 ns in the top and 0.49 ns in the
partition, as planned. The partition's flops arrive 0.15 ns ahead of the
top's on average, which the flat hold and setup figures already include.
