# ============================================================================
# acq_model.py  Bit-accurate model of the live path and sweep
# ============================================================================

"""Bit-accurate reference model of the Hilsar-ACQ live path and sweep.

The live path is modelled event by event on the clk cycle count, because the
closed loops make every output depend on the cycle in which each sample
arrives. Every rounding, saturation and latency follows the specification's
section on live path arithmetic.
"""

import math

import numpy as np

# ----------------------------------------------------------------------------
# Formats and latencies
# ----------------------------------------------------------------------------

ONE = 1 << 24
STEP_MIN = ONE
PHASE_WIDTH = 34
START_PHASE = 2 * ONE

INPUT_LATENCY = 1
FARROW_LATENCY = 4
DEROTATOR_LATENCY = 3
OUTPUT_LATENCY = 2
GARDNER_LATENCY = 2
FILTER_LATENCY = 2
FLL_LATENCY = 4

LOOP_LATENCY = (INPUT_LATENCY + FARROW_LATENCY + DEROTATOR_LATENCY
                + GARDNER_LATENCY + FILTER_LATENCY + 1)

MIN_SPACING = 4
CAPTURE_SAMPLES = 2048
SCORE_FIRST_SAMPLE = 1024
LOCK_WINDOW_MAX = 12
LOCK_COUNT_WRAP = 8192


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

def unpack_set(words):
    """Four 64-bit words of one set -> coef[order][tap] as signed 16-bit."""
    return [[signed(words[order] >> (16 * tap), 16) for tap in range(4)]
            for order in range(4)]


def pack_set(coef):
    words = []
    for order in range(4):
        word = 0
        for tap in range(4):
            word |= (coef[order][tap] & 0xFFFF) << (16 * tap)
        words.append(word)
    return words


def lagrange_spline_set(blend):
    """Cubic Lagrange blended with the cubic B-spline, Q2.14, as coef[order][tap]."""
    lagrange = [[0, -1 / 3, 1 / 2, -1 / 6],
                [1, -1 / 2, -1, 1 / 2],
                [0, 1, 1 / 2, -1 / 2],
                [0, -1 / 6, 0, 1 / 6]]
    spline = [[1 / 6, -1 / 2, 1 / 2, -1 / 6],
              [2 / 3, 0, -1, 1 / 2],
              [1 / 6, 1 / 2, 1 / 2, -1 / 2],
              [0, 0, 0, 1 / 6]]
    coef = [[0] * 4 for _ in range(4)]
    for tap in range(4):
        for order in range(4):
            value = (1 - blend) * lagrange[tap][order] + blend * spline[tap][order]
            coef[order][tap] = sat(int(math.floor(value * 16384 + 0.5)), 16)
    return coef


def default_bank():
    """256 words: set s blends towards the B-spline by s/126."""
    words = []
    for index in range(64):
        words.extend(pack_set(lagrange_spline_set(index / 126)))
    return words


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def horner(coef, mu):
    """Per-tap polynomial h[tap](mu), Q2.14."""
    taps = []
    for tap in range(4):
        value = sat(coef[2][tap] + ((coef[3][tap] * mu) >> 16), 16)
        value = sat(coef[1][tap] + ((value * mu) >> 16), 16)
        value = sat(coef[0][tap] + ((value * mu) >> 16), 16)
        taps.append(value)
    return taps


def farrow(window_i, window_q, taps):
    sum_i = sum(x * h for x, h in zip(window_i, taps))
    sum_q = sum(x * h for x, h in zip(window_q, taps))
    return sat((sum_i + 8192) >> 14, 12), sat((sum_q + 8192) >> 14, 12)


# ----------------------------------------------------------------------------
# Carrier NCO table
# ----------------------------------------------------------------------------

SINE_TABLE = [int(math.floor(16383 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5))
              for k in range(256)]


def sine(index):
    quadrant = (index >> 8) & 3
    k = index & 255
    value = SINE_TABLE[k] if quadrant in (0, 2) else SINE_TABLE[255 - k]
    return value if quadrant < 2 else -value


def sincos(phase):
    index = (phase >> 14) & 1023
    return sine(index), sine((index + 256) & 1023)


def derotate(x_i, x_q, phase):
    sin_value, cos_value = sincos(phase)
    out_i = (x_i * cos_value + x_q * sin_value + 8192) >> 14
    out_q = (x_q * cos_value - x_i * sin_value + 8192) >> 14
    return sat(out_i, 12), sat(out_q, 12)


