============================================================
Runs 37 to 44: Release 1.2, Clock Gating and Buffer Recovery
============================================================

1 Cause
=======

Release 1.1's final layouts were counted class by class with
``flow/census.tcl`` and the instance power of its whole sign-off runs with
``flow/power_classes.py``, in a rebuild of release 1.1 from its commit.
Most of the top's registers were clocked in every cycle and loaded through
a multiplexer, reset and tie nets were buffer chains, timing-driven
placement had buffered the nets again on a rough placement, and every
repair padded hold at every endpoint. The plan of release 1.2
(``doc/release_1_2.rst``) gives the causes and the changes, and its review
(``doc/design_review.rst``, Section 3) the findings P1 to P8.

2 Changes
=========

The RTL gained clock gates on every register bank of eight flops or more
that loads on a qualifier: in the register file, APB bridge and BIST
controller, in the partition's sequencer, snapshot and lanes, and in the
live path. The locked testbenches of release 1.1 pass on it to the cycle,
at both levels, with the live and loop latencies and the replay period of
release 1.1 (10, 13 and 8,209 cycles).

The flow gained ``flow/fanout_tree.tcl``, which builds each reset net and
the scan enable as a tree of at most eight loads a buffer by position and
gives every group of eight tied pins a tie cell of its own. Two faults in
the first layouts were found by the sign-off and by the flat timing.

