5 Live Path Arithmetic
======================

The live path's arithmetic is fixed to the bit, and so are the cycles in
which its loops close. Because the timing loop and the FLL feed back, an
output sample depends on the cycle in which every earlier sample arrived, not
only on its value. The reference model in ``model/acq_model.py`` follows this
section exactly and takes each sample's ``in_valid`` cycle as an input.

In this section x >> k is an arithmetic shift right, which rounds towards
minus infinity, and sat\ :sub:`n`\ (x) clamps x to the range of an n-bit
two's complement number. Cycle numbers count ``clk`` cycles, and P is the
cycle in which ``in_valid`` presents a sample at the block's port.

5.1 Formats
-----------

The number formats of the live path are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Width
     - Format
   * - Input sample, interpolant, derotated and output sample (I and Q)
     - 12
     - Signed integer
   * - Coefficient
     - 16
     - Signed, 14 fraction bits (Q2.14)
   * - Rate word (``LIVE_STEP``, lane hypothesis)
     - 32
     - Unsigned, 24 fraction bits (UQ8.24), input samples per output
       sample, used as at least 1.0
   * - Timing phase
     - 34
     - Signed, 24 fraction bits, wraps modulo 2\ :sup:`34`
   * - mu
     - 16
     - Unsigned fraction, bits 23:8 of the timing phase
   * - Tap weight
     - 16
     - Signed, Q2.14
   * - Carrier phase
     - 24
     - Unsigned, one turn is 2\ :sup:`24`
   * - Carrier frequency word (``LIVE_FREQ``)
     - 24
     - Signed, carrier phase advance per output sample
   * - Sine and cosine
     - 16
     - Signed, amplitude 16,383
   * - Gardner error
     - 16
     - Signed integer
   * - Timing correction and integrator
     - 32
     - Signed, in units of 2\ :sup:`-24` input sample
   * - FLL detector
     - 26
     - Signed integer
   * - FLL rate term
     - 24
     - Signed, in frequency word units per symbol

A coefficient set takes four SRAM words at addresses 4s + j, where s is the
set and j the polynomial order. Word j holds c\ :sub:`j`\ [t] in bits
16t + 15 to 16t for taps t = 0 to 3, and tap 0 multiplies the oldest sample
of the window.

5.2 Input
---------

A sample is accepted when ``in_valid`` is high at least four cycles after the
previous accepted sample. Any other sample is dropped and sets
``STATUS.overrun``. The spacing check takes every sample on the port, and
the sweep's capture every accepted sample, whatever ``CTRL.live_en``. The
timing NCO and the interpolator take an accepted sample in cycle P + 1 from
the input register, if ``CTRL.live_en`` is 1 in cycle P.

5.3 Timing NCO
--------------

The timing phase p is the time of the next interpolant minus the index of the
last sample taken, in input samples. An interpolant at time m + mu is formed
from the window x[m-1] to x[m+2], and it is emitted when its closing sample
x[m+2] arrives.

The NCO updates p in every cycle in which it takes a sample or the PI filter
presents a correction. In a cycle in which it takes a sample it computes

   p' = p - 1.0 + (due ? max(step, 1.0) : 0) + c

where c is the correction presented in that cycle (0 if none) and ``due``
says that this sample closes a window. In a cycle without a sample only
p' = p + c is formed. After a sample, ``due`` is set to (p' < 0), and when it
is set, mu = p'[23:8] is latched together with the interpolant's on-time
flag. After a restart p = 2.0, so the first interpolant lies at x[1] with
mu = 0, and it is on-time. The flag alternates with every emitted
interpolant, so on-time and mid samples alternate. Because the rate word is
at least 1.0, a sample closes at most one window.

5.4 Interpolator
----------------

The interpolator keeps the four words of one coefficient set in a cache. A
refill reads orders 3, 2, 1 and 0 in the four cycles after an accepted sample
that finds the cache empty, finds ``LIVE_SET`` different from the cached set
or finds a bank swap pending. An interpolant whose mu is latched with that
sample still uses the old words, and every later interpolant uses the new
ones, so the four words of one interpolant always come from one refill. The
first read of a refill performs a pending bank swap.

The tap weights are formed by Horner's rule, one order per cycle, for each
tap t:

   a = sat\ :sub:`16`\ (c\ :sub:`2`\ [t] + ((c\ :sub:`3`\ [t] x mu) >> 16))

   b = sat\ :sub:`16`\ (c\ :sub:`1`\ [t] + ((a x mu) >> 16))

   h[t] = sat\ :sub:`16`\ (c\ :sub:`0`\ [t] + ((b x mu) >> 16))

