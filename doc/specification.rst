=========================
Hilsar-ACQ Specification
=========================

1 Design
========

Hilsar-ACQ is the blind symbol-rate acquisition engine of a wide-range SCPC
satellite demodulator, built in IHP SG13G2 at 140 MHz. Complex samples from
the front-end decimator enter on the west edge at up to 35 Msample/s, as
12-bit I and Q with a valid. An always-on live path interpolates them with a
four-tap cubic Farrow filter, removes the carrier offset with an NCO
derotator, and tracks symbol timing with a Gardner detector and a PI loop and
carrier frequency with an FLL. It sends two samples per symbol, up to
15 Msymbol/s, to the equalizer on the east edge.

A sweep on a separately switched supply finds the symbol rate. It captures
2,048 input samples, replays them to hypothesis lanes that each run a copy of
the live interpolator and timing loop, scores up to 256 rate hypotheses, and
seeds the live loops with the best one. Once the live loops lock, the chip
cuts the sweep's supply.

Software configures the block, loads coefficients, reads results and runs the
rail handshake over an APB slave on its own 50 MHz clock. A memory BIST runs
March C- on the SRAMs. The plan estimated about 31,000 standard cells, and the first synthesis
gives about 60,000 (Section 4), with ten SRAMs. Its ports and registers are specified in doc/interface.rst.

2 Levels and Power Domains
==========================

The design is built as two levels, and each supply belongs to one level. The
levels are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Level
     - Supply
     - Contents
   * - ``hilsar_acq`` (top)
     - VDD_AO
     - Live path, coefficient banks A and B, APB slave and register file,
       memory BIST controller, rail control and isolation clamps
   * - ``acq_sweep`` (hardened partition)
     - VDD_SW
     - Snapshot buffer, hypothesis lanes with their coefficient SRAMs, sweep
       sequencer and record SRAMs

``acq_sweep`` is hardened on its own and placed in ``hilsar_acq`` as a block,
which forms the fenced region of the switched domain. All cells inside it are
on VDD_SW, and no always-on cell or buffer can be placed there. Both levels
share VSS. The UPF declares the two domains, the isolation of the ``acq_sweep``
outputs and the external switching of VDD_SW (Section 9).

The lane count is the package parameter ``LANES``, set to 2, and two or
three lanes are acceptable. A third lane adds a 256x64 SRAM to
``acq_sweep``, and the macro count, SRAM area, BIST length and outline in
this document are then derived again. The counts here are for two lanes.

3 Clocks and Modes
==================

Three clock definitions are used. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 42

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 7.142 ns (140 MHz)
     - Logic of both levels and all SRAMs
   * - ``apb_pclk``
     - ``apb_pclk``
     - 20.0 ns (50 MHz), asynchronous to ``clk``
     - APB half of the register bridge in ``hilsar_acq``
   * - Scan shift
     - ``clk`` and ``apb_pclk``
     - 40.0 ns (25 MHz)
     - Scan chains in shift

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and the
fast corner (1.32 V, -40 C). Clock uncertainty is 0.2 ns for setup and
0.05 ns for hold, and cells and nets carry 5% OCV early and late. Timing is
signed off in the four modes below. ``acq_sweep`` has no ``func_swoff``
mode, because it is unpowered there.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - Levels
     - Conditions
   * - ``func``
     - both
     - Both rails up, ``test_mode`` 0, BIST idle
   * - ``func_swoff``
     - ``hilsar_acq``
     - VDD_SW off, isolation engaged, the ``acq_sweep`` clock gated off,
       paths from ``acq_sweep`` outputs ending at the clamps
   * - ``bist``
     - both
     - ``test_mode`` 0, BIST enable set at all macros, functional SRAM
       ports idle
   * - ``shift``
     - both
     - ``test_mode`` 1, ``test_scan_en`` 1, both clocks at 40 ns,
       isolation open, switched reset from ``rst_n``

