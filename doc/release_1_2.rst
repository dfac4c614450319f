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
   * - Placement buffers
     - Timing-driven global placement removes the buffers of synthesis and
       buffers the nets again for timing on a rough placement, 3,745 cells
       in the partition. It also buffers the scan enable, which the scan
       swap connects to every flop, into 689 repeaters by the order in which
       it meets the pins.
   * - Hold cells
     - The SRAMs hold their inputs for up to 0.9 ns after their clock at the
       slow corner. With the clock lead of about 0.5 ns that the taps gave,
       241 of the partition's 1,728 SRAM inputs missed hold after the tree,
       by up to 0.58 ns, and every one needed delay. The repair on global
       routes then padded every endpoint under its margin of 0.1 ns further,
       also those that met it.
   * - Setup buffers
     - After the partition's clock tree 14 endpoints missed setup, worst
       -0.787 ns. Sizing alone took them to -0.004 ns at 2 endpoints. The
       repair then went on to a margin, removing 1,023 buffers, adding 995
       and resizing 4,810 cells, most on paths that already met.
   * - Constant nets
     - Synthesis ties the reset pins of flops without a reset to a few tie
       cells, up to 578 pins each. Placement and the fanout repair then
       buffer these nets into trees like any signal.
   * - Reset nets
     - Synthesis leaves each reset as one net of up to 1,176 pins. Placement
       and the fanout repair split it by the order in which they meet the
       pins, and the slew repair buffers the long trunks again, so the pins
       are reached through chains of up to 30 buffers.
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

3.3 Gated Banks
---------------

The RTL of release 1.2 gives 2,199 of the top's 2,892 flops a clock gate,
against 468 in release 1.1, and 3,530 of the partition's 3,806, against
3,005. The top has 65 gates and the partition 79, counted by
``flow/census.tcl`` on the final layouts. The live path's banks and their
enables are these.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - Unit
     - Bank
     - Flops
     - Enable
   * - ``acq_live_in``
     - Capture counter
     - 12
     - ``~cap_abort & (cap_request | (cap_busy & accept))``
   * - ``acq_timing_nco``
     - Phase
     - 34
     - ``restart | in_valid | corr_valid``
   * - ``acq_timing_nco``
     - ``mu`` and its on-time flag
     - 17
     - ``~restart & in_valid & phase_next[33]``
   * - ``acq_farrow``
     - Horner operands
     - 17
     - ``mu_valid``
   * - ``acq_farrow``
     - Tap weights
     - 64
     - ``horner_busy``
   * - ``acq_farrow``
     - ``out_i``, ``out_q``
     - 24
     - ``stage_valid[1]``, ``stage_valid[2]``
   * - ``acq_farrow``
     - Sample history, cache words
     - 340
     - ``in_valid``, and a word's load with its order
   * - ``acq_derotator``
     - Phase
     - 24
     - ``restart | in_valid``
   * - ``acq_derotator``
     - Cosine and sine values
     - 32
     - ``lookup_cosine`` and its inverse
   * - ``acq_derotator``
     - Held input, held I result, output pair
     - 60
     - ``in_valid``, ``stage_valid[0]``, ``stage_valid[1]``
   * - ``acq_fll``
     - Symbol history
     - 48
     - ``restart | (in_valid & in_ontime)``
   * - ``acq_fll``
     - Real part, detector
     - 51
     - ``stage_valid[0]``, ``stage_valid[1]``
   * - ``acq_fll``
     - ``freq`` and ``rate``
     - 48
     - ``freq_load | restart | (enable & stage_valid[2])``
   * - ``acq_gardner``
     - Mid and previous samples
     - 48
     - ``restart | (in_valid & ~in_ontime)`` and the on-time twin
   * - ``acq_loop_filter``
     - Integrator
     - 32
     - ``restart | ~enable | err_valid``
   * - ``acq_live_out``
     - Mid level
     - 13
     - ``restart | (in_valid & ~in_ontime)``
   * - ``acq_live_out``
     - Symbol sum and count
     - 40
     - ``restart | symbol_valid``
   * - ``acq_live_out``
     - Block sum, lock metric
     - 43
     - ``~restart & block_end``, ``~restart & block_done``
   * - ``acq_live_out``
     - Pending seed step and set
     - 38
     - ``seed_load``
   * - ``acq_coef_bank``
     - Load operation and write data
     - 74
     - ``(load_state == LOAD_IDLE) & load_req``, without a refusal for the
       operation
   * - ``acq_coef_bank``
     - Read data
     - 64
     - ``(load_state == LOAD_READ) & (read_wait == 0)``

