==================================================
Runs 27 to 36: ECO 1, Lock Hysteresis, Release 1.1
==================================================

1 Change and Patch
==================

ECO 1 adds ``LOCK_CFG.hysteresis`` (bits 31:24) to the lock detector
(specification, Section 5.9). Release 1.0's RTL, bench and scripts are
unchanged. ``eco/eco1`` holds three patches, which ``make eco1-src``
applies to a copy in ``build/eco1/src``. The copy's model writes every
vector file again, and each file of release 1.0 came out equal byte for
byte. The patched bench has the new run ``test=lock_hysteresis`` and takes
bits 31:24 of LOCK_CFG as writable in ``test=registers``. Release 1.0's
bench fails that run on the patched RTL, which design review finding H5
records, as a partial sign-off run of it showed::

   fail run/test=registers: BENCH FAIL registers: register 0x020 reads 0xffffffff, expected 0x00ffffff under mask 0xffffffff (cycle 2087)

The new run was written from the interface's text by someone other than
the RTL's author. It drives five vector cases from the patched model,
counts each of its 15 cases and fails if one did not occur, and checks
``rail_lock`` in every cycle, ``LIVE_MON`` and ``live_lock`` after every
block and LOCK_CFG after every write. On release 1.0's RTL it fails 17 of
its 553 checks: the read-back of bits 31:24, the blocks kept by the
hysteresis, ``rail_lock`` in 1,024 cycles of the band case, and three
cases that then do not occur. The cases whose outcome is the same in both
releases (``hysteresis`` 0, the ceiling, the floor and the restarts) pass
there, as they should.

The patched RTL was synthesized by the same script as release 1.0
(26,817 cells against 26,656). ``flow/eco_cones.py`` cut both syntheses at
every register, macro and port and gave the same random words to both. The
sinks whose words differ are the changed registers. It found 33 changed
sinks, the D pins of ``u_live_out.live_lock``, of
``u_regfile.access_rdata[31:24]`` (the read data) and of the eight new
``u_regfile.lock_hysteresis`` flops, and those flops' clock and reset pins.
Nothing else differs. The cones of the nine rewired D pins and the eight
new flops hold 247 gates of the patched synthesis. Gates whose output
words equal those of a layout gate, under uniform and biased words, are
taken from the layout and not copied.

The except list of the ECO's ``[frozen]`` table names the 116 cells that
the script removed, as ``flow/eco_except.py`` writes it from the script's
change list, and ``make eco1-check-except`` holds the two equal before the
ECO's sign-off. It was seen to fail on a copy of the configuration with
one name left out.

2 Goals
=======

The goals of ``signoff/hilsar_acq_eco1.toml`` are derived from the edit
list of the patch (``build/eco1/hilsar_acq/eco1_edits.txt``), as listed
below. They were written before the first whole sign-off run of the ECO
(run 27). The partial runs of Section 3 came earlier, and the bounds were
derived again once when the match against layout gates changed the cone
from 263 to 247 gates.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - Every start cell is locked while new cells are placed
   * - ``cells_added``
     - 319
     - 247 cone gates and 8 flops, and a quarter more for repair buffers,
       resized copies and diodes
   * - ``cells_removed``
     - 447
     - The cells of the nine rewired D pins' fan-in cones in release 1.0's
       final netlist, which bound what the change can leave dead
   * - ``nets_rerouted``
     - 1,232
     - The patch changes the pins of at most 477 nets (255 new, 173 that
       gain a load, 16 clock and reset leaves, 9 old D nets and 24 of
       scan), the old cones drive 447 more, and a third more is allowed for
       the incremental global route's reroutes around congestion

3 ECO Script Runs
=================

``flow/hilsar_acq/eco1.tcl`` runs on ``build/hilsar_acq/final.odb`` in
under a minute on four threads. Partial sign-off runs (``--only``) judged
each version, and four faults were found and fixed in turn.

1. The first layout failed ``equiv`` and ``rtl`` on ``live_lock``, 31 nets
   had no or partial parasitics, 15 pins broke the fanout limit of 8, and
   setup missed by 0.331 ns::

      fail registers: 1 of 2850 registers' next states differ from the synthesised netlist: u_live_out.live_lock
      fail slow_1p08V_125C: 31 of 30620 loaded nets have no or partial parasitics (unrouted or open?): _0711_, clknet_leaf_167_clk, ...
      fail fanout/func/slow_1p08V_125C: 15 pins over; worst u_regfile._2205_/X 14 (at most 8)
      fail setup/func/slow_1p08V_125C: -0.33079 ns (at least 0), u_regfile.lock_threshold[1]$_DFFE_PN0P_/Q to u_live_out.live_lock$_DFFE_PN0P_/D

