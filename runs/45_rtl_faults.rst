=================================================================
Runs 45 to 49: Seven RTL Faults Mended, New Layout of Both Levels
=================================================================

1 Cause
=======

Seven cases broke a rule of the interface or the specification on the RTL
of commit 9ef9bc6. Each was traced to its cause in the top level's RTL, and
the partition's RTL was not touched.

.. list-table::
   :header-rows: 1
   :widths: 5 38 57

   * - Case
     - Outcome on 9ef9bc6
     - Cause
   * - 1
     - A write met by a core reset of one to five cycles ended with
       PSLVERR and was executed after the reset (LIVE_GAIN read 0x0000A007)
     - The core half took a request once it had seen it low, and the
       request synchronizer's reset value counted as low. A reset of three
       cycles could also end before the core-in-reset flag reached the APB
       half, which then raised the request and ended the same access with
       PSLVERR when the flag arrived.
   * - 2
     - A ``test_bist_start`` edge in the cycle that took ``SWEEP_CMD.start``
       started both
     - Each interlock read the other's busy flag, which rises one cycle
       after the start.
   * - 3
     - A domain lost one cycle before ``SWEEP_STATUS.done`` left the seed
       valid and loaded by ``CTRL.seed_auto``
     - The seed registers load in every ready cycle, and the lost-domain
       branch cleared ``sweep_done`` but not the seed or the seed_auto check.
   * - 4
     - A sweep cancelled while the domain was not ready left an earlier
       seed valid, and so did an abort with the domain down
     - Only the partition cleared the seed, and a domain that is not ready
       sends nothing.
   * - 5
     - ``SWEEP_STATUS.replays`` showed the previous sweep's count after an
       abort in the capture
     - The count was hidden only in the capture and start states.
   * - 6
     - A domain lost in the last cycle of a BIST run gave a pass with the
       eight macros marked not tested
     - ``fail`` was formed from the not-tested map in the same edge that
       set it.
   * - 7
     - ``out_i`` and ``out_q`` kept the last sample through a reset, and
       were unknown after power-up in a four-state simulation
     - The output stage's sample registers had no reset and loaded in every
       cycle.

2 Changes
=========

Commit 2b26319 mends the seven causes. The core half of the bridge takes a
request only after it has seen the core-in-reset flag rise and fall again
after its own reset, and then the request low. A first version held the
flag's set flop until the flag had risen, which the sign-off's crossing
check refused (``stage 1 of 2 (u_apb.core_reset_set) must feed one
flip-flop of its own clock and nothing else``), so the APB half keeps its
flag as before and the core half follows the flag through a synchronizer of
its own. A second core reset that ends less than three ``apb_pclk`` cycles
after the first can still let the core half read the first reset's flag as
its own, and the interface states that case (Section 5). The other six
mends follow the table: a ``sweep_start_taken`` flag from the register file
refuses the pin edge, the seed registers clear on an abort and on a sweep
without a result in any domain state, the replay count is hidden from the
start command to the partition's start, BIST's ``fail`` counts the lost
domain directly, and the output stage's sample registers reset to 0 and load
only with a valid sample, behind two new clock gates.

Commit 20afe0c adds one run of the extra bench (``tests/extra``) for each
case: ``apb_reset_cut``, ``bist_sweep_same_cycle``, ``seed_late_loss``,
``seed_cancel``, ``replays_abort``, ``bist_late_loss`` and ``out_reset``.
Each failed on the RTL of 9ef9bc6 on its own check and passes on 2b26319,
also from random start states. The locked release 1.1 bench passes on the
new RTL (16 of 16 runs).

The new top layout's routed tree left the partition 0.161 ns early against
the balance limit of 0.15 ns. The ECO stage's one delay cell
(``sg13g2_dlygate4sd3_1``) then made it 0.460 ns late, and hold repair put
108 buffers on the partition's inputs. Commit 6110301 steps the inserted
cell down through ``dlygate4sd2``, ``dlygate4sd1`` and ``buf_1`` while the
partition is later than the limit.

.. code-block:: text

   Balance: top mean 2.983 ns, partition registers 2.821 ns, mismatch -0.161 ns
   Balance: top mean 2.983 ns, partition registers 3.442 ns, mismatch +0.460 ns
   Balance: top mean 2.983 ns, partition registers 3.135 ns, mismatch +0.152 ns
   Balance: top mean 2.983 ns, partition registers 3.052 ns, mismatch +0.070 ns
   Extracted repaired: worst setup 0.501 ns, TNS 0.000 ns, worst hold 0.038 ns

