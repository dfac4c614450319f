=====================
Hilsar-ACQ Interface
=====================

1 Ports
=======

1.1 Top Level
-------------

``hilsar_acq`` receives complex samples on the west edge and sends interpolated
samples on the east edge, both on ``clk``. Software reaches the block through
an APB slave on ``apb_pclk``. The rail handshake and the test ports sit on the
north edge. Each input goes straight into a register and each output comes
straight from one, except ``rail_off_ok``, which passes a gate with
``test_mode`` after its flop, and ``test_scan_out[7:4]``, which pass the
clamps. The ports are listed below. The value in reset is the value while
``rst_n`` (or ``apb_presetn`` for ``apb_`` outputs) is low.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Reset of all ``clk`` logic, active low
   * - ``in_i``, ``in_q``
     - in
     - 12
     - ``clk``
     -
     - Input sample, signed two's complement
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     -
     - Input sample valid, one cycle per sample
   * - ``out_i``, ``out_q``
     - out
     - 12
     - ``clk``
     - 0
     - Output sample, signed two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - Output sample valid, one cycle per sample
   * - ``out_strobe``
     - out
     - 1
     - ``clk``
     - 0
     - High with ``out_valid`` on on-time samples
   * - ``apb_pclk``
     - in
     - 1
     -
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     -
     - Reset of the APB half of the bridge, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     -
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     -
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     -
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - 0
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - 0
     - Transfer refused, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Scan test mode
   * - ``test_scan_en``
     - in
     - 1
     - shift
     -
     - Scan enable
   * - ``test_scan_in``
     - in
     - 8
     - shift
     -
     - Scan chain inputs
   * - ``test_scan_out``
     - out
     - 8
     - shift
     - 0
     - Scan chain outputs, bits 7:4 from ``acq_sweep``
   * - ``test_bist_start``
     - in
     - 1
     - async
     -
     - BIST start on its rising edge
   * - ``test_bist_done``
     - out
     - 1
     - ``clk``
     - 0
     - BIST finished, high until the next start
   * - ``test_bist_fail``
     - out
     - 1
     - ``clk``
     - 0
     - High with ``test_bist_done`` if a macro failed or was not tested
   * - ``rail_pwr_good``
     - in
     - 1
     - async
     -
     - VDD_SW within its limits
   * - ``rail_off_ok``
     - out
     - 1
     - ``clk``
     - 0
     - The chip may cut VDD_SW
   * - ``rail_lock``
     - out
     - 1
     - ``clk``
     - 0
     - Live loops locked

Input samples must be at least four ``clk`` cycles apart. Which samples
are accepted, and when the live path takes them, is given in the
specification, Section 5.2. The chip's rules for ``rail_pwr_good`` and VDD_SW
are given in its Section 9.3.

1.2 Partition
-------------

``acq_sweep`` is instantiated in ``hilsar_acq`` and hardened on its own. Each
port is registered inside it, on the way in and on the way out, and each
command and each answer crosses the boundary with one cycle of register delay
on each side. The outputs are active high with 0 as their idle value, and
are clamped to 0 by the top's isolation. The inputs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``clk``
     - 1
     - Switched clock, gated in ``acq_rail``
   * - ``rst_n``
     - 1
     - Switched reset
   * - ``cap_start``
     - 1
     - Pulse, starts a capture window
   * - ``cap_valid``, ``cap_i``, ``cap_q``
     - 1, 12, 12
     - Capture sample, high for exactly the 2,048 samples of a window
   * - ``cfg_start``
     - 1
     - Pulse, start a sweep
   * - ``cfg_abort``
     - 1
     - Pulse, abort the sweep with no seed
   * - ``cfg_count``
     - 9
     - Hypothesis count, 1 to 256
   * - ``cfg_step0``
     - 32
     - Rate word of hypothesis 0, UQ8.24
   * - ``cfg_step_inc``
     - 32
     - Rate word increment per hypothesis, signed
   * - ``cfg_set0``, ``cfg_set_shift``
     - 6, 3
     - Coefficient set of hypothesis 0 and its shift
   * - ``cfg_kp_shift``, ``cfg_ki_shift``
     - 4, 4
     - Lane loop gains
   * - ``reg_req``
     - 1
     - Pulse, one SRAM access
   * - ``reg_write``
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_sel``
     - 4
     - Macro index
   * - ``reg_addr``, ``reg_wdata``
     - 8, 64
     - Address and write data
   * - ``bist_en``
     - 1
     - BIST enable of the partition's macros
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - 1 each
     - BIST command
   * - ``bist_addr``
     - 8
     - BIST address
   * - ``bist_data``
     - 1
     - Background bit, written to all data bits
   * - ``bist_cmp``
     - 1
     - Compare this read with ``bist_data``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 4, 1, 1
     - Scan

