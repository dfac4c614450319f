============================
Hilsar-ACQ Integration Notes
============================

1 Design
========

Hilsar-ACQ is delivered as the top level ``hilsar_acq`` on VDD_AO, which
holds the hardened partition ``acq_sweep`` (instance ``u_sweep``) on the
switched rail VDD_SW. Both rails are 1.2 V on a shared VSS, and the chip
switches VDD_SW itself. ``clk`` runs at 140 MHz and ``apb_pclk`` at 50 MHz,
asynchronous to it.

The figures in these notes come from one build of a clean clone of commit
1991e80, made by ``make -j 2 signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
and then ``make handoff test-handoff-sdc test-handoff``. Its whole sign-off
runs are run 23 for ``acq_sweep`` and run 24 for ``hilsar_acq``. Each
figure names the run or make target that gave it. A figure that this build
did not measure again names the earlier layout that gave it.

The block is signed off. Run 23 ends in SIGNOFF PASS with 28 checks passed,
and run 24 in SIGNOFF PASS with 30 passed, ``levels`` among them. The
checks that do not apply are ``lock``, ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` in run 23, and ``lock``, ``frozen``, ``faults``
and ``record`` in run 24. ``lock`` does not apply in a clone outside the
project's folder, which has no locked copy to compare. Every check of the
project's own that ``make signoff`` runs passed in the same build: isolation,
reset X, full sweep, mutant ports, flat timing, views, scan shift, BIST and
isolation netlists, kit macros, the top's floorplan and the power intent.
``make signoff`` took 8,048 s and ended with status 0. ``make handoff``
then wrote the hand-off folder from runs 23 and 24 (Section 2), and ``make
test-handoff-sdc`` and ``make test-handoff`` passed.

The release runs read the working build, whose DEF, GDS and netlists are
byte-equal to those of the clean build. Run 25, the partition's sign-off
with ``--release`` at commit a44ff0d, ends in SIGNOFF PASS with 30 checks
passed, ``lock`` and ``record`` among them (N/A: ``frozen``, ``rebuilt``,
``levels`` and ``faults``). Run 26, the top's sign-off with ``--release``
on the same build at commit db8696d, ends in SIGNOFF PASS with 32 checks
passed (N/A: ``frozen`` and ``faults``), its ``levels`` check reading run
25. Release 1.0 is this state, commit d1ac786. Release 1.1, an ECO on
this release's top, is described in Section 9.

2 Hand-off Views
================

``make handoff`` collects the views of the build into ``build/handoff/``.
Each file is held to the layout that the sign-off runs judged, and
``MANIFEST.tsv`` gives its SHA-256, its source and how it was matched. In
the clean build it wrote 44 files from runs 23 and 24. They are listed
below, with LEVEL for ``hilsar_acq`` and ``acq_sweep`` and the match that
the manifest gives.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Match
   * - ``gds/LEVEL.gds``
     - Layout of each level, the top with the partition merged in
     - SHA-256 equal to the file that the level's run read
   * - ``netlist/LEVEL.v``
     - Netlist for timing
     - written by the level's run
   * - ``netlist/LEVEL.pg.v``
     - Netlist with supply pins, for LVS
     - written by the level's run
   * - ``lef/acq_sweep.lef``, ``lib/acq_sweep_slow.lib``, ``_typ.lib``,
       ``_fast.lib``
     - Abstract and timing models of the partition (Section 3)
     - SHA-256 equal to the files that the top's run read
   * - ``lef/hilsar_acq.lef``, ``lib/hilsar_acq_slow.lib``, ``_typ.lib``,
       ``_fast.lib``
     - Abstract and timing models of the top (Section 3), from
       ``flow/views.tcl``
     - newer than the top's final layout
   * - ``spef/LEVEL_CORNER.spef``
     - Parasitics at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - written by the level's run
   * - ``sdc/hilsar_acq_MODE.sdc``
     - Constraints of ``func``, ``func_swoff``, ``bist`` and ``shift``,
       written after the clock tree with the port budgets resolved
       (``flow/handoff_sdc.tcl``)
     - newer than the top's final layout
   * - ``upf/hilsar_acq.upf``
     - Power intent of the final netlist (Section 6.1), from ``make
       hilsar_acq-upf``
     - newer than the top's final layout
   * - ``upf/hilsar_acq_rtl.upf``
     - Power intent of the RTL (Section 6.1)
     - ``constraints/hilsar_acq.upf``, as committed
   * - ``ir/LEVEL_RAIL.voltage.csv``, ``.log``
     - Static IR drop of each rail of each level, VDD_SW and VSS for the
       partition and all three rails for the top
     - written by the level's run
   * - ``ir/RAIL.txt``
     - Drops of both levels added (Section 5.2)
     - made by ``make handoff``
   * - ``signoff/LEVEL_report.json``
     - Sign-off reports of runs 23 and 24
     - the run's report
   * - ``summary.txt``, ``MANIFEST.tsv``, ``MANIFEST.sha256``
     - Verdicts, recorded figures, drops and file list
     - made by ``make handoff``

The manifest matches the top's views, SDC and power intent by date. The
SHA-256 of the views and SDC also equal those that run 24 recorded for its
inputs, which was checked against the run's report. The summary gives the
commit as 1991e80 with one file modified, ``runs/signoff.csv``, which the
sign-off's ``--record`` wrote and which commit db8696d holds as written.
It also finds every source that the runs read as in the checkout.

The GDS are written without timestamps, so two builds of one commit give
the same bytes. The partition's GDS that run 25 read in the working build
has the SHA-256 that run 23 recorded in the clean build.

``make test-handoff-sdc`` times the top afresh in every mode on the
hand-off netlist, SPEF, SDC and partition models, with the Liberty that
the sign-off reads, and compares each worst slack with run 24's within
10 ps. Its results are listed below. Every session leaves 4 drivers
without parasitics, which the check names. Three are the inputs that the
block does not read (``apb_paddr[1:0]`` and ``apb_penable``, listed as
unread in the sign-off configuration). The fourth is the tie cell
``_1375_``, which drove ``test_scan_out[3:0]`` in the synthesized netlist
until scan stitching took those ports over, and now drives nothing. None
of the four has a wire, so there is nothing to annotate. The same target shows
the check fail on a copy with the ``clk`` period cut to 6.8 ns (setup
slack 0.0282 ns, 342.0 ps below the sign-off's) and on a copy that
sources a script. ``make test-handoff`` shows the hand-off stop, writing
nothing, on a view of the top older than its layout and on a partition
model unlike the one that the top's run read.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Setup, slow, run 24
     - Setup, slow, hand-off
     - Hold, fast, run 24
     - Hold, fast, hand-off
   * - ``func``
     - 0.3702 ns
     - 0.3702 ns
     - 0.1068 ns
     - 0.1056 ns
   * - ``func_swoff``
     - 0.3702 ns
     - 0.3702 ns
     - 0.1068 ns
     - 0.1056 ns
   * - ``bist``
     - 0.3702 ns
     - 0.3702 ns
     - 0.1068 ns
     - 0.1056 ns
   * - ``shift``
     - 21.5224 ns
     - 21.5223 ns
     - 0.0905 ns
     - 0.0894 ns

3 Timing Models
===============

3.1 Libraries
-------------

``flow/extract.tcl`` reads each level's final DEF with the technology
LEF's via resistances and extracts it in OpenROAD, with the sign-off's
extractor and rules. In this build the SPEF that it writes equals that of
runs 23 and 24 byte for byte at all three corners of both levels, apart
from the date line. The rules are nominal, so the slow and fast corners
scale every capacitance by 1.12 and 0.88 through the SPEF's unit, as the
sign-off does. ``flow/views.tcl`` then writes each level's Liberty model in
a session of its own for each corner, on the final layout and that SPEF.
The top's model holds the partition through the partition's model of the
same corner. The libraries behind each corner are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 36 30 24

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - ``LEVEL_slow.spef``, x 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - ``LEVEL_typ.spef``, x 1
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - ``LEVEL_fast.spef``, x 0.88

Every model of the hand-off, the partition's and the top's, was written
with the standard-cell Liberty of the PDK (``libs.ref/sg13g2_stdcell``,
revision 0.1.4), which the flow reads too. The sign-off reads the flow
platform's copy, revision 0.1.3, whose tables differ for about ten cells
(``a21oi``, ``a22oi``, ``nand4``, ``nor4``, ``o21ai`` and the reset and scan
flops), and times the top with the partition's models as written. Both
read the kit's SRAM Liberty.

In this build ``make test-views`` compared the models with flat timing on
revision 0.1.4 only (Section 3.3). The comparison on revision 0.1.3
(``make test-views`` with ``VIEW_CELL_LIBERTY=platform``) was not run
again. On the layouts of runs 12 and 13 it gave port arcs up to 32 ps away
from the models on functional ports and 85 ps on scan ports, both at the
slow corner.

The revision also moves paths inside the block. On the same netlists and
parasitics, the top's path from ``u_timing_nco.mu_valid`` to
``u_farrow.tap_weight[2][13]`` has a setup slack of 0.384 ns at the slow
corner of ``func`` in run 24, on revision 0.1.3, and 0.117 ns in ``make
test-flat``, on revision 0.1.4. It is the worst setup path of the flat
timing, while the worst of run 24 at that corner is 0.370 ns, at
``u_derotator.cosine_value[10]``. Both meet timing, and the margin on the
kit's revision is the flat figure of Section 4.

The models need no sign-off run, and models written on any final layout
carry the sign-off's parasitics. The router's own extraction is not used.
On an earlier layout it gave 3% more capacitance than the sign-off's, split
otherwise between coupling and ground, and port arcs up to 20 ps away from
flat timing on functional ports and 67 ps on scan ports. The first models,
on a via resistance estimated at 2 ohms and without the corner scales, were
up to 0.31 ns away at the slow corner. Neither was measured again in this
build.

3.2 Contents of the Arcs
------------------------

The models are written from the functional constraints without their
driving cells, since the chip drives the pins with its own cells. Each arc
counts from an ideal edge at the clock port. The arcs hold the following:

- Setup and hold arcs of the inputs include the 5% derates of the block's
  constraints and no clock uncertainty. The chip adds its own uncertainty
  and must not derate these checks again.
- Clock-to-output arcs are nominal. The chip's cell derate applies to them
  as to any cell arc, which gives the block's own 5% on-chip variation.
- Output tables run over the total load on the pin, and the pin's
  capacitance in the model stands for the block's own wire.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` and
  ``apb_pclk`` give the earliest and latest clock arrival at any register or
  SRAM of both levels (Section 4).
