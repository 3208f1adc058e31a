from types import SimpleNamespace

import numpy as np

FIELD_BITS = 36
QUEUE_DEPTH = 4
BIN_FIELDS = ("bin_valid", "bin_first", "bin_last", "bin_tag", "bin_index", "x_re", "x_im", "j_re", "j_im")
PIPELINE_DEPTH = 4        # frame control to RAM write, one cycle after the bin arrives
READ_LATENCY = 2
DECISION_LEAD = 1         # cycles from a keep decision to the first bin it can serve

TRACE_FIELDS = BIN_FIELDS + (
    "keep_valid", "keep_tag", "keep", "acc_restart",
    "spectrum_hold", "xfer_rd_en", "xfer_rd_bin", "host_rd_en", "host_rd_bin",
    "avg_frames", "rst_proc",
)

OUTPUT_FIELDS = (
    "xfer_rd_valid", "xfer_rd_cross_re", "xfer_rd_cross_im", "xfer_rd_power", "xfer_rd_seq",
    "host_rd_valid", "host_rd_cross_re", "host_rd_cross_im", "host_rd_power", "host_rd_seq",
    "spectrum_hold_ack", "result_valid", "result_seq", "result_frames", "result_shift",
    "open_frames", "dropped_frames", "queue_overflow",
)


def average_shift(avg_frames):
    """Right shift of every product term, so that avg_frames terms never overflow a field."""
    return max(int(avg_frames), 1).bit_length()


def frame_terms(x_re, x_im, j_re, j_im, shift):
    """Rounded terms X*conj(J) and |X|^2 of one frame, as int64 arrays."""
    x_re, x_im, j_re, j_im = (np.asarray(v, dtype=np.int64) for v in (x_re, x_im, j_re, j_im))
    sums = (x_re * j_re + x_im * j_im, x_im * j_re - x_re * j_im, x_re * x_re + x_im * x_im)
    return tuple((s >> shift) + ((s >> (shift - 1)) & 1) for s in sums)


def host_word(field):
    """Top 32 bits of a 36-bit field, as the host spectrum read returns them."""
    return (int(field) >> 4) & 0xFFFFFFFF


def average_frames(x, j, keep, avg_frames, restart=None):
    """Frame-level reference: x and j are complex integer arrays (frames, bins); returns the
    results in completion order as (cross, power, frames, shift) with cross complex int."""
    x = np.asarray(x)
    j = np.asarray(j)
    restart = np.zeros(len(keep), dtype=bool) if restart is None else np.asarray(restart, dtype=bool)
    results = []
    planned = 0
    target = shift = 0
    cross_re = cross_im = power = None
    for frame in range(len(keep)):
        if restart[frame]:
            planned = 0
        if not keep[frame]:
            continue
        if planned == 0:
            target = max(int(avg_frames), 1)
            shift = average_shift(avg_frames)
            cross_re = np.zeros(x.shape[1], dtype=np.int64)
            cross_im = np.zeros(x.shape[1], dtype=np.int64)
            power = np.zeros(x.shape[1], dtype=np.int64)
        terms = frame_terms(x[frame].real.astype(np.int64), x[frame].imag.astype(np.int64),
                            j[frame].real.astype(np.int64), j[frame].imag.astype(np.int64), shift)
        cross_re += terms[0]
        cross_im += terms[1]
        power += terms[2]
        planned += 1
        if planned >= target:
            results.append((cross_re + 1j * cross_im, power.copy(), planned, shift))
            planned = 0
    return results


