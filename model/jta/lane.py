import numpy as np

from jta.fft import TIE_BITS

# RECORD SOURCES
CHANNEL_A = 0
CHANNEL_B = 1
RESTART = 2

# CHANNEL STATES
UNREADY = 0
READY = 1
ARMED = 2
RUNNING = 3


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def at_or_after(time, start):
    return ((time - start) & 0xFFFF) < 0x8000


def outside_range(tie):
    """Whether the FFT engine clips this raw TIE word."""
    bound = 1 << (TIE_BITS - 1)
    return not -bound <= _signed16(int(tie)) < bound


def _signed40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value >= 1 << 39 else value


DECIMATION = 16
START_DELAY = 4                # framer arm to the first record compared with the start index
MONITOR_ARM_DELAY = 6          # framer arm to the first loop record the monitor compares
MONITOR_LATENCY = 5            # last loop record of the window to the monitor result
RESTART_HOLD = 128             # cycles after a restart in which no channel becomes ready


def decimation_of(decimated):
    """Records per sample of a range: 1, 16, or 256 in the 1 kHz range (range 2, and 3 acting as 2)."""
    return (1, DECIMATION, DECIMATION * DECIMATION)[min(int(decimated) & 3, 2)]


def monitor_window(size, decimated):
    """Loop records from the first to the last sample of a frame."""
    return 1 + decimation_of(decimated) * (size - 1)


class _MonitorStream:
    """Loop records of one channel as the lane monitor sees them."""

    def __init__(self, cycle, ideal_time):
        self.cycle = np.asarray(cycle, dtype=np.int64)
        self.ideal = np.asarray(ideal_time, dtype=np.int64)
        self.time = (self.ideal >> 24) & 0xFFFF

    def window(self, arm_cycle, start, length):
        """(first, last) record of the window of a pair armed in arm_cycle, or None while it is incomplete."""
        begin = int(np.searchsorted(self.cycle, arm_cycle + MONITOR_ARM_DELAY))
        after = ((self.time[begin:] - start) & 0xFFFF) < 0x8000
        if not after.any():
            return None
        first = begin + int(np.argmax(after))
        last = first + length - 1
        if last >= len(self.cycle):
            return None
        return first, last


class _Channel:
    def __init__(self):
        self.state = UNREADY
        self.count = 0
        self.ready_time = 0
        self.ready_order = 0
        self.first_time = 0
        self.last_time = 0
        self.first = -1
        self.done = True
        self.normal = False
        self.out_first = []
        self.out_tag = []
        self.out_re = []
        self.out_im = []
        self.tag = 0
        self.pad_end = -1

    def emit(self, first, re, im):
        self.out_first.append(first)
        self.out_tag.append(self.tag)
        self.out_re.append(re)
        self.out_im.append(im)

    def pad(self, size, count, cycle):
        """Zeros up to the frame size, one every two cycles from the cycle after the abort or restart.

        A frame that took no sample leaves nothing to pad."""
        if count == 0:
            return
        for _ in range(count, size):
            self.emit(0, 0, 0)
        self.pad_end = cycle - 1 + 2 * (size - count)

    def padding(self, cycle):
        return self.pad_end >= cycle