The other units' gates are enabled as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Gates and enables
   * - ``acq_regfile``
     - One gate for each configuration register on its APB write
       (``write_ok`` and its select), the seed copy while the domain is
       ready, the step and set of a seed load on ``seed_take``, read data
       on ``reg_ack_in``, ``executing`` and
       ``mem_rdata_load``, and the capture and sweep counters on their loads
   * - ``acq_apb``
     - Read data on ``prdata_load``, the bus and request registers on their
       loads, the core-side access and response on their handshake states
   * - ``acq_mbist``
     - Refusal count, address, command, capture and first-failure registers
       on their loads
   * - ``acq_sweep``
     - Sample port registers on ``cap_valid``, configuration on
       ``cfg_start``, register requests on ``reg_req``, the access select
       and read data on their pipeline stages, the seed on its change
   * - ``acq_sweep_seq``
     - Configuration, counts, issue, step and set, record address and
       data, log, score, index and best hypothesis, each on its event
   * - ``acq_snapshot``
     - Hold, address, write data, index, word and replay sample registers
       on their events
   * - ``acq_lane``, ``acq_lane_score``
     - The lane clock on ``run``, samples, gain and register access, and
       the score's magnitude, mid, metric, shift, square and energy banks
       on their valids and ``restart``
   * - ``acq_sram``
     - The read register on its read enable, BIST reads included

These stay on the free clock, with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Reason
   * - Input and output registers of the live path (``sample_i``,
       ``sample_q``, ``cap_i``, ``cap_q``, ``out_i``, ``out_q``)
     - They load in every cycle. ``cap_i`` and ``cap_q`` are partition
       ports, so the exception of Section 3.1 is not taken for them.
   * - Products and sums of the Farrow, derotator, FLL, Gardner and loop
       filter (about 400 flops)
     - They load in every cycle. Most are read only on their stage's
       valid, so they could take the exception of Section 3.1, which was
       not taken in this release.
   * - Replay count and hypothesis base of ``acq_sweep_seq`` (16 flops)
     - The count reaches the partition's ``cfg_replay`` port in every
       cycle from reset on. Behind a gate that is closed through the reset,
       the top's gate-level run, which simulates the partition as RTL from
       random starts with its reset already low, never reset it.
   * - ``live_step`` (32 flops)
     - Its reset value is not zero. A gate that is closed while the reset
       is asserted leaves the register at its power-up value in a
       simulation that starts with the reset already low, and the locked
       bench reads it at APB address 0x014.
   * - APB bus registers, ``fail_q`` of the BIST controller
     - They load in every cycle of their clock.
   * - State machines, valid pipelines, counters and flags under eight
       flops, synchronizers
     - The rule of Section 3.1.

The BIST controller's capture delay line (the element and address of each
command, 77 flops) is gated by the start and ``busy``, and has no reset. Its
last stage is read only with a fail flag, which cannot arrive before the
line has been filled again in the next run, because a reset clears the
fail path and no read comes before element 1.

4 Reset Distribution
====================

Each reset net is found by query: the net that reaches the reset pins
(``RESET_B``) of the level's flops from a driver that is neither a buffer,
an inverter nor a tie cell. In the top these are the outputs of the two
test-mode bypass multiplexers, of the core reset (1,184 pins) and of the APB
reset (42 pins), and in the partition its reset port (973 pins). A net of at
most eight loads, such as a reset port that feeds only its synchronizer, is
left as it is. The switched reset leaves the rail control through its own
test-mode select and drives only the partition's reset port, so the top
gives it no tree, and the partition's tree starts at that port.