with mu taken as an unsigned 16-bit number. The interpolant is

   y = sat\ :sub:`12`\ ((sum over t of x[m-1+t] x h[t] + 8192) >> 14)

for I and Q with the same weights.

5.5 Carrier NCO and Derotator
-----------------------------

The sine table holds T[k] = round(16383 x sin(2 pi (k + 0.5) / 1024)) for
k = 0 to 255, rounded half up. A 10-bit index n = phase[23:14] gives
sin(n) = T[k] in quadrant 0, T[255-k] in quadrant 1, -T[k] in quadrant 2 and
-T[255-k] in quadrant 3, where the quadrant is n[9:8] and k = n[7:0]. The
cosine is sin(n + 256) modulo 1024.

Each interpolant is rotated by the current carrier phase:

   I' = sat\ :sub:`12`\ ((I x cos + Q x sin + 8192) >> 14)

   Q' = sat\ :sub:`12`\ ((Q x cos - I x sin + 8192) >> 14)

The carrier phase then advances by the FLL's frequency word as it stands in
the cycle in which the interpolant reaches the derotator (cycle P + 5 for
closing sample P). A restart clears the carrier phase.

5.6 Gardner Detector
--------------------

For each on-time derotated sample (I, Q), with the mid sample (I\ :sub:`m`,
Q\ :sub:`m`) before it and the on-time sample (I\ :sub:`p`, Q\ :sub:`p`)
before that, the error is

   e = sat\ :sub:`16`\ ((I\ :sub:`m` x (I\ :sub:`p` - I) + Q\ :sub:`m` x
   (Q\ :sub:`p` - Q)) >> 8)

After a restart the stored mid and on-time samples are 0.

5.7 PI Filter
-------------

With kp and ki from ``LIVE_GAIN``, each error updates the integrator and
gives the correction:

   v = sat\ :sub:`32`\ (v + ((e x 4096) >> ki))

   c = sat\ :sub:`32`\ (((e x 4096) >> kp) + v)

The correction uses the updated integrator. While ``CTRL.loop_en`` is 0 the
integrator is held at 0 and no correction is made. ``LIVE_MON[31:16]`` shows
bits 31:16 of the integrator.

5.8 FLL
-------

For each on-time derotated sample (I, Q) and the previous one
(I\ :sub:`p`, Q\ :sub:`p`), the detector forms
r = I x I\ :sub:`p` + Q x Q\ :sub:`p` and
q = Q x I\ :sub:`p` - I x Q\ :sub:`p`, and folds out the QPSK quadrant:

- if \|r\| >= \|q\|, d = q for r >= 0 and d = -q otherwise
- if \|r\| < \|q\|, d = -r for q >= 0 and d = r otherwise

With the shifts ``fll_shift`` and ``fll_ki_shift`` from ``LIVE_GAIN`` the
loop filter then updates

   g = sat\ :sub:`24`\ (g + (d >> fll_ki_shift))

   f = sat\ :sub:`24`\ (f + (d >> fll_shift) + g)

where f is the frequency word and g the rate term. While ``CTRL.fll_en`` is 0,
f and g hold. Writing ``LIVE_FREQ`` loads f and clears g. A restart clears g
and the stored on-time sample but keeps f.

5.9 Lock Detector
-----------------

Each on-time derotated sample gives the symbol metric
(\|I\| + \|Q\|) - (\|I\ :sub:`m`\| + \|Q\ :sub:`m`\|), with the mid
sample before it. The detector adds the metrics of blocks of 2\ :sup:`w`
symbols, where w is ``LOCK_CFG.window`` limited to 12. The sum has 27 bits
and never wraps. At the end of each block ``LIVE_MON[15:0]`` becomes
sat\ :sub:`16`\ (sum >> w). While ``STATUS.live_lock`` is 0, it becomes 1
at the end of a block whose value is at least ``LOCK_CFG.threshold``
(signed). While it is 1, it stays 1 at the end of a block whose value is at
least ``threshold`` - ``hysteresis`` and becomes 0 otherwise.
``LOCK_CFG.hysteresis`` is unsigned, and the lower threshold is formed
without wrap (``threshold`` -32768 with ``hysteresis`` 255 gives -33023,
which every block reaches).

