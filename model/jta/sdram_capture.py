from collections import deque
from dataclasses import dataclass, field

import numpy as np

QUEUE_DEPTH = 16
SDRAM_WORDS = 1 << 24

REG_CONTROL = 0x00
REG_LENGTH = 0x01
REG_STATUS = 0x02
REG_PAIRS = 0x03
REG_START = 0x04
REG_OFFSET = 0x05
REG_FIRST = 0x06

CONTROL_ARM = 1 << 4
CONTROL_DISARM = 1 << 5

IDLE, ARMING, WAITING, RUNNING, ENDING, DONE, ABORTED = range(7)
(CAUSE_NONE, CAUSE_DISARM, CAUSE_INPUT, CAUSE_OUTPUT, CAUSE_PAIRING, CAUSE_SDRAM, CAUSE_RESET,
 CAUSE_FIFO) = range(8)

STATUS_OK = 0
STATUS_BUSY = 3


def full_scale(word):
    return word in (0x7FFF, 0x8000)


@dataclass
class LaneStream:
    """Per-cycle records of the selected lane, index [cycle, channel], channel 0 = input."""
    valid: np.ndarray
    tie: np.ndarray
    ideal: np.ndarray
    ok: np.ndarray
    chan_ok: np.ndarray
    arm: np.ndarray
    start: np.ndarray

    def __len__(self):
        return len(self.arm)


@dataclass
class CaptureResult:
    lane: int
    state: int = WAITING
    cause: int = CAUSE_NONE
    record_valid: bool = False
    start: int = 0
    seen: list = field(default_factory=lambda: [False, False])
    first_input: int = 0
    first_output: int = 0
    full_scale: list = field(default_factory=lambda: [False, False])
    record: list = field(default_factory=list)

    @property
    def pairs(self):
        return len(self.record)

    def status_word(self, sdram_ready=True):
        return (self.state | self.cause << 4 | int(self.record_valid) << 8 | int(sdram_ready) << 9
                | int(self.full_scale[0]) << 10 | int(self.full_scale[1]) << 11 | self.lane << 12
                | int(self.seen[0]) << 13 | int(self.seen[1]) << 14)

    def offset(self):
        if not all(self.seen):
            return 0
        return (self.first_output - self.first_input) & 0xFFFFFFFF

    def registers(self, sdram_ready=True):
        return {
            REG_STATUS: self.status_word(sdram_ready),
            REG_PAIRS: self.pairs,
            REG_START: self.start,
            REG_OFFSET: self.offset(),
            REG_FIRST: (self.first_input >> 8) & 0xFFFFFFFF,
        }

    def words(self):
        return np.array(self.record, dtype=np.uint32)


class SdramCapture:
    """Pairing and record of one capture, step by step as the clk_proc writer sees its lane.

    Step 0 is the first record presented while the capture waits for its start index. A disarm
    written so that the writer sees it with record n is given as disarm_step = n.
    """

    def __init__(self, lane=0, length=SDRAM_WORDS, queue_depth=QUEUE_DEPTH):
        if not 1 <= length <= SDRAM_WORDS:
            raise ValueError("length must be 1 to 2^24 pairs")
        self.lane = lane
        self.length = length
        self.queue_depth = queue_depth

    def length_register(self):
        return self.length - 1

    def run(self, stream, disarm_step=None, reset_step=None):
        """A reset seen at reset_step ends the capture there with cause 6. The pair then in
        flight to the FIFO is lost, and the record is not marked valid, because the FIFO is
        cleared as well."""
        result = CaptureResult(lane=self.lane)
        queues = [deque(), deque()]
        taken = 0
        pending = None
        state = WAITING

        for step in range(len(stream)):
            if step == reset_step:
                break
            if pending is not None:
                result.record.append(pending)
                result.full_scale[0] |= full_scale(pending & 0xFFFF)
                result.full_scale[1] |= full_scale(pending >> 16)
                pending = None

            if state == WAITING:
                if step == disarm_step:
                    state, result.cause = ENDING, CAUSE_DISARM
                elif stream.arm[step]:
                    result.start = int(stream.start[step])
                    state = RUNNING
                continue

            if state != RUNNING:
                break

            accept = [False, False]
            overflow = [False, False]
            bad = [False, False]
            for channel in range(2):
                time = int(stream.ideal[step, channel]) >> 24
                after = result.seen[channel] or ((time - result.start) & 0xFFFF) < 0x8000
                accept[channel] = bool(stream.valid[step, channel]) and after
                overflow[channel] = accept[channel] and len(queues[channel]) == self.queue_depth
                bad[channel] = not stream.chan_ok[step, channel] or (accept[channel]
                                                                   and not stream.ok[step, channel])
            fault = any(bad) or any(overflow)
            length_reached = taken == self.length

            if not fault and queues[0] and queues[1] and not length_reached:
                pending = (queues[1].popleft() << 16) | queues[0].popleft()
                taken += 1
            for channel in range(2):
                if accept[channel] and not overflow[channel]:
                    queues[channel].append(int(stream.tie[step, channel]) & 0xFFFF)
                if accept[channel] and not result.seen[channel]:
                    if channel == 0:
                        result.first_input = int(stream.ideal[step, 0])
                    else:
                        result.first_output = int(stream.ideal[step, 1]) & 0xFFFFFFFF
                    result.seen[channel] = True

            if step == disarm_step:
                state, result.cause = ENDING, CAUSE_DISARM
            elif bad[0]:
                state, result.cause = ENDING, CAUSE_INPUT
            elif bad[1]:
                state, result.cause = ENDING, CAUSE_OUTPUT
            elif any(overflow):
                state, result.cause = ENDING, CAUSE_PAIRING
            elif length_reached:
                state = ENDING

        if reset_step is not None and reset_step <= len(stream) and state in (WAITING, RUNNING):
            result.state, result.cause = ABORTED, CAUSE_RESET
            return result
        if pending is not None:
            result.record.append(pending)
            result.full_scale[0] |= full_scale(pending & 0xFFFF)
            result.full_scale[1] |= full_scale(pending >> 16)
        if state == RUNNING or state == WAITING:
            raise ValueError("the stream ends before the capture does")
        result.state = DONE if result.cause == CAUSE_NONE else ABORTED
        result.record_valid = True
        return result