4 Units and Data Flow
=====================

The units are listed below with the plan's size estimate and the cell count
of the first synthesis (slow corner, registers kept under their names, two
lanes), which replaces it. The first synthesis gives 26,683 cells in ``hilsar_acq``
and 33,709 in ``acq_sweep``, 60,392 in all. A multiplier costs about 1,000
cells in this kit, and the Farrow interpolator holds eight of them, which is
most of the difference from the plan. The plan's rule sets ``LANES`` to the
value from 2 to 3 that brings the total nearest 31,000, which is 2.

.. list-table::
   :header-rows: 1
   :widths: 20 8 48 12 12

   * - Unit
     - Level
     - Function
     - Cells, plan
     - Cells, synthesis
   * - ``acq_live_in``
     - top
     - Input register, sample window, overrun check, capture tap to the
       sweep
     - 300
     - 141
   * - ``acq_coef_bank``
     - top
     - Coefficient banks A and B, bank swap, load port
     - 600
     - 1,135
   * - ``acq_farrow``
     - top
     - Four-tap cubic Farrow interpolator, I and Q
     - 4,000
     - 9,682
   * - ``acq_timing_nco``
     - top
     - Output spacing in input samples, base index and mu
     - 500
     - 631
   * - ``acq_derotator``
     - top
     - Carrier NCO, sine and cosine, complex multiplier
     - 2,000
     - 3,469
   * - ``acq_gardner``
     - top
     - Gardner detector on derotated samples
     - 700
     - 1,821
   * - ``acq_loop_filter``
     - top
     - PI filter of the timing loop
     - 600
     - 857
   * - ``acq_fll``
     - top
     - Frequency detector and loop filter steering the derotator
     - 1,300
     - 3,375
   * - ``acq_live_out``
     - top
     - Output stage, symbol strobe, lock detector, seed load
     - 500
     - 1,346
   * - ``acq_apb``
     - top
     - APB slave, register bridge, register file
     - 2,000
     - 3,400
   * - ``acq_mbist``
     - top
     - March C- controller and fail capture
     - 700
     - 478
   * - ``acq_rail``
     - top
     - Power-good synchronizer, rail state machine, clamps
     - 300
     - 266
   * - ``acq_snapshot``
     - sweep
     - Capture into four 256x48 SRAMs, lockstep replay
     - 600
     - 1,083
   * - ``acq_lane`` (two)
     - sweep
     - Interpolator and timing loop of the live path, 256x64 SRAM, scoring
     - 7,200 each
     - 14,500 each
   * - ``acq_sweep_seq``
     - sweep
     - Hypothesis stepping, record writes, best pick, seed
     - 1,500
     - 2,554
   * - Port registers, BIST compare
     - sweep
     - Registered partition ports, compare of eight macros
     - 900
     - 851

Each accepted input sample advances the timing NCO by one input sample.
When the NCO's base index is reached, an interpolant is due with its
fractional phase mu. The interpolator forms it from the active coefficient
set, the derotator removes the carrier offset, and the Gardner detector takes
each symbol's error from its on-time, mid and previous on-time samples. The
PI filter corrects the NCO's spacing, and the FLL takes a frequency error
from successive on-time samples and steers the derotator's NCO. Each output
sample carries ``out_valid``, and on-time samples also carry ``out_strobe``.

A sweep start makes ``acq_live_in`` pass the next 2,048 accepted samples to
``acq_sweep``, which stores them in its four snapshot SRAMs. Each replay then
reads them in order, one sample every four cycles, and broadcasts them to all
lanes. Replay r gives lane l the hypothesis h = r x LANES + l. A lane starts
from its hypothesis's rate word and coefficient set, runs its closed timing
loop over the replay and scores the hypothesis. At the end of the replay it
writes its 64-bit record at address h, the low word in one record SRAM and the
high word in the other. A lane whose hypothesis is not below the configured
count is idle for that replay and writes nothing, and the best pick reads only
records 0 to count - 1. After the last replay the sequencer picks the best
record and presents its seed (rate word, coefficient set, index and score),
which the live path loads at a symbol boundary. The arithmetic of the
hypotheses, the score and the seed load is given in Section 5.

