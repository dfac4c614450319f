=====================================================
Runs 14 to 18: One SRAM Wrapper, Exact Views, Closure
=====================================================

1 One SRAM Wrapper
==================

The three SRAM wrappers differed only in their data width, so they became
one, ``acq_sram``, whose ``WIDTH`` selects the kit macro under ``g_macro``
(commit 341ca53). Both levels were synthesized again and compared with the
netlists of runs 12 and 13. The comparison is listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, before and after
     - Flops, before and after
     - Flop names
     - Instance names
   * - ``acq_sweep``
     - 34,029 and 34,029, same cell types
     - 3,790 and 3,790
     - equal
     - equal but for ``g_macro`` in the eight macro paths
   * - ``hilsar_acq``
     - 26,658 and 26,658, same cell types
     - 2,840 and 2,840
     - equal
     - equal but for ``g_macro`` in the two macro paths

The clock-tree scripts found each SRAM's wrapper by cutting the last name
off the macro's path, which now ends in ``g_macro.u_macro``. The flow
library's ``sram_wrapper`` names it instead, and the 34 lines that both
clock-tree scripts repeated became ``repair_after_tree`` (commit 16dd6aa).
Both layouts came out equal to those of runs 12 and 13, line for line once
sorted, but for the macro names. The partition's views were byte for byte
the same.

The mutant draw moves with the RTL's text. On the new RTL, before any new
test, the partition caught 24 of 30 (control 17 of 20) and the top 26 of 30
(control 16 of 20). The partition's survivors were the same six as in run
12 under new numbers: 1, 11 and 18 (BIST enables in the wrappers), 4 (a
read on a register write), 16 (the capture-done flag) and 21 (a leading
one above the metric's range).

2 Run 14: Partition on the New RTL
==================================

The whole run of ``acq_sweep`` on the rebuilt layout ended in SIGNOFF OPEN
with 29 checks passed and mutants open at 24 of 30. Setup (+0.420 ns), hold
(+0.075 ns), IR drop (0.041%), power (16.35 mW) and the record all equal
run 12's. The partition also passed its new die-area goal (2,099,127 um2,
at most 2,100,000).

3 Run 15: The Views Were Off
============================

The top's whole run on its layout of commit a544df3 ended in SIGNOFF FAIL
on ``record``, with ``levels`` open::

   fail setup_slack_ns: 0.58842, recorded as 0.81029 (within 0.143)
   SIGNOFF FAIL hilsar_acq (not signed off): 29 passed; failed: record; open: levels

A new check of the project's own, ``make test-views``, times every port arc
of the top flat at each corner and compares it with the top's Liberty
views. It found the first views up to 0.31 ns away from flat timing on the
sign-off's parasitics. The views had been written on the router's
extraction, with the flow's via estimate of 2 ohms saved in every stage's
database and no corner scale, where the sign-off takes the technology LEF's
20 ohms and scales capacitance by 1.12 and 0.88. With the LEF's vias and
the scales (commit a544df3) the top was retimed on better partition views,
and its setup fell from +0.810 to +0.588 ns. The router's extraction was
still 3% above the sign-off's in capacitance, with another split between
coupling and ground, and the view check still failed with 719 arcs out of
tolerance, up to 20 ps at functional ports and 67 ps at scan ports. Flat
timing failed hold at the fast corner by 5 ps, on ``in_q[6]`` into
``u_live_in.sample_q[6]``, whose budget counted from a partition flop that
the flat mean had chosen.

The views now take their parasitics from ``flow/extract.tcl``, which
extracts the final DEF in OpenROAD, the sign-off's own extractor, and gives
the sign-off's SPEF to the byte but for the date (commit edb9b11). The
partition's views changed, so the top was laid out again on them.

4 Run 16: The Top on Exact Views
================================

A run of the top's timing checks alone (parasitics, slack, clocks and
electrical) on the new layout passed, and the two project checks that had
failed passed on it. The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, router-extracted views
     - Run 16, views on the sign-off's extraction
   * - Top setup, sign-off
     - +0.588 ns
     - +0.710 ns
   * - Top hold, sign-off
     - +0.065 ns
     - +0.087 ns
   * - ``make test-views``
     - 719 arcs out of tolerance
     - pass, every arc within 3 ps plus 0.3%
   * - ``make test-flat``, setup and hold
     - +0.115 and -0.005 ns
     - +0.214 and +0.042 ns