# ----------------------------------------------------------------------------
# Detectors and filters
# ----------------------------------------------------------------------------

def gardner(mid, previous, current):
    total = mid[0] * (previous[0] - current[0]) + mid[1] * (previous[1] - current[1])
    return sat(total >> 8, 16)


def frequency_error(previous, current):
    real = current[0] * previous[0] + current[1] * previous[1]
    imag = current[1] * previous[0] - current[0] * previous[1]
    if abs(real) >= abs(imag):
        return imag if real >= 0 else -imag
    return -real if imag >= 0 else real


def symbol_metric(mid, ontime):
    return abs(ontime[0]) + abs(ontime[1]) - abs(mid[0]) - abs(mid[1])


class LoopFilter:
    def __init__(self):
        self.integrator = 0

    def update(self, err, kp_shift, ki_shift):
        scaled = err * 4096
        self.integrator = sat(self.integrator + (scaled >> ki_shift), 32)
        return sat((scaled >> kp_shift) + self.integrator, 32)


# ----------------------------------------------------------------------------
# Live path
# ----------------------------------------------------------------------------

class LiveConfig:
    def __init__(self, step=ONE, coef_set=0, loop_en=1, fll_en=1,
                 kp_shift=2, ki_shift=9, fll_shift=3, fll_ki_shift=12,
                 freq=0, lock_threshold=0, lock_window=6, lock_hysteresis=0,
                 loop_latency=LOOP_LATENCY):
        self.step = step
        self.coef_set = coef_set
        self.loop_en = loop_en
        self.fll_en = fll_en
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.fll_shift = fll_shift
        self.fll_ki_shift = fll_ki_shift
        self.freq = freq
        self.lock_threshold = lock_threshold
        self.lock_window = lock_window
        self.lock_hysteresis = lock_hysteresis
        self.loop_latency = loop_latency


def accept_samples(cycles):
    """Spacing check of the input register: indices of accepted samples."""
    accepted = []
    last = None
    for index, cycle in enumerate(cycles):
        if last is None or cycle - last >= MIN_SPACING:
            accepted.append(index)
            last = cycle
    return accepted


def lock_settings(config, lock_writes, cycle):
    """Threshold, hysteresis and window that LOCK_CFG holds in the given
    cycle, the window limited to LOCK_WINDOW_MAX."""
    threshold = config.lock_threshold
    hysteresis = config.lock_hysteresis
    window = config.lock_window
    for write in lock_writes or []:
        if write[0] <= cycle:
            threshold = write[1]
            hysteresis = write[2]
            if len(write) > 3:
                window = write[3]
    return signed(threshold, 16), hysteresis & 0xFF, min(window & 0xFF, LOCK_WINDOW_MAX)


