diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -38,6 +38,7 @@
 CAPTURE_SAMPLES = 2048
 SCORE_FIRST_SAMPLE = 1024
 LOCK_WINDOW_MAX = 12
+LOCK_COUNT_WRAP = 8192
 
 
 def sat(value, bits):
@@ -182,7 +183,7 @@
 class LiveConfig:
     def __init__(self, step=ONE, coef_set=0, loop_en=1, fll_en=1,
                  kp_shift=2, ki_shift=9, fll_shift=3, fll_ki_shift=12,
-                 freq=0, lock_threshold=0, lock_window=6,
+                 freq=0, lock_threshold=0, lock_window=6, lock_hysteresis=0,
                  loop_latency=LOOP_LATENCY):
         self.step = step
         self.coef_set = coef_set
@@ -195,6 +196,7 @@
         self.freq = freq
         self.lock_threshold = lock_threshold
         self.lock_window = lock_window
+        self.lock_hysteresis = lock_hysteresis
         self.loop_latency = loop_latency
 
 
@@ -209,12 +211,31 @@
     return accepted
 
 
-def live_run(cycles, samples_i, samples_q, bank, config, seed=None, swap=None):
+def lock_settings(config, lock_writes, cycle):
+    """Threshold, hysteresis and window that LOCK_CFG holds in the given
+    cycle, the window limited to LOCK_WINDOW_MAX."""
+    threshold = config.lock_threshold
+    hysteresis = config.lock_hysteresis
+    window = config.lock_window
+    for write in lock_writes or []:
+        if write[0] <= cycle:
+            threshold = write[1]
+            hysteresis = write[2]
+            if len(write) > 3:
+                window = write[3]
+    return signed(threshold, 16), hysteresis & 0xFF, min(window & 0xFF, LOCK_WINDOW_MAX)
+
+
+def live_run(cycles, samples_i, samples_q, bank, config, seed=None, swap=None,
+             lock_writes=None):
     """Run the live path on samples presented on in_valid in the given cycles.
 
     cycles are the clk cycles of in_valid at the block's port, rising.
     seed is None or (cycle of the seed load request, step, set).
     swap is None or (cycle of the CTRL.bank_sel write, words of the new bank).
+    lock_writes is None or a list of (cycle, threshold, hysteresis) or
+    (cycle, threshold, hysteresis, window), each held in LOCK_CFG from its
+    cycle on; a write without a window keeps it.
     Returns the outputs as (out_valid cycle, i, q, strobe), the overrun count,
     the Gardner errors, the lock detector's updates and the final FLL word.
     """
@@ -245,9 +266,9 @@
     gardner_mid = (0, 0)
     gardner_previous = (0, 0)
 
-    window = min(config.lock_window, LOCK_WINDOW_MAX)
     lock_sum = 0
     lock_count = 0
+    locked = 0
 
     seed_cycle = None
     history_i = [0, 0, 0]
@@ -318,14 +339,22 @@
                     fll_freq = sat(fll_freq + (fll_err >> config.fll_shift) + fll_rate, 24)
                     freq_updates.append((detector_cycle + FLL_LATENCY, fll_freq))
 
+                # The count is compared with the window held in cycle P + 9
+                # and wraps at LOCK_COUNT_WRAP; the block's value is formed
+                # and judged with LOCK_CFG as held in cycle P + 10
                 lock_sum += symbol_metric(gardner_mid, derotated)
-                lock_count += 1
-                if lock_count == 1 << window:
+                _, _, count_window = lock_settings(config, lock_writes, detector_cycle + 1)
+                if lock_count == (1 << count_window) - 1:
+                    threshold, hysteresis, window = lock_settings(config, lock_writes,
+                                                                  detector_cycle + 2)
                     metric = sat(lock_sum >> window, 16)
-                    locked = metric >= signed(config.lock_threshold, 16)
-                    lock_trace.append((detector_cycle + 3, metric, int(locked)))
+                    lower = threshold - hysteresis if locked else threshold
+                    locked = int(metric >= lower)
+                    lock_trace.append((detector_cycle + 3, metric, locked))
                     lock_sum = 0
                     lock_count = 0