- The model leaves out exceptions with ``-through`` or ``-to`` points. In the
  functional constraints those bound the crossings between ``clk`` and
  ``apb_pclk``, which lie inside the block.

The setup arcs of ``rst_n``, ``apb_presetn``, ``rail_pwr_good`` and
``test_bist_start`` are the checks of their synchronizers' first stages
against the clock at the port. These inputs are asynchronous. The block's
constraints bound each to one period of its clock from the port, without a
hold check, and the chip's constraints should do the same.

3.3 Agreement with Flat Timing
------------------------------

``make test-views`` times every port arc of ``hilsar_acq`` on both final
netlists at each corner, one corner a session, with the models'
constraints, and reads the same arcs out of the models. It times them twice,
on the SPEF that the models were written with and on the sign-off's, and
both comparisons must pass. The flat timing reads revision 0.1.4 of the
standard cells, as the models do. An arc passes within 3 ps plus 0.3% of its
value. Input arcs are read at their first table entry, so they carry no
interpolation error. Output arcs are read between the first two load
points, where the curvature of the tables keeps the error under 1 ps. Arcs
through the partition carry the partition model's own error, and the
largest difference is one of them, -4.1 ps on the 4.33 ns early
clock-to-output arc of ``test_scan_out[4]`` at the slow corner, where the
tolerance is 16 ps (3 ps plus 0.3% of 4.33 ns). A driving cell left in the
constraints moved every clock-to-output arc by 18 to 68 ps (timed flat with
the drivers kept, on the layouts of runs 12 and 13), more than the
tolerance at every corner. That was not measured again in this build.