The outputs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``cfg_busy``
     - 1
     - Sweep running (capture, replays or best pick)
   * - ``cfg_done``
     - 1
     - A sweep completed since the last ``cfg_start``, cleared by
       ``cfg_start`` and ``cfg_abort``
   * - ``cfg_replay``
     - 8
     - Replays completed in this sweep
   * - ``seed_valid``
     - 1
     - Seed present
   * - ``seed_index``, ``seed_set``, ``seed_step``
     - 8, 6, 32
     - Best hypothesis, its coefficient set and rate word
   * - ``seed_score``
     - 32
     - Its score, signed
   * - ``reg_ack``
     - 1
     - Pulse, access done, read data valid in the same cycle
   * - ``reg_rdata``
     - 64
     - Read data
   * - ``bist_fail``
     - 8
     - Fail flag of each partition macro, bit k for macro index k + 2
   * - ``scan_out``
     - 4
     - Scan chain outputs

The partition keeps the following rules at its ports.

- A ``cap_valid`` in the same cycle as ``cap_start`` is the window's first
  sample.
- ``cfg_start`` is taken only while the sequencer is idle, and
  ``cfg_abort`` wins over it. The sequencer then waits for the capture to
  complete. A count of 0 ends the sweep at once with no seed, and a count
  above 256 is used as 256.
- ``reg_ack`` follows its ``reg_req`` by exactly five cycles. An access
  during a capture, a replay or a sweep is acknowledged without reaching a
  macro, and a read then returns 0.
- The seed outputs are 0 while ``seed_valid`` is 0.
- ``bist_men`` is high only while ``bist_en`` is high, and never in the
  first or the last cycle in which it is high. ``bist_wen``, ``bist_ren``
  and ``bist_cmp`` are high only with ``bist_men``, and ``bist_cmp`` only
  with ``bist_ren``. The top's BIST controller keeps this, and the wrappers
  rely on it for the idle cycle around each change of A_BIST_EN.
- A write or read command with ``bist_men`` low reaches no macro: each
  wrapper passes ``bist_men`` to its macro's A_BIST_MEN, which gates the
  access, and loads its read register only on a read with ``bist_men``. The
  top's controller never sends such a command; the partition's own bench
  drives one at the partition's ports and checks that the macros keep
  their words.

The outputs follow the commands with the latencies below, counted from the
cycle in which the command is high at the port. The partition's own
testbench checks each of them in every cycle.

- Samples of a window may come in consecutive cycles or with any gap, and
  ``cap_start`` may come ahead of the first sample. A ``cfg_abort`` during
  a capture closes the window.
- ``cfg_start`` comes after the ``cap_start`` of the capture that it
  sweeps. The top keeps this order, and a start with no new capture is not
  specified.
- Three cycles after a taken ``cfg_start``, ``cfg_busy`` rises and
  ``cfg_done``, ``cfg_replay`` and the seed clear. With a count of 0,
  ``cfg_busy`` is high for that one cycle and ``cfg_done`` rises in the
  next, with no seed.
- Three cycles after ``cfg_abort``, ``cfg_busy``, ``cfg_done`` and the seed
  are 0. ``cfg_replay`` keeps the count of the replays that completed, and
  no record of an unfinished replay is written.
- A sweep whose ``cfg_start`` came before the last sample of its capture
  runs with the cycles of Section 1.3, counted from that sample, or up to
  two cycles earlier.
- ``reg_req`` may be high in consecutive cycles, and the acknowledges come
  in order. ``reg_rdata`` is 0 in every cycle except that of a read's
  ``reg_ack``.
- A compare that fails raises the flag of its macro in ``bist_fail`` for one
  cycle, six cycles after the read command with ``bist_cmp``.

1.3 Sweep Timing
----------------