+                else:
+                    lock_count = (lock_count + 1) % LOCK_COUNT_WRAP
             else:
                 gardner_mid = derotated
 
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -95,7 +95,8 @@
 def live_config_lines(config, samples, result, seed=None, swap_cycle=None, cycles=None):
     gain = (config.kp_shift | config.ki_shift << 4 | config.fll_shift << 8
             | config.fll_ki_shift << 12)
-    lock = (config.lock_threshold & 0xFFFF) | config.lock_window << 16
+    lock = ((config.lock_threshold & 0xFFFF) | config.lock_window << 16
+            | config.lock_hysteresis << 24)
     control = 1 | config.loop_en << 2 | config.fll_en << 3
     entries = [
         (control, "CTRL value (live_en, loop_en, fll_en; bank_sel is set to 1 by the bench)"),
@@ -126,8 +127,8 @@
 
 
 def live_case(name, cycles, values_i, values_q, bank, config, comment, inputs=True,
-              seed=None, swap=None):
-    result = model.live_run(cycles, values_i, values_q, bank, config, seed, swap)
+              seed=None, swap=None, lock_writes=None):
+    result = model.live_run(cycles, values_i, values_q, bank, config, seed, swap, lock_writes)
     if inputs:
         write(name + "_in.hex", sample_lines(cycles, values_i, values_q),
               "{cycle[31:0], i[11:0], q[11:0]}: in_valid cycle of each sample; " + comment)
@@ -444,6 +445,271 @@
 
 
 # ----------------------------------------------------------------------------
