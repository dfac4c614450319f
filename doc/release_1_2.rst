=====================================
Hilsar-ACQ Release 1.2 Layout Plan
=====================================

1 Design
========

Release 1.2 is release 1.1's function, synthesized, placed, clocked and routed
again at both levels. The top keeps release 1.1's outline, ports, pin
positions and pin order, so its abstract is unchanged for the chip, and the
partition keeps its outline and its fenced region in the top. What changes is
the power and the cell count. Registers that load on a qualifier get clock
gates, each reset gets a designed buffer tree, constant nets get no buffers,
and timing repair may buffer, size or add delay cells only where this plan
allows it. The testbench is release 1.1's, unchanged, and must pass on the new
RTL to the cycle.

2 Causes in Release 1.1
=======================

Release 1.1's layouts were read stage by stage. The figures of each class are
counted on its final databases by ``flow/census.tcl`` and given in the run
record of release 1.2, before and after. The causes are these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Cause
   * - Hold cells
     - Hold is repaired with a margin of 0.1 ns at every endpoint, which only
       the SRAM inputs need. After the partition's clock tree 10 endpoints
       missed hold, and the margin padded 530 (392 delay buffers).
   * - Setup buffers
     - After the partition's clock tree 14 endpoints missed setup, worst
       -0.787 ns. Sizing alone took them to -0.004 ns at 2 endpoints. The
       repair then went on to a margin, removing 1,023 buffers, adding 995
       and resizing 4,810 cells, most on paths that already met.
   * - Constant nets
     - Synthesis ties the reset pins of flops without a reset to a few tie
       cells, up to 578 pins each. The fanout repair after placement then
       buffers these nets into trees like any signal.
   * - Reset nets
     - Synthesis leaves each reset as one net of up to 1,176 pins. The fanout
       repair splits it by the order in which it meets the pins, and setup
       repair later buffers the branches again, so the pins are reached
       through chains of up to 30 buffers.
   * - Clock power
     - Most of the top's registers load on a qualifier through a multiplexer
       and are clocked in every cycle: the live path takes one sample in four
       cycles at most, and the register file loads on APB writes. Only 468
       of the top's 2,841 flops sit behind clock gates.

3 Clock Gating
==============

3.1 Rule
--------

A register bank that loads on a qualifier is clocked through the project's
clock-gate wrapper ``acq_clock_gate`` (``sg13g2_slgcp_1``), enabled by that
qualifier and by every other condition under which the bank loads, such as a
restart or a clear. The register keeps its reset, and the bank's next value
in an enabled cycle is the same as before, so every port and register holds
the same value in every cycle. ``test_scan_en`` drives the wrapper's test
enable, as in release 1.0, so scan shift clocks every flop.

One gate serves a bank of at least eight flops. A smaller bank, a register
that loads in every cycle, a synchronizer and a state machine stay on the
free clock. A register that loads in every cycle but whose value is read
only under a qualifier may be given that qualifier, where the locked bench
shows that no port or other register changes.

3.2 Banks
---------

The banks and their enables are listed in Section 3.3 of this document once
the RTL is written. Every unit is read for them. The units and the banks
expected are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Banks
   * - ``acq_live_in``
     - Capture registers, on an accepted sample
   * - ``acq_farrow``
     - Horner operands on ``mu_valid``, tap weights while the Horner steps run
   * - ``acq_timing_nco``, ``acq_derotator``, ``acq_gardner``,
       ``acq_loop_filter``, ``acq_fll``
     - Phase, held samples, products and loop state, on the sample valid,
       the symbol strobe, the pipeline valids and restart
   * - ``acq_live_out``
     - Lock detector sums on a symbol, seed registers on a seed load
   * - ``acq_coef_bank``
     - Write data on a load request, read data on a read
   * - ``acq_regfile``
     - Configuration registers on an APB write, status and command registers
       on their events
   * - ``acq_apb``
     - Request registers on a transfer
   * - ``acq_mbist``
     - Pattern and address registers while BIST runs
   * - ``acq_sweep``
     - Port registers of the register path on a request, and the remaining
       registers of the sequencer and snapshot on their events