The worst differences, model minus flat, on the layouts of runs 23 and 24
and the sign-off's parasitics, are listed below (``make test-views`` in the
clean build). The models' own SPEF gives the same figures, because it
differs from the sign-off's only in its date.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
   * - slow
     - -0.3 ps
     - +0.4 ps
     - +1.2 ps
     - -4.1 ps
   * - typ
     - -0.3 ps
     - +0.4 ps
     - +0.9 ps
     - -2.9 ps
   * - fast
     - -0.2 ps
     - +0.2 ps
     - +0.8 ps
     - -1.6 ps

Each corner compares 160 setup, 154 hold and 144 clock-to-output arcs of
each kind, and every one passed. In the same run the comparison failed as
intended on a setup arc of ``in_valid`` moved by 0.1 ns (100 ps over a
tolerance of 5.7 ps) and on the slow model given as the fast one.

4 Clocks and Insertion Delay
============================

The chip's tree drives ``clk`` and ``apb_pclk`` at the north edge. The block's
own trees reach its registers and SRAMs after the insertion delays listed
below, nominal, from ``make test-views`` on the layouts of runs 23 and 24.
The earliest and latest equal the models' clock tree arcs within 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
   * - ``clk``
     - slow
     - 1.726 ns
     - 2.340 ns
     - 2.542 ns
   * - ``clk``
     - typ
     - 1.110 ns
     - 1.502 ns
     - 1.646 ns
   * - ``clk``
     - fast
     - 0.757 ns
     - 1.026 ns
     - 1.145 ns
   * - ``apb_pclk``
     - slow
     - 0.367 ns
     - 0.377 ns
     - 0.385 ns
   * - ``apb_pclk``
     - typ
     - 0.233 ns
     - 0.241 ns
     - 0.247 ns
   * - ``apb_pclk``
     - fast
     - 0.161 ns
     - 0.168 ns
     - 0.174 ns

The chip's tree should balance the block's clock pins to the mean insertion
delay of the table at each corner, so that the block's registers are
clocked with the chip's own. The earliest arrivals of ``clk`` are the
SRAMs, which are tapped ahead of their registers by design, 0.519 ns in
the top and 0.491 ns in the partition at the slow corner (``make
test-flat``). The port budgets (2.9 ns on the west
and east edges and the other ``clk`` ports, 10 ns on APB) count from the
mean clock arrival at the top's registers. On its 2,707 flops ``make
test-flat`` gives that mean as 2.638 ns, late at the slow corner, and
1.012 ns, early at the fast corner, both derated.