- A tree buffer and the net that it drove had one name, which a Verilog
  netlist cannot hold, and the sign-off's netlist reader stopped
  (``Cannot add cell `\reset_tree_0_l0_0' because a signal with the same
  name was already created``). The nets are now named apart.
- The repairs after the clock tree sized the partition's reset tree down
  to the slack of each recovery path (119 of 122 leaves to buf_1), and the
  flat recovery slack of the switched reset fell to 2.87 ns. The tree
  cells are now dont_touch.

The top's clock tree had two faults of its own. Balanced by the partition
view's latest register, it delayed every top register, and the routed tree
came out later than its estimate. With the live path's gates the top's
registers sat 3.5 ns behind the clock port, and the north inputs, whose
budgets count from that mean, kept 0.20 ns of setup. The partition's pin
is now off the clock while the tree is built, the switched branch is
balanced against the mean arrival at the partition's registers, which the
session of its slow view writes, and the ECO stage reads its extraction
scaled by corner as the sign-off does. The registers behind ``in_*`` keep
0.1 ns of hold, as the SRAM inputs do, since in the chip the budgets count
from the mean of both levels.

The flat timing chose its reference register for the port budgets before
reading the parasitics, on unloaded clock wires, and reported up to
0.48 ns of hold misses that the extracted mean does not give. It now reads
the parasitics first, as each level's sign-off does.

3 Results
=========

3.1 Runs
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Run
     - Level, commit
     - Verdict
   * - 37
     - ``acq_sweep``, whole, ``--record``, d8a6677
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30 with the extra
       bench). Setup +0.542 ns, hold +0.053 ns, 20.71 mW. An earlier whole
       run of the layout before commit e674dfc failed its setup goal at
       +0.370 ns and was not recorded.
   * - 38
     - ``acq_sweep``, whole, ``--record``, 4ad3c0b
     - The same layout and verdict as run 37, run again by make ahead of
       the top.
   * - 39
     - ``hilsar_acq``, whole, ``--record``, 4ad3c0b
     - Stopped after ``gatesim`` failed 23 of 24 (``synth/test=registers``
       from all three random starts, SWEEP_STATUS reading 0x00003700).
       Fixed by commit c1d9892.
   * - 40
     - ``acq_sweep``, clean clone of 3320dbb, ``make -j 2 signoff
       --record``
     - SIGNOFF OPEN, 27 passed, open: mutants (25 of 30); not applicable: lock (a clone outside the project's folder), frozen, rebuilt, levels, faults, record. Setup +0.481 ns, hold +0.022 ns, 20.37 mW, both goals met, IR drop 0.053%. Synthesis, layout and sign-off of the partition took about 24 minutes. The make then stopped, because the top's run failed ``crossings``, and was not timed to its end.
   * - 41
     - ``hilsar_acq``, the same build
     - SIGNOFF OPEN, 29 passed, open: levels, which needs the partition's PASS; not applicable: lock, frozen, faults, record. Setup +0.660 ns, hold +0.047 ns, 33.05 mW with the partition, every goal met, mutants 28 of 30 (26 by the locked bench alone), ``rebuilt`` equal to the committed views. The top's sign-off took 1,120 s.
   * - 42
     - ``acq_sweep``, ``--release``, working build
     - SIGNOFF FAIL, 29 passed, failed: mutants (24 of 30 by the locked bench alone, which binds at a release); lock passed. Setup +0.481 ns, hold +0.022 ns, as run 40. An earlier attempt read a GDS of the partition older than its DEF and failed drc and lvs; the GDS was rebuilt and the run repeated.
   * - 43
     - ``hilsar_acq``, whole, ``--record``, working build of e3dacc8
     - SIGNOFF FAIL, 30 passed, failed: levels, which read run 42's FAIL; lock passed. Setup +0.660 ns, hold +0.047 ns, 33.05 mW, every goal met. A first attempt read a top GDS merged with the partition's GDS from before commit c1d9892 and failed lvs; the GDS stage now follows the partition's GDS.
   * - 44
     - ``hilsar_acq``, ``--release``, working build
     - not run. Its ``levels`` check reads the partition's release run, which fails, so it cannot pass.

3.2 Classes Before and After
----------------------------

The table compares release 1.1 with release 1.2 class by class.
Release 1.1's partition figures are counted on the final layout of a
rebuild of commit f04604f, its top's on release 1.0's layout, which
release 1.1's ECO changed by 283 cells. Release 1.2's cell counts are
``flow/census.tcl`` on the final layouts of commit 3320dbb, its power the
classes of runs 40 and 41 (``flow/power_classes.py``), and its reset
delays the sign-off's slow-corner recovery paths.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Class
     - ``acq_sweep`` 1.1
     - ``acq_sweep`` 1.2
     - ``hilsar_acq`` 1.1
     - ``hilsar_acq`` 1.2
   * - Synthesized cells
     - 34,037
     - 32,441
     - 26,656
     - 24,006
   * - Logic cells in the layout
     - 40,443
     - 37,188
     - 30,088
     - 26,381
   * - Cells added by the layout (limit)
     - 6,406
     - 4,747 (3,200)
     - 3,432
     - 2,375 (1,700)
   * - Placement and setup buffers (``rebuffer*``)
     - 4,793
     - 2,989
     - 2,915
     - 1,547
   * - Fanout, slew and capacitance repair
     - 498
     - 430
     - 659
     - 357
   * - Hold cells (SRAM and port margins among them)
     - 728
     - 313 (222)
     - 279
     - 87 (77)
   * - Clock-tree buffers, SRAM taps and branch cells
     - 814
     - 782
     - 494
     - 520
   * - Reset, scan-enable and tie trees
     - none
     - 141, 555, 453 ties
     - none
     - 178, 417, 235 ties
   * - Buffers and inverters on tie nets
     - 667
     - 0
     - 318
     - 0
   * - Deepest reset chain (median), buffers
     - 30 (13)
     - 4 (4)
     - 19
     - 4 (4)
   * - Reset insertion, slow corner
     - up to 30 buffers in series, not timed here
     - 1.72 ns, port to the latest pin
     - about 5.2 ns after the synchronizer's clock
     - 1.73 ns from the synchronizer's clock to the latest pin
   * - Flops behind clock gates
     - 3,005 of 3,806 (79%)
     - 3,530 of 3,806 (93%)
     - 468 of 2,841 (16%)
     - 2,113 of 2,849 (74%)
   * - Clock gates
     - 29
     - 79
     - 8
     - 62
   * - Power at the workload, typical corner
     - 30.22 mW
     - 20.37 mW
     - 22.38 mW without the partition
     - 12.68 mW without the partition, 33.05 mW with it
   * - Registers
     - 13.18 mW
     - 6.76 mW
     - 13.28 mW
     - 6.02 mW
   * - Clock tree
     - 5.92 mW
     - 3.72 mW
     - 5.31 mW
     - 3.10 mW
   * - Logic, buffers and repair
     - 7.25 mW
     - 6.08 mW
     - 3.59 mW
     - 3.57 mW
   * - Macros
     - 3.80 mW
     - 3.80 mW
     - 0.20 mW, the remainder
     - 0.00 mW

3.3 Cells Added
---------------

The limit on cells added was missed at both levels. Most of what remains is
set by the kit's fanout limit of 8, which binds every net: the scan enable
reaches 3,835 pins in the partition, the resets 973 and the tie cells
3,617, and the tree and tie cells for them (1,149) and the clock tree
(782) are 1,931 of the partition's 4,747. The rest is buffering that
timing-driven global placement inserts on a rough placement, at an
overflow of about 0.34 (``Timing-driven: repair_design delta area``,
+6.3%), and keeps. Four policies were tried on the partition, each judged
at placement or global route against the limit and the setup margin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Policy
     - Cells added
     - Setup on estimates
   * - Release 1.1's flow
     - 6,406 (final)
     - as released
   * - Trees, tie cells, repair by need (this release)
     - 4,747 (final)
     - +0.18 ns at global route
   * - Placement buffers not kept (``-keep_resize_below_overflow 0``)
     - 5,913 (route)
     - +0.03 ns at global route; the stock repair put back 680 slew and
       3,323 remapped cells
   * - Setup repair by removing buffers first (``-sequence unbuffer,size,swap``)
     - 4,553 (route)
     - not kept from that run
   * - Placement buffers removed after placement, repair from a legal
     - 3,282 (placement), 4,682 (route)
     - +0.42 ns at placement, +0.13 ns at global route, which then
       buffered 530 more

None reached 3,200 with the setup margin kept, and the limit stays open
(``tb/pending``).

3.4 Timing, Power and Resets
----------------------------

Run 40 gives the partition +0.481 ns of setup and +0.022 ns of hold, and
run 43 the top +0.660 ns and +0.047 ns, above release 1.1's +0.420 and
+0.261 ns. The flat timing of both levels (``make test-flat`` on runs 42
and 43, whose partition layout is run 40's) gives setup +0.382 ns,
above release 1.1's +0.063 ns, and hold -0.012 ns at the fast corner on
the ``out_i`` ports::

   func         fast       2.732    -0.012
   recovery  slow   u_rail.sw_rst_n_q$_DFFE_PN0P_/Q   partition   973   2.745
   recovery  slow   u_core_reset.sync$_DFF_PN0_/Q     top        1184   4.809
   removal   fast   u_rail.sw_rst_n_q$_DFFE_PN0P_/Q   partition   973   0.707

The registers of both levels meet at a flat mean of 3.08 ns at the slow
corner (top 3.07, partition 3.08 ns). The core reset's recovery slack rose
from 0.93 ns in release 1.0 to 4.81 ns, the partition's switched reset has
2.75 ns, under the target of 3.0 ns, and removal is met everywhere.


4 Open
======

The partition's mutant check stays open. The clock gates moved the draw,
and the locked bench of release 1.1 catches 24 of the 30 mutants drawn over
all modules, under the bar of 26. The extra bench in ``tests/extra``,
written from the specification, catches one more (25), and it counts only
at ``--record``. The five survivors change no port that a test within the
specification can reach:

- 1 and 11 (``acq_sram.sv``, line 165) load the read register on BIST
  reads that the macro does not perform, so the register takes the word
  that it already holds. They differ only when a reset or ``test_mode``
  cuts a read between the macro's edge and the load, whose outcome the
  specification leaves open.
- 10 inverts the clock of the lane score's shift gate. The error is then
  taken half a cycle early, which matters only if ``err_valid`` came in two
  cycles in a row. It comes once a symbol, at least eight cycles apart.
- 19 (``acq_sweep_seq.sv``, ``log_metric``) changes the logarithm of a
  metric whose leading one is bit 22. At most 512 late on-time symbols of
  4,096 give 2\ :sup:`21`, so no input reaches it.
- 26 and control mutant 104 change the enable of the mid-sample gate. The
  timing NCO alternates on-time and mid interpolants, so every counted
  on-time sample meets the mid value it would have met, and the stale value
  after a restart reaches only an interpolant that is never counted.

Because the top's ``levels`` check needs a PASS of the partition, an open
partition leaves the top open too, and at ``--release`` nothing may be
open.

The cells added by the layout stay over their limits at both levels
(Section 3.3).

The clock gates made the top's clock deeper. Its registers sit 2.90 ns
behind the clock port at the slow corner (mean, run 41), against a flat
mean of 2.55 ns in release 1.0, because most of them are now behind a gate
and the partition's registers, which they must meet, are behind two. The
north inputs' budgets count from that mean, and their setup slack follows
it; in run 41 it is +0.70 ns from ``rst_n`` to its synchronizer.

Not done here: the kit's stricter antenna deck of the closing notes was not
run on the top's GDS.