def live_run(cycles, samples_i, samples_q, bank, config, seed=None, swap=None,
             lock_writes=None):
    """Run the live path on samples presented on in_valid in the given cycles.

    cycles are the clk cycles of in_valid at the block's port, rising.
    seed is None or (cycle of the seed load request, step, set).
    swap is None or (cycle of the CTRL.bank_sel write, words of the new bank).
    lock_writes is None or a list of (cycle, threshold, hysteresis) or
    (cycle, threshold, hysteresis, window), each held in LOCK_CFG from its
    cycle on; a write without a window keeps it.
    Returns the outputs as (out_valid cycle, i, q, strobe), the overrun count,
    the Gardner errors, the lock detector's updates and the final FLL word.
    """
    accepted = accept_samples(cycles)
    overruns = len(cycles) - len(accepted)

    step = config.step
    coef_set = config.coef_set
    cached_set = None
    cache = None

    phase = START_PHASE
    due = False
    mu = 0
    mu_ontime = True
    mu_coef = None
    next_ontime = True
    corrections = []

    fll_freq = signed(config.freq, 24)
    fll_rate = 0
    fll_previous = (0, 0)
    freq_updates = []
    carrier_freq = fll_freq
    carrier = 0

    loop = LoopFilter()
    gardner_mid = (0, 0)
    gardner_previous = (0, 0)

    lock_sum = 0
    lock_count = 0
    locked = 0

    seed_cycle = None
    history_i = [0, 0, 0]
    history_q = [0, 0, 0]

    outputs = []
    errors = []
    lock_trace = []

    for index in accepted:
        cycle = cycles[index] + INPUT_LATENCY

        # seed values take effect in the cycle after the boundary strobe
        if seed_cycle is not None and cycle > seed_cycle:
            step = seed[1]
            coef_set = seed[2]

        applied = 0
        while corrections and corrections[0][0] <= cycle:
            applied += corrections.pop(0)[1]

        emit = due
        window_i = history_i + [samples_i[index]]
        window_q = history_q + [samples_q[index]]
        history_i = window_i[1:]
        history_q = window_q[1:]

        increment = max(step, STEP_MIN) if emit else 0
        phase = signed(phase - ONE + increment + applied, PHASE_WIDTH)

        if emit:
            value = farrow(window_i, window_q, horner(mu_coef, mu))
            ontime = mu_ontime
            next_ontime = not next_ontime

            derotator_cycle = cycle + FARROW_LATENCY
            while freq_updates and freq_updates[0][0] <= derotator_cycle:
                carrier_freq = freq_updates.pop(0)[1]
            derotated = derotate(value[0], value[1], carrier)
            carrier = (carrier + carrier_freq) & 0xFFFFFF

            detector_cycle = derotator_cycle + DEROTATOR_LATENCY
            out_cycle = detector_cycle + OUTPUT_LATENCY
            outputs.append((out_cycle, derotated[0], derotated[1], int(ontime)))

            if ontime:
                err = gardner(gardner_mid, gardner_previous, derotated)
                gardner_previous = derotated
                err_cycle = detector_cycle + GARDNER_LATENCY
                errors.append((err_cycle, err))
                if config.loop_en:
                    corr = loop.update(err, config.kp_shift, config.ki_shift)
                    boundary = (seed is not None and seed_cycle is None
                                and out_cycle > seed[0])
                    if boundary:
                        # the integrator clear also empties the filter's pipeline
                        seed_cycle = out_cycle
                        loop.integrator = 0
                    else:
                        corrections.append((cycle + config.loop_latency - 2, corr))
                elif seed is not None and seed_cycle is None and out_cycle > seed[0]:
                    seed_cycle = out_cycle

                fll_err = frequency_error(fll_previous, derotated)
                fll_previous = derotated
                if config.fll_en:
                    fll_rate = sat(fll_rate + (fll_err >> config.fll_ki_shift), 24)
                    fll_freq = sat(fll_freq + (fll_err >> config.fll_shift) + fll_rate, 24)
                    freq_updates.append((detector_cycle + FLL_LATENCY, fll_freq))

                # The count is compared with the window held in cycle P + 9
                # and wraps at LOCK_COUNT_WRAP; the block's value is formed
                # and judged with LOCK_CFG as held in cycle P + 10
                lock_sum += symbol_metric(gardner_mid, derotated)
                _, _, count_window = lock_settings(config, lock_writes, detector_cycle + 1)
                if lock_count == (1 << count_window) - 1:
                    threshold, hysteresis, window = lock_settings(config, lock_writes,
                                                                  detector_cycle + 2)
                    metric = sat(lock_sum >> window, 16)
                    lower = threshold - hysteresis if locked else threshold
                    locked = int(metric >= lower)
                    lock_trace.append((detector_cycle + 3, metric, locked))
                    lock_sum = 0
                    lock_count = 0
                else:
                    lock_count = (lock_count + 1) % LOCK_COUNT_WRAP
            else:
                gardner_mid = derotated

        # mu of the next window, from the words cached before this sample
        due = phase < 0
        if due:
            mu = (phase >> 8) & 0xFFFF
            mu_ontime = next_ontime
            mu_coef = cache

        # refill after this sample when the set changed or a swap is pending
        if swap is not None and swap[0] <= cycle:
            bank = swap[1]
            swap = None
            cached_set = None
        if cached_set != coef_set:
            cached_set = coef_set
            cache = unpack_set(bank[4 * coef_set:4 * coef_set + 4])

    return {"outputs": outputs, "overruns": overruns, "accepted": accepted,
            "errors": errors, "lock": lock_trace, "freq": fll_freq,
            "integrator": loop.integrator}


# ----------------------------------------------------------------------------
# Lanes and sweep
# ----------------------------------------------------------------------------

def _sat_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def rate_octave(step):
    """Position of the leading one of the rate word's integer part (0 below 2.0)."""
    return max(max(step, STEP_MIN) >> 24, 1).bit_length() - 1


