===============================================
Run 04: Top-Level VSS Island over the Partition
===============================================

After the outline was derived again (run 01), placement of ``hilsar_acq``
stopped at its supply check.

::

   [WARNING PSM-0039] Unconnected instance u_sweep/VSS at location (1283.920um, 423.520um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   2_floorplan.log: PDN-0110 No via inserted between TopMetal1 and TopMetal2
                    at (28.08, 835.51) - (32.08, 836.34) on VSS (51 times)

The partition's macro grid joined its TopMetal1 VSS pins to the TopMetal2
VSS straps over it, but nothing joined those straps to the always-on band's
VSS. The partition's abstract obstructs TopMetal1 over its whole width, so
the band's upright TopMetal1 straps stop at its north edge. In the old
outline the band's easternmost VSS strap fell east of the obstruction and
crossed every strap over the partition, a join by accident of the width
modulo the 50 um pitch. At 2,547 um it fell on the obstruction.

A VSS TopMetal2 seam strap now runs along the partition's north edge, found
by query, with 51 vias onto the partition's VSS pins and 51 onto the band's
VSS TopMetal1 straps. All three nets then pass the connectivity check, and
placement gave a worst setup slack of +0.371 ns at 53.1% utilization (slow
corner, func, ideal clocks), within the target of -0.36 ns.
