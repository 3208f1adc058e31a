import numpy as np

try:
    from numba import njit
except ImportError:
    def njit(*args, **kwargs):
        if args and callable(args[0]):
            return args[0]
        return lambda function: function

# EVENT KINDS
EDGE = 0
TONE_LOW = 1
TONE_HIGH = 2
RESTART = 3
SETTING = 4                             # register write, value = index << 32 | data

# LOOP STATES
IDLE = 0
SEED = 1
WIDE = 2
NARROW = 3
SEED_SET = 4
SEED_ARM = 5
MIDDLE = 6

SEED_LOG2 = 6                           # the seed spans 64 edge intervals
MASK48 = (1 << 48) - 1
HALF48 = 1 << 47
MASK56 = (1 << 56) - 1                  # period, Q4.52
KI_SHIFT_MIN = 12
KI_SHIFT_MAX = 40
FINE_KI_SHIFT = 32                      # from here on the integral term keeps its 8 extra bits
ERROR_LIMIT = 8 << 32                   # clamp of the loop error, 8 samples in Q16.32
TIE_MAX = (1 << 23) - 1


@njit(cache=True)
def _signed48(value):
    value &= MASK48
    if value >= HALF48:
        value -= 1 << 48
    return value


@njit(cache=True)
def _signed4(value):
    value &= 15
    if value >= 8:
        value -= 16
    return value


@njit(cache=True)
def _fold(error, period_q32):
    half = period_q32 >> 1
    if error >= half:
        return 1
    if error < -half:
        return -1
    return 0


@njit(cache=True)
def _integral(error, ki_shift):
    if ki_shift < KI_SHIFT_MIN:
        ki_shift = KI_SHIFT_MIN
    if ki_shift > KI_SHIFT_MAX:
        ki_shift = KI_SHIFT_MAX
    term = (error << 20) >> ki_shift
    if ki_shift < FINE_KI_SHIFT:
        term = (term >> 8) << 8
    return term