The symbol count of each on-time sample is compared with the w held in cycle
P + 9 for that sample, and a block's value is formed and judged with the w,
``threshold`` and ``hysteresis`` held in cycle P + 10 for its last on-time
sample. ``LIVE_MON`` and ``live_lock`` change in cycle P + 11, and
``rail_lock`` follows ``live_lock`` one cycle later (P + 12). A restart
clears the running block and the lock in its first cycle and keeps
``LIVE_MON[15:0]``, so ``live_lock`` is 0 from the next cycle and
``rail_lock`` one cycle after that, and no block ends while the restart
lasts. ``rst_n`` clears both at once.

A block of 2\ :sup:`w` symbols has a value between -4,096 and 4,096, so a
``threshold`` above 4,096 never gives a lock from such blocks. A window
changed while a block is open can give that block up to 10,240 symbols and a
value that saturates (interface, Section 4), so ``window`` is written while
the live path is stopped.

The hysteresis field is release 1.1's. Release 1.0 has no such field, reads
it as 0 and behaves as release 1.1 with ``hysteresis`` 0, which decides each
block on ``threshold`` alone. Software that writes a negative ``threshold``
must therefore write bits 31:24 as the hysteresis, not as its sign. The ID
register is the same in both releases, so software tells them apart by
writing ``hysteresis`` and reading it back.

5.10 Seed Load and Restart
--------------------------

A seed load (``SEED_CMD.load``, or ``CTRL.seed_auto`` at the end of a sweep)
becomes pending. It takes effect at the end of the next cycle in which
``out_valid`` and ``out_strobe`` are both high. A pending load keeps the
seed's values from the cycle of the load, even if the seed is cleared before
it takes effect. From the next cycle on the timing NCO uses the seed's rate
word and the next accepted sample starts a refill with the seed's set, and
``LIVE_STEP`` and ``LIVE_SET`` read back the seed's values. The correction
of the on-time symbol that marked the boundary is dropped. The PI filter's
integrator is cleared in the cycle after the boundary, after that symbol's
error has entered it, and is 0 from the cycle after that. The FLL and the
timing phase are kept. Rate words below 1.0, written or seeded, are stored
as 1.0.

While ``CTRL.live_en`` is 0, the live path is held in restart from the
following cycle on. Samples are not taken. Output samples end with the
restart's first cycle, and the interpolants behind them are discarded. Every
state named in this section returns to its start value. A pending seed then
takes effect at once, and a pending bank swap takes place at once.

5.11 Latencies
--------------

The cycles of one interpolant are listed below, counted from the cycle P in
which ``in_valid`` presents its closing sample at the port.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Stage output
     - Cycle
     - Unit
   * - Input register
     - P + 1
     - ``acq_live_in``
   * - Interpolant (I products in P + 1, Q products in P + 2)
     - P + 5
     - ``acq_farrow``
   * - Derotated sample
     - P + 8
     - ``acq_derotator``
   * - East register
     - P + 9
     - ``acq_live_out``
   * - Output register, ``out_valid`` (live latency)
     - P + 10
     - ``acq_live_out``
   * - Gardner error
     - P + 10
     - ``acq_gardner``
   * - PI correction presented to the NCO
     - P + 12
     - ``acq_loop_filter``
   * - Timing NCO holds the correction (timing loop latency)
     - P + 13
     - ``acq_timing_nco``
   * - FLL holds the new frequency word
     - P + 12
     - ``acq_fll``

The live latency is therefore 10 cycles (limit 14) and the timing loop
latency 13 cycles (limit 18). A correction from closing sample P is part of
the NCO update of an accepted sample from port cycle P + 11 on. A frequency
word from closing sample P advances the carrier phase after each interpolant
whose closing sample arrives from port cycle P + 7 on. The mu of an interpolant is latched in cycle
B + 2 for the sample B before its closing sample, and the Horner steps run in
cycles B + 2 to B + 4, so the weights are ready when the closing sample is
taken in cycle B + 5 at the earliest.

Each stage uses ``LIVE_GAIN``, ``CTRL.loop_en``, ``CTRL.fll_en``,
``LIVE_STEP`` and ``LIVE_SET`` as held in its own cycle: the timing NCO's
rate word and the refill's set in P + 1, ``kp_shift``, ``ki_shift`` and
``loop_en`` in P + 10 (``loop_en`` also in P + 11), and the FLL's shifts and
``fll_en`` in P + 11.

5.12 Lanes and Score
--------------------

A lane runs the live path's interpolator, timing NCO, Gardner detector and
PI filter with the arithmetic above, without derotator, FLL or lock detector.
The interpolator's output drives the Gardner detector directly. The lane is
restarted before each replay with its hypothesis's rate word and set, and its
loop is always closed. The replay presents sample n (n = 0 to 2047) to the
lane's interpolator and NCO in cycle R + 4n. The refill that sample 0 starts
reads the set from the lane's own SRAM. The correction of an on-time
interpolant closed by sample n is added in cycle R + 4n + 8, in the update of
sample n + 2.