2. The matched gates had been taken from release 1.0's synthesis by name.
   Timing repair in the layout had rebuilt some of them under their old
   names (``u_live_in._073_`` computes another function there), so the
   match now simulates the layout's own netlist.
3. The new flops were created with bare brackets in their names, where the
   netlist reader stores them escaped. The DEF then named their clock pins
   in a way that extraction did not join, which left the clock leaves
   partly open. The names are now escaped.
4. Gates that gained new loads broke the fanout limit, and the subtraction
   of the hysteresis lengthened the lock decision's path through the
   new ripple compare. ``repair_design`` and ``repair_timing`` now run on
   the new cells and the nets whose pins changed, with every other cell
   and net held by dont_touch. They added 33 buffers and resized 26 gates.
5. ``equiv`` still failed. Uniform random words had matched 64 nets of
   18,236 to layout gates whose functions differ only when many inputs
   agree, as in a wide compare. Each match must now also hold under words
   biased to ones and to zeros, four rounds each.

A second repair round on extracted wires ran on each of these layouts
while the extracted setup slack stayed below 0.1 ns. Release 1.0's own
worst path, which the round may not touch, kept it there, and the round
only resized new gates back and forth. It now runs only if the extracted
setup slack is negative, and the worst setup slack rose from +0.086 ns to
+0.261 ns without it. The partial runs on each layout are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Layout
     - Setup (ns)
     - Fanout misses
     - Open nets
     - ``equiv``
     - Cells added
     - Nets rerouted
   * - First
     - -0.331
     - 15
     - 31
     - fail
     - 271
     - 799
   * - Layout netlist matched, names escaped, repair
     - +0.131
     - 0
     - 0
     - fail
     - 283
     - 837
   * - Biased match, second round at 0.1 ns
     - +0.086
     - 0
     - 0
     - pass
     - 283
     - 831
   * - Second round only on a miss
     - +0.261
     - 0
     - 0
     - pass
     - 283
     - 826

Hold stayed at +0.091 ns in every run, on a ``shift`` path at the fast
corner that the ECO does not touch. On the last layout every check of the
sign-off passed in partial runs, the kit's extra DRC rules among them
(32 minutes).

4 Run 27: Whole Sign-off
========================

Run 27 is the ECO's whole sign-off, ``signoff run
signoff/hilsar_acq_eco1.toml -j 8 --record``, on the working build at
commit 78d4123. It took 38 minutes 42 seconds, of which the kit's extra DRC
rules took the most, and wrote the rows of ``hilsar_acq_eco1`` in
``runs/signoff.csv`` (commit bf9d760)::

   SIGNOFF PASS hilsar_acq_eco1: 32 passed; not applicable: faults, record

Its figures are listed below against run 24, the top's whole sign-off of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 24 (1.0)
     - Run 27 (ECO)
     - Limit or goal
   * - Setup slack, every mode (ns)
     - +0.370
     - +0.261
     - 0
   * - Hold slack, every mode (ns)
     - +0.091
     - +0.091
     - 0
   * - Cells at synthesis
     - 26,656
     - 26,817
     - none
   * - Cell area (um2)
     - 434,150
     - 436,082
     - none
   * - Wire length (um)
     - 1,605,010
     - 1,625,860
     - none
   * - Power at the workload (mW)
     - 52.60
     - 52.67
     - none
   * - IR drop VDD_AO, VDD_SW, VSS (%)
     - 0.069, 0.021, 0.096
     - 0.069, 0.021, 0.096
     - 1.0
   * - Clock skew, slow corner (ns)
     - 0.137
     - 0.137
     - none
   * - Lines and branches covered (%)
     - 98.0, 96.4
     - 98.0, 96.4
     - 90
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 85%, 70%
   * - Cells added, removed, moved
     - n/a
     - 283, 116, 0
     - 319, 447, 0
   * - Nets rerouted
     - n/a
     - 826
     - 1,232

The worst setup path is now the lock decision, from
``u_regfile.lock_threshold[1]`` through the new subtraction and compare to
``u_live_out.live_lock``. The mutant draw is release 1.0's, since the
patch does not change the text that it draws from, and the survivors are
the same eight (3, 12, 18, 28 and control 91, 93, 99, 107, reasons in the
record of runs 23 to 26). The bench's eleven runs passed on the patched
RTL, on the patched synthesis and on the ECO's final netlist from three
random starts and from all ones.