@njit(cache=True)
def _run(kind, value, settings, tie, ideal, chan_ok, period_out, source, gear_out, status):
    wide_kp, wide_ki, narrow_kp, narrow_ki = settings[0], settings[1], settings[2], settings[3]
    seed_log2, wide_edges, lock_limit, lock_count = settings[4], settings[5], settings[6], settings[7]
    period_min, period_max = settings[8], settings[9]
    middle_kp, middle_ki, middle_edges = settings[10], settings[11], settings[12]
    seed_edges = 1 << seed_log2
    lock_error = lock_limit << 16

    state = IDLE
    tone = 1
    locked = 0
    out_of_range = 0
    seed_first = 0
    seed_count = 0
    seed_spacing = 0
    gear_count = 0
    lock_left = 0
    slips = 0
    acquisitions = 0
    last_tie = 0

    phase = 0
    period = 0
    step = 0
    step_jump = 0
    applied = 0
    decided = 0

    valid0 = valid1 = valid2 = valid3 = valid4 = 0
    error0 = period0 = applied0 = 0
    error1 = period1 = applied1 = fold1 = 0
    error2 = jump2 = period2 = 0
    proportional3 = integral3 = jump3 = period3 = 0
    correction4 = integral4 = jump4 = 0

    count = 0
    for index in range(kind.shape[0]):
        event = kind[index]

        # TONE AND HOST EVENTS
        if event == SETTING:
            settings[value[index] >> 32] = value[index] & 0xFFFFFFFF
            wide_kp, wide_ki, narrow_kp, narrow_ki = settings[0], settings[1], settings[2], settings[3]
            wide_edges, lock_limit, lock_count = settings[5], settings[6], settings[7]
            period_min, period_max = settings[8], settings[9]
            middle_kp, middle_ki, middle_edges = settings[10], settings[11], settings[12]
            lock_error = lock_limit << 16
            continue
        if event != EDGE:
            if event == TONE_HIGH:
                tone = 1
                continue
            if event == TONE_LOW:
                tone = 0
            if state == WIDE or state == MIDDLE or state == NARROW:
                tie[count] = 0
                ideal[count] = phase >> 8
                chan_ok[count] = 0
                period_out[count] = period >> 32
                source[count] = index
                gear_out[count] = state
                count += 1
            state = IDLE
            locked = 0
            valid0 = valid1 = valid2 = valid3 = valid4 = 0
            continue

        if tone == 0:
            continue
        edge = value[index] & 0xFFFFFFFF

        # ACQUISITION
        if state == IDLE:
            seed_first = edge
            seed_count = 0
            state = SEED
            continue
        if state == SEED:
            seed_count += 1
            if seed_count == seed_edges:
                seed_spacing = (edge - seed_first) & 0xFFFFFFFF
                state = SEED_SET
            continue
        if state == SEED_SET:
            seed_q20 = (seed_spacing << 4) >> seed_log2
            if seed_q20 < period_min or seed_q20 > period_max:
                out_of_range = 1
                state = IDLE
                continue
            period = seed_spacing << (36 - seed_log2)
            step = period >> 20
            state = SEED_ARM
            continue
        if state == SEED_ARM:
            phase = ((edge << 16) + step) & MASK48
            step_jump = 0
            applied = 0
            decided = 0
            valid0 = valid1 = valid2 = valid3 = valid4 = 0
            state = WIDE
            gear_count = 0
            lock_left = lock_count
            locked = 0
            acquisitions += 1
            continue

        # RECORD OF THIS EDGE
        period_q32 = period >> 20
        period_q20 = period >> 32
        error = _signed48((edge << 16) - phase)
        fold = _fold(error, period_q32)
        folded = _signed48(error - fold * period_q32)
        word = folded >> 16
        if word > TIE_MAX:
            word = TIE_MAX
        if word < -TIE_MAX - 1:
            word = -TIE_MAX - 1
        out_range = period_q20 < period_min or period_q20 > period_max
        tie[count] = word
        ideal[count] = ((phase + fold * period_q32) & MASK48) >> 8
        chan_ok[count] = 1 if (locked == 1 and not out_range) else 0
        period_out[count] = period_q20
        source[count] = index
        gear_out[count] = state
        count += 1
        last_tie = word

        if out_range:
            out_of_range = 1
            state = IDLE
            locked = 0
            valid0 = valid1 = valid2 = valid3 = valid4 = 0
            continue

        # GEAR
        if state == WIDE:
            kp_shift = wide_kp
            ki_shift = wide_ki
        elif state == MIDDLE:
            kp_shift = middle_kp
            ki_shift = middle_ki
        else:
            kp_shift = narrow_kp
            ki_shift = narrow_ki
        next_state = state
        next_gear_count = gear_count
        if state == WIDE:
            next_gear_count = gear_count + 1
            if gear_count + 1 >= wide_edges:
                next_state = MIDDLE if middle_edges != 0 else NARROW

        # STAGE 5: PERIOD AND STEP
        next_phase = (phase + step) & MASK48
        next_applied = (applied + step_jump) & 15
        if valid4:
            next_period = (period + integral4) & MASK56
            next_step = (period_q32 + correction4) & MASK48
            next_step_jump = jump4
        else:
            next_period = period
            next_step = period_q32
            next_step_jump = 0

        # STAGE 4: PROPORTIONAL TERM AND JUMP
        next_correction4 = proportional3 + jump3 * period3
        next_integral4 = integral3
        next_jump4 = jump3
        next_valid4 = valid3

        # STAGE 3: GAINS AND LOCK TEST
        next_proportional3 = error2 >> kp_shift
        next_integral3 = _integral(error2, ki_shift)
        next_jump3 = jump2
        next_period3 = period2
        next_valid3 = valid2
        next_lock_left = lock_left
        next_locked = locked
        if valid2:
            if jump2 != 0:
                slips += 1
            small = error2 < lock_error and error2 > -lock_error
            if state == NARROW and small:
                if lock_left > 0:
                    next_lock_left = lock_left - 1
                if lock_left <= 1:
                    next_locked = 1
                    out_of_range = 0
            else:
                next_lock_left = lock_count

        # MIDDLE GEAR ON THE LOCK COUNTER
        if state == MIDDLE:
            next_lock_left = lock_left - 1
            if lock_left <= 1:
                next_state = NARROW
                next_lock_left = lock_count
        elif next_state == MIDDLE:
            next_lock_left = middle_edges

        # STAGE 2: FOLDED ERROR AND JUMP DECISION
        folded1 = _signed48(error1 - fold1 * period1)
        if folded1 > ERROR_LIMIT - 1:
            folded1 = ERROR_LIMIT - 1
        if folded1 < -ERROR_LIMIT:
            folded1 = -ERROR_LIMIT
        next_error2 = folded1
        next_period2 = period1
        next_valid2 = valid1
        next_decided = decided
        next_jump2 = 0
        if valid1:
            jump = fold1 - _signed4(decided - applied1)
            if jump > 2:
                jump = 2
            if jump < -2:
                jump = -2
            next_jump2 = jump
            next_decided = (decided + jump) & 15

        # STAGE 1: FOLD DECISION
        next_fold1 = _fold(error0, period0)
        next_error1 = error0
        next_period1 = period0
        next_applied1 = applied0
        next_valid1 = valid0

        # STAGE 0: RAW ERROR
        error0 = error
        period0 = period_q32
        applied0 = applied
        valid0 = 1

        error1, period1, applied1 = next_error1, next_period1, next_applied1
        fold1, valid1 = next_fold1, next_valid1
        error2, jump2, period2, valid2 = next_error2, next_jump2, next_period2, next_valid2
        decided = next_decided
        proportional3, integral3, jump3, period3, valid3 = (
            next_proportional3, next_integral3, next_jump3, next_period3, next_valid3)
        correction4, integral4, jump4, valid4 = next_correction4, next_integral4, next_jump4, next_valid4
        phase, applied = next_phase, next_applied
        period, step, step_jump = next_period, next_step, next_step_jump
        state, gear_count, lock_left, locked = next_state, next_gear_count, next_lock_left, next_locked

    status[0] = SEED if state == SEED_SET or state == SEED_ARM else state
    status[1] = locked
    status[2] = out_of_range
    status[3] = slips & 0xFFFF
    status[4] = acquisitions & 0xFFFF
    status[5] = period >> 32
    status[6] = last_tie
    status[7] = tone
    return count