After the first global placement and the scan stitch, the buffers and
inverters that synthesis and placement left on each reset net are removed,
and ``flow/fanout_tree.tcl`` builds a tree for it. The tree is built from
its loads upward. The loads are split by position into groups of at most
eight, the kit's fanout limit, and each group gets a buffer at its centre.
The buffers of one level are the loads of the next, until at most eight
remain. These hang on one ``sg13g2_buf_16`` beside the driver, which drives
the trunk. Leaves are ``sg13g2_buf_4`` and the levels between them
``sg13g2_buf_8``. For 1,184 pins this gives 148, 19 and 3 buffers and the
root, four levels, within the limit of eight. The tree's nets are set
dont_touch, so no later repair buffers them again. The trees are built
before the tie nets are split, so that no tie net is taken for a reset.

The scan enable gets a tree of the same kind from its port, since the
scan swap connects it to every scan flop and clock gate (3,835 pins in the
partition, 2,858 in the top).

The recovery path is a synchronizer flop, the bypass multiplexer and the
tree, about 2.0 ns at the slow corner, against 7.14 ns less uncertainty and
recovery time, so the top's flops should have about 3.6 ns of recovery
slack. The partition's flops are reached through the rail control's select,
the partition's port and its own tree, within the 1.5 ns outside and 1.2 ns
inside that Section 8.3 of the specification gives the switched reset, which
leaves about 2.9 ns before derating. The flat timing reports recovery for
each reset at the slow corner and removal at the fast corner. Scan shift
keeps the bypass, which is the tree's root, unchanged.

5 Constant Nets
===============

Each tie-high or tie-low net, through the buffers and inverters on it, is
split into groups of at most eight loads by position, and each group gets a
tie cell of its own value at its centre. The new nets are set dont_touch, so
no buffer or inverter is put on a net driven by a tie cell. The partition's
3,613 tied pins take 453 tie cells and the top's 1,880 take 235, in place of
release 1.1's buffer trees.

6 Repair
========

The repairs of each stage are allowed these changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Repair
   * - Placement
     - Timing-driven global placement with its own buffering, port buffers,
       and slew, capacitance and fanout repair of the other nets. Reset,
       scan-enable and tie nets are not touched.
   * - Clock tree
     - Setup repair sizes cells and swaps pins. Buffers are allowed only in
       a second call, if sizing leaves the worst slack under the stage's
       margin of 0.30 ns. Hold is repaired only at endpoints under 0.03 ns,
       and those that meet it get no padding. The SRAM inputs then get
       ``sg13g2_dlygate4sd1_1`` delay cells until their hold slack is
       0.1 ns.
   * - Global route
     - As after the clock tree, on the global routes.
   * - Routed ECO
     - On extracted parasitics with their capacitance scaled by corner as
       the sign-off scales it (1.12 slow, 0.88 fast), only if setup is
       under the stage margin, hold misses, or an SRAM input or a port
       register is under 0.1 ns, with the same repairs and an incremental
       route.

In the top, the registers behind ``in_*`` and the ``out_*`` ports keep the
SRAM inputs' 0.1 ns of hold as well. Their budgets count from the mean
clock arrival, which in the chip is the mean of both levels and may lie
up to 0.09 ns from the top's own.

The top's tree is built with the partition's clock pin taken off, as the
SRAMs' are. The switched branch is then balanced against the mean arrival
at the partition's registers, which the session of the partition's slow
view writes beside it, first on estimated wires and again in the routed
ECO. Balanced by the view's latest register instead, the tree delayed every
top register by about 0.5 ns.

Each SRAM is clocked about 1.0 ns ahead of its wrapper's registers, up from
0.5 ns, so that its inputs meet the macro's hold time with few delay cells.
The read path gains the same time, and the inputs have about 5 ns of setup
slack. The clock tree's leaf clusters may span 200 um, so that most leaves
drive eight sinks.

The setup targets of Section 7 are release 1.1's sign-off slacks. In
release 1.1 the partition's sign-off slack (+0.420 ns) lay 0.14 ns above its
slack on global routes (+0.276 ns), so a stage margin of 0.30 ns aims at
the target with room for that spread.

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