Once its capture is complete, a sweep runs for a fixed number of cycles,
whatever the samples and the rate words. A sweep of N hypotheses (1 to 256)
takes R = (N + 1) / 2 replays on the two lanes, rounded down. Each replay
takes 8,209 cycles: five from its start to sample 0 at the lanes, 2,048
samples four cycles apart, eleven from the last sample to the lanes' scores,
one record write per lane and two cycles to set up the next replay. The best
pick then takes N + 5 cycles. The events of a sweep at the partition's ports
and in the top's registers are listed below, counted from the cycle P in
which ``in_valid`` presents the last captured sample at the top's port. A
register field changes in the cycle given, and a read returns the value in
the cycle in which the core samples it (Section 2.1).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Event
     - Seen at
     - Cycle
   * - Last captured sample
     - ``cap_valid``
     - P + 2
   * - Sweep start
     - ``cfg_start``
     - P + 3
   * - Sweep running
     - ``cfg_busy`` rises
     - P + 6
   * - Sample 0 of replay r (r = 0 to R - 1)
     - Lane inputs, inside ``acq_sweep``
     - P + 14 + 8,209 r
   * - Replay r complete
     - ``cfg_replay`` becomes r + 1
     - P + 8,217 + 8,209 r
   * -
     - ``SWEEP_STATUS.replays`` becomes r + 1
     - P + 8,218 + 8,209 r
   * - Seed ready
     - ``cfg_done`` and ``seed_valid`` rise, ``cfg_busy`` falls
     - P + 8,223 + 8,209 (R - 1) + N
   * -
     - ``STATUS.seed_valid``, SEED_INFO, SEED_STEP and SEED_SCORE
     - P + 8,224 + 8,209 (R - 1) + N
   * - Sweep complete
     - ``SWEEP_STATUS.done`` and ``STATUS.sweep_done`` rise,
       ``SWEEP_STATUS.busy`` and ``STATUS.sweep_busy`` fall, SWEEP_CYCLES
       stops
     - P + 8,225 + 8,209 (R - 1) + N
   * - Seed load pending with ``CTRL.seed_auto``
     - Inside the live path
     - P + 8,227 + 8,209 (R - 1) + N

A strobe in the cycle in which the seed load becomes pending takes the seed.

``test_bist_start`` and ``rail_pwr_good`` each pass a two-flop synchronizer
on ``clk``. A level that the pin holds at the rising edge ending cycle x
reaches the logic in cycle x + 2, where a rising edge of ``test_bist_start``
is refused if ``SWEEP_STATUS.busy`` is 1 in that cycle or a
``SWEEP_CMD.start`` is taken in it. A low power-good takes the switched
domain out of ready in cycle x + 3.

2 APB Access
============

2.1 Transfers
-------------

The slave follows APB3, and ``apb_pclk`` may stop between transfers. The
registers are 32 bits wide and only whole-word accesses exist. Each access
crosses to the register file on ``clk`` through a four-phase request and
acknowledge bridge, and ``apb_pready`` is low for at least one wait state and
rises when the core answers. ``apb_pslverr`` is 1 in the following cases, and
the access then has no effect:

- an address outside the register map,
- a write to a read-only register,
- a command that is refused (Section 4),
- any access while the core is in reset (Section 5).

A refused access and a read of a write-only register return 0. Writing a
command register with none of its bits set is accepted and does nothing.

2.2 Bridge Rules
----------------

The bridge follows the rules below, which make each access either execute
once in full or not at all, whatever the resets do.

1. The APB half holds the address, write data and write flag in registers
   that ``apb_presetn`` does not clear. The core half holds the read data in
   a register that ``rst_n`` does not clear. Each of these is stable while
   the request or acknowledge that qualifies it is high.
2. The request and the acknowledge move only in four-phase order, and each
   half starts a new handshake only after it has seen the other half's
   signal low, after a reset too.
3. The core half raises a busy level from the cycle in which it samples a
   request to the end of its acknowledge. The level reaches the APB half
   through a two-flop synchronizer that resets to busy. After
   ``apb_presetn`` the APB half raises no request before it has seen busy
   low.
4. A core-in-reset flag is set at once by the core's reset and cleared on
   an ``apb_pclk`` edge after that reset ends. Two more ``apb_pclk`` flops
   follow it, and both of its edges are synchronized before APB logic reads
   it. An access that finds it set ends once with PSLVERR. After its reset
   the core half takes a request only once it has seen the flag rise and
   fall and then the request low, so such an access is never executed.