def lane_replay(snapshot_i, snapshot_q, bank, steps, sets, kp_shift, ki_shift):
    """Replay the snapshot to one lane per hypothesis, all at once.

    steps and sets are arrays with one entry per hypothesis. Each lane's loop
    shifts are reduced by the octave of its rate word, floored at 0. Returns
    the lock metric M and S-curve energy E of each hypothesis as int64 arrays.
    """
    count = len(steps)
    steps = np.maximum(np.asarray(steps, dtype=np.int64), STEP_MIN)
    octaves = np.array([rate_octave(int(step)) for step in steps], dtype=np.int64)
    kp_shift = np.maximum(kp_shift - octaves, 0)
    ki_shift = np.maximum(ki_shift - octaves, 0)
    coef = np.array([unpack_set(bank[4 * s:4 * s + 4]) for s in sets], dtype=np.int64)

    phase = np.full(count, START_PHASE, dtype=np.int64)
    due = np.zeros(count, dtype=bool)
    mu = np.zeros(count, dtype=np.int64)
    mu_ontime = np.ones(count, dtype=bool)
    next_ontime = np.ones(count, dtype=bool)
    integrator = np.zeros(count, dtype=np.int64)
    corr_next = np.zeros(count, dtype=np.int64)
    corr_later = np.zeros(count, dtype=np.int64)
    mid = np.zeros((count, 2), dtype=np.int64)
    previous = np.zeros((count, 2), dtype=np.int64)
    metric = np.zeros(count, dtype=np.int64)
    energy = np.zeros(count, dtype=np.int64)

    history = np.zeros((2, 3), dtype=np.int64)
    half = 1 << (PHASE_WIDTH - 1)
    m_top = (1 << 31) - 1
    e_top = (1 << 32) - 1

    for index in range(len(snapshot_i)):
        window = np.concatenate(
            [history, np.array([[snapshot_i[index]], [snapshot_q[index]]], dtype=np.int64)],
            axis=1)
        history = window[:, 1:]

        # a correction lands two samples after its symbol's closing sample
        applied = corr_next
        corr_next = corr_later
        corr_later = np.zeros(count, dtype=np.int64)

        emit = due
        increment = np.where(emit, steps, 0)
        phase = ((phase - ONE + increment + applied + half) % (1 << PHASE_WIDTH)) - half

        if emit.any():
            taps = np.empty((count, 4), dtype=np.int64)
            for tap in range(4):
                value = _sat_array(coef[:, 2, tap] + ((coef[:, 3, tap] * mu) >> 16), 16)
                value = _sat_array(coef[:, 1, tap] + ((value * mu) >> 16), 16)
                taps[:, tap] = _sat_array(coef[:, 0, tap] + ((value * mu) >> 16), 16)
            out_i = _sat_array((taps @ window[0] + 8192) >> 14, 12)
            out_q = _sat_array((taps @ window[1] + 8192) >> 14, 12)
            ontime = emit & mu_ontime
            is_mid = emit & ~mu_ontime
            next_ontime = np.where(emit, ~next_ontime, next_ontime)

            total = (mid[:, 0] * (previous[:, 0] - out_i)
                     + mid[:, 1] * (previous[:, 1] - out_q))
            err = _sat_array(total >> 8, 16)
            scaled = err * 4096
            new_integrator = _sat_array(integrator + (scaled >> ki_shift), 32)
            corr = _sat_array((scaled >> kp_shift) + new_integrator, 32)
            integrator = np.where(ontime, new_integrator, integrator)
            corr_later = np.where(ontime, corr, 0)

            if index >= SCORE_FIRST_SAMPLE:
                symbol = (np.abs(out_i) + np.abs(out_q)
                          - np.abs(mid[:, 0]) - np.abs(mid[:, 1]))
                metric = np.where(ontime, np.clip(metric + symbol, -m_top - 1, m_top), metric)
                square = (err >> 4) ** 2
                energy = np.where(ontime, np.minimum(energy + square, e_top), energy)

            previous = np.where(ontime[:, None], np.stack([out_i, out_q], axis=1), previous)
            mid = np.where(is_mid[:, None], np.stack([out_i, out_q], axis=1), mid)

        due = phase < 0
        mu = np.where(due, (phase >> 8) & 0xFFFF, mu)
        mu_ontime = np.where(due, next_ontime, mu_ontime)

    return metric, energy