``make test-flat`` times both levels flat in every mode at the slow and fast
corners, on the netlists and parasitics of runs 23 and 24 and on revision
0.1.4 of the standard cells, and passes. Its worst setup slack is
+0.117 ns, on the path of Section 3.1, and its worst hold slack +0.055 ns.
Across the ``u_sweep`` boundary its worst setup slack is +0.822 ns and its
worst hold slack +0.204 ns.

5 Supplies and Power
====================

5.1 Feed Points
---------------

The chip grid feeds each rail at five points on TopMetal2, which are the
sign-off's power sources in the ``[power]`` table of
``signoff/hilsar_acq.toml``. ``flow/hilsar_acq/pdn.tcl`` writes them to
``build/hilsar_acq/feed_points.txt``, and in the clean build that file
gives the same points as the table. Their places, in um from the block's
origin, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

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

VDD_AO is fed over the always-on band and VDD_SW over the partition. VSS
returns the current of both domains, so two of its points lie over the band
and three over the partition.

5.2 Power and IR Drop
---------------------

The power of each rail at the typical corner is listed below. With the
sweep running, it comes from the workload runs of the two sign-off runs.
Run 24 takes the top's own instances from the workload run of the top's
testbench, 22.38 mW in sum, and counts the partition with the 30.22 mW of
run 23, as its note says ("each acq_sweep counts with the 30.22 mW of its
own run"). Run 23 takes that figure from the workload run of the
partition's own testbench (``tb/tb_acq_sweep.sv``), one capture and one
sweep with random data on the inputs that are not qualified. VDD_SW
therefore carries run 23's 30.22 mW, VSS run 24's total of 52.60 mW, and
VDD_AO their difference. The IR analyses of run 24, which the hand-off
holds as ``ir/hilsar_acq_RAIL.log``, give the same three figures to three
digits (22.4, 30.2 and 52.6 mW).

The random data toggle the partition more than the top's traffic does.
The figures of VDD_SW and VSS are therefore upper estimates. In run 21 the
partition was measured in place, on the top's testbench, at 16.35 mW, and
the top's total in that build was 38.73 mW.

With VDD_SW off the figure is an estimate from run 24's power of each
instance (``power/instances.tsv`` of the run), which no report of the
hand-off gives. It sums the top's instances, 22.38 mW, less the sweep
clock's gate ``u_rail.u_sw_clock_gate`` and the buffer that it drives into
the partition (``clkbuf_0__0955_``), 0.04 mW together, which stop with the
rail. The rest of the top is taken at its activity with the sweep running.
The SRAM share rests on the kit's SRAM Liberty and is an estimate too.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Sweep running
     - VDD_SW off (estimate)
   * - VDD_AO
     - 22.38 mW
     - 22.34 mW
   * - VDD_SW
     - 30.22 mW
     - 0
   * - VSS
     - 52.60 mW
     - 22.34 mW

The static IR drop of each rail at the workload's power is listed below for
each level at its worst point. The drops of the two levels add, and their
sum at 1.25 times the power must stay within the requirement's 2% of the
supply. The figures come from the voltage maps of runs 23 and 24, which
``make handoff`` adds up in ``ir/RAIL.txt`` of the clean build's hand-off.
Each level's drop is that of its own run, so the partition's rests on its
30.22 mW. The power column of ``ir/RAIL.txt`` gives each level's total
power, not the rail's, which is why the top shows 52.60 mW on every rail.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - ``hilsar_acq``
     - ``acq_sweep``
     - Sum at 1.25 times
     - Limit
   * - VDD_AO
     - 0.0689%
     - none
     - 0.0861%
     - 2%
   * - VDD_SW
     - 0.0212%
     - 0.0515%
     - 0.0909%
     - 2%
   * - VSS
     - 0.0960%
     - 0.0500%
     - 0.1825%
     - 2%

The 2% at 1.25 times the power is 1.6% at the workload's power. The
sign-off runs hold the top to 1.0% of it and the partition to 0.6%.

6 Power Intent and Rail Sequence
================================

6.1 Power Intent
----------------

The power intent declares PD_AO on VDD_AO and PD_SW on VDD_SW, with one
isolation strategy that clamps every output of ``u_sweep`` to 0 in the
always-on logic. The clamps are ordinary gates of the top, which the
strategy names by ``set_isolation -instance``, so no tool has to insert
isolation cells. The power intent is kept in the two files listed below,
which the hand-off holds under ``upf/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``upf/hilsar_acq_rtl.upf``
     - Power intent of the RTL, a copy of ``constraints/hilsar_acq.upf``.
       The strategy names the twelve ``acq_clamp`` instances
       ``u_rail/u_clamp_*`` and their enable ``u_rail/iso_open``, which is
       low while the partition is isolated.
   * - ``upf/hilsar_acq.upf``
     - Power intent of the final netlist, which the chip's tools read with
       the hand-off netlist (``make hilsar_acq-upf``). The strategy names
       the gate that clamps each of the 166 partition outputs and the net
       of their enable.

``make hilsar_acq-upf`` writes the second file with ``flow/upf_netlist.tcl``
from the first and the top's final database, so it is written again for
every layout of the top. The supplies, domains and power states are copied
unchanged, and only the strategy's isolation signal, sense and instances
are replaced. The script follows each output pin of ``u_sweep`` through
buffers and delay cells to the gates that it reaches, and judges each gate
by the cells' Liberty functions. A clamp has no input other than the data
and the enable, which must be a function of ``u_rail.iso_open_q`` and
``test_mode`` alone. Its output must be 0 while both are low and follow the
data in every other state. All clamps must be enabled from one net behind
buffers and inverters, which becomes the isolation signal. The script stops
without writing the file when an output reaches a port, a flop, other logic
or nothing before its clamp.

The top's placement marks the 166 gates on the partition's outputs
dont_touch before any repair, so that repair cannot merge a clamp with the
logic behind it. Repair can still place buffers and delay cells ahead of a
clamp, and the script follows them. The clamps of the clean build's top
layout, which run 24 signed off, are listed below (``make hilsar_acq-upf``).
Every one of the 166 outputs reaches a clamp of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 12 16

   * - Clamp cell
     - Data pin
     - Enable pin
     - Outputs
     - Through a delay cell
   * - ``sg13g2_and2_1``
     - A (157), B (1)
     - the other input, high while open
     - 158
     - 3
   * - ``sg13g2_nor2b_1``
     - B_N
     - A, low while open
     - 6
     - 1
   * - ``sg13g2_nor2b_2``
     - B_N
     - A, low while open
     - 2
     - 0

The four delay cells (two ``sg13g2_dlygate4sd1_1`` and two ``sd2_1``) were
placed by hold repair, and five other outputs pass a buffer ahead of their
clamp. The enable net is ``u_rail._001_``, the output of the NOR gate
``u_rail._078_`` (``sg13g2_nor2_2``) of ``u_rail.iso_open_q`` and
``test_mode``. The netlist's strategy therefore isolates while that net is
high, where the RTL's isolates while ``u_rail/iso_open`` is low. Synthesis
names the net and the gates, so the names change with every synthesis of
the top. ``make test-iso-netlist`` passes on the final netlists of the clean
build. With VDD_SW off, no always-on flop of the 2,841 and no output port
bit of the 94 became unknown. 216 of the flops were unknown already before
the partition was, and those are not judged.

6.2 Reading the Power Intent
----------------------------

``make test-upf`` runs ``flow/check_upf.tcl`` in one session of the layout
tool, the tool that places and routes the block. The session reads both
final netlists with the kit's typical Liberty and links them as one design.
These are the sign-off's exports where a sign-off run holds a level's final
layout, and otherwise the netlist that the flow wrote from the same
database. It then reads the power intent of the final netlist with the
layout tool's own ``read_upf``. The script wraps that reader's
``create_supply_set``, ``add_power_state``, ``create_power_domain`` and
``set_isolation`` to look names up itself, and takes ``-instance`` out of
``set_isolation`` before the reader sees it. Every domain element,
isolation signal, supply set and ``-instance`` pin that the file names must
be found, and any warning of the reader fails the check. The target first
shows the script of Section 6.1 stop on three faults planted in the
database (a clamp made an OR gate, a clamp enabled by another partition
output and an output left open), and the reading fail on a copy of the file
with the partition, the enable, the isolation supply and one clamp pin
misspelt. The planted faults first release the dont_touch of the gate that
they change. The RTL's power intent is not read on the netlists, because it
names RTL objects. Its supplies, domains and power states are read in the
netlist's file, which holds them unchanged.

In the clean build, ``make test-upf`` read the file on the netlists that
runs 23 and 24 exported, which are the hand-off netlists, and passed. Each
planted fault failed as intended. ``make hilsar_acq-upf`` splits the RTL's
file into commands as text and reads it into no tool, and neither the
sign-off nor the simulations read power intent. The layout tool's reader is
therefore the only one that has parsed the file. No simulator, equivalence
checker or tool of the chip's flow has read it.

The layout tool's reader leaves the following unchecked:

- It has no ``-instance``, so it neither finds the clamps nor relates them
  to the isolation signal. The check looks their pins up by name, and only
  the script of Section 6.1 proves their function and enable, on the
  database that it reads.
- It does not look up domain elements or the isolation signal in the
  netlist, and it takes a power state or an isolation supply of a supply
  set that was never created without a warning. The check looks these
  names up itself.
- It takes any clamp value, location and power state expression. Copies
  of the file with a clamp value of 7, with a location ``nowhere``, or
  with the ON states of SS_AO and SS_SW written as ``power == VDD_XX``
  each passed ``flow/check_upf.tcl`` without a message. These copies were
  tried on an earlier layout of the top and not in this build. The script
  of Section 6.1 checks the clamp value against the gates, derives the
  sense and takes clamps in the parent only, but nothing checks the
  states, which are copied from the RTL's file.
- It does not relate the domains to the supplies of the cells. That the
  clamps are supplied from VDD_AO, and that PD_SW holds only the
  partition, is not checked by reading the power intent.

6.3 Rail Sequence
-----------------

The rail is brought down and up as follows.

1. After ``rst_n`` the domain comes up by itself once ``rail_pwr_good`` is
   high, and ``RAIL_STATUS.ready`` (0x064, bit 3) rises.
2. Software waits for ``rail_lock``, then sets ``RAIL_CTRL.pd_req`` (0x060,
   bit 0). Isolation engages, the switched reset asserts and the sweep clock
   stops.
3. ``rail_off_ok`` rises, also seen as ``RAIL_STATUS.off_ok`` (bit 5).
4. The chip lowers ``rail_pwr_good`` and cuts VDD_SW.
5. To bring the domain back, software clears ``pd_req``, and the chip
   restores VDD_SW and then raises ``rail_pwr_good``, in either order
   against the register write.

The chip's rules, which the specification gives in its Section 9.3, are
these:

- VDD_SW is never cut before ``rail_off_ok`` is high.
- ``rail_pwr_good`` falls before VDD_SW is cut, and within 48 ``clk``
  cycles of the chip sampling ``rail_off_ok`` high.
- ``rail_pwr_good`` rises only once VDD_SW is within its limits.

``rail_pwr_good`` passes a two-flop synchronizer, and ``rail_off_ok`` is held
low while ``test_mode`` is high, so VDD_SW stays on through scan.

7 Test
======

7.1 Scan
--------

Scan shifts with ``test_mode`` and ``test_scan_en`` at 1, at 25 MHz (40 ns)
on both ``clk`` and ``apb_pclk``. Chains 4 to 7 leave the partition through
its clamps, which ``test_mode`` holds open. The chains and their lengths on
the final netlists of the clean build (``make test-scan-shift``) are listed
below. ``make test-floorplan-top`` counts the same lengths for chains 0 to
3 on the top's placed and final layouts.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 18

   * - Chain
     - Level
     - Clock
     - Flops
   * - 0
     - ``hilsar_acq``
     - ``clk``
     - 903
   * - 1
     - ``hilsar_acq``
     - ``clk``
     - 903
   * - 2
     - ``hilsar_acq``
     - ``clk``
     - 901
   * - 3
     - ``hilsar_acq``
     - ``apb_pclk``
     - 134
   * - 4
     - ``acq_sweep``
     - ``clk``
     - 952
   * - 5
     - ``acq_sweep``
     - ``clk``
     - 952
   * - 6
     - ``acq_sweep``
     - ``clk``
     - 952
   * - 7
     - ``acq_sweep``
     - ``clk``
     - 950

The longest chain takes 952 shift cycles, 38.1 us, to load. Every chain
flushed without a wrong or unknown bit with ``rail_pwr_good`` high and with
it low. VDD_SW must be on for chains 4 to 7, and ``rail_pwr_good`` may be
at either level.

7.2 Memory BIST
---------------

Memory BIST runs March C- on all ten SRAMs at once, with ``test_mode`` at 0.
A run goes as follows.

1. Release ``rst_n`` and wait for ``RAIL_STATUS.ready``. A run started
   without it skips the partition's eight SRAMs and reports them as not
   tested.
2. Write 1 to ``BIST_CMD.start`` (0x070, bit 0), or raise
   ``test_bist_start``.
3. Wait for ``test_bist_done`` or ``BIST_STATUS.done`` (0x074, bit 1).
4. Read ``test_bist_fail`` or ``BIST_STATUS.fail`` (bit 2), then
   ``BIST_MAP`` (0x078) for the failing and untested SRAMs and
   ``BIST_FIRST`` (0x07C) for the first failing SRAM, address and element.
5. Reload the coefficients, which BIST overwrites.

A run takes 2,575 ``clk`` cycles, 18.4 us at 140 MHz, from the last ``clk``
edge that samples ``test_bist_start`` low to the first that samples
``test_bist_done`` high, on the final netlists of the clean build
(``make test-bist-netlist``). The same count holds in its four runs, a clean
one and three with faults planted in a top macro, a partition macro and both.

8 Checks for the Chip
=====================

The block's sign-off does not judge the following, and the chip must check
them:

- The rail sequence of Section 6.3, in the chip's power controller and its
  verification, because the block cannot see VDD_SW.
- The power intent of the final netlist as the chip's tools read it, on
  the hand-off netlist. Only the layout tool's reader has read it, in
  ``make test-upf`` on the netlists of runs 23 and 24 (Section 6.2), and
  that reader leaves the points of Section 6.2 unchecked. OpenROAD's own
  UPF reader stops at the first line, since it knows no supply sets or
  power states.
- The partition's boundary on the chip's grid. The chip's TopMetal2 straps
  must reach the five feed points of each rail in Section 5.1, carry VDD_SW
  only over the partition, and keep the chip's drop within its share.
- The hold of the asynchronous inputs of Section 3.2 and every port budget,
  with the chip's own uncertainty and derates on the models. The models
  rest on revision 0.1.4 of the standard cells and the block's sign-off on
  revision 0.1.3 (Section 3.1).

9 Release 1.1
=============

9.1 Change
----------

Release 1.1 adds a hysteresis to the lock detector. ``LOCK_CFG[31:24]`` is
``hysteresis`` (read-write, reset 0, unsigned, in LSBs of the metric).
While ``live_lock`` is 1, a block keeps it at a value of at least
``threshold`` - ``hysteresis``, so a metric that hovers at the threshold no
longer toggles ``rail_lock`` from block to block. The specification's
Section 5.9 and the interface's Sections 3.2 and 4 give the rule, the
cycles in which LOCK_CFG is taken and the outcome of a write in mid-block.
With ``hysteresis`` 0 the block behaves as release 1.0, which reads the
field as 0. Software must write bits 31:24 as the hysteresis and not as
the sign of a negative ``threshold``, and can tell the releases apart by
writing the field and reading it back, since the ID register is the same.

The rail sequence of Section 6.3 is unchanged. Software waits for
``rail_lock`` before it sets ``pd_req``, and the chip waits for
``rail_off_ok`` before it cuts VDD_SW. The hysteresis only keeps
``rail_lock`` steadier while software waits.

The change was made as an ECO on release 1.0's routed top
(``flow/hilsar_acq/eco1.tcl``, record ``runs/27_eco1.rst``). The partition,
its GDS and views are release 1.0's, and the top's ports, pins, outline,
placement and clock tree are frozen except for the changed cells. Its
sign-off runs are run 27 (whole, recorded) and run 28 (release bars), and,
after the bench gained a run for a window written in mid-block, run 32
(whole, recorded) and run 33 (release bars, design at commit 86a66ba) on
the same layout, all SIGNOFF PASS. Release 1.1 is the state of run 33,
commit f04604f.

9.2 Views
---------

``make handoff`` now writes release 1.1's hand-off into ``build/handoff``,
and ``make handoff-1.0`` writes release 1.0's into ``build/handoff_1.0``.
Both hold the 44 files of Section 2. The views of release 1.1 that equal
release 1.0's by SHA-256, and those that replace them, are listed below,
as the working build's hand-off after run 28 gave them, and again after
run 33. The committed
copies of the top's views are in ``views/hilsar_acq_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Against 1.0
     - Files
   * - Equal (19)
     - ``lef/hilsar_acq.lef`` (ports, pins and outline frozen), every file
       of ``acq_sweep`` (GDS, netlists, LEF, Liberty, SPEF, IR reports and
       its sign-off report), the top's VDD_SW IR report (that rail feeds
       only the partition), and ``upf/hilsar_acq_rtl.upf``
   * - Replaced (22)
     - ``gds/hilsar_acq.gds``, ``netlist/hilsar_acq.v`` and ``.pg.v``,
       ``lib/hilsar_acq_*.lib``, ``spef/hilsar_acq_*.spef``, the four
       ``sdc/hilsar_acq_MODE.sdc``, ``upf/hilsar_acq.upf``, the top's
       VDD_AO and VSS IR reports, the three summed ``ir/RAIL.txt`` and the
       top's sign-off report
   * - Made anew (3)
     - ``summary.txt``, ``MANIFEST.tsv``, ``MANIFEST.sha256``