Hypothesis h has the rate word step0 + h x step_inc modulo 2\ :sup:`32` and
the set min(63, set0 + (h >> set_shift)).

The lane's PI filter takes the shifts kp - k and ki - k, each floored at 0,
where kp and ki are those of ``SWEEP_SET`` and k is the position of the
leading one of the rate word's integer part (bits 31:24), 0 when that part is
0 or 1. A symbol spans 2 x step input samples, so without this the loop's
correction per symbol, as a fraction of a symbol, would fall in proportion to
the rate word. The lane takes kp - k and ki - k when it is restarted.

5.12.1 Record
^^^^^^^^^^^^^

The record of hypothesis h sums over the on-time interpolants whose closing
sample index is at least 1,024:

   M = sum of (\|I\| + \|Q\|) - (\|I\ :sub:`m`\| + \|Q\ :sub:`m`\|)

   E = sum of (e >> 4)\ :sup:`2`

where the mid sample is the one before each on-time interpolant and e is that
symbol's Gardner error. M is the closed loop's lock metric and E the energy of
its S-curve output. Each addition saturates at 32 bits. The record is laid out
as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - SRAM, address h
     - Bits
     - Field
   * - REC LO
     - 31:0
     - M, signed
   * - REC HI
     - 31:0
     - E, unsigned

5.12.2 Score and Best Pick
^^^^^^^^^^^^^^^^^^^^^^^^^^

M grows with the number of symbols in the window and E with their timing
error, so M / sqrt(E) rises with lock quality and with the number of symbols
alike. It is the score, taken as a logarithm so that the best pick needs no
multiplier. For x >= 1, with k the position of the leading one of x,

   L(x) = 256 k + ((256 x) >> k) - 256

which is log2(x) in steps of 1/256 with a linear fraction between powers of
two, and L(0) = 0. The score of a record is

   S = 2 L(M) - L(E) if M > 0, and S = -32,768 otherwise

a 16-bit signed number, about 256 log2(M\ :sup:`2` / E). The best pick is
the highest score among records 0 to count - 1, the lower index on a tie, and
the seed's score is S of the best record, sign-extended to 32 bits. The
pick's pipeline is listed below, counted from the cycle in which the
sequencer issues the read of record h. It reads one record a cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 1 to 3
     - Record SRAM access, both words in the wrappers' read registers
   * - 4
     - L(M), L(E) and the sign of M registered
   * - 5
     - S registered
   * - 6
     - Best score, index and rate word updated

5.12.3 Measured Picks
^^^^^^^^^^^^^^^^^^^^^

The model was run on synthetic snapshots of QPSK with raised-cosine pulses
(roll-off 0.2 and 0.35) at rate words 1.25, 2.37, 3.1, 5.5 and 9.0, with a
carrier of 0.001 cycle per input sample, which the lanes do not remove, and
white noise over the whole sampled band. The sweep had 256 hypotheses from
rate word 1.0 in steps of 0.034 (up to 9.67), set 0 and kp = 2, ki = 8. The
snapshots have a QPSK amplitude of about 500 in I and in Q. The lanes' loop
gain grows with the square of the amplitude, so ``SWEEP_SET.kp_shift`` and
``ki_shift`` are chosen for the input level. A pick counts as right when it
is the hypothesis nearest the true rate or one of its neighbours. The results
of two snapshots per rate and roll-off are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SNR per input sample
     - Snapshots
     - Right picks
   * - 20 dB
     - 20
     - 20
   * - 15 dB
     - 20
     - 19
   * - 10 dB
     - 20
     - 13

Six of the eight misses are at roll-off 0.2, where the Gardner detector's
gain is low. There the true rate's loop does not lock within the first half
of the snapshot, and a hypothesis far from it scores higher. The other two
are at rate word 9.0 and 10 dB, where the window holds only about 57 symbols,
and picked 8.922, two steps from the nearest hypothesis.

5.13 Reference Model and Vectors
--------------------------------