def hypotheses(count, step0, step_inc, set0, set_shift):
    steps = [(step0 + h * step_inc) & 0xFFFFFFFF for h in range(count)]
    sets = [min(63, set0 + (h >> set_shift)) for h in range(count)]
    return steps, sets


SCORE_FRACTION = 8
SCORE_FLOOR = -(1 << 15)


def log2_approx(value):
    """Leading-one position with the next eight bits as fraction (value >= 1)."""
    top = value.bit_length() - 1
    return (top << SCORE_FRACTION) + ((value << SCORE_FRACTION) >> top) - (1 << SCORE_FRACTION)


def score(metric, energy):
    """log2(M^2 / E) in 1/256 units, or the floor when M is not positive."""
    if metric <= 0:
        return SCORE_FLOOR
    return 2 * log2_approx(int(metric)) - log2_approx(max(int(energy), 1))


def best_pick(metric, energy, count):
    best = 0
    best_score = None
    for h in range(count):
        value = score(metric[h], energy[h])
        if best_score is None or value > best_score:
            best = h
            best_score = value
    return best, best_score


def sweep(snapshot_i, snapshot_q, bank, count, step0, step_inc, set0, set_shift,
          kp_shift, ki_shift):
    """Records, best pick and seed of one sweep."""
    steps, sets = hypotheses(count, step0, step_inc, set0, set_shift)
    metric, energy = lane_replay(snapshot_i, snapshot_q, bank, steps, sets,
                                 kp_shift, ki_shift)
    best, best_score = best_pick(metric, energy, count)
    return {"steps": steps, "sets": sets,
            "metric": [int(v) for v in metric], "energy": [int(v) for v in energy],
            "best": best, "score": best_score,
            "seed_step": steps[best], "seed_set": sets[best],
            "seed_score": sat(best_score, 32)}


# ----------------------------------------------------------------------------
# Sweep timing
# ----------------------------------------------------------------------------

LANES = 2
REPLAY_SPACING = 4

# Register stages of acq_sweep and the register file, in clk cycles
CAPTURE_TO_PORT = 2        # in_valid to cap_valid: input register, capture tap
START_TO_REPLAY = 7        # cap_valid to the replay start: cfg_start, its port
                           # register, INIT, CAPTURE, SETUP, START, RUN
BUSY_AFTER_START = 3       # cfg_start to cfg_busy: port register, INIT, output
REPLAY_LEAD = 5            # replay start to sample 0 at the lanes: replay flag,
                           # macro request, read, read register, sample register
LANE_DRAIN = 11            # last sample to the lanes' done: input register,
                           # nine drain cycles, done
DONE_TO_WRITE = 1          # lanes' done to the first record write
SETUP_CYCLES = 2           # SETUP and START before the next replay
PICK_STAGES = 5            # read, macro, data, logarithms, score
OUTPUT_STAGES = 2          # sequencer register, output port register


def replay_period(lanes=LANES):
    """Cycles from one replay start to the next."""
    samples = REPLAY_SPACING * (CAPTURE_SAMPLES - 1)
    return REPLAY_LEAD + samples + LANE_DRAIN + DONE_TO_WRITE + lanes + SETUP_CYCLES


def sweep_timing(count, lanes=LANES):
    """Cycle of each port and register event of a sweep of 1 to 256 hypotheses.

    Cycles are counted from P, in which in_valid presents the last captured
    sample at the top's port. Keys ending in _r are lists over the replays.
    """
    replays = -(-count // lanes)
    period = replay_period(lanes)
    last_sample = CAPTURE_TO_PORT
    replay_start = [last_sample + START_TO_REPLAY + period * r for r in range(replays)]
    replay_end = [start + period - SETUP_CYCLES for start in replay_start]
    port_done = replay_end[-1] + count + PICK_STAGES + OUTPUT_STAGES
    return {
        "replays": replays,
        "period": period,
        "cap_valid_last": last_sample,
        "cfg_start": last_sample + 1,
        "cfg_busy": last_sample + 1 + BUSY_AFTER_START,
        "sample0_r": [start + REPLAY_LEAD for start in replay_start],
        "cfg_replay_r": [end + 1 for end in replay_end],
        "status_replays_r": [end + 2 for end in replay_end],
        "cfg_done": port_done,
        "seed_valid": port_done,
        "seed_info_valid": port_done + 1,
        "sweep_done": port_done + 2,
    }