The hand-off SDC differs in its port budgets' reference pins. The budgets
count from the mean arrival of the clock tree at the port registers, and
the eight new flops moved that mean to another register. The netlist's
UPF differs in its header, which names the ECO's database; its clamps and
enable are those of release 1.0.

9.3 Figures
-----------

The top's figures of release 1.1 are listed below against release 1.0's.
Those of release 1.1 come from run 27 and from the project's own checks on
the ECO's layout in the working build, and the summed drops from the
hand-off after run 28. Runs 31 to 33 on the same layout gave the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, every mode, slow corner
     - +0.370 ns
     - +0.261 ns, on the lock decision
   * - Hold slack, every mode, fast corner
     - +0.091 ns
     - +0.091 ns
   * - Flat setup and hold, both levels (kit Liberty 0.1.4)
     - +0.117 ns, +0.055 ns
     - +0.063 ns, +0.054 ns
   * - Top's views against flat timing
     - worst -4.1 ps
     - worst -4.1 ps
   * - Hand-off SDC against the sign-off
     - within 1.1 ps
     - within 1.1 ps
   * - Power at the workload, typical corner
     - 52.60 mW
     - 52.67 mW
   * - IR drop of the top, VDD_AO, VDD_SW, VSS
     - 0.069%, 0.021%, 0.096%
     - 0.069%, 0.021%, 0.096%
   * - Both levels added at 1.25 times the power, VDD_AO, VDD_SW, VSS
     - 0.086%, 0.091%, 0.183%
     - 0.086%, 0.091%, 0.183%
   * - Scan chains 0 to 3 of the top
     - 903, 903, 901, 134 flops
     - 907, 907, 901, 134 flops