class LaneFramer:
    """Framer and monitor of one lane, processing the records in their order of arrival."""

    def __init__(self, fft_log2n=12, gap=128, gap_abort=None, monitor_limit=24000, enable=1, decimated=False):
        self.size = 1 << fft_log2n
        self.decimated = min(int(decimated) & 3, 2)
        self.gap = gap
        minimum = 4 * self.size + 256
        self.gap_abort = minimum if gap_abort is None else max(gap_abort & 0xFFFF, minimum)
        self.monitor_limit = monitor_limit
        self.enable = enable

    def run(self, cycle, source, z_tie=None, z_ref=None, z_ok=None, z_time=None, ideal_time=None, monitor=None):
        """Records of both channels (source 0 or 1) and restarts (source 2), sorted by cycle then source.

        monitor holds the loop records that the lane monitor reads, one dict per channel with the arrays cycle
        (arrival at the monitor, counted like the framer cycles) and ideal_time. Without it the framer records
        stand in for them, which holds in the full range when the monitor finds the same first record."""
        count = len(cycle)
        zeros = np.zeros(count, dtype=np.int64)
        z_tie = zeros if z_tie is None else np.asarray(z_tie, dtype=np.int64)
        z_ref = zeros if z_ref is None else np.asarray(z_ref, dtype=np.int64)
        z_ok = zeros if z_ok is None else np.asarray(z_ok, dtype=np.int64)
        z_time = zeros if z_time is None else np.asarray(z_time, dtype=np.int64)
        ideal_time = zeros if ideal_time is None else np.asarray(ideal_time, dtype=np.int64)

        channels = [_Channel(), _Channel()]
        streams = None if monitor is None else [_MonitorStream(part["cycle"], part["ideal_time"]) for part in monitor]
        window = monitor_window(self.size, self.decimated)
        if streams is None and self.decimated:
            raise ValueError("the decimated range needs the loop records of the monitor")
        self.monitor_late = []
        self.keeps = {"keep_tag": [], "keep": [], "acc_restart": []}
        self.pairs = []
        self.counters = dict(armed=0, kept=0, lost=0, out_of_range=0, flagged=0, restarted=0)
        self.collisions = 0
        state = dict(decided=True, aborted=False, tag=0, start=0, restart_pending=False, order=0, arm_cycle=0,
                     outside=False, hold_end=None)

        def decide(keep, reason, difference=None):
            # only a pair whose frames both ran to their end carries acc_restart
            complete = reason in ("kept", "flagged", "out_of_range")
            self.keeps["keep_tag"].append(state["tag_armed"] & 0xFF)
            self.keeps["keep"].append(keep)
            self.keeps["acc_restart"].append(1 if complete and state["restart_pending"] else 0)
            if complete:
                state["restart_pending"] = False
            state["decided"] = True
            self.counters[reason] += 1
            self.pairs.append(dict(tag=state["tag_armed"] & 0xFF, start=state["start"], arm_cycle=state["arm_cycle"],
                                   keep=keep,
                                   reason=reason, difference=difference,
                                   first=(channels[0].first, channels[1].first)))

        def abort(channel, now):
            channel.pad(self.size, channel.count if channel.state == RUNNING else 0, now)
            channel.state = UNREADY
            channel.done = True
            channel.normal = False
            state["aborted"] = True
            if not state["decided"]:
                decide(0, "lost")

        index = 0
        while index < count:
            now = cycle[index]
            restart = False
            records = []
            while index < count and cycle[index] == now:
                if source[index] == RESTART:
                    restart = True
                else:
                    records.append(index)
                index += 1

            # RESTART
            if restart:
                if not state["decided"]:
                    decide(0, "restarted")
                for channel in channels:
                    if channel.state == RUNNING:
                        channel.pad(self.size, channel.count, now)
                    channel.state = UNREADY
                    channel.done = True
                state["aborted"] = True
                state["restart_pending"] = True
                state["hold_end"] = now + RESTART_HOLD
                continue

            # RECORDS
            for item in records:
                channel = channels[source[item]]
                ok = z_ok[item] != 0
                time = int(z_time[item]) & 0xFFFF
                if channel.state == UNREADY:
                    if ok and (state["hold_end"] is None or now > state["hold_end"]):
                        state["order"] += 1
                        channel.state = READY
                        channel.ready_time = time
                        channel.ready_order = state["order"]
                elif channel.state == READY:
                    if not ok:
                        channel.state = UNREADY
                elif channel.state == ARMED:
                    reached = now >= state["arm_cycle"] + START_DELAY and at_or_after(time, state["start"])
                    if not ok:
                        abort(channel, now)
                    elif reached and channel.padding(now):
                        self.collisions += 1
                        abort(channel, now)
                    elif reached:
                        state["outside"] |= outside_range(z_tie[item])
                        channel.tag = state["tag_armed"] & 0xFF
                        channel.emit(1, int(z_tie[item]), int(z_ref[item]))
                        channel.first = item
                        channel.count = 1
                        channel.first_time = int(ideal_time[item])
                        channel.last_time = int(ideal_time[item])
                        channel.state = RUNNING
                elif channel.state == RUNNING:
                    if not ok:
                        abort(channel, now)
                    else:
                        state["outside"] |= outside_range(z_tie[item])
                        channel.emit(0, int(z_tie[item]), int(z_ref[item]))
                        channel.count += 1
                        channel.last_time = int(ideal_time[item])
                        if channel.count == self.size:
                            channel.done = True
                            channel.normal = True
                            state["order"] += 1
                            channel.state = READY
                            channel.ready_time = time
                            channel.ready_order = state["order"]

            # PAIR DECISION
            a, b = channels
            if not state["decided"] and a.done and b.done:
                if streams is None:
                    spans = [_signed40(channel.last_time - channel.first_time) for channel in channels]
                else:
                    spans = []
                    for stream in streams:
                        found = stream.window(state["arm_cycle"], state["start"], window)
                        if found is None or stream.cycle[found[1]] + MONITOR_LATENCY > now:
                            self.monitor_late.append(state["tag_armed"] & 0xFF)
                        if found is None:
                            spans.append(0)
                        else:
                            spans.append(_signed40(stream.ideal[found[1]] - stream.ideal[found[0]]))
                # the spans of the 1 kHz range wrap the 40-bit ideal time, and both wrap alike
                difference = _signed40(spans[1] - spans[0])
                if abs(difference) > self.monitor_limit:
                    decide(0, "flagged", difference)
                elif state["outside"]:
                    decide(0, "out_of_range", difference)
                else:
                    decide(1, "kept", difference)

            # ARM
            if self.enable and state["decided"] and a.state == READY and b.state == READY:
                distance = _signed16(b.ready_time - a.ready_time)
                if abs(distance) < 1 << 14:
                    base = b.ready_time if distance >= 0 else a.ready_time
                else:
                    base = b.ready_time if b.ready_order > a.ready_order else a.ready_time
                state["start"] = (base + (self.gap_abort if state["aborted"] else self.gap)) & 0xFFFF
                state["tag_armed"] = state["tag"]
                state["arm_cycle"] = now
                state["tag"] += 1
                state["decided"] = False
                state["aborted"] = False
                state["outside"] = False
                self.counters["armed"] += 1
                for channel in channels:
                    channel.state = ARMED
                    channel.count = 0
                    channel.first = -1
                    channel.done = False
                    channel.normal = False

        self.channels = channels
        frames = []
        for channel in channels:
            frames.append({
                "fft_in_first": np.array(channel.out_first, dtype=np.int64),
                "fft_in_tag": np.array(channel.out_tag, dtype=np.int64),
                "fft_in_re": np.array(channel.out_re, dtype=np.int64),
                "fft_in_im": np.array(channel.out_im, dtype=np.int64),
            })
        keeps = {name: np.array(values, dtype=np.int64) for name, values in self.keeps.items()}
        return frames, keeps