.. include:: spec_live.rst

6 Memories
==========

Each SRAM is a kit macro with a BIST port, behind one wrapper whose width
selects the macro.
The instances are listed below. The macro index is the one that software and
BIST use.

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 20 8

   * - Index
     - Instance
     - Macro (RM_IHPSG13_1P\_...)
     - Size (um)
     - Level
   * - 0, 1
     - COEF A, COEF B
     - 256x64_c2_bm_bist
     - 784.48 x 118.78
     - top
   * - 2, 3
     - LANE 0, LANE 1
     - 256x64_c2_bm_bist
     - 784.48 x 118.78
     - sweep
   * - 4 to 7
     - SNAP 0 to SNAP 3
     - 256x48_c2_bm_bist
     - 596.48 x 118.78
     - sweep
   * - 8, 9
     - REC LO, REC HI
     - 256x32_c2_bm_bist
     - 416.64 x 118.78
     - sweep

The word formats are given in doc/interface.rst. Each macro's signal pins lie
along one long edge on Metal2, its supply pins (VDD!, VDDARRAY!, VSS!) run
upright on Metal4, and it blocks Metal1 to Metal4.

Each wrapper ties A_DLY to 1 and the byte masks to ones, and clocks the BIST
port from the functional clock. The caller drives the functional port (men,
wen, ren, addr, din) from its own registers. A read driven in cycle t is
taken by the macro at the end of that cycle, and its data is in the
wrapper's read register from cycle t + 2. That register is the only one that
reads A_DOUT, with no gate in between, and it is placed within about 50 um of
the macro's pins. The wrapper registers the BIST command, compares its own
read data and returns a registered fail flag. A_BIST_EN only changes with an
idle cycle of the macro on each side, as the macro's datasheet requires, so
the wrapper blocks the functional port from the cycle before A_BIST_EN rises
to the cycle after it falls.

The live path reads only the active coefficient bank, and the load port
writes only the other one.

7 Cycle Budgets
===============

The targets that the testbench measures are listed below. The live and loop
latencies are fixed exactly, stage by stage, in Section 5.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12

   * - Target
     - Measured from, to
     - Limit (cycles)
   * - Live latency, also with the sweep running or its rail off
     - ``in_valid`` of the sample that closes a window, ``out_valid`` of
       its interpolant
     - 14
   * - Timing loop latency
     - Closing sample of a symbol's on-time interpolant, timing NCO holding
       that symbol's correction
     - 18
   * - Replay period
     - First sample of one replay, first sample of the next
     - 8,300

The input rate of 35 Msample/s at 140 MHz allows one sample every four cycles.
The loop limit is two symbols at 15 Msymbol/s, which is 133 ns or 18.7 cycles,
rounded down. The live latency does not change with the sweep's state, because
no live stage waits for ``acq_sweep``.

A replay of 2,048 samples at one every four cycles takes 8,192 cycles. The
pipeline drain, the scoring, the record writes and the restart of the lanes
must fit in the remaining 108 cycles of the replay period, and are planned at
40. A sweep of 256 hypotheses on two lanes takes 128 replays, at most
1,062,400 cycles (7.6 ms). Capture takes 2,048 accepted samples, at least
8,192 cycles at the top input rate and longer at lower rates.

Memory BIST runs ten operations on each of 256 addresses, 2,560 operation
cycles. With an idle cycle on each side of the BIST enable and the fail
flags' fixed latency it takes 2,571 cycles from the cycle in which
``BIST_STATUS.busy`` rises to the cycle in which ``test_bist_done`` rises
(18.4 us).

8 Timing Plan
=============