4 Reset Distribution
====================

Each reset net is found by query: the net that reaches the reset pins
(``RESET_B``) of the level's flops from a driver that is not a buffer. In the
top these are the core reset, the output of its test-mode bypass
multiplexer, and the APB reset, and in the partition the reset port. After
the first global placement and the scan stitch, the buffers that synthesis
left on these nets are removed, and ``flow/fanout_tree.tcl`` builds a tree
for each net.

The tree is built from its loads upward. The loads are split by position
into groups of at most eight, the kit's fanout limit, and each group gets a
buffer at its centre. The buffers of one level are the loads of the next,
until the root drives at most eight. Leaves are ``sg13g2_buf_4``, the levels
above ``sg13g2_buf_8``, and the last ``sg13g2_buf_16``. For 1,176 pins this
gives four levels (147, 19, 3 and 1 buffers), within the limit of eight. The
tree's nets and buffers are set dont_touch, so no later repair buffers them
again, and the partition's reset port counts as one load of the top's core
reset tree.

The recovery path is a synchronizer flop, the bypass multiplexer and the
tree, about 2.0 ns at the slow corner, against 7.14 ns less uncertainty,
clock-to-output and recovery time, so a flat recovery slack of at least
3.0 ns is expected. Removal at the fast corner follows from the tree's own
delay. Scan shift keeps the bypass, which is the tree's root, unchanged.

5 Constant Nets
===============

Each tie-high or tie-low net is split into groups of at most eight loads by
position, and each group gets a tie cell of its own at its centre. The new
nets are set dont_touch, so no buffer or inverter is ever put on a net driven
by a tie cell. About 2,830 pins in the partition and 1,620 in the top need
some 360 and 210 tie cells, in place of the buffer trees of release 1.1.

6 Repair
========

The repairs of each stage are allowed these changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Repair
   * - Placement
     - Port buffers, and slew, capacitance and fanout repair of the other
       nets. Reset and tie nets are not touched.
   * - Clock tree
     - Setup repair sizes cells and swaps pins first. Buffers are allowed
       only for endpoints that sizing leaves failing, in a second call that
       repairs those endpoints alone. Hold is repaired with delay cells with
       no margin, and the SRAM inputs then get delay cells until their hold
       slack is 0.1 ns.
   * - Global route
     - As after the clock tree, on the global routes.

The setup repair aims at a margin that gives release 1.1's slack at sign-off
(partition +0.420 ns, top +0.261 ns), taken from the difference between the
stage's slack and sign-off's in release 1.1.

7 Targets and Checks
====================

The targets of release 1.2 and the check that measures each are listed
below. Each check of the project's own is seen to fail on a planted bad
layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Target
     - Limit
     - Check
   * - Reset tree depth, each reset, each level
     - 8 buffers
     - ``flow/census.tcl``
   * - Flat recovery slack, slow corner, each reset
     - 3.0 ns
     - flat timing (``make test-flat``)
   * - Flat removal, fast corner
     - met
     - flat timing
   * - Buffers and inverters on tie nets
     - none
     - ``flow/census.tcl``
   * - Cells added by the layout
     - 3,200 (partition), 1,700 (top)
     - ``flow/census.tcl``
   * - Flops behind clock gates
     - reported
     - ``flow/census.tcl``
   * - Power at the workload, typical corner
     - 28.70 mW (partition), 47.40 mW (top)
     - sign-off goal ``power_mw``
   * - Setup slack
     - +0.420 ns (partition), +0.261 ns (top), +0.063 ns (flat)
     - sign-off goal ``setup_slack_ns``, flat timing
   * - Hold, IR drop, DRC, LVS, isolation, BIST, scan shift
     - as release 1.1
     - sign-off and the project's checks