SETTING_INDEX = {name: index for index, name in enumerate(
    ("wide_kp", "wide_ki", "narrow_kp", "narrow_ki", "seed_log2", "wide_edges", "lock_limit", "lock_count",
     "period_min", "period_max", "middle_kp", "middle_ki", "middle_edges"))}


def setting_value(name, data):
    """Value of a SETTING event that writes one loop setting."""
    return SETTING_INDEX[name] << 32 | (data & 0xFFFFFFFF)


class RecoveryLoop:
    """Ideal-clock recovery of one channel, defined per edge."""

    def __init__(self, wide_kp=6, wide_ki=14, narrow_kp=12, narrow_ki=26, wide_edges=4096,
                 lock_limit=1 << 16, lock_count=32768, period_min=0x3F0000, period_max=0x810000,
                 middle_kp=12, middle_ki=26, middle_edges=0):
        self.settings = np.array([wide_kp, wide_ki, narrow_kp, narrow_ki, SEED_LOG2, wide_edges, lock_limit,
                                  lock_count, period_min, period_max, middle_kp, middle_ki, middle_edges],
                                 dtype=np.int64)
        self.status = {}

    def run(self, kind, value):
        """Process an event list (EDGE with its Q16.16 time, TONE_LOW, TONE_HIGH, RESTART)."""
        kind = np.ascontiguousarray(kind, dtype=np.int64)
        value = np.ascontiguousarray(value, dtype=np.int64)
        size = len(kind)
        out = {name: np.zeros(size, dtype=np.int64) for name in
               ("tie", "ideal_time", "chan_ok", "period", "source", "gear")}
        status = np.zeros(8, dtype=np.int64)
        settings = self.settings.copy()
        count = _run(kind, value, settings, out["tie"], out["ideal_time"], out["chan_ok"], out["period"],
                     out["source"], out["gear"], status)
        self.status = dict(zip(("state", "locked", "out_of_range", "slips", "acquisitions", "period",
                                "last_tie", "tone_ok"), (int(item) for item in status)))
        self.status["middle"] = int(self.status["state"] == MIDDLE)
        if self.status["middle"]:
            self.status["state"] = NARROW
        return {name: array[:count] for name, array in out.items()}

    def run_edges(self, edge_time, tone_ok=None):
        """Process edges with an optional tone_ok level per edge (low drops the edge and unlocks)."""
        edge_time = np.asarray(edge_time, dtype=np.int64)
        if tone_ok is None:
            return self.run(np.zeros(len(edge_time), dtype=np.int64), edge_time)
        kind, value = edge_events(edge_time, tone_ok)
        return self.run(kind, value)


def edge_events(edge_time, tone_ok):
    """Event list from edges and the tone_ok level seen at each edge."""
    kind = []
    value = []
    level = 1
    for time, ok in zip(np.asarray(edge_time, dtype=np.int64), np.asarray(tone_ok, dtype=np.int64)):
        if ok != level:
            kind.append(TONE_HIGH if ok else TONE_LOW)
            value.append(0)
            level = ok
        if ok:
            kind.append(EDGE)
            value.append(int(time))
    return np.array(kind, dtype=np.int64), np.array(value, dtype=np.int64)


def edge_times(period, count, start=8.0, jitter=None):
    """Q16.16 edge times of a tone of the given period in samples, with optional jitter in samples."""
    times = start + period * np.arange(count, dtype=float)
    if jitter is not None:
        times = times + np.asarray(jitter, dtype=float)
    return np.round(times * 65536.0).astype(np.int64) & 0xFFFFFFFF