5. An access whose request the core half has sampled completes in the core,
   even if ``apb_presetn`` asserts afterwards.

3 Registers
===========

3.1 Map
-------

The registers are listed below. Access types are RW (read and write), RO
(read only) and WO (write only, reads return 0). Fields not listed read as
0 and ignore writes. The reset value of a read-only register holds while
``rst_n`` is low, and its fields follow the block's state after that.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 0x41435101
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Live path control
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - Live path, sweep, rail and BIST status
   * - 0x00C
     - STATUS_CLR
     - WO
     -
     - Clears sticky status
   * - 0x010
     - LIVE_SET
     - RW
     - 0x00000000
     - Coefficient set of the live path
   * - 0x014
     - LIVE_STEP
     - RW
     - 0x01000000
     - Nominal rate word
   * - 0x018
     - LIVE_GAIN
     - RW
     - 0x00000000
     - Loop gains
   * - 0x01C
     - LIVE_FREQ
     - RW
     - 0x00000000
     - Initial carrier frequency
   * - 0x020
     - LOCK_CFG
     - RW
     - 0x00000000
     - Lock detector settings
   * - 0x024
     - LIVE_MON
     - RO
     - 0x00000000
     - Lock metric and loop integrator
   * - 0x030
     - SWEEP_COUNT
     - RW
     - 0x00000000
     - Hypothesis count
   * - 0x034
     - SWEEP_STEP0
     - RW
     - 0x00000000
     - Rate word of hypothesis 0
   * - 0x038
     - SWEEP_STEP_INC
     - RW
     - 0x00000000
     - Rate word increment
   * - 0x03C
     - SWEEP_SET
     - RW
     - 0x00000000
     - Coefficient sets and lane gains
   * - 0x040
     - SWEEP_CMD
     - WO
     -
     - Sweep start and abort
   * - 0x044
     - SWEEP_STATUS
     - RO
     - 0x00000000
     - Sweep progress
   * - 0x048
     - SWEEP_CYCLES
     - RO
     - 0x00000000
     - Duration of the last sweep
   * - 0x050
     - SEED_STEP
     - RO
     - 0x00000000
     - Rate word of the seed
   * - 0x054
     - SEED_INFO
     - RO
     - 0x00000000
     - Index, set and valid of the seed
   * - 0x058
     - SEED_SCORE
     - RO
     - 0x00000000
     - Score of the seed
   * - 0x05C
     - SEED_CMD
     - WO
     -
     - Seed load
   * - 0x060
     - RAIL_CTRL
     - RW
     - 0x00000000
     - Power-down request
   * - 0x064
     - RAIL_STATUS
     - RO
     - 0x00000000
     - Rail state machine
   * - 0x070
     - BIST_CMD
     - WO
     -
     - BIST start
   * - 0x074
     - BIST_STATUS
     - RO
     - 0x00000000
     - BIST progress and result
   * - 0x078
     - BIST_MAP
     - RO
     - 0x00000000
     - Fail and not-tested bitmaps
   * - 0x07C
     - BIST_FIRST
     - RO
     - 0x00000000
     - First failure
   * - 0x080
     - MEM_ADDR
     - RW
     - 0x00000000
     - SRAM address and macro index
   * - 0x084
     - MEM_WDATA_LO
     - RW
     - 0x00000000
     - SRAM write data, bits 31:0
   * - 0x088
     - MEM_WDATA_HI
     - RW
     - 0x00000000
     - SRAM write data, bits 63:32
   * - 0x08C
     - MEM_CMD
     - WO
     -
     - SRAM write or read
   * - 0x090
     - MEM_RDATA_LO
     - RO
     - 0x00000000
     - SRAM read data, bits 31:0
   * - 0x094
     - MEM_RDATA_HI
     - RO
     - 0x00000000
     - SRAM read data, bits 63:32

3.2 Fields
----------