The project's own checks on the ECO's layout (``make eco1-own-checks``)
passed: scan shift through all eight chains at their new lengths (907,
907, 901 and 134 in the top, the partition's 952, 952, 952 and 950), BIST
on all ten macros with its planted faults, isolation with VDD_SW off, the
floorplan check of the final layout with its planted clamp fault, the kit
SRAMs in the GDS, flat timing across both levels (setup +0.063 ns and
hold +0.054 ns on the kit's Liberty 0.1.4, against +0.117 ns and +0.055 ns
for release 1.0), the top's Liberty views against flat timing (worst
-4.1 ps, as in release 1.0), and the hand-off UPF on the final netlists.
In the working build the flat and views checks took the first sign-off
run whose layout equals the ECO's final DEF, which was the last partial
run of Section 3, with the same extraction as runs 27 and 28. The four-state
reset and isolation checks passed on the patched RTL, the isolation check
listing 276 registers against release 1.0's 275.

5 Run 28: Release
=================

Run 28 is the ECO's sign-off at the release bars, ``signoff run
signoff/hilsar_acq_eco1.toml --release -j 8``, on the same build at commit
bf9d760. It took 20 minutes 4 seconds, since a release skips the kit's
extra DRC rules for a design of over 10,000 cells::

   SIGNOFF PASS hilsar_acq_eco1: 33 passed; not applicable: faults

Its ``record`` check compared its figures with the rows of run 27, and its
``levels`` check read run 25, the partition's release run, which the ECO
does not change. Release 1.1 is this state: the ECO's top with release
1.0's partition.

6 Clean Build
=============

A first clean clone, of commit bf9d760, ran ``make -j 2 signoff
SIGNOFF_CORES=7``. Its sign-offs of ``acq_sweep`` and ``hilsar_acq``
passed, and in that build the ECO's synthesis and final DEF, and the top's
final DEF of release 1.0, came out equal byte for byte to the working
build's. The machine was shut down while the ECO's sign-off ran, and its
logs went with it, so it gave no verdict and no time.

Runs 29 to 31 are the clean build that stands. Commit fcd528d has
bf9d760's RTL, bench, constraints and layout steps; the later commits add
the ECO's four-state checks to ``make signoff``, shorten comments in the
ECO's scripts and change documents. A clean clone of it, on a new machine
of the same kind with an empty build folder and an empty HOME, ran::

   make -j 2 signoff SIGNOFF_CORES=7
   make handoff test-handoff-sdc test-handoff

The first ended with status 0 after 4,295 s (71 min 35 s), the second with
status 0 after 60 s. Nothing else ran on the machine, while release 1.0's
clean run of 134 minutes shared its machine with the working build's runs.
The verdicts were:

.. code-block:: text

   acq_sweep        (run 29)  SIGNOFF PASS acq_sweep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   hilsar_acq       (run 30)  SIGNOFF PASS hilsar_acq: 31 passed; not applicable: lock, frozen, faults
   hilsar_acq_eco1  (run 31)  SIGNOFF PASS hilsar_acq_eco1: 32 passed; not applicable: lock, faults

Each ``record`` check compared the run's figures with the rows of
``runs/signoff.csv`` (15, 19 and 19 items) and passed, and both tops'
``rebuilt`` checks found the views committed in ``views/hilsar_acq`` and
``views/hilsar_acq_eco1`` equal to the rebuilt ones. Run 31 gave the frozen
figures of runs 27 and 28: 283 cells added, 116 removed, none moved or
resized, and 826 nets rerouted. Its mutants were the same draw with the
same survivors (26 of 30 and 16 of 20). Every own check of release 1.0 and
of the ECO passed in the same ``make``: flat timing (ECO: setup +0.063 ns,
hold +0.054 ns), the views against flat timing, scan shift through all
eight chains (907, 907, 901 and 134 flops in the ECO's top), BIST and
isolation on the final netlists, the kit SRAMs, the floorplan, the power
intent, the four-state reset and isolation checks on the patched RTL, and
each check's planted failure.

``make handoff`` wrote release 1.0's hand-off and release 1.1's, each of
44 files, and release 1.1's manifest gives 19 files equal to release
1.0's, 22 that replace them and the 3 made anew, as in Section 9.2 of the
integration notes. ``make test-handoff-sdc`` found every mode within
1.1 ps of run 31's slack, with the four drivers without parasitics named,
and ``make test-handoff`` saw both planted faults stop the hand-off.

7 Window Test and Runs 32 and 33
================================

Review findings H1 and H3 (a window written while a lock block is open)
had no bench run when runs 27 to 31 were made. The logic is release 1.0's
and unchanged, so the test went into the ECO's bench and model patches
alone (commit 86a66ba):

- The patched model takes LOCK_CFG writes with a window: each on-time
  sample's count is compared with the window held in cycle P + 9 and
  wraps at 8,192, and a block's value is shifted by the window held in
  cycle P + 10 (specification, Section 5.9). Release 1.0's vectors and
  the hysteresis cases regenerate byte for byte.
- The case ``live_lock_window`` has ``threshold`` 32767, ``hysteresis`` 0
  and window 5, and three LOCK_CFG writes, each in a gap of 320 cycles in
  the inputs: 5 to 3 with 10 symbols in the open block, 3 to 1 and 1 to
  3, the last two ahead of the on-time sample whose count is 1. Its
  generator checks the blocks' sizes (32, 32, 8,200, 8, 2, 8 and 8
  symbols) and that each write gives the same blocks at both ends of its
  span.