5 The Partition's Mutants
=========================

The sweep's timing is now stated to the cycle in the Interface section 1.3,
given by the reference model and checked by the bench (``sweep_edges``),
which caught survivor 16 (the sweep one cycle longer). A new register case
caught control mutant 110 (busy held after a count of 0). With these the
partition caught 25 of 30 and 18 of 20 in control logic, one short of the
26 needed. Each remaining survivor is listed below with its answer.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Answer
   * - 1, 11
     - A wrapper's read register also loads on a BIST read command
       without the enables
     - The set-aside analysis found a difference with the partition's
       ports free, but only when run again without its time limit; in the
       sign-off's own run it stopped at 20 s of CPU with no verdict (see
       the record of runs 20 to 22, Section 1). Every BIST read comes with ``bist_en`` and
       ``bist_men`` under the port rules of the Interface section 1.2, so
       no test within them reaches it. ``make test-mutant-ports`` shows
       every port equal in every cycle of the five bench runs.
   * - 18
     - A_BIST_MEN of the record SRAM held high
     - As above: the macro's BIST port is idle whenever ``bist_men`` is low
       under the port rules.
   * - 4
     - A register write to the snapshot also reads into its read register
     - As above: every use of that register reads the macro afresh first.
   * - 21
     - Leading-one position 22 of the metric gives 18
     - No input reaches it, since the metric is at most 2^21.
   * - 96, 106 (control)
     - ``lane_active`` updated outside SETUP, lane clocks stopped a cycle
       early after the last replay
     - Equivalent as far as any port shows; both within the control bar.