The fields of each register are listed below, with the register's reset
value taken bit by bit from the map. The arithmetic that the live path's
fields control is given in the specification, Section 5.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - Register
     - Bits
     - Field
     - Function
   * - CTRL
     - 0
     - ``live_en``
     - Input samples are accepted
   * -
     - 1
     - ``bank_sel``
     - Requested active coefficient bank (0 for COEF A, 1 for COEF B)
   * -
     - 2
     - ``loop_en``
     - Timing loop closed
   * -
     - 3
     - ``fll_en``
     - FLL closed
   * -
     - 4
     - ``seed_auto``
     - Load the seed into the live path when a sweep completes
   * - STATUS
     - 0
     - ``live_lock``
     - Live loops locked, as on ``rail_lock``
   * -
     - 1
     - ``bank_active``
     - Coefficient bank that the live path reads
   * -
     - 2
     - ``swap_pending``
     - ``bank_sel`` differs from ``bank_active``
   * -
     - 3
     - ``sweep_busy``
     - Sweep running
   * -
     - 4
     - ``sweep_done``
     - A sweep completed since the last start
   * -
     - 5
     - ``seed_valid``
     - A seed is present
   * -
     - 6
     - ``domain_ready``
     - Switched domain ready (rail state ON)
   * -
     - 7
     - ``bist_busy``
     - BIST running
   * -
     - 8
     - ``bist_done``
     - BIST finished since its last start
   * -
     - 9
     - ``overrun``
     - A sample came too early and was dropped (sticky)
   * - STATUS_CLR
     - 9
     - ``overrun``
     - Writing 1 clears ``STATUS.overrun``
   * - LIVE_SET
     - 5:0
     - ``set``
     - Coefficient set of the live path. A seed load replaces it.
   * - LIVE_STEP
     - 31:0
     - ``step``
     - Nominal rate word, UQ8.24 input samples per output sample. A value
       below 1.0 is stored as 1.0. A seed load replaces it.
   * - LIVE_GAIN
     - 3:0
     - ``kp_shift``
     - Proportional gain of the timing loop
   * -
     - 7:4
     - ``ki_shift``
     - Integral gain of the timing loop
   * -
     - 11:8
     - ``fll_shift``
     - Proportional gain of the FLL
   * -
     - 15:12
     - ``fll_ki_shift``
     - Integral gain of the FLL
   * - LIVE_FREQ
     - 23:0
     - ``freq``
     - Carrier frequency word, signed, loaded into the FLL when written
   * - LOCK_CFG
     - 15:0
     - ``threshold``
     - Lock threshold, signed
   * -
     - 23:16
     - ``window``
     - Block length of the lock detector, log2 of the symbol count
   * -
     - 31:24
     - ``hysteresis``
     - Lock hysteresis in LSBs of the metric, unsigned (release 1.1;
       release 1.0 reads 0 and ignores writes)
   * - LIVE_MON
     - 15:0
     - ``metric``
     - Lock metric
   * -
     - 31:16
     - ``integrator``
     - Top bits of the timing loop integrator
   * - SWEEP_COUNT
     - 8:0
     - ``count``
     - Hypothesis count, 1 to 256
   * - SWEEP_STEP0
     - 31:0
     - ``step0``
     - Rate word of hypothesis 0, UQ8.24
   * - SWEEP_STEP_INC
     - 31:0
     - ``step_inc``
     - Rate word increment per hypothesis, signed
   * - SWEEP_SET
     - 5:0
     - ``set0``
     - Coefficient set of hypothesis 0
   * -
     - 10:8
     - ``set_shift``
     - Hypotheses per set step, as a power of two
   * -
     - 19:16
     - ``kp_shift``
     - Proportional gain of the lanes' timing loop (specification,
       Section 5.12)
   * -
     - 23:20
     - ``ki_shift``
     - Integral gain of the lanes' timing loop
   * - SWEEP_CMD
     - 0
     - ``start``
     - Writing 1 starts a sweep, which captures the next 2,048 samples
   * -
     - 1
     - ``abort``
     - Writing 1 aborts the sweep and clears ``done`` and the seed. It wins
       over ``start``
   * - SWEEP_STATUS
     - 0
     - ``busy``
     - Sweep running
   * -
     - 1
     - ``done``
     - A sweep completed since the last start
   * -
     - 2
     - ``capturing``
     - Capture window open
   * -
     - 15:8
     - ``replays``
     - Replays completed in this sweep
   * - SWEEP_CYCLES
     - 23:0
     - ``cycles``
     - ``clk`` cycles from the start command, capture included, to the
       sweep's end, saturating
   * - SEED_STEP
     - 31:0
     - ``step``
     - Rate word of the best hypothesis
   * - SEED_INFO
     - 7:0
     - ``index``
     - Index of the best hypothesis. The seed registers keep their values
       while the switched domain is not ready, and follow the partition
       again, cleared, once it is ready. ``SWEEP_CMD.abort`` and a sweep
       that ends without a result clear them also while the domain is not
       ready
   * -
     - 13:8
     - ``set``
     - Its coefficient set
   * -
     - 31
     - ``valid``
     - A seed is present
   * - SEED_SCORE
     - 31:0
     - ``score``
     - Its score, signed (specification, Section 5.12.2)
   * - SEED_CMD
     - 0
     - ``load``
     - Writing 1 loads the seed into the live path
   * - RAIL_CTRL
     - 0
     - ``pd_req``
     - Power-down request
   * - RAIL_STATUS
     - 2:0
     - ``state``
     - Rail state (specification, Section 9.2)
   * -
     - 3
     - ``ready``
     - Switched domain ready
   * -
     - 4
     - ``pwr_good``
     - Synchronized ``rail_pwr_good``
   * -
     - 5
     - ``off_ok``
     - The chip may cut VDD_SW
   * - BIST_CMD
     - 0
     - ``start``
     - Writing 1 starts BIST
   * - BIST_STATUS
     - 0
     - ``busy``
     - BIST running
   * -
     - 1
     - ``done``
     - BIST finished, as on ``test_bist_done``
   * -
     - 2
     - ``fail``
     - A macro failed or was not tested, as on ``test_bist_fail``
   * -
     - 3
     - ``first_valid``
     - BIST_FIRST holds a failure
   * -
     - 15:8
     - ``refused``
     - Pin starts refused during a sweep, saturating
   * - BIST_MAP
     - 9:0
     - ``fail``
     - Failed macros, bit k for macro index k
   * -
     - 25:16
     - ``not_tested``
     - Macros not tested, bit 16 + k for macro index k
   * - BIST_FIRST
     - 3:0
     - ``macro``
     - Index of the first failing macro, the lowest if several fail on one
       read
   * -
     - 15:8
     - ``address``
     - Its failing address
   * -
     - 18:16
     - ``element``
     - March element of the failing read, 0 to 5
   * - MEM_ADDR
     - 7:0
     - ``address``
     - SRAM address
   * -
     - 11:8
     - ``macro``
     - Macro index (Section 3.3)
   * - MEM_WDATA_LO
     - 31:0
     - ``data``
     - Write data, bits 31:0
   * - MEM_WDATA_HI
     - 31:0
     - ``data``
     - Write data, bits 63:32; bits above the macro's width are ignored
   * - MEM_CMD
     - 0
     - ``write``
     - Writing 1 writes MEM_WDATA to the addressed SRAM word
   * -
     - 1
     - ``read``
     - Writing 1 reads the addressed SRAM word into MEM_RDATA
   * - MEM_RDATA_LO
     - 31:0
     - ``data``
     - Read data, bits 31:0
   * - MEM_RDATA_HI
     - 31:0
     - ``data``
     - Read data, bits 63:32; bits above the macro's width read as 0

