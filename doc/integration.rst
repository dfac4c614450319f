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

Most figures in these notes come from one clean build of commit 006e948,
whose whole sign-off runs are run 17 for ``acq_sweep`` and run 18 for
``hilsar_acq``. The top was then laid out again at commit 3525528, in the
working build with run 17's partition, to hold the isolation clamps through
repair (Section 6.1). The power intent of the final netlist and the scan,
BIST and isolation checks (Sections 6 and 7) are given for that layout. Run
19, the top's whole sign-off run on it, stopped while DRC was running and
wrote no report, and ``make test-flat``, ``make test-views`` and ``make
handoff`` were not run on it. The power, IR drop, timing model and flat
timing figures therefore belong to run 18's layout. Each figure names the
run, layout or make target that gave it.

The block is not signed off. Run 17 ends in SIGNOFF OPEN on the
partition's mutant score (25 of 30 mutants caught, 26 needed), and run 18
in SIGNOFF OPEN on ``levels``, which waits for a partition run that passes.
Every other check that applies passes in both runs. On run 18's layout,
timing repair had merged one clamp with the gate behind it. The flow now
holds the clamps (Section 6.1), and on the layout of commit 3525528 the
netlist's power intent is written and ``make test-upf`` passes. No hand-off
has been made of that layout yet, because it has no finished sign-off run.

2 Hand-off Views
================

``make handoff`` collects the views of the build into ``build/handoff/``.
Each file is held to the layout that the sign-off runs judged, and
``MANIFEST.tsv`` gives its SHA-256, its source and how it was matched. No
hand-off folder has been written yet. For runs 17 and 18 the hand-off
stopped on the missing power intent of the final netlist (Section 6.1), and
the top's later layout has no finished sign-off run to hold the files to.
The files that ``flow/handoff.py`` collects are listed below, with LEVEL
for ``hilsar_acq`` and ``acq_sweep``.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - File
     - Contents
     - Source
   * - ``gds/LEVEL.gds``
     - Layout of each level, the top with the partition merged in
     - the final layout that the run read
   * - ``netlist/LEVEL.v``
     - Netlist for timing
     - the sign-off's export
   * - ``netlist/LEVEL.pg.v``
     - Netlist with supply pins, for LVS
     - the sign-off's export
   * - ``lef/LEVEL.lef``
     - Abstract
     - ``flow/views.tcl``
   * - ``lib/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at each corner (Section 3)
     - ``flow/views.tcl``
   * - ``spef/LEVEL_CORNER.spef``
     - Parasitics at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - the sign-off's extraction
   * - ``sdc/hilsar_acq_MODE.sdc``
     - Constraints of ``func``, ``func_swoff``, ``bist`` and ``shift``,
       written after the clock tree with the port budgets resolved
     - ``flow/handoff_sdc.tcl``
   * - ``upf/hilsar_acq.upf``
     - Power intent of the final netlist (Section 6.1)
     - ``make hilsar_acq-upf``
   * - ``upf/hilsar_acq_rtl.upf``
     - Power intent of the RTL (Section 6.1)
     - ``constraints/hilsar_acq.upf``, as committed
   * - ``ir/LEVEL_RAIL.voltage.csv``, ``.log``, ``ir/RAIL.txt``
     - Static IR drop of each rail
     - the sign-off's IR analysis
   * - ``signoff/LEVEL_report.json``
     - Sign-off report of each level
     - the sign-off run
   * - ``summary.txt``, ``MANIFEST.tsv``, ``MANIFEST.sha256``
     - Verdicts, drops and file list
     - ``make handoff``

3 Timing Models
===============

3.1 Libraries
-------------

``flow/extract.tcl`` reads each level's final DEF with the technology
LEF's via resistances and extracts it in OpenROAD, with the sign-off's
extractor and rules. The SPEF that it writes equals the sign-off's byte for
byte, apart from the date. The rules are nominal, so the slow and fast
corners scale every capacitance by 1.12 and 0.88 through the SPEF's unit,
as the sign-off does. ``flow/views.tcl`` then writes each level's Liberty
model in a session of its own for each corner, on the final layout and that
SPEF. The top's model holds the partition through the partition's model of
the same corner. The libraries behind each corner are listed below.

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

The flow and the models read the standard-cell Liberty of the PDK
(``libs.ref/sg13g2_stdcell``, revision 0.1.4). The sign-off reads the flow
platform's copy, revision 0.1.3, whose tables differ for about ten cells
(``a21oi``, ``a22oi``, ``nand4``, ``nor4``, ``o21ai`` and the reset and scan
flops). Both read the same SRAM Liberty. Timed flat with revision 0.1.3,
the top's port arcs differed from its models by up to 32 ps on functional
ports and 85 ps on scan ports, both at the slow corner (``make test-views``
with ``VIEW_CELL_LIBERTY=platform`` on the layouts of runs 12 and 13). This
comparison was not repeated on the layouts of runs 17 and 18.