class CrossAccumulator:
    """Cycle model of cross_accumulator. run() takes one record per clock cycle."""

    def __init__(self, fft_log2n=12, avg_frames=1):
        self.fft_log2n = fft_log2n
        self.avg_frames = avg_frames
        self.words = 1 << (fft_log2n - 2)

    @staticmethod
    def _reset_state():
        return SimpleNamespace(
            decision=(False, 0, False, 1),  # (kept, tag, restart, avg_frames) of the previous cycle
            queue=[],                   # entries (tag, first, last, shift)
            planned=0, target=0, planner_shift=0, result_planned=False,
            frame_active=False, frame_first=False, frame_last=False, frame_shift=0,
            open_frames=0, closing_frames=0, closing_shift=0,
            dropped=0, overflow=False,
            pipeline=[None] * PIPELINE_DEPTH,
            write_buffer=0, result_valid=False, result_seq=0, result_frames=0, result_shift=0,
            hold_ack=False,
            pending_reads=[],           # (cycle due, port, words, seq)
        )

    def run(self, trace):
        cycles = len(trace["bin_valid"])
        get = {name: np.asarray(trace[name], dtype=np.int64) if name in trace
               else np.zeros(cycles, dtype=np.int64) for name in TRACE_FIELDS}
        if "avg_frames" not in trace:
            get["avg_frames"][:] = self.avg_frames
        # the frame control sees every bin one cycle late, and a reset clears the bin register
        bins = {name: np.concatenate(([0], get[name][:-1])) for name in BIN_FIELDS}
        bins["bin_valid"] &= 1 - np.concatenate(([0], get["rst_proc"][:-1] != 0))
        out = {name: np.zeros(cycles, dtype=np.int64) for name in OUTPUT_FIELDS}

        memory = [np.zeros((self.words, 3), dtype=np.int64) for _ in range(2)]
        s = self._reset_state()
        self.results = []               # (seq, frames, shift, words) at each swap

        for t in range(cycles):
            # OUTPUTS OF THIS CYCLE
            out["spectrum_hold_ack"][t] = s.hold_ack
            out["result_valid"][t] = s.result_valid
            out["result_seq"][t] = s.result_seq
            out["result_frames"][t] = s.result_frames
            out["result_shift"][t] = s.result_shift
            out["open_frames"][t] = s.open_frames
            out["dropped_frames"][t] = s.dropped
            out["queue_overflow"][t] = s.overflow
            while s.pending_reads and s.pending_reads[0][0] == t:
                _, port, words, seq = s.pending_reads.pop(0)
                out[port + "_rd_valid"][t] = 1
                out[port + "_rd_cross_re"][t] = words[0]
                out[port + "_rd_cross_im"][t] = words[1]
                out[port + "_rd_power"][t] = words[2]
                out[port + "_rd_seq"][t] = seq

            # CLIENT READS
            for port in ("xfer", "host"):
                if get[port + "_rd_en"][t]:
                    address = get[port + "_rd_bin"][t] % self.words
                    words = memory[1 - s.write_buffer][address].copy()
                    s.pending_reads.append((t + READ_LATENCY, port, words, s.result_seq))
            s.pending_reads.sort(key=lambda read: read[0])

            # HOLD ACKNOWLEDGE
            hold = bool(get["spectrum_hold"][t])
            last_in_flight = (any(entry[2] for entry in s.queue)
                              or (s.frame_active and s.frame_last)
                              or any(stage is not None and stage["swap"] for stage in s.pipeline))

            # PLANNER, one cycle after the decision arrives
            kept, keep_tag, restart, avg = s.decision
            s.decision = (bool(get["keep_valid"][t] and get["keep"][t]), int(get["keep_tag"][t]),
                          bool(get["acc_restart"][t]), max(int(get["avg_frames"][t]), 1))
            base = 0 if restart else s.planned
            target_now = avg if base == 0 else s.target
            shift_now = average_shift(avg) if base == 0 else s.planner_shift
            is_last = base + 1 >= target_now
            push = None
            planner_drop = 0
            next_planned = base
            if kept:
                if hold and s.result_planned and is_last:
                    planner_drop = 1
                elif len(s.queue) >= QUEUE_DEPTH:
                    planner_drop = 1
                    s.overflow = True
                else:
                    push = (keep_tag, base == 0, is_last, shift_now)
                    next_planned = 0 if is_last else base + 1
                    if base == 0:
                        s.target, s.planner_shift = target_now, shift_now
                    if is_last:
                        s.result_planned = True
            s.planned = next_planned
            # a last frame cannot be planned under a hold once a result exists
            next_hold_ack = hold and s.result_valid and not last_in_flight

            # FRAME CONTROL
            stage_in = None
            stale_drop = 0
            if bins["bin_valid"][t]:
                tag = int(bins["bin_tag"][t])
                if bins["bin_first"][t]:
                    if s.queue and s.queue[0][0] == tag:
                        _, s.frame_first, s.frame_last, s.frame_shift = s.queue.pop(0)
                        s.frame_active = True
                        s.open_frames = 1 if s.frame_first else s.open_frames + 1
                    else:
                        s.frame_active = False
                        if s.queue and 1 <= (tag - s.queue[0][0]) % 256 <= 127:
                            s.queue.pop(0)
                            stale_drop = 1
                if s.frame_active:
                    swap = bool(bins["bin_last"][t]) and s.frame_last
                    terms = frame_terms(bins["x_re"][t], bins["x_im"][t], bins["j_re"][t],
                                        bins["j_im"][t], s.frame_shift)
                    stage_in = {"address": int(bins["bin_index"][t]) % self.words,
                                "first": s.frame_first, "swap": swap,
                                "terms": [int(v) for v in terms]}
                    if swap:
                        s.closing_frames, s.closing_shift = s.open_frames, s.frame_shift
                if bins["bin_last"][t]:
                    s.frame_active = False
            if push is not None:
                s.queue.append(push)
            s.dropped = (s.dropped + planner_drop + stale_drop) & 0xFFFF

            # WRITE AND SWAP
            stage_out = s.pipeline[-1]
            if stage_out is not None:
                word = memory[s.write_buffer][stage_out["address"]]
                for field in range(3):
                    old = 0 if stage_out["first"] else int(word[field])
                    value = old + stage_out["terms"][field]
                    word[field] = ((value + (1 << 35)) & ((1 << 36) - 1)) - (1 << 35)
                if stage_out["swap"] and not get["rst_proc"][t]:
                    s.result_seq = (s.result_seq + 1) & 0xFFFF
                    self.results.append((s.result_seq, s.closing_frames, s.closing_shift,
                                         memory[s.write_buffer].copy()))
                    s.write_buffer = 1 - s.write_buffer
                    s.result_valid = True
                    s.result_frames = s.closing_frames
                    s.result_shift = s.closing_shift
                    if not (stage_in is not None and bins["bin_first"][t]):
                        s.open_frames = 0
            s.pipeline = [stage_in] + s.pipeline[:-1]
            s.hold_ack = next_hold_ack

            # a reset clears the control state and keeps the buffers, including the last write
            if get["rst_proc"][t]:
                avg = s.decision[3]
                s = self._reset_state()
                s.decision = (False, 0, False, avg)

        return out
