================================================
Run 09: Whole Sign-off of hilsar_acq, Rail Reset
================================================

The whole ``signoff run signoff/hilsar_acq.toml --record`` ran on the top's
final layout of commit 5cbb1db, with the partition's views and GDS of run
08, from 21:30 to 22:14. It passed 28 checks, DRC and LVS among them, and
failed on gatesim. The levels check stayed open on the partition's mutant
score. The main lines are listed below.

::

   PASS  drc          3 of 3 items passed, 2210 s
         note: black boxes, not checked inside: acq_sweep (passed in .../acq_sweep/report.json)
   PASS  lvs          11 of 11 items passed   (78,700 instances, 30,160 nets, 163 ports)
   PASS  slack        90 of 90                (setup +0.732 ns, hold +0.090 ns)
   PASS  ir           3 of 3                  (VSS 0.084%, VDD_AO 0.064%, VDD_SW 0.012%)
   PASS  power        4 of 4                  (38.95 mW at the workload, the partition's 16.35 mW included)
   PASS  mutants      2 of 2                  (26 of 30, control 15 of 20)
   FAIL  gatesim      0 of 18 items passed
         fail synth/test=registers: fails from seed1, seed2: register 0x044 reads 0x00003700, expected 0x00000000
         fail synth/test=apb_reset: fails from seed2: acq_sram_256x32.sv:189: Assertion failed in
              tb_hilsar_acq.dut.u_u_sweep.u_rec_lo.a_bist_en_idle_before
   OPEN  levels       acq_sweep: report.json says FAIL [open: mutants]

DRC found nothing. The 6,144 Metal1 pin markers of run 07 lay in the kit's
own SRAM cell ``RM_IHPSG13_1P_BLDRV``, whose pin box at x = 0.001 um is off
the 5 nm grid. In run 07 the partition's GDS had changed after its own run,
so the sign-off opened the partition and read its SRAMs at full depth. This
time the partition's GDS was the one that had passed DRC and LVS in run 08,
and it was read as a black box. ``make test-kit-macros`` shows every SRAM in
the merged GDS equal to the kit's layout.

The gatesim failures share one cause. The rail state machine released the
switched reset and started the switched clock in the same cycle, so the
partition never saw a clock edge while its reset was low. From a random
start in which the reset was already low, the simulator had no reset edge
either, and the partition's registers kept their start values: the replay
count behind ``SWEEP_STATUS`` read 0x37, and the SRAM wrappers saw their
BIST enable change with an operation pending. Silicon resets level-sensitive,
but a clock edge inside the reset is the safer power-up order as well.

The clock now starts on entry to WAKE and the reset is released on leaving
it (commit 4a16d95), so the first clock edge falls inside the reset and the
domain is ready in the same cycle as before. The specification's rail table
was updated. The results before and after the fix are listed below.

.. list-table::
   :header-rows: 1

   * - Check on the top
     - Run 09
     - After the fix (``--only bench,gatesim``)
   * - gatesim, synthesized and final netlists, three random starts and all ones
     - 0 of 18
     - 18 of 18
   * - bench
     - 13 of 13
     - 13 of 13

The fix left the partition's netlist unchanged, since ``acq_rail`` is in the
top. The top was synthesized and laid out again from the changed RTL, and
a second whole run judged that layout (run 11).