- The bench run ``test=lock_window`` plays it with the writes inside
  their spans, reads ``LIVE_MON`` and ``live_lock`` after each block,
  checks ``rail_lock`` in each of 133,711 cycles, and checks that block 2
  is the saturated block of H1 (value 32,767, over 8,192 symbol times,
  ``rail_lock`` rising at threshold 32767). The bench's live arrays grew
  to 40,960 samples, 20,480 outputs and 163,840 traced cycles for it.

The run passes with 146 checks on the patched RTL and on release 1.0's
RTL, and fails 8 of them on a copy of the patched RTL whose count compare
is ``>=`` in place of ``==`` (a block then ends once the count passes the
new length, as H1 and H3 say it must not)::

   BENCH FAIL lock_window: live_lock_window: rail_lock is 0 in cycle 132568, expected 1 (cycle 134622)
   live_lock_window: 7 blocks, rail_lock differs in 128 of 133711 cycles
   BENCH FAIL lock_window: 8 of 146 checks failed

These three runs were made with Verilator on the bench alone, outside the
sign-off. A write that lands between cycles P + 9 and P + 10 of a block's
last sample, which would end the block by one window and scale it by
another, is not placed by any run, since an APB access cannot be placed
in one ``clk`` cycle.

The layout is unchanged, so the ECO's sign-off ran again on the working
build of commit 86a66ba, whose layout and views equal run 31's: run 32
whole with ``--record`` (19 min 10 s), then run 33 at the release bars.

.. code-block:: text

   run 32  SIGNOFF PASS hilsar_acq_eco1: 32 passed; not applicable: faults, record
   run 33  SIGNOFF PASS hilsar_acq_eco1: 33 passed; not applicable: faults

Run 32's bench and gate simulation each had one run more (16 and 24
items), its coverage rose to 98.1% of lines and 96.5% of branches, and its
mutants were the same draw with the same eight survivors. Its
``--record`` wrote the 17 figures of ``runs/signoff.csv`` again with the
same values, so the file is unchanged. Against the clean build of runs 29
to 31, the only branch that left the coverage's list of unreached ones is
the saturation to 32,767 in ``acq_live_out``.

Run 33, ``signoff run signoff/hilsar_acq_eco1.toml --release -j 8`` at
commit 86a66ba, took 16 min 25 s, and its ``record`` check found its 19
items equal to the rows of run 27. Release 1.1 is this state; run 28
stands as the first release run of the same layout with the bench before
``test=lock_window``. ``make handoff test-handoff-sdc test-handoff``
after run 33 gave 44 files, 19 equal to release 1.0's and 22 replacing
them, every mode within 1.1 ps of the sign-off's slack, and both planted
faults stopped. Against the clean build's hand-off of runs 29 to 31 only
the top's sign-off report, the summary and the date line of the top's
three SPEF differ.

8 Clean Build of Release 1.1
============================

Release 1.1 is commit f04604f, which records run 33 on the design of
commit 86a66ba. A clean clone of f04604f, with an empty build folder and
an empty HOME, ran the same two commands as in Section 6, with nothing
else on the machine:

.. code-block:: text

   make -j 2 signoff SIGNOFF_CORES=7                    status 0, 4,458 s (74 min 18 s)
   make handoff test-handoff-sdc test-handoff           status 0, 64 s

   acq_sweep        (run 34)  SIGNOFF PASS acq_sweep: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   hilsar_acq       (run 35)  SIGNOFF PASS hilsar_acq: 31 passed; not applicable: lock, frozen, faults
   hilsar_acq_eco1  (run 36)  SIGNOFF PASS hilsar_acq_eco1: 32 passed; not applicable: lock, faults

Every ``record`` and ``rebuilt`` check passed, as did every own check and
its planted failure. Run 36 had the bench of 16 items, gate simulation of
24, coverage of 98.1% and 96.5%, mutants of 26 of 30 and 16 of 20 with the
same survivors, and the frozen figures 283, 116, 0, 0 and 826 (added,
removed, moved, resized, nets rerouted). The ECO's synthesis, final DEF and
GDS, and the final DEF of both levels of release 1.0, are equal byte for
byte to those of the clean build of runs 29 to 31. The hand-off again held
44 files, 19 equal to release 1.0's and 22 replacing them, with the summed
drops 0.0864% (VDD_AO), 0.0909% (VDD_SW) and 0.1826% (VSS), every mode of
its SDC within 1.1 ps of run 36, and both planted faults stopping it.