``model/acq_model.py`` is the bit-accurate model of this section. It runs
the live path event by event on the cycle count, and all lanes of a sweep at
once on arrays. ``model/gen_vectors.py`` writes the vector files of
``tests/cases``, each starting with a line that names it as generated. Their
hex lines are read with ``$readmemh``. The cycle fields count from the same
reference as the samples' cycles, and the bench drives sample k in the
reference cycle plus its cycle field. The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``coef_bank.hex``
     - 256 words of a coefficient bank. Set s blends cubic Lagrange
       interpolation with the cubic B-spline by s / 126.
   * - ``coef_bank_alt.hex``
     - Bank A's words for the swap case, set s holding set 63 - s
   * - ``*_cfg.hex``
     - CTRL, LIVE_SET, LIVE_STEP, LIVE_GAIN, LIVE_FREQ, LOCK_CFG, the
       numbers of samples presented, accepted and dropped and of outputs,
       the loop latency, the seed request's cycle, rate word and set, the
       first cycle in which ``CTRL.bank_sel`` selects bank A again, and the
       earliest and latest seed request and ``bank_sel`` cycles that give
       the same outputs, one per line
   * - ``live_open_in.hex``, ``live_open_out.hex``
     - Loops open, set 5, rate word 2.37, a sample every four cycles
   * - ``live_closed_in.hex``, ``live_closed_l12_out.hex``,
       ``live_closed_l13_out.hex``, ``live_closed_l14_out.hex``
     - Loops closed, QPSK with raised-cosine pulses, rate offset 0.2%,
       carrier 0.004 cycle per sample, gaps of 4 to 7 cycles. The three
       outputs are those of timing loop latencies 12, 13 and 14, so the one
       that matches gives the latency.
   * - ``live_closed_l13_lock.hex``
     - Cycle, ``LIVE_MON[15:0]`` and ``live_lock`` of each lock block of the
       closed-loop case
   * - ``live_seed_out.hex``
     - The closed-loop samples with a seed load in mid-run
   * - ``live_swap_out.hex``
     - The open-loop samples with bank A (``coef_bank_alt.hex``) made active
       in mid-run
   * - ``live_spacing_in.hex``, ``live_spacing_out.hex``
     - Gaps of 2 to 7 cycles, with the samples closer than four cycles
       dropped
   * - ``live_fold_in.hex``, ``live_fold_out.hex``
     - Loops open and FLL closed, rate word 2.0, set 0, with on-time pairs
       placed at the frequency detector's fold boundaries
   * - ``sweep_snapshot.hex``, ``sweep_cfg.hex``
     - 2,048 snapshot samples of QPSK at rate word 2.37 (roll-off 0.35,
       carrier 0.001 cycle per sample, about 15 dB SNR per sample) and the
       sweep settings (rate words 1.0 to 9.67 in steps of 0.034, kp 2, ki 8)
   * - ``sweep_records.hex``
     - Records of hypotheses 0 to 255
   * - ``sweep_best.hex``
     - Best index, set, rate word and score for counts 1, 2, 3, 255 and 256.
       For 255 and 256 the pick is hypothesis 40 (rate word 2.36).
   * - ``live_hyst_*_in.hex``, ``_out.hex``, ``_lock.hex``
     - Release 1.1, written by the ECO's patched model. Loops open, FLL off,
       rate word 2.0, set 0 and window 4, with on-time samples trimmed so
       that each block's value hits its target. ``band`` places blocks at
       ``threshold``, at ``threshold`` - ``hysteresis`` and one below them,
       ``zero`` has ``hysteresis`` 0, ``ceiling`` has ``threshold`` 4097
       and ``floor`` ``threshold`` -32768 with ``hysteresis`` 255 on
       full-scale blocks, and ``restart`` starts inside the band after a
       restart or ``rst_n``.
   * - ``live_hyst_band_writes.hex``
     - LOCK_CFG writes of the band case, each with the span of cycles in
       which it gives the same blocks
   * - ``live_lock_window_*.hex``
     - Release 1.1's bench, written by the ECO's patched model. Inputs as in
       the hysteresis cases, ``threshold`` 32767, ``hysteresis`` 0 and
       window 5, with gaps of 320 cycles in which LOCK_CFG takes a new
       window: 5 to 3 with 10 symbols in the open block, which then holds
       8,200 symbols and saturates, 3 to 1 and 1 to 3, each ahead of the
       on-time sample whose count is 1. ``_writes.hex`` gives each write's
       span, and the generator checks the blocks' sizes (32, 32, 8,200, 8,
       2, 8 and 8 symbols)

A sample line is {cycle[31:0], i[11:0], q[11:0]}, an output line
{cycle[31:0], strobe[3:0], i[11:0], q[11:0]}, a snapshot line
{q[11:0], i[11:0]} and a record line {E[31:0], M[31:0]}.