def merge(streams, lead=0, restarts=()):
    """Arrival order of two record streams (dicts with a "cycle" array and the record fields) and restarts.

    The result holds the arrays that run() takes, and "record", the index of each record in its stream."""
    parts = []
    for source, stream in enumerate(streams):
        size = len(stream["cycle"])
        parts.append((np.asarray(stream["cycle"], dtype=np.int64) + lead, np.full(size, source, dtype=np.int64),
                      stream))
    cycles = np.concatenate([part[0] for part in parts] + [np.asarray(restarts, dtype=np.int64)])
    sources = np.concatenate([part[1] for part in parts] + [np.full(len(restarts), RESTART, dtype=np.int64)])
    order = np.lexsort((sources, cycles))
    records = np.concatenate([np.arange(len(part[0]), dtype=np.int64) for part in parts]
                             + [np.zeros(len(restarts), dtype=np.int64)])
    merged = {"cycle": cycles[order], "source": sources[order], "record": records[order]}
    for field in ("z_tie", "z_ref", "z_ok", "z_time", "ideal_time"):
        values = [np.asarray(part[2].get(field, np.zeros(len(part[0]), dtype=np.int64)), dtype=np.int64)
                  for part in parts]
        values.append(np.zeros(len(restarts), dtype=np.int64))
        merged[field] = np.concatenate(values)[order]
    return merged


def raw_tie(tie):
    """Raw 16-bit TIE word from Q8.16 TIE, saturating."""
    return np.clip(np.asarray(tie, dtype=np.int64) >> 4, -32768, 32767)