The models need no sign-off run, and models written on any final layout
carry the sign-off's parasitics. The router's own extraction is not used.
It gave 3% more capacitance than the sign-off's, split otherwise between
coupling and ground, and port arcs up to 20 ps away from flat timing on
functional ports and 67 ps on scan ports. The first models, on a via
resistance estimated at 2 ohms and without the corner scales, were up to
0.31 ns away at the slow corner.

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
both comparisons must pass. An arc passes within 3 ps plus 0.3% of its
value. Input arcs are read at their first table entry, so they carry no
interpolation error. Output arcs are read between the first two load
points, where the curvature of the tables keeps the error under 1 ps. Arcs
through the partition carry the partition model's own error, and the
largest difference is one of them, +5.8 ps on the 5.02 ns clock-to-output
arc of ``test_scan_out[5]`` at the slow corner, where the tolerance is
18 ps. A driving cell left in the constraints moved every clock-to-output
arc by 18 to 68 ps (timed flat with the drivers kept, on the layouts of
runs 12 and 13), more than the tolerance at every corner.

The worst differences, model minus flat, on the layouts of runs 17 and 18
and the sign-off's parasitics, are listed below (``make test-views``). The
models' own SPEF gives the same figures, because it differs from the
sign-off's only in its date.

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
     - +5.8 ps
     - -3.7 ps
   * - typ
     - -0.3 ps
     - +0.4 ps
     - +1.0 ps
     - -1.9 ps
   * - fast
     - -0.2 ps
     - +0.3 ps
     - +0.8 ps
     - -1.2 ps

Each corner compares 160 setup, 154 hold and 144 clock-to-output arcs of
each kind. The target also shows the comparison fail on a setup arc moved by
0.1 ns and on the slow model given as the fast one. The top's models were
written again on its layout of commit 3525528, and ``make test-views`` has
not run on them.

4 Clocks and Insertion Delay
============================

The chip's tree drives ``clk`` and ``apb_pclk`` at the north edge. The block's
own trees reach its registers and SRAMs after the insertion delays listed
below, nominal, from ``make test-views`` on the layouts of runs 17 and 18.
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
     - 1.717 ns
     - 2.334 ns
     - 2.532 ns
   * - ``clk``
     - typ
     - 1.102 ns
     - 1.496 ns
     - 1.636 ns
   * - ``clk``
     - fast
     - 0.751 ns
     - 1.021 ns
     - 1.137 ns
   * - ``apb_pclk``
     - slow
     - 0.365 ns
     - 0.375 ns
     - 0.383 ns
   * - ``apb_pclk``
     - typ
     - 0.232 ns
     - 0.240 ns
     - 0.246 ns
   * - ``apb_pclk``
     - fast
     - 0.161 ns
     - 0.167 ns
     - 0.172 ns

The chip's tree should balance the block's clock pins to the mean insertion
delay, so that the block's registers are clocked with the chip's own. The
earliest arrivals of ``clk`` are the SRAMs, which are tapped ahead of their
registers by design, 0.52 ns in the top and 0.49 ns in the partition at
the slow corner (``make test-flat``). The port budgets (2.9 ns on the west
and east edges and the other ``clk`` ports, 10 ns on APB) count from the
mean clock arrival at the top's registers. On its flops ``make test-flat``
gives that mean as 2.634 ns, late at the slow corner, and 1.008 ns, early
at the fast corner, both derated.

``make test-flat`` times both levels flat in every mode at the slow and fast
corners, on the netlists and parasitics of runs 17 and 18, and passes. Its
worst setup slack is +0.214 ns and its worst hold slack +0.042 ns.

5 Supplies and Power
====================

5.1 Feed Points
---------------

The chip grid feeds each rail at five points on TopMetal2, which are the
sign-off's power sources in the ``[power]`` table of
``signoff/hilsar_acq.toml``. ``flow/hilsar_acq/pdn.tcl`` writes them to
``build/hilsar_acq/feed_points.txt``. Their places, in um from the block's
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
sweep running, it is the sign-off's figure on the bench's workload run.
VSS carries run 18's total, VDD_SW run 17's, and VDD_AO their difference.
With VDD_SW off it is an estimate, from run 18's power of each instance.
It sums the top's instances, less the sweep clock's gate
``u_rail.u_sw_clock_gate`` and the buffer that it drives into the partition
(0.04 mW together), which stop with the rail. The SRAM share rests on the
kit's SRAM Liberty and is an estimate too.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Sweep running
     - VDD_SW off (estimate)
   * - VDD_AO
     - 22.49 mW
     - 22.45 mW
   * - VDD_SW
     - 16.35 mW
     - 0
   * - VSS
     - 38.84 mW
     - 22.45 mW