The power and drops of VDD_SW and VSS rest on the partition's own workload
run, as in Section 5.2, and are upper estimates.

10 Release 1.2
==============

10.1 Change
-----------

Release 1.2 has release 1.1's function, ports and register map. Its RTL
adds clock gates to the register banks that load on a qualifier, and both
levels were synthesized, placed, clocked and routed again with designed
reset, scan-enable and tie trees and a new repair policy
(``doc/release_1_2.rst``, record ``runs/37_release_1_2.rst``). Software
and the rail sequence of Section 6.3 are unchanged, and the testbenches of
release 1.1 pass on the new RTL to the cycle. The top's RTL also mends
eight faults through which it broke a rule of the interface or the
specification (records ``runs/45_rtl_faults.rst`` and
``runs/50_seed_load.rst``). The top's layout of runs 52 and 53 includes
them.

For the chip these things are unchanged: the top's outline, pins, pin
positions and pin order (``lef/hilsar_acq.lef`` differs from release
1.1's only in the antenna figures of its pins, which follow the new
routing), the partition's outline and fence, the feed points, the power
intent and its clamps, the scan chains' ports and the BIST interface.

10.2 What Changes for the Chip
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Timing views
     - Every arc of the top's Liberty is new. The top's clock insertion
       delay at the slow corner is 3.06 ns at the mean register (flat), and the
       partition's registers are balanced against the top's within 0.04 ns
       of their mean (3.08 ns flat) (Section 4).
   * - Power
     - 33.41 mW at the workload, of which 20.37 mW in the partition, against
       52.67 mW. The drops of Section 5.2 fall with it.
   * - Reset insertion
     - The core reset reaches its 1,184 pins through a tree of four buffer
       levels, and the partition's reset port its 973 pins through four,
       where release 1.1 had chains of up to 19 and 30 buffers. The flat
       recovery slack at the slow corner is 4.86 ns for the core reset and
       3.03 ns for the partition's reset port.
   * - Hold at the input ports
     - The registers behind ``in_*`` keep 0.1 ns of hold slack against
       the top's mean clock arrival, so that the sample inputs' budget of
       0 ns minimum input delay holds against the mean of both levels.
   * - Clock gates
     - 65 gates in the top and 79 in the partition, each an
       ``sg13g2_slgcp_1`` with its test enable on the scan enable. Scan
       shift clocks every flop.

