========================
Hilsar-ACQ Design Review
========================

1 Findings
==========

The plan was reviewed twice before its RTL was written, by working concrete
cases through it. The first review (R1 to R10) covered the plan as a whole, and
the second (S1 to S6) the bridge, the rail handshake, scan and BIST after the
first round of fixes. Each finding below has a failing case that can be shown,
and the fix is part of the specification and the interface. Bench runs are
named by their plusargs (``test=rail``), and checks that run later in the flow
say so.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In scan shift the clamp enable and the switched reset come from
       flops on chains 0 to 2, so shifting forces ``test_scan_out[7:4]`` to
       0, clears the partition's flops, and toggles each wrapper's BIST
       enable with its memory enables.
     - high
     - With ``test_mode`` 1, isolation is held open, the switched reset
       follows ``rst_n`` alone, and A_MEN and A_BIST_MEN are held at 0.
     - ``make test-scan-shift``: a pattern flushed through all eight
       chains of the final netlists, with the rail and isolation flops
       carrying random data and A_MEN and A_BIST_MEN held 0, and ``shift``
       mode timing in sign-off
   * - R2
     - After ``rst_n`` the switched domain stayed isolated and in reset, so
       a run from ``test_bist_start`` tested two macros and reported a
       pass. With ``test_mode`` high, the gated read registers would also
       have miscompared every read.
     - high
     - The rail state machine brings the domain up by itself. BIST runs with
       ``test_mode`` 0, and ``test_bist_fail`` is high for any macro that
       failed or was not tested.
     - ``test=bist`` (pin start after reset with ten macros tested, and
       VDD_SW off with eight not tested)
   * - R3
     - Refusals followed isolation alone. With isolation cleared and the
       switched reset still set, a record read hung, a sweep start never
       ran, and BIST took idle fail flags as passes.
     - medium
     - One state machine drives isolation, the switched reset and the
       clock, with no state of reset without isolation. Refusals and BIST
       skips follow the domain's ready state.
     - ``test=rail`` (refusals in reset and in each transition)
   * - R4
     - ``apb_presetn`` after the core sampled a write executed it with reset
       address and data, a slow acknowledge completed the next access at
       once with stale data, and ``rst_n`` just after the acknowledge let a
       read end OKAY with 0.
     - medium
     - Address and data registers ignore their own side's reset, each half
       waits for the other's signal low, an asynchronously set
       core-in-reset flag is checked before the acknowledge, and an access
       sampled by the core completes there.
     - ``test=apb_reset``, ``test=core_reset``
   * - R5
     - With three lanes and 256 hypotheses, the last replay wrote
       hypotheses 256 and 257 to records 0 and 1, which could be picked.
       With two lanes and an odd count, a record was written for a rate
       never configured.
     - medium
     - A lane whose hypothesis is not below the count is idle and writes
       nothing, and the best pick reads records 0 to count - 1 only.
     - ``test=sweep`` (counts 1 and 3), and ``test=sweep_full`` (255 and
       256), which runs outside CI
   * - R6
     - Partition fail flags returned about three cycles after the top's, so
       a fail at SNAP 0 address 100 was reported at address 101, or after
       COEF A's.
     - medium
     - All fail flags reach the controller at the same fixed latency, the
       top's wrappers delaying theirs to match.
     - ``make test-bist-netlist``: March C- on the final netlists with a
       fault planted at COEF A address 101 and one at SNAP 0 address 100,
       each reported with its own macro and address
   * - R7
     - VSS had five feed points over each region, ten in all, and the IR run
       modelled the rail that returns both domains' current as the best fed.
     - medium
     - VSS has five TopMetal2 feed points spread over both regions.
     - Sign-off IR run of each level with five sources per rail (after the
       power grid)
   * - R8
     - With both coefficient SRAMs on the west part of the north edge,
       ``clk``, ``rst_n`` and part of the north pins stood over COEF B,
       where only Metal5 passes.
     - medium
     - All north pins lie in the macro-free span east of COEF B.
     - CI floorplan check of pin sides and pins over macros
   * - R9
     - Three lanes give eleven SRAMs, nine of them switched, while the SRAM
       area, BIST length and outline were stated for ten.
     - medium
     - None to the rule, since two or three lanes are accepted. Macro count,
       SRAM area, BIST and outline are derived once the count is set at the
       first synthesis. No logic is added or removed to reach a size.
     - First synthesis report of cells by unit, and the outline derivation
       in the specification
   * - R10
     - Scan flops are 14.5 to 16.3 um2 larger. At about 5,000 flops that
       adds 0.08 mm2, and placement starts near 55% instead of 52%.
     - medium
     - The outline counts each flop at its scan flop's area.
     - CI utilization check of the placed design
   * - S1
     - After ``apb_presetn`` alone, an acknowledge still high from the old
       access could complete a new access that the core never executes, so
       a write reports OKAY and is lost.
     - high
     - The core holds a busy level from sampling a request to the end of its
       acknowledge. Its synchronizer resets to busy, and the APB half
       raises no request until it sees busy low.
     - ``test=apb_reset`` (access in the first cycle after the reset)
   * - S2
     - Software clears the power-down request just after the chip sampled
       ``rail_off_ok``. The machine powers up and opens isolation while the
       chip cuts VDD_SW, so unknowns pass the clamps.
     - high
     - A 64-cycle hold after ``rail_off_ok`` falls and after ``rst_n`` keeps
       the machine off. The chip lowers ``rail_pwr_good`` within 48 cycles
       of sampling ``rail_off_ok`` and before cutting.
     - ``test=rail`` (request cleared after ``rail_off_ok``, hold time)
   * - S3
     - Scan shift passes data through the rail state machine's flops, so
       ``rail_off_ok`` toggles and the chip may cut VDD_SW during test.
     - medium
     - A gate forces ``rail_off_ok`` to 0 while ``test_mode`` is 1.
     - ``make test-scan-shift``, which checks that ``rail_off_ok`` stays
       low through the shift and with its flop forced to 1
   * - S4
     - The core-in-reset flag was set asynchronously and entered APB logic
       unsynchronized on assertion, and an access could see it in some flops
       and not in others.
     - medium
     - Two more ``apb_pclk`` flops follow the flag, which keeps its
       asynchronous set, and both edges are synchronized.
     - Clock-domain crossing check in sign-off, and ``test=core_reset``
   * - S5
     - An asynchronous ``rst_n`` in the middle of a macro operation can
       corrupt SRAM contents, so a model that keeps them mismatches.
     - medium
     - The specification states that ``rst_n`` leaves all SRAM contents
       undefined. The model and the testbench reload coefficients after
       ``rst_n``.
     - ``test=core_reset`` (live output checked after the reload)
   * - S6
     - BIST reported the switched macros as passed when the domain went down
       in the middle of a run.
     - high
     - The not-tested bits of all eight switched macros are set if the
       domain leaves ready during the run.
     - ``test=bist`` (domain leaving ready in mid-run)