+# Lock detector hysteresis
+# ----------------------------------------------------------------------------
+
+# Loops open, FLL off and carrier word 0, rate word 2.0 and set 0, so that
+# every interpolant is an input sample and the carrier phase stays 0. Symbol
+# j then takes its on-time sample from input 1 + 4j and its mid sample from
+# input 4j - 1 (0 for the first symbol after a restart).
+HYST_WINDOW = 4
+HYST_SYMBOLS = 1 << HYST_WINDOW
+HYST_FULL = (-2048, -2048)
+HYST_BLOCK_MAX = "max"
+HYST_BLOCK_MIN = "min"
+
+
+def hysteresis_config(threshold, hysteresis):
+    return model.LiveConfig(step=2 * model.ONE, coef_set=0, loop_en=0, fll_en=0,
+                            freq=0, lock_threshold=threshold, lock_window=HYST_WINDOW,
+                            lock_hysteresis=hysteresis)
+
+
+def split_level(rng, magnitude):
+    """I and Q of random signs whose magnitudes add up to magnitude."""
+    first = int(rng.integers(max(0, magnitude - 2047), min(magnitude, 2047) + 1))
+    signs = rng.choice([-1, 1], 2)
+    return [int(signs[0] * first), int(signs[1] * (magnitude - first))]
+
+
+def level_symbols(rng, level, count):
+    """On-time and mid samples of symbols whose metric is near level."""
+    symbols = []
+    for _ in range(count):
+        mid = int(rng.integers(20, 120)) + max(0, -level)
+        ontime = max(0, mid + level + int(rng.integers(-40, 41)))
+        symbols.append([split_level(rng, ontime), split_level(rng, mid)])
+    return symbols
+
+
+def hysteresis_inputs(rng, bank, targets, partial=0, partial_level=0):
+    """Inputs, one every four cycles, whose lock blocks take the target
+    values exactly, followed by partial symbols that end no block. Blocks
+    marked max have full-scale on-time samples and mid samples of 0, which
+    gives the largest value the path reaches, and min the reverse."""
+    symbols = []
+    for target in targets:
+        if target == HYST_BLOCK_MAX:
+            symbols += [[list(HYST_FULL), [0, 0]] for _ in range(HYST_SYMBOLS)]
+        elif target == HYST_BLOCK_MIN:
+            symbols += [[[0, 0], list(HYST_FULL)] for _ in range(HYST_SYMBOLS)]
+        else:
+            symbols += level_symbols(rng, target, HYST_SYMBOLS)
+    symbols += level_symbols(rng, partial_level, partial)
+
+    # Inputs between the interpolants take no part in any output
+    count = 4 * len(symbols)
+    cycles = [16 + 4 * index for index in range(count)]
+    filler_i = [int(v) for v in rng.integers(-1500, 1500, count)]
+    filler_q = [int(v) for v in rng.integers(-1500, 1500, count)]
+
+    # Trim the on-time samples of each block until it hits its target
+    config = hysteresis_config(0, 0)
+    for _ in range(8):
+        values_i = list(filler_i)
+        values_q = list(filler_q)
+        for index, (ontime, mid) in enumerate(symbols):
+            values_i[1 + 4 * index], values_q[1 + 4 * index] = ontime
+            if index > 0:
+                values_i[4 * index - 1], values_q[4 * index - 1] = mid
+        result = model.live_run(cycles, values_i, values_q, bank, config)
+        values = [metric for _, metric, _ in result["lock"]]
+        if len(values) != len(targets):
+            raise RuntimeError("%d lock blocks, expected %d" % (len(values), len(targets)))
+        misses = [(block, target - value)
+                  for block, (target, value) in enumerate(zip(targets, values))
+                  if isinstance(target, int) and target != value]
+        if not misses:
+            return cycles, values_i, values_q
+        for block, error in misses:
+            for ontime, _ in symbols[block * HYST_SYMBOLS:(block + 1) * HYST_SYMBOLS]:
+                part = 0 if (abs(ontime[0]) < abs(ontime[1])) == (error > 0) else 1
+                magnitude = min(2047, max(0, abs(ontime[part]) + error))
+                ontime[part] = -magnitude if ontime[part] < 0 else magnitude
+    raise RuntimeError("lock blocks do not reach their targets")
+
+
+def lock_lines(result):
+    return ["%08x%04x%01x" % (cycle, metric & 0xFFFF, lock)
+            for cycle, metric, lock in result["lock"]]
+
+
+def hysteresis_case(name, inputs, bank, threshold, hysteresis, comment, with_inputs=True,
+                    writes=None):
+    """One case from a restart, with its lock blocks. writes lists
+    (block, threshold, hysteresis) of LOCK_CFG writes made in mid-block, each
+    applying from that block on."""
+    cycles, values_i, values_q = inputs
+    config = hysteresis_config(threshold, hysteresis)
+    plain = model.live_run(cycles, values_i, values_q, bank, config)
+    decisions = [cycle - 1 for cycle, _, _ in plain["lock"]]
+
+    # A write's access lies between the decisions before and of its block,
+    # and every cycle in that span gives the same blocks
+    lock_writes = []
+    spans = []
+    for block, written_threshold, written_hysteresis in writes or []:
+        first = decisions[block - 1] + 1
+        last = decisions[block] - 1
+        spans.append((first, last, written_threshold, written_hysteresis))
+        lock_writes.append(((first + last) // 2, written_threshold, written_hysteresis))
+    result = live_case(name, cycles, values_i, values_q, bank, config, comment,
+                       inputs=with_inputs, lock_writes=lock_writes)
+    for index, (first, last, _, _) in enumerate(spans):
+        for edge in (first, last):
+            moved = list(lock_writes)
+            moved[index] = (edge,) + lock_writes[index][1:]
+            trial = model.live_run(cycles, values_i, values_q, bank, config,
+                                   lock_writes=moved)
+            if trial["lock"] != result["lock"]:
+                raise RuntimeError("%s: LOCK_CFG write %d depends on its cycle" % (name, index))
+
+    write(name + "_lock.hex", lock_lines(result),
+          "{cycle[31:0], metric[15:0], lock[3:0]}: cycle from which LIVE_MON and live_lock show each block")
+    if spans:
+        write(name + "_writes.hex",
+              ["%08x%08x%08x" % (first, last, (written_threshold & 0xFFFF)
+                                 | HYST_WINDOW << 16 | written_hysteresis << 24)
+               for first, last, written_threshold, written_hysteresis in spans],
+              "{first[31:0], last[31:0], LOCK_CFG[31:0]}: cycles within which a LOCK_CFG "
+              "write applies to its block")
+    return result
+
+
+def hysteresis_cases(bank):
+    rng = np.random.default_rng(71)
+
+    # Thresholds 640, 560 and 500 with hysteresis 96, 40 and 200: one LSB
+    # below the threshold, at it, at threshold - hysteresis and one below,
+    # a LOCK_CFG write that keeps the lock and one that raises it, and a
+    # partial block of low symbols before the restart
+    targets = [639, 640, 544, 600, 543, 639, 900, 530, 519, 510, 300, 800]
+    inputs = hysteresis_inputs(rng, bank, targets, partial=6, partial_level=-3000)
+    hysteresis_case("live_hyst_band", inputs, bank, 640, 96,
+                    "loops open, rate word 2.0, set 0, lock blocks at the hysteresis edges",
+                    writes=[(7, 560, 40), (9, 500, 200)])
+
+    # After a restart or rst_n, a block inside the band gives no lock
+    inputs = hysteresis_inputs(rng, bank, [420, 500, 700], partial=5, partial_level=2500)
+    hysteresis_case("live_hyst_restart", inputs, bank, 500, 200,
+                    "loops open, rate word 2.0, set 0, first block inside the band")
+
+    # Hysteresis 0 decides every block on the threshold alone
+    inputs = hysteresis_inputs(rng, bank, [449, 450, 450, 449, 449, 1000, 449])
+    hysteresis_case("live_hyst_zero", inputs, bank, 450, 0,
+                    "loops open, rate word 2.0, set 0, hysteresis 0")
+
+    # Largest and smallest blocks against a threshold above 4096 and against
+    # the lowest threshold with the largest hysteresis
+    inputs = hysteresis_inputs(rng, bank, [HYST_BLOCK_MAX, HYST_BLOCK_MIN, HYST_BLOCK_MAX,
+                                           HYST_BLOCK_MIN, HYST_BLOCK_MIN, HYST_BLOCK_MAX])
+    hysteresis_case("live_hyst_ceiling", inputs, bank, 4097, 255,
+                    "loops open, rate word 2.0, set 0, threshold 4097")
+    hysteresis_case("live_hyst_floor", inputs, bank, -32768, 255,
+                    "loops open, rate word 2.0, set 0, threshold -32768", with_inputs=False)
+
+
+# ----------------------------------------------------------------------------
+# Lock window changed in mid-block
+# ----------------------------------------------------------------------------
+
+# Inputs as in the hysteresis cases, with threshold 32767 and hysteresis 0,
+# and gaps in which LOCK_CFG takes a new window between two on-time
+# samples. Each entry of the plan is a run of symbols at one level,
+# with the window written ahead of its first symbol or None.
+WINDOW_THRESHOLD = 32767
+WINDOW_GAP = 320
+WINDOW_SPAN_MIN = 200
+
+
+def window_case(name, bank, window, plan, sizes, comment):
+    """One case from a restart whose blocks must hold the given numbers of
+    symbols; a trailing partial block is allowed."""
+    rng = np.random.default_rng(73)
+    symbols = []
+    gap_symbols = {}
+    for count, level, written in plan:
+        if written is not None:
+            gap_symbols[len(symbols)] = written
+        symbols += level_symbols(rng, level, count)
+
+    # Four inputs a symbol, one every four cycles; a gap goes ahead of the
+    # filler input between symbol k's mid and on-time samples
+    count = 4 * len(symbols)
+    cycles = []
+    cycle = 16
+    for index in range(count):
+        if index % 4 == 0 and index // 4 in gap_symbols:
+            cycle += WINDOW_GAP
+        cycles.append(cycle)
+        cycle += 4
+    values_i = [int(v) for v in rng.integers(-1500, 1500, count)]
+    values_q = [int(v) for v in rng.integers(-1500, 1500, count)]
+    for index, (ontime, mid) in enumerate(symbols):
+        values_i[1 + 4 * index], values_q[1 + 4 * index] = ontime
+        if index > 0:
+            values_i[4 * index - 1], values_q[4 * index - 1] = mid
+
+    config = model.LiveConfig(step=2 * model.ONE, coef_set=0, loop_en=0, fll_en=0, freq=0,
+                              lock_threshold=WINDOW_THRESHOLD, lock_window=window,
+                              lock_hysteresis=0)
+    plain = model.live_run(cycles, values_i, values_q, bank, config)
+    ontime = [out_cycle for out_cycle, _, _, strobe in plain["outputs"] if strobe]
+    if len(ontime) != len(symbols):
+        raise RuntimeError("%s: %d on-time outputs for %d symbols" % (name, len(ontime), len(symbols)))
+
+    # A write must be held in cycle P + 9 of symbol k (its on-time output's
+    # cycle less one) and not yet in cycle P + 10 of symbol k - 1
+    spans = []
+    lock_writes = []
+    for symbol, written in sorted(gap_symbols.items()):
+        first = ontime[symbol - 1] + 2
+        last = ontime[symbol] - 3
+        if last - first < WINDOW_SPAN_MIN:
+            raise RuntimeError("%s: span of %d cycles ahead of symbol %d" % (name, last - first, symbol))
+        spans.append((first, last, written))
+        lock_writes.append(((first + last) // 2, WINDOW_THRESHOLD, 0, written))
+    result = live_case(name, cycles, values_i, values_q, bank, config, comment,
+                       lock_writes=lock_writes)
+    for index, (first, last, _) in enumerate(spans):
+        for edge in (first, last):
+            moved = list(lock_writes)
+            moved[index] = (edge,) + lock_writes[index][1:]
+            trial = model.live_run(cycles, values_i, values_q, bank, config, lock_writes=moved)
+            if trial["lock"] != result["lock"]:
+                raise RuntimeError("%s: LOCK_CFG write %d depends on its cycle" % (name, index))
+
+    # Symbols of each block, from the on-time output of its last symbol
+    ends = [ontime.index(cycle - 1) for cycle, _, _ in result["lock"]]
+    found = [end - start for start, end in zip([-1] + ends, ends)]
+    if found != sizes:
+        raise RuntimeError("%s: blocks of %s symbols, expected %s" % (name, found, sizes))
+
+    write(name + "_lock.hex", lock_lines(result),
+          "{cycle[31:0], metric[15:0], lock[3:0]}: cycle from which LIVE_MON and live_lock show "
+          "each block; blocks of %s symbols" % ", ".join(str(size) for size in sizes))
+    write(name + "_writes.hex",
+          ["%08x%08x%08x" % (first, last, WINDOW_THRESHOLD | written << 16)
+           for first, last, written in spans],
+          "{first[31:0], last[31:0], LOCK_CFG[31:0]}: cycles within which a LOCK_CFG "
+          "write of a new window applies to the on-time sample after it")
+    return result
+
+
+def window_cases(bank):
+    # Window 5 to 3 with 10 symbols in the open block, whose count wraps at
+    # 8,192 and ends it after 8,200 symbols with a saturated value that
+    # reaches the threshold 32767 (review finding H1). Window 3 to 1 ahead
+    # of the symbol whose count is 1, which ends that block at once, and 1
+    # to 3 ahead of the same count, which lengthens it (finding H3).
+    plan = [(64, 600, None), (10, 700, None), (8190, 700, 3), (8, 500, None),
+            (1, 600, None), (1, 600, 1), (1, 600, None), (7, 600, 3), (8, 600, None),
+            (3, 600, None)]
+    window_case("live_lock_window", bank, 5, plan, [32, 32, 8200, 8, 2, 8, 8],
+                "loops open, rate word 2.0, set 0, threshold 32767, window changed in mid-block")
+
+
+# ----------------------------------------------------------------------------
 # Cases
 # ----------------------------------------------------------------------------
 
@@ -585,6 +851,8 @@
           "cycles after the one in which in_valid presents the last captured sample")
 
     rail_sweep_case(bank)
+    hysteresis_cases(bank)
+    window_cases(bank)
     return 0
 
 