10.3 Figures
------------

The figures of release 1.2 are listed below against release 1.1's. Those
of release 1.2 come from runs 52 and 53, the whole sign-off of the
partition and the top in a clean clone of commit 13c1f8c, and from the
project's own checks and the hand-off in that clone. Release 1.1's
hand-off was rebuilt for the comparison by ``make release-1.1`` (run 51).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack of the top, every mode, slow corner
     - +0.261 ns
     - +0.608 ns (run 53)
   * - Hold slack of the top, fast corner
     - +0.091 ns
     - +0.051 ns (run 53)
   * - Flat setup and hold, both levels
     - +0.063 ns, +0.054 ns
     - +0.382 ns, -0.003 ns at the fast corner on a scan path inside the
       partition, which the partition alone meets by +0.022 ns
   * - Flat recovery, core reset and partition's reset port
     - 0.82 ns, slowest reset
     - 4.86 ns and 3.03 ns
   * - Top's views against flat timing
     - worst -4.1 ps
     - every arc within 3 ps + 0.3% (``make test-views``)
   * - Hand-off SDC against the sign-off
     - within 1.1 ps
     - within 0.5 ps
   * - Power at the workload, typical corner
     - 52.67 mW
     - 33.41 mW, of which 20.37 mW in the partition
   * - Both levels added at 1.25 times the power, VDD_AO, VDD_SW, VSS
     - 0.086%, 0.091%, 0.183%
     - 0.044%, 0.081%, 0.152%
   * - Scan chains 0 to 3 of the top
     - 907, 907, 901, 134 flops
     - 920, 920, 918, 134 flops

The hand-off of release 1.2 holds the 44 files of Section 2. Against
release 1.1's manifest, ``upf/hilsar_acq_rtl.upf`` is equal and the other
40 files differ, the top's LEF in its antenna figures alone.