2 Lock Hysteresis
=================

The hysteresis of release 1.1 (specification, Section 5.9) was reviewed
before its RTL patch was written, by working concrete cases through the
change, the specification and the interface. The findings below are
numbered H1 to H7, and their fixes are part of the specification and the
interface.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``window`` changed from 5 to 3 when the open block holds 10 symbols.
       The count is past 7, so it wraps at 8,192 and the block ends after
       8,200 symbols. At a metric of 700 the value saturates to 32,767, so
       a ``threshold`` of 32,767 meant to keep the lock off gives one block
       of ``rail_lock``.
     - high
     - No change to the logic, which is release 1.0's. Section 5.9 now
       bounds a regular block's value (-4,096 to 4,096) and a changed
       window's block (up to 10,240 symbols), and says that ``window`` is
       written while the live path is stopped. The interface gives the
       outcome of a change in mid-block.
     - ``test=lock_window`` of the patched bench: window 5 to 3 with 10
       symbols in the open block gives a block of 8,200 symbols, value
       32,767 and a rise of ``rail_lock`` at ``threshold`` 32,767, to the
       cycle of the model
   * - H2
     - The sum's width was not given. A block of 10,240 symbols at the
       largest metric needs 27 signed bits, and a 26-bit sum would wrap and
       flip the decision.
     - medium
     - Section 5.9 states that the sum has 27 bits and never wraps.
     - The bound above (10,240 times 4,096 is below 2\ :sup:`26`); no run
   * - H3
     - The cycle in which a new ``window`` is taken was not given, so a
       write near a block's last symbol could end the block at once or
       8,192 symbols later.
     - high
     - Section 5.9 gives the cycles: the count is compared with w in cycle
       P + 9 and the value is formed in cycle P + 10. The interface applies
       the same rule to a write in progress.
     - ``test=lock_window``: writes of 3 to 1 and of 1 to 3 that end
       ahead of the on-time sample whose count is 1 end that block at once
       and lengthen it to 8 symbols. The write is made in a gap of 320
       cycles in the inputs; a write that lands between cycles P + 9 and
       P + 10 of a block's last sample is not placed by any run
   * - H4
     - ``rail_lock`` was said to follow "from its port register", which
       reads as P + 11 or P + 12, and the clearing cycle of a restart was
       not given.
     - medium
     - ``rail_lock`` is ``live_lock`` one cycle later (P + 12). A restart
       clears the lock in its first cycle, and no block ends while it
       lasts.
     - ``test=lock_hysteresis`` (``rail_lock`` in every cycle, restart
       and ``rst_n`` while locked)
   * - H5
     - "Hysteresis 0 behaves as release 1.0" fails for bits 31:24. A write
       of 0xFFFFFFFF reads back 0xFFFFFFFF, where release 1.0 gives
       0x00FFFFFF, and a driver that writes -100 sign-extended to 32 bits
       sets a hysteresis of 255.
     - medium
     - Section 5.9 says that bits 31:24 carry the hysteresis and are not a
       sign, and that software tells the releases apart by writing the
       field and reading it back. The register test takes bits 31:24 of
       LOCK_CFG as writable.
     - ``test=registers`` of the patched bench. Release 1.0's bench fails
       it on the patched RTL, as it must
   * - H6
     - No vector had a hysteresis other than 0, so the bench had no
       reference for the new decision.
     - medium
     - The model gains the hysteresis, and new vectors place the
       threshold at the block values.
     - ``test=lock_hysteresis``
   * - H7
     - The change's reason says that the chip waits for ``rail_lock``
       before it cuts VDD_SW. The specification has software wait for
       ``rail_lock`` and set ``pd_req``, and the chip wait for
       ``rail_off_ok``.
     - low
     - None needed in the design. The integration notes give the order.
     - Not applicable