The flat timing of that layout (``make test-flat`` after runs 47 and 48)
missed hold by 0.044 ns at the fast corner on ``out_i`` and ``out_q``, whose
registers the mend of case 7 put behind a clock gate. Their budgets count
from the register that stands for the mean arrival of both levels. It is
chosen at the slow corner, and here was a partition register that arrives
0.18 ns after the mean at the fast one, while the top's flow kept 0.1 ns
of hold at the outputs against its own mean. Commit cce8f7f keeps 0.2 ns
there. The layout then needed no delay cell in the switched branch
(mismatch -0.147 ns), and 26 delay cells went ahead of the output buffers.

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
   * - 45
     - ``acq_sweep``, whole, working build of 2b26319
     - SIGNOFF OPEN, 29 passed, open: mutants; not applicable: frozen,
       rebuilt, levels, faults. Setup +0.481 ns, hold +0.022 ns, 20.37 mW,
       as run 40: the partition's layout came out equal to release 1.2's.
       Its folder was emptied afterwards by a ``make hilsar_acq-signoff``
       that started the partition's run again before it was stopped.
   * - 46
     - ``hilsar_acq``, whole, working build of 16d0688
     - Stopped after 50 minutes in ``drc``, to leave the machine to runs 47
       and 48. 27 checks passed, mutants, gatesim, coverage, bench,
       crossings, equiv, slack, power and ir among them; ``lvs`` stopped
       with an error because run 45's folder was gone (``nothing shows that
       this macro is clean``).
   * - 47
     - ``acq_sweep``, clean clone of 16d0688 in the project's folder,
       ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF OPEN, 28 passed, open: mutants (25 of 30 with the extra
       bench); lock passed; not applicable: frozen, rebuilt, levels, faults,
       record. Setup +0.481 ns, hold +0.022 ns, 20.37 mW, IR drop within
       0.6%. ``drc`` took 2,484 s of the run's 41 minutes.
   * - 48
     - ``hilsar_acq``, the same build
     - SIGNOFF OPEN, 30 passed, open: levels, which needs the partition's
       PASS; not applicable: frozen, faults, record. Setup +0.543 ns, hold
       +0.054 ns, 33.08 mW with the partition, every goal met, mutants 28
       of 30 and 17 of 20 (27 and 16 by the locked bench alone), coverage
       98.5% of lines and 96.9% of branches, IR drop 0.062%. The make then
       ran the isolation, reset, sweep and mutant-port checks, which
       passed, and stopped on ``make test-flat`` (hold -0.044 ns on
       ``out_q``) after 83.5 minutes in all.
   * - 49
     - ``hilsar_acq``, whole, ``--record``, the same clone at a813c23
     - SIGNOFF OPEN, 30 passed, open: levels; not applicable: frozen,
       faults, record. Setup +0.563 ns, hold +0.053 ns, 33.04 mW with the
       partition, every goal met, mutants 28 of 30 and 17 of 20, coverage
       98.5% and 96.9%, IR drop 0.062%, 38.9 minutes. After it ``make
       test-flat`` gave setup +0.382 ns and hold -0.003 ns (Section 4),
       and ``make test-views``, ``test-census``, ``test-abstract``,
       ``test-upf``, ``test-kit-macros``, ``test-scan-shift``,
       ``test-bist-netlist``, ``test-iso-netlist`` and
       ``test-floorplan-top`` passed in the same clone.

3.2 Before and After
--------------------

The table compares the layout of release 1.2 before the mends (runs 40 and
41, commit 3320dbb) with the final layout of commit a813c23. The
partition's RTL and layout are unchanged, and its figures equal.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Runs 40 and 41
     - Runs 47 and 49
   * - Top cells at synthesis
     - 24,006
     - 24,031
   * - Top cells added by the layout (``make test-census``)
     - 2,375
     - 2,483, of which 96 port and SRAM hold delay cells
   * - Top flops behind clock gates
     - 2,113 of 2,849, 62 gates
     - 2,161 of 2,854, 64 gates
   * - Top setup and hold
     - +0.660 ns, +0.047 ns
     - +0.563 ns, +0.053 ns
   * - Power at the workload, top with partition
     - 33.05 mW
     - 33.04 mW
   * - Flat setup and hold, fast corner hold
     - +0.382 ns, -0.012 ns (``out_i``)
     - +0.382 ns, -0.003 ns (partition scan path)
   * - Flat recovery, partition's switched reset
     - 2.75 ns
     - 2.77 ns
   * - Top mutants with the extra bench
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

4 Not Done or Not Met
=====================

- The flat hold at the fast corner misses by 0.003 ns on a scan path
  inside the partition (``g_lane[1].in_q[3]`` to the snapshot's
  ``sample_i[0]``), which the partition's own sign-off meets by 0.022 ns.
  The partition was not laid out again for it.
- The partition's mutant score (25 of 30, bar 26) keeps it and the top's
  ``levels`` check open, as in runs 40 to 43. No run at the release bars
  was made.
- ``make handoff`` and the checks that follow it were not run. It compares
  with release 1.1's hand-off, which ``make release-1.1`` rebuilds in about
  100 minutes, and that rebuild did not fit beside these runs.
- Two weaknesses were found by reasoning and are not mended, since they are
  outside the seven cases. A second core reset whose release comes less
  than three ``apb_pclk`` cycles after the first can let the core half read
  the first reset's flag as its own (interface, Section 5). A
  ``SEED_CMD.load`` accepted in the cycle before the seed is cleared (by a
  lost domain during a sweep, or by the partition at a new sweep's start)
  copies the cleared seed, since the live path takes the seed's values one
  cycle after the command.
- The extra bench's ``bist_sweep_same_cycle`` accepts either order in the
  shared cycle, as long as exactly one of the two starts and the other is
  refused. It does not find which pin offset is the shared cycle.
- CI (``.ci/run`` in a clean clone with an empty HOME) passed at 16d0688
  in 1,514 s, beside runs 47 and 48, over its aim of 20 minutes.