The static IR drop of each rail at the workload's power is listed below for
each level at its worst point. The drops of the two levels add, and their
sum at 1.25 times the power must stay within the requirement's 2% of the
supply. The figures come from the voltage maps of runs 17 and 18, which
``make handoff`` adds up in ``ir/RAIL.txt``. Since the hand-off of that
build stopped, the sums were taken with the same functions of
``flow/handoff.py`` on the two runs' maps.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - ``hilsar_acq``
     - ``acq_sweep``
     - Sum at 1.25 times
     - Limit
   * - VDD_AO
     - 0.069%
     - none
     - 0.086%
     - 2%
   * - VDD_SW
     - 0.012%
     - 0.024%
     - 0.044%
     - 2%
   * - VSS
     - 0.087%
     - 0.041%
     - 0.160%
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

On the top's layout of run 18 the script stopped at ``seed_score[22]``.
Timing repair had merged that output's clamp with the register file's gate
behind it into one ``sg13g2_and3_2`` (``remap4860``) of the data, the clamp
enable and ``u_rail.domain_ready``, so the output reached logic before any
clamp. The gate still gave 0 while the partition was isolated, and ``make
test-iso-netlist`` passed on the final netlists of runs 17 and 18, but no
file was written for that layout. The top's placement now marks the 166
gates on the partition's outputs dont_touch before any repair (commit
3525528). Repair can still place buffers and delay cells ahead of a clamp,
and the script follows them.

The clamps of the top's layout of commit 3525528 are listed below (``make
hilsar_acq-upf``). Every one of the 166 outputs reaches a clamp of its own.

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
the top. ``make test-iso-netlist`` passes on the final netlists of run 17
and of this layout.

6.2 Reading the Power Intent
----------------------------

``make test-upf`` reads the power intent of the final netlist with the
layout tool's ``read_upf`` on both final netlists, linked as one design.
These are the sign-off's exports where a sign-off run holds a level's final
layout, and otherwise the netlist that the flow wrote from the same
database. Every domain element, isolation signal, supply set and
``-instance`` pin that the file names must be found, and any warning of the
reader fails the check. The target first shows the script of Section 6.1
stop on three faults planted in the database (a clamp made an OR gate, a
clamp enabled by another partition output and an output left open), and
the reading fail on a copy of the file with the partition, the enable, the
isolation supply and one clamp pin misspelt. The RTL's power intent is not
read on the netlists, because it names RTL objects. Its supplies, domains
and power states are read in the netlist's file, which holds them
unchanged. The planted faults first release the dont_touch of the gate that
they change.

On the top's layout of commit 3525528, ``make test-upf`` passed on the
netlists that runs 17 and 19 exported, and each planted fault failed as
intended.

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
  each passed ``flow/check_upf.tcl`` without a message. The script of
  Section 6.1 checks the clamp value against the gates, derives the sense
  and takes clamps in the parent only, but nothing checks the states,
  which are copied from the RTL's file.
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
the final netlists of run 17 and of the top's layout of commit 3525528
(``make test-scan-shift``) are listed below. Runs 17 and 18 gave the same.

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

The longest chain takes 952 shift cycles, 38.1 us, to load. VDD_SW must be
on for chains 4 to 7, and ``rail_pwr_good`` may be at either level.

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

A run takes 2,575 ``clk`` cycles, 18.4 us at 140 MHz, on the final netlists
of run 17 and of the top's layout of commit 3525528 (``make
test-bist-netlist``), as on those of runs 17 and 18.

8 Checks for the Chip
=====================

The block's sign-off does not judge the following, and the chip must check
them:

- The rail sequence of Section 6.3, in the chip's power controller and its
  verification, because the block cannot see VDD_SW.
- The power intent of the final netlist as the chip's tools read it, on
  the hand-off netlist. ``make test-upf`` passed on the top's layout of
  commit 3525528 (Section 6.2), and the layout tool's reader leaves the
  points of Section 6.2 unchecked. OpenROAD's own UPF reader stops at the
  first line, since it knows no supply sets or power states.
- The partition's boundary on the chip's grid. The chip's TopMetal2 straps
  must reach the five feed points of each rail in Section 5.1, carry VDD_SW
  only over the partition, and keep the chip's drop within its share.
- The hold of the asynchronous inputs of Section 3.2 and every port budget,
  with the chip's own uncertainty and derates on the models.