3 Release 1.2 Layout Plan
=========================

The plan of release 1.2 (clock gating, reset trees, tie cells and repair
policy) was reviewed before its RTL and scripts were changed, by working
concrete cases through the requirements, the specification and the plan:
the fenced region's channels, the test-mode reset bypass, scan shift, the
clamps, VDD_SW off and the reset pins behind the partition's port. The
findings are numbered P1 to P8.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan gave the partition's reset pins to the core reset's tree.
       They are reached through the partition's reset port, which the rail
       control drives from its own register through a test-mode select, so
       a tree built from the core reset's multiplexer would never reach
       them and would leave the switched reset unbuffered.
     - high
     - Section 4 of the plan now starts the partition's tree at its reset
       port, and the top gives the switched reset no tree of its own.
     - ``make test-census``: every reset root of each level with its pin
       count and depth
   * - P2
     - The switched reset has 1.5 ns outside and 1.2 ns inside the
       partition (specification, Section 8.3). With the rail control's
       select and the partition's tree this leaves about 2.94 ns of flat
       recovery slack at the slow corner, under the 3.0 ns of the target.
     - high
     - No change to the budget, which is the specification's. The flat
       timing reports the recovery slack of each reset separately, and a
       miss stays open with its figure.
     - ``make test-flat``: recovery at the slow corner and removal at the
       fast corner, for each launching register
   * - P3
     - A query for the nets that reach ``RESET_B`` pins also finds the tie
       nets of the flops without a reset, which would be given reset trees
       and then split again as tie nets.
     - medium
     - A reset net's root is a driver that is neither a buffer, an
       inverter nor a tie cell, and the reset trees are built before the
       tie nets are split.
     - ``make test-census``: roots listed, no buffer on a tie net, and the
       planted faults ``reset_chain`` and ``tie_buffer`` fail it
   * - P4
     - A clock gate whose test enable is not driven by the scan enable
       would hold its registers during shift, and the SRAM wrappers' read
       registers must still load in BIST, when the functional enables are
       low.
     - high
     - Every ``acq_clock_gate`` has its test enable on ``scan_en``, and
       the read gates of the SRAM wrappers take the BIST read among their
       enables.
     - ``make test-scan-shift`` and ``make test-bist-netlist`` on the final
       netlists
   * - P5
     - A hold margin of 0.03 ns at every endpoint leaves little for the
       difference between the flow's parasitics and the sign-off's.
     - medium
     - The routed ECO stage extracts the layout and repairs hold again if
       any endpoint misses, and the SRAM inputs keep 0.1 ns.
     - Sign-off ``slack`` of both levels at the fast corner, and the flat
       timing
   * - P6
     - The setup targets are release 1.1's sign-off slacks, while the flow
       judges slack on estimates that differ from the sign-off by up to
       0.15 ns.
     - medium
     - The stage margin is 0.30 ns, and each level's setup target is a
       goal of its sign-off configuration.
     - Sign-off ``goals`` (``setup_slack_ns``) of both levels, and the flat
       timing against +0.063 ns
   * - P7
     - A register that loads in every cycle and is given a qualifier holds
       a different value than before in the cycles without it, so the
       registers are no longer equal one to one with release 1.1.
     - medium
     - The exception is allowed only where no port and no other register
       changes, which the locked bench shows to the cycle. The
       equivalence of the final netlist is proved against its own
       synthesis, not against release 1.1.
     - The locked benches, both levels, and the sign-off's ``equiv`` and
       ``rtl`` checks
   * - P8
     - The plan's list gave the FLL's frequency and rate one load
       condition, the loop step. The frequency also loads on a write of
       ``LIVE_FREQ``, and the rate is cleared on a restart, so a gate on
       the loop step alone would drop the written frequency. The seed's
       step and set likewise load on a seed load from the register file,
       not on a symbol.
     - high
     - Each gate's enable is every condition under which its bank loads,
       and Section 3.3 of the plan lists them.
     - The top's locked bench to the cycle, ``test=registers``,
       ``test=live_events``, ``test=sweep`` and ``test=workload``
