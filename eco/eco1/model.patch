diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -182,7 +182,7 @@
 class LiveConfig:
     def __init__(self, step=ONE, coef_set=0, loop_en=1, fll_en=1,
                  kp_shift=2, ki_shift=9, fll_shift=3, fll_ki_shift=12,
-                 freq=0, lock_threshold=0, lock_window=6,
+                 freq=0, lock_threshold=0, lock_window=6, lock_hysteresis=0,
                  loop_latency=LOOP_LATENCY):
         self.step = step
         self.coef_set = coef_set
@@ -195,6 +195,7 @@
         self.freq = freq
         self.lock_threshold = lock_threshold
         self.lock_window = lock_window
+        self.lock_hysteresis = lock_hysteresis
         self.loop_latency = loop_latency
 
 
@@ -209,12 +210,26 @@
     return accepted
 
 
-def live_run(cycles, samples_i, samples_q, bank, config, seed=None, swap=None):
+def lock_settings(config, lock_writes, cycle):
+    """Threshold and hysteresis that LOCK_CFG holds in the given cycle."""
+    threshold = config.lock_threshold
+    hysteresis = config.lock_hysteresis
+    for write_cycle, written_threshold, written_hysteresis in lock_writes or []:
+        if write_cycle <= cycle:
+            threshold = written_threshold
+            hysteresis = written_hysteresis
+    return signed(threshold, 16), hysteresis & 0xFF
+
+
+def live_run(cycles, samples_i, samples_q, bank, config, seed=None, swap=None,
+             lock_writes=None):
     """Run the live path on samples presented on in_valid in the given cycles.
 
     cycles are the clk cycles of in_valid at the block's port, rising.
     seed is None or (cycle of the seed load request, step, set).
     swap is None or (cycle of the CTRL.bank_sel write, words of the new bank).
+    lock_writes is None or a list of (cycle, threshold, hysteresis), each
+    held in LOCK_CFG from its cycle on; the window is not changed.
     Returns the outputs as (out_valid cycle, i, q, strobe), the overrun count,
     the Gardner errors, the lock detector's updates and the final FLL word.
     """
@@ -248,6 +263,7 @@
     window = min(config.lock_window, LOCK_WINDOW_MAX)
     lock_sum = 0
     lock_count = 0
+    locked = 0
 
     seed_cycle = None
     history_i = [0, 0, 0]
@@ -322,8 +338,11 @@
                 lock_count += 1
                 if lock_count == 1 << window:
                     metric = sat(lock_sum >> window, 16)
-                    locked = metric >= signed(config.lock_threshold, 16)
-                    lock_trace.append((detector_cycle + 3, metric, int(locked)))
+                    threshold, hysteresis = lock_settings(config, lock_writes,
+                                                          detector_cycle + 2)
+                    lower = threshold - hysteresis if locked else threshold
+                    locked = int(metric >= lower)
+                    lock_trace.append((detector_cycle + 3, metric, locked))
                     lock_sum = 0
                     lock_count = 0
             else:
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
@@ -444,6 +445,171 @@
 
 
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
 # Cases
 # ----------------------------------------------------------------------------
 
@@ -585,6 +751,7 @@
           "cycles after the one in which in_valid presents the last captured sample")
 
     rail_sweep_case(bank)
+    hysteresis_cases(bank)
     return 0
 
 