3.3 SRAM Access
---------------

Software reaches each SRAM word through MEM_ADDR, MEM_WDATA and MEM_CMD.
The MEM_CMD transfer completes only when the SRAM operation is done, and a
read's data is in MEM_RDATA when ``apb_pready`` rises. The macro indices are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Index
     - Macro
     - Width
     - Word
   * - 0, 1
     - COEF A, COEF B
     - 64
     - Coefficient word (specification, Section 5.1)
   * - 2, 3
     - LANE 0, LANE 1
     - 64
     - Coefficient word, as COEF A
   * - 4 to 7
     - SNAP 0 to SNAP 3
     - 48
     - Two captured samples
   * - 8, 9
     - REC LO, REC HI
     - 32
     - Record words (specification, Section 5.12.1)
   * - 15
     - every lane
     - 64
     - Write only, the same word to each lane SRAM

Captured sample s (0 to 2,047) is held in SNAP s / 512, at address
(s mod 512) / 2, in bits 23:0 for even s and bits 47:24 for odd s. Each half
holds ``{q[11:0], i[11:0]}``.

4 Requests That Meet
====================

APB accesses are served one at a time, so two APB requests never meet. The
cases in which an APB request meets the block's own activity on one address
or resource, and their outcomes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - MEM_CMD write to the active coefficient bank, or to the bank that a
       pending swap will make active
     - Refused with PSLVERR, nothing is written
   * - MEM_CMD read of the active coefficient bank
     - Served. The live path's reads take the macro first, and the access
       waits for a free cycle
   * - ``CTRL.bank_sel`` written to the inactive bank while an output is
       being formed
     - ``swap_pending`` is set, and the swap takes place with the next
       coefficient refill, or at once while the live path is stopped, as the
       specification's Sections 5.4 and 5.10 define. An interpolant always uses
       words of one bank. ``swap_pending`` then clears. Writing ``bank_sel``
       back before the swap cancels it
   * - One CTRL write that sets ``live_en`` and changes ``bank_sel``
       together, from a stopped live path
     - The live path is still stopped in the cycle of the write, so the swap
       takes place at once, before the first sample is accepted
   * - MEM_CMD access to a lane, snapshot or record SRAM (index 2 to 9 or
       15) during a sweep, capture included
     - Refused with PSLVERR, nothing is done
   * - MEM_CMD access to index 2 to 9 or 15 while the switched domain is not
       ready
     - Refused with PSLVERR, nothing is done
   * - Switched domain leaves ready during a MEM_CMD access to it
     - The access ends with PSLVERR, and the word is undefined
   * - MEM_CMD read of index 15, access to index 10 to 14, or both
       ``write`` and ``read`` set
     - Refused with PSLVERR
   * - MEM_CMD access while BIST runs
     - Refused with PSLVERR
   * - BIST starts during a MEM_CMD access
     - The access ends with PSLVERR, and the word is undefined
   * - ``SWEEP_CMD.start`` while a sweep runs
     - Refused with PSLVERR, the running sweep goes on
   * - ``SWEEP_CMD.start`` while the switched domain is not ready, while
       BIST runs, or with a count of 0 or above 256
     - Refused with PSLVERR
   * - ``SWEEP_CMD`` with ``start`` and ``abort`` both set
     - Abort
   * - ``SWEEP_CMD.abort`` with no sweep running
     - Accepted. ``SWEEP_STATUS.done`` and the seed are cleared
   * - ``BIST_CMD.start`` during a sweep or while BIST runs
     - Refused with PSLVERR, the sweep or the run goes on
   * - Rising edge of ``test_bist_start`` during a sweep
     - Ignored, and ``BIST_STATUS.refused`` counts it
   * - Rising edge of ``test_bist_start`` in the cycle in which
       ``SWEEP_CMD.start`` is taken
     - The sweep starts, and the edge is ignored and counted in
       ``BIST_STATUS.refused``
   * - Rising edge of ``test_bist_start`` while BIST runs
     - Ignored and not counted
   * - ``test_bist_start`` and ``BIST_CMD.start`` in the same cycle
     - One run starts
   * - ``SEED_CMD.load`` with no valid seed
     - Refused with PSLVERR
   * - Seed load (``SEED_CMD.load``, or ``CTRL.seed_auto`` at the end of a
       sweep) in the middle of a symbol
     - The seed becomes pending and takes effect at the symbol boundary
       that the specification's Section 5.10 defines. Output samples until
       then use the old rate word and set. A second load before the first
       takes effect replaces it
   * - LIVE_STEP or LIVE_SET written in the cycle in which a seed takes
       effect
     - The seed's value stands, and the write is lost
   * - Input sample fewer than four cycles after the last accepted one
     - Dropped, ``STATUS.overrun`` is set
   * - ``STATUS_CLR.overrun`` in the cycle in which a new overrun occurs
     - ``STATUS.overrun`` stays set
   * - ``RAIL_CTRL.pd_req`` set during a sweep
     - The sweep ends without a result. ``sweep_busy``, ``sweep_done`` and
       ``SEED_INFO.valid`` read 0
   * - ``rail_pwr_good`` falls during a sweep
     - The sweep ends without a result if the switched domain leaves ready
       before the cycle in which ``SWEEP_STATUS.done`` would rise
       (Section 1.3). Without a result, ``SEED_INFO.valid`` reads 0, also
       for a seed of an earlier sweep. Leaving ready in that cycle or later
       keeps the result, and the seed registers keep the seed until the
       domain is ready again
   * - SWEEP_COUNT, SWEEP_STEP0, SWEEP_STEP_INC or SWEEP_SET written during a
       sweep
     - The sweep takes the values that the registers hold in cycle P + 3 of
       Section 1.3, as its capture completes. A count of 0 taken there ends
       the sweep in cycle P + 9 with ``SWEEP_STATUS.done`` set, no replay and
       no seed, and a count above 256 is taken as 256. Later writes apply to
       the next sweep
   * - Live path during BIST
     - Its coefficient reads are blocked. Output samples keep
       ``out_valid``, and their values are undefined from the run's start
       until a refill after the coefficients are reloaded
   * - LOCK_CFG written while a lock block is open, locked or not
     - Each block's decision uses ``threshold`` and ``hysteresis`` as
       LOCK_CFG holds them in cycle P + 10 for the block's last on-time
       sample, one cycle before ``live_lock`` changes (specification,
       Section 5.9). The core writes the register after the access's setup
       phase and before ``apb_pready`` rises. A write that completes before
       that cycle therefore applies to the running block, one whose setup
       phase comes after it applies from the next block on, and one in
       progress across it applies to either. The write changes neither the
       block's sum nor ``live_lock`` until the decision. The rule holds in
       both releases, and ``hysteresis`` exists from release 1.1 on
   * - LOCK_CFG ``window`` changed while a lock block is open
     - The symbol count of each on-time sample is compared with the w held
       in cycle P + 9 for it. The running block ends at the on-time sample
       with which its count, which wraps at 8,192, reaches 2\ :sup:`w` for
       the new w, so it can hold up to 10,240 symbols. Its value is its sum
       shifted by the w held in cycle P + 10 and may saturate. Later blocks
       have 2\ :sup:`w` symbols

