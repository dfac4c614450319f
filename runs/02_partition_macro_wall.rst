==========================================================
Run 02: Partition Global Route Blocked by the Middle Row
==========================================================

The first routing of ``acq_sweep`` stopped in global route.

::

   GRT-0116: 3% of the die over capacity, up to 200% near (1540, 532) um
   GRT-1285: 569 nets must cross the record SRAMs' strip (1713-2547 x
             705-824 um), with 372 tracks there

The middle macro row (LANE 1, SNAP 2, SNAP 3) abutted edge to edge and ran
to the east edge, with the record SRAMs stacked on it. It formed a wall for
Metal1 to Metal4 from x = 570 um to the east edge, so every net from the
east part of the north pins (``reg_``, ``bist_``, ``clk``, scan) to the
lane channel ran west through the 100 um north channel and round the row's
west end. Changing the global-route adjustments only moved the overflow.

The fix opened the row. Each row's macros got gaps with hard placement
blockages, REC LO moved west to end over SNAP 2 so that the space between
the record SRAMs opens into the middle row's gap, and the north channel
grew from 100 to 130 um. A later run found four Metal4 shorts where the
records' upright supply pins touched the middle row's, so the records stand
one row (2.18 um) clear of it. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Adjustments Metal1 to Metal5
     - Total overflow
     - DRC after detailed route
   * - Abutted middle row
     - 0.65 0.65 0.50 0.15 0.15
     - 13,794
     - not routed
   * - Abutted middle row
     - 0.50 0.40 0.30 0.10 0.10
     - 7,548
     - not routed
   * - 40 um gaps
     - 0.50 0.40 0.30 0.10 0.10
     - 1,134
     - not routed
   * - 80 um gaps
     - 0.50 0.40 0.30 0.10 0.10
     - 1
     - 4 (Metal4 supply shorts)
   * - 80 um gaps, records one row clear
     - 0.50 0.40 0.30 0.10 0.10
     - 2 edges with free tracks
     - 0

The open row also shortened the clock tree (insertion 2.25 to 1.66 ns) and
the placed WNS moved from -0.14 to +0.14 ns.
