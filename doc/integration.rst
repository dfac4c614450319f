================================
Hilsar-ACQ Integration Notes
================================

1 Hand-off Views
================

Hilsar-ACQ is delivered as the top level ``hilsar_acq`` with the hardened
partition ``acq_sweep`` inside it. ``make signoff`` builds every view below
from a clean checkout. The views are listed below with the file that each
build writes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - File
     - Written by
   * - GDS of the top, the partition merged in
     - ``build/hilsar_acq/final.gds``
     - ``flow/gds.py``
   * - GDS of the partition
     - ``build/acq_sweep/final.gds``
     - ``flow/gds.py``
   * - Netlist and DEF of each level
     - ``build/LEVEL/final.def``, ``final.odb``
     - ``flow/LEVEL/eco.tcl``
   * - Abstract and timing views of the top, one Liberty file a corner
     - ``build/hilsar_acq/views/hilsar_acq.lef``, ``hilsar_acq_{slow,typ,fast}.lib``
     - ``flow/views.tcl``
   * - Abstract and timing views of the partition, one Liberty file a corner
     - ``build/acq_sweep/views/acq_sweep.lef``, ``acq_sweep_{slow,typ,fast}.lib``
     - ``flow/views.tcl``
   * - Parasitics of each level and corner
     - ``build/signoff/LEVEL/parasitics/``
     - the sign-off run
   * - Constraints by mode
     - ``constraints/hilsar_acq_{func,func_swoff,bist,shift}.sdc``
     - committed
   * - Power intent
     - ``constraints/hilsar_acq.upf``
     - committed

Each corner's Liberty file is written in a session of its own, from the
functional constraints without their driving cells, because the chip drives
the block's pins with its own cells. The top's timing model holds the
partition through the partition's Liberty file of the same corner. The model
leaves out exceptions that name ``-through`` or ``-to`` points. In the
functional constraints those are the bounds on the crossings between ``clk``
and ``apb_pclk``, which lie inside the block, so the model's arcs at the
ports keep their single-cycle budgets.

The block is not signed off yet (see the README), so the views are for
floorplanning and early integration only.

2 Supplies and Grid
===================

VDD_AO and VDD_SW are both 1.2 V on a shared VSS. The chip grid feeds each
rail at five points on TopMetal2, which are the sign-off's power sources.
Their places, in um from the block's origin, are listed below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points (x, y)
   * - VDD_AO
     - (264.82, 1042.94), (774.29, 1042.94), (1283.76, 1042.94),
       (1793.23, 1042.94), (2302.70, 1042.94)
   * - VDD_SW
     - (264.82, 411.34), (774.29, 411.34), (1283.76, 411.34),
       (1793.23, 411.34), (2302.70, 411.34)
   * - VSS
     - (646.92, 1062.94), (1920.60, 1062.94), (435.49, 451.34),
       (1283.76, 451.34), (2132.03, 451.34)

The static IR budget of the block is 1.6% at the sweep workload's power,
1.0% in the top and 0.6% in the partition. The chip's grid takes its own
share of the requirement's 2% at 1.25 times that power. The feed points
move if the outline changes; ``flow/hilsar_acq/pdn.tcl`` writes them to
``build/hilsar_acq/feed_points.txt``.

3 Rail Sequence
===============

The chip switches VDD_SW itself and must keep the rules of the
specification's Section 9.3. In short, VDD_SW is cut only after
``rail_off_ok`` is high, ``rail_pwr_good`` falls before the cut and within
48 ``clk`` cycles of sampling ``rail_off_ok``, and ``rail_pwr_good`` rises
only once VDD_SW is within its limits. ``rail_off_ok`` is held low while
``test_mode`` is high, so VDD_SW stays on through scan.

4 Clocks, Ports and Test
========================

``clk`` (140 MHz) and ``apb_pclk`` (50 MHz) are asynchronous. Port budgets
are 2.9 ns on the west and east edges and 10 ns on APB, counted from the mean
clock arrival at the port registers, which lies about 2.6 ns after ``clk``
at the slow corner in the routed top (run 11). The chip's clock tree should balance
to that insertion delay. Samples enter on the west edge and symbols leave on
the east edge at the height of the always-on band. All other ports are on
the north edge, east of coefficient bank B.

Scan has eight chains on ``test_scan_in[7:0]`` and ``test_scan_out[7:0]``
with ``test_mode`` and ``test_scan_en``, and shifts at 40 ns on both clock
ports. Chain 3 is on ``apb_pclk``, the others on ``clk``. Memory BIST is
started by ``test_bist_start`` or over APB, and ``test_bist_done`` and
``test_bist_fail`` report it. BIST and any ``rst_n`` leave the SRAM
contents undefined, so software reloads the coefficients after them.