8.1 Logic per Stage
-------------------

At the slow corner a scan flop's clock-to-output is about 0.4 ns and its
setup about 0.35 ns, both derated. After the 0.2 ns setup uncertainty a stage
keeps 6.2 ns of derated logic, or about 5.9 ns before derating. Multipliers
are registered on both sides, and a 16 by 16 product with one adder is the
most that a stage holds. The RTL is reworked until the placed setup slack at
the slow corner, with scan flops, clock gates, OCV and uncertainty, is no
worse than -0.36 ns (5% of the period).

8.2 SRAM Read Path
------------------

The macro's A_DOUT follows its clock by 5.04 to 5.46 ns at the slow corner,
depending on the clock's slew and the output load. The read path from the
macro's clock to the wrapper's read register is derived below for the
slowest case.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Term
     - ns
   * - Period
     - 7.142
   * - Setup uncertainty
     - -0.200
   * - A_DOUT clock-to-output, 5.46 ns with 5% late derate
     - -5.733
   * - Setup of the read register (``sg13g2_sdfrbpq_1``, slow corner, at
       the macro's output slew)
     - -0.400
   * - Wire of at most 50 um, derated
     - -0.030
   * - Margin with the macro and the register clocked together
     - 0.779
   * - Macro clock pin tapped from the tree 1.0 ns early
     - +1.000
   * - Margin
     - 1.779

At the fastest clock-to-output the margin grows by 0.44 ns. A margin under
1 ns leaves no room for a gate or a long wire, which is why the read register
sits beside the pins. Each macro's clock pin is therefore tapped about 1.0 ns
ahead of the registers around it. The paths into the macro lose that time
but start at registers and keep more than 4 ns of slack. Hold into the
macro's inputs, up to about 1 ns at the slow corner, then needs about 1.0 ns
less delay.

8.3 Port Budgets
----------------

The port budgets count from the mean clock arrival at the port registers. Each
input port goes straight into a register and each output port comes straight
from one, except the static ``test_mode`` and ``test_scan_en`` and the gates on
``rail_off_ok`` and ``test_scan_out[7:4]``. Each port is driven by
``sg13g2_buf_4`` and loaded with 20 fF. The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 18 20

   * - Ports
     - Clock
     - Input and output delay
   * - ``in_`` (west), ``out_`` (east)
     - ``clk``
     - 2.9 ns
   * - ``apb_`` (north)
     - ``apb_pclk``
     - 10 ns
   * - Other synchronous ports
     - ``clk``
     - 2.9 ns
   * - All ports in ``shift``
     - shift clock
     - 10 ns

Each ``acq_sweep`` port is registered inside the partition, and each top-level
endpoint of a partition port is a register. A boundary path is therefore one
register-to-register hop with at most a clamp gate and its wire, and it has the
period less the setup uncertainty, 6.94 ns. The partition's side holds a port
register and one buffer stage to its pin, about 0.7 ns. The top's side holds
the clamp and up to 1 mm of route across the always-on band, about 1.2 ns. The
hop is shared in about that proportion. The partition's input and output delays
are therefore 4.1 ns and the partition keeps 2.84 ns. The switched reset is
the exception. Outside it is a register and the test-mode select (about
0.8 ns), but inside it feeds a tree to every reset pin (about 1.2 ns) with a
recovery time of up to 1.3 ns, so it is given 1.5 ns outside. In shift the
partition's pins are reached from the top's scan ports, whose own budget is
10 ns, through about 1.3 ns of route and clamps. Their delays in shift are
15 ns. The flat timing run of both levels checks the whole hop.

8.4 Clock-Domain Crossings
--------------------------

APB accesses reach the register file on ``clk`` through a four-phase request
and acknowledge bridge with two-flop synchronizers both ways. Its rules are
given in doc/interface.rst. ``rail_pwr_good`` and ``test_bist_start`` pass
through two-flop synchronizers. ``rst_n`` and ``apb_presetn`` each have a reset
synchronizer that asserts at once and releases on the second clock edge. A word
that crosses is held still while its request or acknowledge passes the
receiving clock's synchronizer, and is used at least one ``clk`` period after
it was launched. Each crossing, and each path from an asynchronous input, is
therefore bounded to one ``clk`` period without clock latency, and its hold is
not checked. No blanket false path is used.

9 Power Intent and Rail Sequence
================================

9.1 Domains and Isolation
-------------------------

The UPF declares the always-on domain (``hilsar_acq`` on VDD_AO and VSS) and
the switched domain (``acq_sweep`` on VDD_SW and VSS), both at 1.2 V, and no
level shifter is needed. VDD_SW is switched outside the block, which holds no
power switch. Each ``acq_sweep`` output is clamped to 0 by an AND gate in the
always-on logic, placed beside the partition's pin edge. The partition's
outputs are active high, and 0 is their idle value.

9.2 Rail State Machine
----------------------

A state machine in ``acq_rail`` drives the isolation enable, the switched
reset and the ``acq_sweep`` clock gate from the power-down request bit
(``RAIL_CTRL.pd_req``) and the synchronized ``rail_pwr_good``. The domain is
ready only in the ON state. Reset without isolation is not a state of the
machine. Its states and their outputs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 16 14 10 28

   * - State
     - Code
     - Isolation
     - Switched reset
     - Sweep clock
     - Ready
     - ``rail_off_ok``
   * - OFF
     - 0
     - engaged
     - asserted
     - stopped
     - 0
     - In OFF after an entry from DOWN, follows ``pd_req`` one cycle later
       until power-good falls
   * - WAKE
     - 1
     - engaged
     - asserted
     - running
     - 0
     - 0
   * - ON
     - 2
     - open
     - released
     - running
     - 1
     - 0
   * - ISO
     - 3
     - engaged
     - released
     - running
     - 0
     - 0
   * - DOWN
     - 4
     - engaged
     - asserted
     - stopped
     - 0
     - 0

The sweep clock starts in WAKE, one cycle before the switched reset is
released, so that the partition's first clock edge after power-up falls
inside its reset. The machine resets to OFF. A 64-cycle hold counter restarts at ``rst_n`` and
whenever ``rail_off_ok`` falls, and keeps the machine in OFF while the chip
may still be cutting VDD_SW. A domain that goes down during BIST stays down
until the run ends, because the run would otherwise reach its macros with no
idle cycle around their BIST enable. The transitions are listed below. The
first row takes priority over the others.

.. list-table::
   :header-rows: 1
   :widths: 14 58 14

   * - From
     - Condition
     - To
   * - any
     - Synchronized power-good low
     - OFF
   * - OFF
     - Synchronized power-good high, ``pd_req`` and ``rail_off_ok`` low,
       the hold counter expired and BIST idle
     - WAKE
   * - WAKE
     - next cycle
     - ON
   * - ON
     - ``pd_req`` 1
     - ISO
   * - ISO
     - next cycle
     - DOWN
   * - DOWN
     - next cycle
     - OFF

In normal operation the domain comes up by itself after reset once
power-good is high. Software waits for ``rail_lock``, sets ``pd_req`` and
waits for ``RAIL_STATUS.off_ok``, and the chip then cuts VDD_SW. To bring
the domain back, software clears ``pd_req`` and the chip restores VDD_SW and
raises ``rail_pwr_good``, in either order. Once power-good has fallen,
``rail_off_ok`` stays low until the next pass through DOWN, so a rail
restored before ``pd_req`` is cleared is never offered to the chip again.

9.3 Rules for the Chip
----------------------

The chip must keep the following rules, because the block cannot see VDD_SW
itself.

1. VDD_SW is never cut before ``rail_off_ok`` is high.
2. ``rail_pwr_good`` falls before VDD_SW is cut, and within 48 ``clk``
   cycles of the chip sampling ``rail_off_ok`` high.
3. ``rail_pwr_good`` rises only once VDD_SW is within its limits.

If software clears ``pd_req`` just after the chip sampled ``rail_off_ok``, the
machine must not reopen isolation while VDD_SW is being cut. The
``rail_off_ok`` flop falls in the cycle after ``pd_req``, which restarts the
64-cycle hold. Synchronized power-good is low at most 48 cycles plus the two
synchronizer stages after the chip's last sample, 50 cycles. Power-good
therefore holds the machine in OFF before the hold ends, with 14 cycles to
spare. In test mode ``rail_off_ok`` is forced low (Section 11), and scan shift
cannot signal the chip to cut VDD_SW.

10 Resets
=========

Each reset can assert alone. What each one does on its own is listed below.
Its effect on accesses in flight and on the first access after it ends is
given in doc/interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Scope
     - Effect
   * - ``rst_n``
     - ``clk`` logic of both levels
     - Register file to its reset values, live path, sweep and BIST idle, rail
       state machine to OFF with the switched reset asserted. Samples are
       ignored and ``out_valid`` stays low. The contents of all SRAMs become
       undefined, because the asynchronous reset can cut a macro operation
       short. Software reloads the coefficient banks after ``rst_n``. An APB
       access that needs the core ends with PSLVERR while the core is in reset.
   * - ``apb_presetn``
     - APB half of the bridge
     - The APB half returns to idle. An access that the core half has
       already sampled completes in the core. The register file, the live
       path, the sweep and the SRAMs are not affected.
   * - Switched reset
     - ``acq_sweep``
     - Sweep idle, no seed, records of the running sweep abandoned. It is
       asserted by the rail state machine in OFF and DOWN, so it is held
       while VDD_SW is off. Lane, snapshot and record SRAM contents are lost
       when VDD_SW is cut.

11 Test
=======

11.1 Scan
---------

Full scan covers both clock domains in both levels. The project's own script
swaps flops for scan flops after the floorplan and stitches them by placement
after the first global placement. The chains are listed below. Each chain stays
within one clock domain and one power domain, and needs no lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 14 20 30

   * - Chains
     - Level
     - Domain
   * - 0 to 2
     - ``hilsar_acq``
     - ``clk``, VDD_AO
   * - 3
     - ``hilsar_acq``
     - ``apb_pclk``, VDD_AO
   * - 4 to 7
     - ``acq_sweep``
     - ``clk``, VDD_SW

The scan ports are declared in the RTL, and ``test_scan_out`` is tied to 0
there until the chains are stitched. Chains 4 to 7 leave the partition
through its clamps. No chain starts or ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``test_scan_en``
on their test enable.

When ``test_mode`` is 1 the signals below are forced, so that shifting the
rail state machine's flops or a wrapper's BIST enable never masks chains 4
to 7, operates a macro or signals the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Signal
     - With ``test_mode`` 1
     - Reason
   * - ``rst_n`` and ``apb_presetn`` synchronizers
     - bypassed, driven from the ports
     - Reset is controllable in capture
   * - Switched reset
     - follows ``rst_n``
     - Not driven by shifted flops
   * - Isolation
     - open
     - Chains 4 to 7 pass the clamps
   * - A_MEN and A_BIST_MEN of all macros
     - 0
     - No macro operates during shift
   * - ``rail_off_ok``
     - 0, by a gate after its flop
     - The chip never cuts VDD_SW during test
   * - Clock of each wrapper's read register
     - enabled by ``test_scan_en`` only
     - The register never captures A_DOUT

All paths from A_DOUT end at the wrapper's read register, which does not
capture in scan capture. No SRAM output therefore reaches a scan flop as
unknown. The read path keeps no extra gate for this. Logic fed by a macro's
outputs cannot be controlled in capture (see "Tricks of the Test Trade: ATPG
Methods That Improve Fault Coverage of SoC Devices", section "Shadow Logic"),
and the gated read register keeps the flops after it at known values.

11.2 Memory BIST
----------------

Memory BIST runs March C- on all ten macros at once through their BIST
ports, with ``test_mode`` at 0. The elements are listed below. Element 0
and element 5 may run in either address order, and run upward.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

The controller in ``hilsar_acq`` broadcasts each command, and each wrapper
registers it, compares its own read data with the background and returns a
fail flag. All flags reach the controller after the same fixed number of
cycles, the top's wrappers delaying theirs by the partition's two port
registers, and the controller's address and element at a capture belong to
the failing read. The results are a fail bitmap, a not-tested bitmap, the
first failing macro, address and element, and a done flag.

A run is started by ``BIST_CMD.start`` or by a rising edge of the
synchronized ``test_bist_start``. A start during a sweep is refused, and so
is a sweep start during a run. If the switched domain is not ready at the
start, its eight macros are skipped and marked not tested. If it leaves the
ready state at any time during the run, all eight are marked not tested.
The domain counts as ready at the start if it is ready in the cycle in which
the run starts, and it leaves during the run if it is not ready in any later
cycle before ``test_bist_done`` rises.
``test_bist_done`` rises at the end and stays high until the next start.
``test_bist_fail`` is high with it if any macro failed or was not tested.
BIST overwrites all macros, and software reloads the coefficients after it.

12 Floorplan
============

12.1 Outline
------------

The core area is the cell area of both levels at their first synthesis,
with every flop counted at its scan flop's area, plus the SRAM area, divided
by the starting utilization of 52%. The core is a rectangle of 2:1, long
east-west. The inputs are listed below. The values come from the first
synthesis, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - Input
     - Value
     - Source
   * - Cell area of both levels (0.361 and 0.470 mm2)
     - 0.831 mm2
     - first synthesis
   * - Flops (2,841 and 3,796)
     - 6,637
     - first synthesis
   * - Growth of a flop to its scan flop (sg13g2_dfrbpq_1 to sdfrbpq_1)
     - 14.5 um2
     - kit Liberty
   * - Scan growth of all flops
     - 0.096 mm2
     - derived
   * - SRAM area (ten macros)
     - 0.755 mm2
     - macro sizes
   * - Utilization
     - 52%
     - requirement
   * - Core area
     - 3.235 mm2
     - derived
   * - Core, width by height
     - 2,547 by 1,270 um
     - derived, on the row and site grid

``acq_sweep`` takes the south two thirds at full width, which is its share
of the cells and macros (0.525 mm2 of cells with scan and 0.569 mm2 of
SRAM), 824 um of the 1,270. The always-on band takes the north third.

12.2 Placement
--------------

The floorplan is drawn below.

::

   north edge: clk, rst_n, apb_, test_, rail_ (east of COEF B only)
   +--------------------------------------------------------------------+
   | COEF A (R0)       | COEF B (R0)       | APB, registers, BIST, rail |
   | in_ > input reg > interpolator, derotator, loops > output stage > out_
   | clamps along the partition's pin edge                              |
   +============================ acq_sweep ==============================+
   | sequencer, port registers                   REC LO (MX) REC HI (MX)|
   |                        LANE 1 (R0) | SNAP 2 (R0) | SNAP 3 (R0)      |
   | lane 0 and lane 1 logic, snapshot replay                           |
   | LANE 0 (MX) | SNAP 0 (MX) | SNAP 1 (MX)                            |
   +--------------------------------------------------------------------+

In the always-on band the two coefficient SRAMs stand on the west part of
the north edge with their pins facing south. The live loop cluster
(interpolator, timing NCO, derotator, Gardner detector, PI filter and FLL)
sits together under them, so that each feedback path is a short hop,
because the loops are nested and their latencies are fixed. The distance to
the edges is spent on the open-loop ends, the input register and the output
stage, which have a cycle each. The APB slave, register file, BIST
controller and rail control sit under the north pins in the east part. Every
north pin, ``clk`` and ``rst_n`` included, lies in the macro-free span east
of COEF B, because a pin over a macro cannot reach the core on Metal1 to
Metal4. That span holds the 109 north pins, and is about 980 um wide.

In ``acq_sweep`` the macros stand in rows with their pins facing logic channels
about 40 um wide. The lanes' logic and the snapshot replay share the channel
between the south row and the middle row. The record SRAMs stand back to back
with the middle row and face the north channel, which holds the sequencer and
the partition's port registers. All partition pins are on its north edge, each
group opposite the top-level unit that it serves.

The input ports sit on the west edge and the output ports on the east edge,
both at the height of the always-on band. Signals route on Metal1 to Metal5.
Metal5 is the only signal layer over a macro, so its straps there leave at
least half of its tracks free.

12.3 Power Grid and IR Drop
---------------------------

The grid has Metal1 followpins, Metal5 straps over each SRAM across its
Metal4 supply pins, upright TopMetal1 straps and flat TopMetal2 straps.
``acq_sweep`` has its own grid, with its VDD_SW and VSS pins on TopMetal1.
In ``hilsar_acq``, VDD_AO runs on TopMetal1 and TopMetal2 over the always-on
band, and VDD_SW runs on TopMetal2 straps over ``acq_sweep``, joined to its
pins. Each rail has five feed points on TopMetal2, which are the sign-off
run's power sources. VDD_AO is fed over the always-on band, VDD_SW over
``acq_sweep``, and VSS over both regions, since it returns both domains'
current.

The limit of 2% per rail at 1.25 times the workload's power is 1.6% at the
workload's power, because static drop scales with current. The two levels'
drops add, and the limit is shared between them as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 14

   * - Level
     - Path
     - Share
     - At 1.2 V
   * - ``hilsar_acq``
     - Feed points to its cells and to the partition's pins
     - 1.0%
     - 12 mV
   * - ``acq_sweep``
     - Its pins to its cells
     - 0.6%
     - 7.2 mV

13 Verification and Sign-off
============================

The specification and a bit-accurate model of the live path, a lane and a
whole sweep come before the RTL. The self-checking testbench is written from
this specification and the model's vectors by an engineer other than the
RTL's author, and compares each output sample with the model. Its workload
run sweeps with all lanes replaying while the live path tracks. It prints
the figures ``replay_cycles``, ``live_latency_cycles`` and
``loop_latency_cycles``, which the locked limits hold to the targets of
Section 7. ``acq_sweep`` has a testbench of its own, which drives its ports
as the Interface section 1.2 states and compares every output in every
cycle with the model. The top's testbench also tests it where it stands.
After ``rst_n`` the testbench reloads the coefficients it uses.

The sign-off command is configured for ``acq_sweep`` and for ``hilsar_acq``
in signoff/, each with its locked limits. The project's own scripts cover
the rest, which are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - How
   * - Scan shift through all chains
     - Simulation of the final netlists, with ``rail_off_ok`` held low
       throughout
   * - No control output unknown after reset
     - Short four-state simulation
   * - Isolation with VDD_SW off
     - Four-state simulation with all ``acq_sweep`` outputs unknown, in
       which no always-on flop or output port becomes unknown
   * - March C- on all ten macros
     - Simulation of the final netlist
   * - Flat timing across both levels
     - Static timing of both routed netlists with their parasitics
   * - Live latency with the rail off
     - Testbench run after the power-down sequence, equal to the figure with
       the rail on
   * - Floorplan and scan targets
     - CI check of the placed design (utilization, keep-outs, pin sides,
       macro orientation, chains, routing layers)

Until the design is signed off, each miss stands in signoff/pending with
its figure, and the results of each run are recorded in runs/.