The pending row of ``acq_sweep`` states the miss. Three rounds of tests
(runs 08 to 10, run 10's bench, and this one) have not reached the bar,
and the rest needs stimulus outside the port rules, which no test of the
specified behaviour gives.

6 Runs 17 and 18: Clean Build
=============================

``make -j 2 signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran in a clean
clone of commit 006e948 with an empty build folder, from 04:56 to 06:51,
114 minutes 45 seconds. It rebuilt both levels from synthesis, ran the
whole sign-off of each and then the project's checks. Its verdict lines are
listed below::

   SIGNOFF OPEN acq_sweep (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN hilsar_acq (not signed off): 29 passed; open: levels; not applicable: lock, frozen, faults, record

``lock`` has nothing to compare in a clone outside the project's folder; it
passed in run 14. The layouts, netlists and SPEF equal those of the
working build (runs 14 and 16), and the recorded figures equal run 14's for
the partition. Every project check passed but one: ``make hilsar_acq-upf``
stopped on the final top, because timing repair at the clock-tree stage had
merged the clamp of ``u_sweep/seed_score[22]`` and the gate after it into
one ``sg13g2_and3_2`` (``remap4860``), so no gate clamps that output alone::

   MISS  u_sweep/seed_score[22] reaches logic before a clamp: sg13g2_and3_2 remap4860
   UPF FAIL: 2 misses, build/hilsar_acq/hilsar_acq.upf not written

The merged gate still gives 0 while the partition is isolated, and
``make test-iso-netlist`` passed on it, but the netlist's UPF could not be
written and ``make handoff`` stopped for the want of it.

7 Run 19: Clamps Held Through Repair
====================================

The top's placement now marks the 166 gates on the partition's outputs
dont_touch before any repair (commit 3525528), and the top was laid out
again. The UPF generator then named every clamp. The whole run of the top on
this layout, with ``--record``, is run 19, made in the working build after
the partition's run 17 had been copied into it. A clean build of this
commit was not run.

Run 19 passed every check that finished before the session ended, in the
order the sign-off ran them: rebuilt (8 of 8, the committed views equal the
fresh build), design, size, placement, structure, antenna, grid,
crossings, equivalence, parasitics, electrical, slack, corners, rtl, bench,
coverage, clocks, constrained, exceptions, sdc, macros, lvs, routing,
power, ir, gatesim and mutants. DRC was still running after 80 minutes,
against 40 in run 18, when the session ended, so ``levels``, ``goals`` and
``record`` were not reached and nothing was recorded. On the same layout
``make test-upf`` passed with all 166 clamps named, and the scan-shift,
BIST, isolation, kit-macro and floorplan checks passed. ``make test-flat``,
``make test-views`` and ``make handoff`` were not run on it.

8 What the Sign-off's Notes Leave Out
=====================================

Every ``note:`` line of runs 17 and 18, the mutant survivors aside
(Section 5), is listed below with what it left out or estimated and what
covers it, where anything does.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Note
     - Left out or estimated
     - Covered by
   * - ``lock``: no ../shared/lock in the clone
     - The locked limits were not compared in the clean build.
     - ``lock`` passed in run 14 in the working build.
   * - ``bench``: partition tested through the level above
     - The partition has no bench of its own. Its ports see only what the
       top drives.
     - ``make test-mutant-ports`` compares its ports cycle by cycle.
       Nothing tests the partition outside the top's port rules.
   * - ``coverage``: 7 (partition) and 47 (top) points in constant code
     - Code that parameters switch off is not counted.
     - Nothing. It cannot run with the chosen parameters.
   * - ``size``: cells inside acq_sweep not counted at the top
     - The top's cell ceiling counts the top alone.
     - The partition's own ``size`` check.
   * - ``equiv``, ``rtl``: only with scan enable 0, scan outputs not
       compared
     - Scan mode and the scan chains are not proved equal to the RTL.
     - ``make test-scan-shift`` flushes all eight chains on the final
       netlists.
   * - ``rtl``: 511 (partition) and 372 (top) compare points on 20,000
       random cycles
     - The Farrow products and the derotator's cosine bits are compared by
       simulation, not proved.
     - gatesim runs every bench run on both netlists. No proof covers them.
   * - ``structure``: three unread inputs listed
     - The listed inputs are not checked for use.
     - Their reasons in ``signoff/hilsar_acq.toml``.
   * - ``crossings``: shift mode not searched, inputs timed against a clock
       taken as synchronous, listed crossings not verified, structure only
     - Crossings in scan shift, the listed reset and APB crossings, Gray
       coding, pulse widths and data stability are not checked.
     - Each chain stays in one clock domain (``make test-floorplan-top``).
       The bench's reset and APB runs cover the listed crossings in
       simulation only.
   * - ``macros``: 256x48 and 256x32 not placed at the top
     - Their views are compared only in the partition's run.
     - The partition's ``macros`` check.
   * - ``routing``: some LEF58_ENCLOSURE rules skipped, non-default-rule
       nets held to the LEF's spacing
     - The router's own check misses those rules.
     - ``drc`` with the kit's deck passed on both levels. The wider spacing
       of the clock's non-default rule is not checked.
   * - ``power``: no glitch power, the partition counted with its own run
     - Power is a lower bound, and the partition's 16.35 mW comes from its
       run.
     - Nothing. The figures are estimates.
   * - ``ir``: static, with ideal supplies at the pins or feed points
     - Dynamic drop and the chip grid's own drop are left out.
     - The integration notes give the chip the block's drop per rail.
   * - ``drc``, ``lvs``: kit SRAMs and, at the top, the partition as black
       boxes
     - The inside of the kit's SRAMs is not checked.
     - ``make test-kit-macros`` shows each SRAM in the merged GDS equal to
       the kit's layout. The partition passed its own DRC and LVS.
   * - ``drc``: density not checked
     - Metal and active density.
     - Nothing in the project. Fill and density are left to the chip.
   * - ``corners``: nominal rules, slow and fast capacitance at 1.12 and
       0.88 times
     - Corner parasitics are estimated from nominal rules.
     - Nothing. The views use the same scales.
   * - ``slack``: the partition timed by its views, not flat
     - The top's timing rests on the partition's Liberty views.
     - ``make test-flat`` and ``make test-views``.
   * - ``constrained``: apb_presetn, rail_pwr_good, rst_n and
       test_bist_start by set_max_delay alone
     - No port budget on these asynchronous inputs.
     - Their synchronizers. The bench's reset runs.
   * - ``frozen``, ``faults``, ``levels`` (partition), ``rebuilt``
       (partition), ``record``
     - Nothing is frozen, no fault is planted, the partition has no
       hardened block or committed view, and the figures were written, not
       compared.
     - Not applicable.
