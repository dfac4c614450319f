==============================================================
Runs 12 and 13: Whole Sign-off Again After the Assertion Change
==============================================================

After runs 10 and 11, the RTL testbench was run in the four-state simulator
from random two-state starts, as the sign-off's gatesim does for the
netlists. Every run passed its checks, but ``a_bist_en_idle_before`` fired
in 12 of 14 runs, always at 567.8 ns, the partition's first clock edge
after power-up. Since the rail fix that edge applies the partition's reset,
but the property sampled the values from before it, while its disable
condition already saw the released reset. The antecedent now takes the
sampled reset too (commit 080f363). The change touches only the three SRAM
wrappers' assertions, and both synthesized netlists came out byte for byte
as before, so neither layout was redone.

The random-start runs after the change are listed below. The bench's ten
runs were each started from random states of the whole top (seeds 11 and
45, among those that had fired) and of the partition alone (seed 1).

.. list-table::
   :header-rows: 1

   * - Runs
     - Before the change
     - After the change
   * - ``registers``, seeds 11 to 45 of the top, and ``bist``, seeds 1 to 3 of the partition
     - assertion fired in 12 of 14
     - none of 7 repeated
   * - all ten runs, seeds 11 and 45 of the top and seed 1 of the partition
     - not run
     - 30 of 30 pass, no assertion

With the antecedent inverted in a scratch copy, the assertion fired 5,126
times in the ``registers`` run, so the sampled reset does not leave it
vacuous.

Since the RTL had changed, both levels had a whole run again on the same
layouts. Their results equal those of runs 10 and 11, as listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Open
   * - ``acq_sweep``
     - 12, 00:35 to 01:25
     - SIGNOFF OPEN, 27 passed
     - +0.420
     - +0.075
     - mutants, 24 of 30
   * - ``hilsar_acq``
     - 13, 01:26 to 02:03
     - SIGNOFF OPEN, 29 passed
     - +0.810
     - +0.095
     - levels

The flat run on the parasitics of runs 12 and 13 gave the same figures as
before: setup +0.214 ns, hold +0.051 ns, and the same clock arrivals.