5 Resets at the Interfaces
==========================

Each reset can assert alone, at any time, also in the middle of an access.
The outcomes are listed below. The specification's Section 10 gives what
each reset does inside the block.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - APB access while ``rst_n`` is low
     - Ends once with PSLVERR and has no effect
   * - ``rst_n`` asserts during an APB access
     - The access ends once. It ends OKAY with its read data if the core's
       acknowledge had already reached the APB half, and with PSLVERR
       otherwise. A register that it wrote returns to its reset value, and
       an SRAM word is undefined like all others
   * - ``rst_n`` rises a second time less than three ``apb_pclk`` cycles
       after it first rose
     - An access in progress may end with PSLVERR and still be executed
       once, because the core half can take the flag of the first reset
       for that of the second
   * - APB access whose setup phase is in the first or second ``apb_pclk``
       cycle after ``rst_n`` rises
     - May end with PSLVERR, because the core-in-reset flag is released through
       the ``apb_pclk`` synchronizer. From the third cycle on, each access is
       served
   * - Input samples while ``rst_n`` is low, and after it
     - Ignored, with ``out_valid`` low, until ``CTRL.live_en`` is set
   * - ``apb_pready`` and ``apb_pslverr`` while ``apb_presetn`` is low
     - 0, and no access is taken
   * - ``apb_presetn`` asserts before the APB half raised its request (the
       setup phase, or the wait for busy low)
     - The access is not executed
   * - ``apb_presetn`` asserts while the request is up
     - The access is executed once in full, with its own address and data,
       if the request reached the core's synchronizer, and not at all
       otherwise. An access that the core has begun, such as a slow SRAM
       access, always completes. The APB half does not report it
   * - APB access whose setup phase is in the first ``apb_pclk`` cycle after
       ``apb_presetn`` rises
     - Held with ``apb_pready`` low until the APB half has left reset and
       seen busy low, then executed and completed normally. A stale
       acknowledge never completes it
   * - Switched domain not ready (rail state other than ON)
     - MEM_CMD access to index 2 to 9 or 15 and ``SWEEP_CMD.start`` are
       refused with PSLVERR, and BIST marks the eight partition macros not
       tested. The seed registers keep their values, except as SEED_INFO
       says
   * - First access after the switched domain becomes ready
     - Served. The partition leaves its reset one cycle before
       ``STATUS.domain_ready`` rises
