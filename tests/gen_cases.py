import argparse
import dataclasses
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from jta import chain, host, scenario, stimulus, sweep  # noqa: E402
from jta.lane import LaneFramer  # noqa: E402
from top.script import Script  # noqa: E402

CASES = ROOT / "tests" / "cases"
LONG_CASES = ROOT / "build" / "verif" / "cases"
FFT_LOG2N = 8
SIZE = 1 << FFT_LOG2N

# REGISTER MAP
CHANNEL_BASE = 0x0100
LANE_BASE = 0x0200
STIMULUS_BASE = 0x0300
TRANSFER_BASE = 0x0340
GLOBAL_CONTROL = 0x0003
LOOP_CONTROL, LOOP_WIDE, LOOP_NARROW, LOOP_WIDE_EDGES, LOOP_LOCK_COUNT = 0x20, 0x21, 0x22, 0x23, 0x25
LOOP_STATUS = 0x28
FRAMER_MONITOR = 0x03
FRAMER_KEPT, FRAMER_LOST, FRAMER_FLAGGED = 0x0A, 0x0B, 0x0C
ACCUMULATOR_AVERAGE = 0x20
RANGE_CONTROL = 0x0440
SWEEP_BASE = 0x0380
SWEEP_RESULTS = (0x02, 0x09, 0x0A, 0x0B, 0x0C)  # STATUS, POINTS_DONE, FAILS, INVALIDS, LAST_BIN
OFFSET_TABLE = 0x1000
MASK_TABLE = 0x2000
CAPTURE_BASE = 0x0400
CAPTURE_CONTROL, CAPTURE_LENGTH = 0x0400, 0x0401
CAPTURE_HEADER = range(0x0402, 0x0407)      # STATUS, PAIRS, START, OFFSET, FIRST
CAPTURE_ARM, CAPTURE_DISARM = 1 << 4, 1 << 5

# Wider loop gains than the product so that a loop settles within a few thousand edges.
LOOP = dict(wide_kp=6, wide_ki=14, narrow_kp=7, narrow_ki=16, wide_edges=256, lock_count=1 << (7 + 3),
            lock_limit=1 << 16)
FRAMER = dict(gap=128, monitor_limit=6000)
AVERAGE = 2


@dataclasses.dataclass
class Case:
    name: str
    duration_us: float
    edge_rate: tuple = (40e6, 40e6)
    channel_rate: tuple = None
    offset_bin: int = 20
    mode: int = stimulus.MODE_SINE
    seed: int = 7
    stimulus_start_us: float = 20.0       # time at which the image starts the stimulus
    tone_losses: list = dataclasses.field(default_factory=list)
    lock_losses: list = dataclasses.field(default_factory=list)
    dco_losses: list = dataclasses.field(default_factory=list)    # (adc, start, stop), seconds
    ideal: bool = False
    drift: tuple = ((800, 200, 6000, 64), (3000, 200, 6000, 48))
    events: list = dataclasses.field(default_factory=list)   # (time in us, script method, arguments)
    reads_at_us: tuple = ()
    readout: bool = True
    results: bool = True                  # every accumulator has a result by the readout
    empty: tuple = ()                     # channels whose accumulator has none, when results is set
    sweep: dict = None                    # sweep tables and settings, see sweep_events
    monitor_limit: int = FRAMER["monitor_limit"]
    stalls: bool = False                  # word refusals during the readout
    errors: bool = False                  # malformed commands before the readout
    long: bool = False                    # written under build/ at run time, not committed
    fft_log2n: int = FFT_LOG2N
    decimated: bool = False               # range CONTROL written with the settings
    tie_shift: int = 2
    note: str = ""

    @property
    def size(self):
        return 1 << self.fft_log2n

    @property
    def bins(self):
        """Points of the range, 16 N in the decimated range."""
        return self.size << (4 if self.decimated else 0)


def offset_hz(case):
    return case.offset_bin * min(case.edge_rate) / case.bins


def lane_bins(case):
    """Bin of the offset on each lane's own edge grid."""
    return [int(round(offset_hz(case) * case.bins / rate)) for rate in case.edge_rate]


def stimulus_settings(case):
    if case.mode == stimulus.MODE_RANDOM:
        return {"mode": case.mode, "amplitude": 32767, "seed": 0x1234567, "shape": 0x31}
    return {"mode": case.mode, "amplitude": 32767, "frequency": stimulus.frequency_word(offset_hz(case)), "phase": 0}


# SAMPLES

def samples_for(case):
    count = int(case.duration_us * 1e-6 * scenario.SAMPLE_RATE)
    settings = stimulus_settings(case)
    start = int(case.stimulus_start_us * 1e-6 * scenario.DAC_RATE)
    codes = np.concatenate([np.full(start, 8192, dtype=np.int64),
                            scenario.dac_codes_for(settings, count)])
    if case.sweep:
        codes = sweep_codes(case, codes, count)
    options = {}
    if case.ideal:
        options = dict(retimer=(IdealRetimer(), IdealRetimer()), thermal_lsb=0.0, aperture_jitter=0.0,
                       harmonics_dbc=(-300.0, -300.0), phase=(0.3, 0.3, 0.7, 0.7))
    sc = scenario.Scenario(edge_rate=case.edge_rate, channel_rate=case.channel_rate, samples=count,
                           tone_losses=[scenario.ToneLoss(*loss) for loss in case.tone_losses],
                           lock_losses=[scenario.LockLoss(*loss) for loss in case.lock_losses],
                           dco_losses=[scenario.DcoLoss(*loss) for loss in case.dco_losses],
                           seed=case.seed, **options)
    return scenario.generate(sc, codes)


def sweep_codes(case, codes, count):
    """DAC codes with the stimulus of each sweep point from the time at which the sequencer
    writes it. A random-mode sweep writes no stimulus register."""
    codes = codes.copy()
    for (frequency, amplitude, _), change_us in zip(case.sweep["offsets"], case.sweep.get("changes_us", ())):
        first = int(round(change_us * 1e-6 * scenario.DAC_RATE))
        settings = {"mode": stimulus.MODE_SINE, "amplitude": amplitude, "frequency": frequency, "phase": 0}
        codes[first:] = scenario.dac_codes_for(settings, count)[:len(codes) - first]
    return codes


class IdealRetimer:
    def response(self, frequency):
        return np.ones_like(np.asarray(frequency, dtype=float), dtype=complex)


def write_samples(path, channel_a, channel_b):
    words = ((np.asarray(channel_b) & 0x3FF) << 10) | (np.asarray(channel_a) & 0x3FF)
    path.write_text("".join(f"{word:05x}\n" for word in words))


# SCRIPT

class Timeline:
    """Script that keeps the simulation time of its waits, so that actions can be placed
    at absolute times. Commands are queued at once and take no script time."""

    def __init__(self):
        self.script = Script()
        self.now = 0.1

    def __getattr__(self, name):
        action = getattr(self.script, name)

        def timed(*arguments, **keywords):
            if name == "wait":
                self.now += arguments[0]
            return action(*arguments, **keywords)
        return timed

    def until(self, time_us):
        if time_us > self.now:
            self.script.wait(time_us - self.now)
            self.now = time_us


def channel_setup(timeline, channel):
    base = CHANNEL_BASE + 0x40 * channel
    timeline.write(base + LOOP_WIDE, LOOP["wide_kp"] | LOOP["wide_ki"] << 8)
    timeline.write(base + LOOP_NARROW, LOOP["narrow_kp"] | LOOP["narrow_ki"] << 8)
    timeline.write(base + LOOP_WIDE_EDGES, LOOP["wide_edges"])
    timeline.write(base + LOOP_LOCK_COUNT, LOOP["lock_count"])


def lane_setup(timeline, lane, case):
    base = LANE_BASE + 0x40 * lane
    if case.monitor_limit is not None:
        timeline.write(base + FRAMER_MONITOR, case.monitor_limit)
    timeline.write(base + ACCUMULATOR_AVERAGE, AVERAGE)


def stimulus_setup(timeline, settings):
    for register, key in ((stimulus.REG_FREQUENCY, "frequency"), (stimulus.REG_AMPLITUDE, "amplitude"),
                          (stimulus.REG_PHASE, "phase"), (stimulus.REG_SEED, "seed"),
                          (stimulus.REG_SHAPE, "shape")):
        if key in settings:
            timeline.write(STIMULUS_BASE + register, settings[key])


def read_results(timeline, case):
    for lane in range(2):
        base = LANE_BASE + 0x40 * lane
        for register in (FRAMER_KEPT, FRAMER_LOST, FRAMER_FLAGGED):
            timeline.read(base + register)
    # A spectrum read of an accumulator without a result is refused with status 3, after
    # the bridge has waited 16 N cycles for the hold, so such a case reads one channel only.
    for channel in range(4):
        spectrum_status = host.BUSY if not case.results or channel in case.empty else host.OK
        timeline.read(CHANNEL_BASE + 0x40 * channel + LOOP_STATUS)
        if case.results or channel == 0:
            timeline.spectrum(channel, 1, case.size // 4, status=spectrum_status)
        if case.stalls:
            # the chip refuses words while a spectrum streams out, 3 to 9 cycles at a time
            timeline.drain(20)
            timeline.spectrum(channel, 1, case.size // 4, status=spectrum_status)
            for pause_us, cycles in ((0.4, 6), (0.3, 3), (0.25, 9), (0.2, 4)):
                timeline.wait(pause_us)
                timeline.refuse(cycles)
    # a transfer request takes about 110 cycles, so its registers are read after a pause
    scale = case.size // SIZE
    for lane in range(2):
        # a spectrum read of an accumulator without a result takes 16 N cycles
        timeline.drain((100 + 60 * len(case.empty)) * scale)
        timeline.write(TRANSFER_BASE, lane << 16 | lane_bins(case)[lane])
        timeline.drain(10 * scale)
        timeline.wait(3.0)
        for register in range(6):
            timeline.read(TRANSFER_BASE + register)


def setup(timeline, settings, case):
    for channel in range(4):
        channel_setup(timeline, channel)
    for lane in range(2):
        lane_setup(timeline, lane, case)
    stimulus_setup(timeline, settings)
    if case.decimated:
        timeline.write(RANGE_CONTROL, case.tie_shift << 4 | 1)


def reconfigure(timeline, case):
    """Settings again after a clk_proc reset, then a loop restart so that every channel
    acquires with them from the start."""
    settings = stimulus_settings(case)
    setup(timeline, settings, case)
    timeline.write(STIMULUS_BASE + stimulus.REG_CONTROL, settings["mode"])
    for channel in range(4):
        timeline.write(CHANNEL_BASE + 0x40 * channel + LOOP_CONTROL, 1)


def script_for(case):
    timeline = Timeline()
    for adc, drift in enumerate(case.drift):
        timeline.drift(adc, *drift)
    timeline.expect_notice()
    timeline.wait(2.0)
    timeline.sync()
    timeline.read(0x0000)
    settings = stimulus_settings(case)
    setup(timeline, settings, case)
    timeline.until(case.stimulus_start_us - STIMULUS_LEAD_US)
    timeline.write(STIMULUS_BASE + stimulus.REG_CONTROL, settings["mode"])

    events = list(case.events)
    for loss in (scenario.DcoLoss(*loss) for loss in case.dco_losses):
        events += [(loss.start * 1e6, "dco", (loss.adc, False)), (loss.stop * 1e6, "dco", (loss.adc, True))]
    for time_us, method, arguments in sorted(events, key=lambda event: event[0]):
        timeline.until(time_us)
        if method == "reconfigure":
            reconfigure(timeline, case)
        else:
            getattr(timeline, method)(*arguments)
    for time_us in case.reads_at_us:
        timeline.until(time_us)
        read_results(timeline, case)
    end = case.duration_us - (READOUT_US if case.readout else 2.0)
    if timeline.now > end:
        raise ValueError(f"{case.name}: script runs past the samples")
    timeline.until(end)
    if case.errors:
        bad_commands(timeline, case)
    if case.readout:
        read_results(timeline, case)
    timeline.drain(100 * case.size // SIZE)
    return timeline.script


STIMULUS_LEAD_US = 0.5       # control write to the first stimulus sample, about
READOUT_US = 30.0


def bad_commands(timeline, case):
    """Commands that the bridge must refuse with status 2, each followed by a good one."""
    timeline.read(0x0800, status=host.BAD_REQUEST)                 # between the regions and the tables
    timeline.read(0x5000, status=host.BAD_REQUEST)                 # above the tables
    timeline.raw([host.header(7, 5, 0)], 7, host.BAD_REQUEST)      # no such opcode
    timeline.spectrum(0, 0, 4, status=host.BAD_REQUEST)            # first bin 0
    timeline.spectrum(1, 1, 0, status=host.BAD_REQUEST)            # no bins
    timeline.spectrum(5, 1, 4, status=host.BAD_REQUEST)            # no such source
    timeline.spectrum(2, case.size // 4, 2, status=host.BAD_REQUEST)  # past the last bin
    timeline.sdram(0, 40000, status=host.BAD_REQUEST)              # over 32,768 words
    timeline.read(0x0000)


# CASES

def cases():
    locked = dict(duration_us=110)
    table = [
        Case("locked_40m", edge_rate=(40e6, 40e6), note="tones locked to the sample clock", **locked),
        Case("locked_20m", edge_rate=(20e6, 30e6), offset_bin=12, note="20.000 and 30.000 MHz", duration_us=160),
        Case("offset_high", edge_rate=(40e6, 40e6), offset_bin=60, duration_us=110,
             note="offset of 9.375 MHz, close to f_e/4"),
        Case("host_stalls", duration_us=130, stalls=True, errors=True,
             note="word refusals during spectrum reads and malformed commands"),
        Case("unlocked_31m25", edge_rate=(31.25e6, 40e6 * (1 + 3e-6)), offset_bin=32,
             note="31.25 MHz and 40 MHz 3 ppm off", duration_us=130),
        Case("dco_loss", duration_us=170, dco_losses=[(0, 60e-6, 64e-6)],
             note="ADC0 data clock lost for 4 us in an accumulation, ADC1 runs on"),
        Case("tone_loss", duration_us=150, tone_losses=[(1, 60e-6, 63e-6)],
             note="lane 0 output tone lost for 3 us"),
        Case("tone_dropouts", duration_us=310,
             tone_losses=[(1, 60e-6, 61e-6), (1, 98.5e-6, 99.5e-6), (1, 143e-6, 144e-6), (1, 179.5e-6, 180.5e-6),
                          (1, 226e-6, 227e-6)],
             note="lane 0 output tone drops out five times, each soon after the lane relocks, armed or running"),
        Case("lock_loss_20ppm", duration_us=120, lock_losses=[(1, 70e-6, 20.0)],
             note="lane 1 retimer unlocks, output steps 20 ppm"),
        Case("lock_loss_5ppm", duration_us=120, lock_losses=[(1, 70e-6, 5.0)],
             note="lane 1 retimer unlocks, output steps 5 ppm"),
        Case("out_of_range", channel_rate=(45e6, 45e6, 15e6, 15e6), edge_rate=(40e6, 40e6), duration_us=80,
             results=False,
             note="45 MHz on lane 0 and 15 MHz on lane 1, never valid"),
        Case("proc_clock_stop", duration_us=210,
             events=[(60.0, "sample_clock", (False,)), (61.0, "read", (CHANNEL_BASE + LOOP_STATUS, ANY)),
                     (61.5, "read", (0x0000,)), (70.0, "sample_clock", (True,)),
                     (75.0, "read", (0x0000,)), (76.0, "read", (CHANNEL_BASE + LOOP_STATUS, ANY)),
                     (76.0, "reconfigure", ())],
             note="sample clock copy stopped for 10 us with a read in flight"),
    ]
    for domain, bit in (("adc0", 1), ("adc1", 2), ("proc", 0), ("dac", 3), ("sdram", 4)):
        table.append(Case(f"reset_{domain}", duration_us=200 if domain == "proc" else 150,
                          events=[(59.5, "spectrum", (0, 1, SIZE // 4, ANY, ANY)),
                                  (60.0, "write", (GLOBAL_CONTROL, 1 << bit)),
                                  (62.0, "write", (GLOBAL_CONTROL, 0)),
                                  (62.0, "release", (domain,)),
                                  (62.0, "read", (CHANNEL_BASE + LOOP_STATUS, ANY)),
                                  (62.0, "sdram", (0, 16, ANY))]
                          + ([(62.0, "reconfigure", ())] if domain == "proc" else []),
                          note=f"soft reset of {domain} alone in mid-traffic"))
    table.append(Case("reset_usb", duration_us=120,
                      events=[(59.8, "spectrum", (0, 1, SIZE // 4, ANY, ANY)), (60.0, "usb_clock", (False,)),
                              (62.0, "usb_clock", (True,)), (62.0, "expect_notice", ()),
                              (62.0, "release", ("usb",)), (62.0, "sync", ()), (62.0, "read", (0x0000,))],
                      note="bridge reset in mid-traffic"))
    table.append(Case("random_ideal", mode=stimulus.MODE_RANDOM, ideal=True, duration_us=120,
                      note="random stimulus, ideal retimer, no noise"))
    table.append(Case("four_state", duration_us=40, stimulus_start_us=15.0, readout=False,
                      events=[(25.0, "read", (CHANNEL_BASE + LOOP_STATUS,)), (26.0, "spectrum", (0, 1, 4, ANY, ANY))],
                      note="short four-state run for unknown outputs"))
    table += capture_cases()
    table += sweep_cases()
    table += restart_cases()
    table.append(Case("decimated_frame", decimated=True, offset_bin=5, duration_us=330, stalls=True,
                      note="decimated range at 48.8 kHz, two frames of 16 N edges per result"))
    # The second frame of lane 1 spans RTL samples 23569 to 39953 (decimated_frame, which has the same
    # samples up to the unlock), so the unlock at 248.2 us falls in its last quarter.
    table.append(Case("monitor_late_unlock", decimated=True, offset_bin=5, duration_us=330,
                      lock_losses=[(1, 248.2e-6, 5.0)], empty=(2, 3),
                      note="lane 1 retimer unlocks by 5 ppm in the last quarter of a decimated frame"))
    table.append(Case("locked_40m_long", edge_rate=(40e6, 40e6), duration_us=800, reads_at_us=(300.0, 550.0),
                      long=True, note="long run with three readouts"))
    table.append(Case("full_image_4096", fft_log2n=12, edge_rate=(40e6, 40e6), offset_bin=80, duration_us=1400,
                      reads_at_us=(560.0,), long=True,
                      note="N = 4096, all four channels at 40 MHz for twelve frames, two readouts"))
    return {case.name: case for case in table}


ANY = -1


# SWEEPS

def sweep_events(config):
    """Tables and settings before the start, the start, and the result reads."""
    events = []
    setup_us = config["start_us"] - config.get("setup_lead_us", 2.0)
    for entry, (frequency, amplitude, decimated) in enumerate(config["offsets"]):
        events += [(setup_us, "write", (OFFSET_TABLE + 4 * entry, frequency)),
                   (setup_us, "write", (OFFSET_TABLE + 4 * entry + 1, amplitude | int(decimated) << 16))]
    for index, (offset, upper, lower) in enumerate(config["mask"]):
        events += [(setup_us, "write", (MASK_TABLE + 4 * index, offset)),
                   (setup_us, "write", (MASK_TABLE + 4 * index + 1, upper & 0xFFFF)),
                   (setup_us, "write", (MASK_TABLE + 4 * index + 2, lower & 0xFFFF))]
    control = config["lanes"] | int(config.get("random", False)) << 2 | config.get("tie_shift", 0) << 4
    points = len(config["offsets"]) if not config.get("random") else 1
    for register, value in ((0x08, config.get("bin_first", 1) | config.get("bin_last", 1) << 16),
                            (0x00, control), (0x03, points), (0x04, len(config["mask"])),
                            (0x05, config["settle"]), (0x06, config["timeout"]), (0x07, config["average"])):
        events.append((setup_us, "write", (SWEEP_BASE + register, value)))
    events.append((config["start_us"], "write", (SWEEP_BASE + 0x01, 1)))
    records = config.get("records", len(config["offsets"]))
    events += [(config["read_us"], "read", (SWEEP_BASE + register,)) for register in SWEEP_RESULTS]
    for point in range(records):
        events.append((config["read_us"], "write", (SWEEP_BASE + 0x10, point)))
        events += [(config["read_us"], "read", (SWEEP_BASE + 0x11 + word,)) for word in range(4)]
    return events


def db(value):
    return int(round(value * 256))


def sweep_cases():
    """Offsets at bins of a 40 MHz lane with N = 256 (156.25 kHz a bin). The change times of the image
    case are those of the sequencer's FREQUENCY writes in a run of it, and those of the missing-tone
    case follow from its registers. The samples before a change do not depend on it, a change a few
    microseconds off moves only the settling part of a point, and the checker compares each change
    with the write of the run."""
    word = stimulus.frequency_word
    mask = [(word(1.0e6), db(2), db(-2)), (word(3.0e6), db(2), db(-2)), (word(3.0e6), db(-3), db(-8)),
            (word(8.0e6), db(-3), db(-12))]
    missing = timed_sweep(dict(
        offsets=[(word(1.25e6), 0x8000, False), (word(3.125e6), 0x8000, False)],
        mask=mask, lanes=0x3, average=2, settle=400, start_us=40.0), requests=[(1,), (1,)])
    image = dict(
        offsets=[(word(5.0e6), 0x8000, False), (word(5.15e6), 0x8000, False), (word(3.125e6), 0x8000, False)],
        mask=mask, lanes=0x3, average=2, settle=400, timeout=6000, start_us=70.0, read_us=260.0,
        setup_lead_us=10.0, lane_timed=True)
    random_mode = dict(
        offsets=[], mask=mask, lanes=0x3, average=2, settle=400, timeout=6000, start_us=40.0, read_us=242.0,
        random=True, bin_first=4, bin_last=15, records=12)
    targets = host_write_targets()
    writes = dict(missing, host_writes=[(missing["restarts_us"][1] + 20.0, address, value)
                                        for address, value, _ in targets])
    later_us = writes["read_us"] + 10.0
    writes_events = sweep_events(writes) + [(time_us, "write", (address, value))
                                            for time_us, address, value in writes["host_writes"]]
    writes_events += [(later_us, "read", (address,)) for address, _, _ in targets]
    writes_events += [(later_us + 2.0, "write", (address, value)) for address, _, value in targets if value is not None]
    writes_events += [(later_us + 4.0, "read", (address,)) for address, _, _ in targets]
    return [
        Case("sweep_missing_tone", duration_us=missing["read_us"] + 70.0, monitor_limit=SWEEP_MONITOR_LIMIT, tone_losses=[(1, 16e-6, 1.0)], empty=(0, 1),
             sweep=missing, events=sweep_events(missing),
             note="two points, lane 0 output tone gone from 16 us, so lane 0 times out at both"),
        Case("sweep_image_flag", edge_rate=(40e6, 31.25e6), duration_us=330, monitor_limit=SWEEP_MONITOR_LIMIT, sweep=image, events=sweep_events(image),
             note="5.0 and 5.15 MHz fold near an image on the 40 MHz lane only, 3.125 MHz on the 31.25 MHz lane only"),
        Case("sweep_random", mode=stimulus.MODE_RANDOM, duration_us=310, monitor_limit=SWEEP_MONITOR_LIMIT, sweep=random_mode,
             events=sweep_events(random_mode), note="random-mode sweep of bins 4 to 15 against the mask"),
        Case("sweep_host_writes", duration_us=writes["read_us"] + 70.0, monitor_limit=SWEEP_MONITOR_LIMIT,
             tone_losses=[(1, 16e-6, 1.0)], empty=(0, 1), sweep=writes, events=writes_events,
             note="stimulus, range and lane writes of the host during a sweep are refused, and taken after it"),
    ]


# LANE RESTART CASES

SETTLE_OFFSETS_HZ = (1.25e6, 7.5e6)      # bins 8 and 48 of a 40 MHz lane
SETTLE_POINTS = 4


def settle_sweep(settle, timeout, points, start_us):
    word = stimulus.frequency_word
    offsets = [(word(SETTLE_OFFSETS_HZ[point % 2]), 0x8000, False) for point in range(points)]
    return dict(offsets=offsets, mask=[], lanes=0x3, tie_shift=2, average=1, settle=settle, timeout=timeout,
                start_us=start_us, setup_lead_us=10.0)


def single_frame_results(config):
    """AVG_FRAMES 1 on both lanes before the sweep, so that every kept pair swaps."""
    setup_us = config["start_us"] - config["setup_lead_us"]
    return [(setup_us, "write", (LANE_BASE + 0x40 * lane + ACCUMULATOR_AVERAGE, 1)) for lane in range(2)]


LANE_COUNTERS = (0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D)   # PAIRS_RANGE, LANE_STATUS, PAIRS_ARMED .. RESTARTED


def counter_reads(time_us):
    return [(time_us, "read", (LANE_BASE + 0x40 * lane + register,)) for lane in range(2)
            for register in LANE_COUNTERS]


def restart_cases():
    """A sweep at SETTLE 0 whose records are judged against the retimer, a sweep whose TIMEOUT ends before any
    new average can swap, and single stimulus and lane restarts with the lane counters read around each."""
    settle = dict(settle_sweep(0, 0x00100000, SETTLE_POINTS, 70.0), read_us=200.0, lane_timed=True,
                  change_limit_us=SETTLE_CHANGE_LIMIT_US)

    # No record of the short sweep may be valid, so its samples keep the tone of the case.
    short = settle_sweep(0, SHORT_TIMEOUT, SHORT_POINTS, 70.0)
    point_us = (SHORT_TIMEOUT + 200) / PROC_MHZ
    short["read_us"] = round(short["start_us"] + SHORT_POINTS * point_us + SWEEP_READ_MARGIN_US, 1)

    # The rewrites restart the generator at phase 0 and the samples keep the old phase. The framer's decisions
    # do not depend on the reference phase.
    base = Case("stimulus_write_restart", duration_us=210.0)
    frequency = stimulus_settings(base)["frequency"]
    stimulus_writes = [(72.0, "write", (STIMULUS_BASE + stimulus.REG_FREQUENCY, frequency)),
                       (92.0, "write", (STIMULUS_BASE + stimulus.REG_CONTROL, stimulus.MODE_SINE))]
    lane_writes = [(112.0, "write", (LANE_BASE + 0x40 * lane, 0x3)) for lane in range(2)]
    restarts = (counter_reads(70.0) + stimulus_writes[:1] + counter_reads(90.0) + stimulus_writes[1:]
                + counter_reads(110.0) + lane_writes + counter_reads(130.0) + counter_reads(170.0))
    return [
        Case("sweep_settle_zero", duration_us=settle["read_us"] + 70.0, monitor_limit=SWEEP_MONITOR_LIMIT,
             sweep=settle, events=sweep_events(settle) + single_frame_results(settle),
             note="1.25 and 7.5 MHz in turn at SETTLE 0, each record against the retimer at its own offset"),
        Case("sweep_short_timeout", duration_us=short["read_us"] + 70.0, monitor_limit=SWEEP_MONITOR_LIMIT,
             sweep=short, events=sweep_events(short) + single_frame_results(short),
             note="TIMEOUT shorter than any new average, so every record times out"),
        dataclasses.replace(base, monitor_limit=SWEEP_MONITOR_LIMIT, events=restarts,
                            dco_losses=[(1, 136e-6, 140e-6)],
                            note="FREQUENCY and CONTROL rewritten with their values, LANE_CONTROL restarts and "
                                 "an ADC1 data clock hold, lane counters read around each"),
    ]


# A sample change up to 5 us off its FREQUENCY write stays outside every frame of a correct record, which starts
# gap_abort / 2 - 128 cycles (6.4 us) after the lane restart and ends 2 N + N / 4 cycles (7.2 us) before the
# swap that ends the lane wait.
SETTLE_CHANGE_LIMIT_US = 5.0

# A pair kept late in one point of the short sweep is still in the FFT at the next change, and 1,400 cycles stay
# below the 1,590 that a new average needs at N = 256 (fresh_average_cycles in the checker).
SHORT_TIMEOUT = 1400
SHORT_POINTS = 4


def host_write_targets():
    """Registers that the host writes during the sweep, the value it writes then and the value it writes after
    the sweep (None for none). The stimulus write during the sweep would shift the phase at the next point, and
    the range write would switch to the decimated range. Either after the sweep would restart the lanes before
    the readout."""
    return [(STIMULUS_BASE + stimulus.REG_PHASE, 0x40000000, None),
            (RANGE_CONTROL, 3 << 4 | 1, None),
            (LANE_BASE + 0x40 + FRAMER_MONITOR, 100, 30000)]


# Sweep cases leave MONITOR_LIMIT at its reset value. The limit of 6,000 of the other cases would drop
# pairs at the sweep offsets, where the wide test loops pass a larger part of the jitter.
SWEEP_MONITOR_LIMIT = None

# TIMED SWEEP
# When one lane never has a result, every point runs to its TIMEOUT, so the stimulus changes follow
# from SETTLE, TIMEOUT and the sequencer's own steps in the sweep model. The tables are loaded well
# before the start, so the start command reaches the sequencer without waiting behind them.
PROC_MHZ = 80.0
HOST_WRITE_US = 0.17         # script write to the unit strobe: two words at the pins, handshake, bus stages
SWEEP_READ_MARGIN_US = 5.0


def point_timeout(config):
    """TIMEOUT for AVERAGE frames, the restart and the FFT (two frames), and two frames for a pair lost to
    the aborts after a stimulus change. Frames after an abort start gap_abort (4 N + 256 samples) apart."""
    frame_cycles = LaneFramer(FFT_LOG2N).gap_abort // 2
    return (config["average"] + 4) * frame_cycles


def timed_sweep(config, requests):
    """Stimulus changes and lane restarts of a sweep whose every point runs to TIMEOUT. requests lists the
    lanes that have a result at each point and so ask lane_transfer."""
    config = dict(config, timeout=point_timeout(config), setup_lead_us=10.0)
    points = len(config["offsets"])
    sequencer = sweep.SweepSequencer(FFT_LOG2N, lanes=config["lanes"], point_count=points,
                                     mask_count=len(config["mask"]))
    timing = sweep.PointTiming(sequencer, config["offsets"], config["mask"], config["settle"])
    frequency_writes, restarts, end = timing.frequency_writes(0, [config["timeout"] + 1] * points, requests)
    busy_us = config["start_us"] + HOST_WRITE_US
    config["changes_us"] = tuple(round(busy_us + cycle / PROC_MHZ, 2) for cycle in frequency_writes)
    config["restarts_us"] = tuple(round(busy_us + cycle / PROC_MHZ, 2) for cycle in restarts)
    config["read_us"] = round(busy_us + end / PROC_MHZ + SWEEP_READ_MARGIN_US, 1)
    return config


def lane_timed_sweep(case):
    """A sweep whose lane waits end with the lanes' results. Each point's FREQUENCY write comes from the sweep
    model, with the lane waits before it given by the lane model on samples that hold the stimulus changes so
    far, which are all that those waits depend on."""
    config = dict(case.sweep, lane_timed=False)
    points = len(config["offsets"])
    sequencer = sweep.SweepSequencer(case.fft_log2n, lanes=config["lanes"], point_count=points,
                                     mask_count=len(config["mask"]))
    timing = sweep.PointTiming(sequencer, config["offsets"], config["mask"], config["settle"])
    busy_us = config["start_us"] + HOST_WRITE_US
    settings = chain.ChainSettings(fft_log2n=case.fft_log2n, recovery=dict(LOOP), stimulus=stimulus_settings(case),
                                   lane=dict(gap=FRAMER["gap"]))
    waits = []
    for point in range(points):
        pending = [config["timeout"] + 1] * (points - len(waits))
        writes, restarts, _ = timing.frequency_writes(0, waits + pending, [(0, 1)] * points)
        config["changes_us"] = tuple(round(busy_us + cycle / PROC_MHZ, 2) for cycle in writes[:point + 1])
        record = samples_for(dataclasses.replace(case, sweep=config))
        # restarts in the framer time of the lane model, whose word k is sampled at k cycles
        offset = busy_us * PROC_MHZ - chain.CAPTURE_LATENCY
        lane_restarts = sorted([offset + cycle + STIMULUS_RESTART_CYCLES for cycle in writes[:point + 1]]
                               + [offset + cycle + 2 for cycle in restarts[:point + 1]])
        finished = []
        for lane_index in range(2):
            lane = chain.run_lane(record.samples[2 * lane_index], record.samples[2 * lane_index + 1], settings,
                                  restarts=[int(cycle) for cycle in lane_restarts])
            fresh = chain.fresh_result(lane, int(offset + restarts[point] + 2), config["average"], case.fft_log2n)
            finished.append(None if fresh is None else fresh - offset)
        end = sweep.lane_wait_end(restarts[point], config["timeout"], finished)
        waits.append(int(end - restarts[point]))
    return dataclasses.replace(case, sweep=config)


STIMULUS_RESTART_CYCLES = 10     # FREQUENCY write to the lanes' restart by the stimulus change, about


def header_reads(time_us):
    return [(time_us, "read", (address,)) for address in CAPTURE_HEADER]


def readback(time_us, start, count, stalls=True):
    """An SDRAM read with the chip refusing words for a few cycles while it streams."""
    events = [(time_us, "sdram", (start, count, host.OK))]
    if stalls:
        events += [(time_us + pause, "refuse", (cycles,)) for pause, cycles in ((2.0, 6), (5.0, 3), (9.0, 9),
                                                                                 (14.0, 4))]
    return events


def capture_cases():
    """The SDRAM is ready about 202 us after the board reset, so each capture is armed
    early, waits in ARMING and starts with the first frame after the initialization."""
    readback_case = Case(
        "capture_readback", edge_rate=(40e6, 31.25e6), offset_bin=32, duration_us=420,
        events=[(40.0, "write", (CAPTURE_LENGTH, 2999)), (40.0, "write", (CAPTURE_CONTROL, CAPTURE_ARM | 1)),
                (120.0, "read", (CAPTURE_BASE + 2,)), (120.0, "sdram", (0, 16, host.REFUSED)),
                (230.0, "sdram", (0, 64, host.BUSY)), (230.0, "spectrum", (2, 1, SIZE // 4)),
                (232.0, "read", (CAPTURE_BASE + 3,))]
        + header_reads(330.0) + readback(331.0, 0, 3000) + [(365.0, "sdram", (2990, 20, host.OK))]
        + [(366.0, "write", (CAPTURE_CONTROL, CAPTURE_DISARM | 1)), (366.0, "read", (CAPTURE_BASE + 2,))],
        note="3,000 pairs of lane 1 at 31.25 MHz, read back with refusals")
    tone_loss_case = Case(
        "capture_tone_loss", duration_us=400, tone_losses=[(1, 240e-6, 243e-6)],
        events=[(40.0, "write", (CAPTURE_CONTROL, CAPTURE_ARM))]
        + header_reads(255.0) + readback(256.0, 0, 2000)
        + [(290.0, "write", (CAPTURE_CONTROL, CAPTURE_DISARM)), (290.0, "read", (CAPTURE_BASE + 2,)),
           (295.0, "write", (CAPTURE_CONTROL, CAPTURE_ARM)), (330.0, "write", (CAPTURE_CONTROL, CAPTURE_DISARM))]
        + header_reads(332.0) + readback(333.0, 0, 512, stalls=False),
        note="lane 0 output tone lost for 3 us in a capture, then a capture ended by the host")
    unlock_case = Case(
        "capture_pll_unlock", duration_us=600,
        events=[(40.0, "write", (CAPTURE_CONTROL, CAPTURE_ARM)),
                (230.0, "sample_clock", (False,)), (231.0, "read", (0x0002,)),
                (240.0, "sample_clock", (True,)), (245.0, "read", (0x0000,)), (246.0, "reconfigure", ())]
        + header_reads(250.0) + [(251.0, "sdram", (0, 16, host.REFUSED)),
                                 (470.0, "read", (0x0002,)), (470.0, "write", (CAPTURE_LENGTH, 999)),
                                 (470.0, "write", (CAPTURE_CONTROL, CAPTURE_ARM))]
        + header_reads(520.0) + readback(521.0, 0, 1000),
        note="sample clock stopped for 10 us in a capture, then a second capture after the new initialization")
    return [readback_case, tone_loss_case, unlock_case]


# OUTPUT

def case_directory(case):
    return (LONG_CASES if case.long else CASES) / case.name


def write_case(case):
    if case.sweep and case.sweep.get("lane_timed"):
        case = lane_timed_sweep(case)
    directory = case_directory(case)
    directory.mkdir(parents=True, exist_ok=True)
    record = samples_for(case)
    write_samples(directory / "adc0.hex", record.samples[0], record.samples[1])
    write_samples(directory / "adc1.hex", record.samples[2], record.samples[3])
    script = script_for(case)
    (directory / "script.txt").write_text(script.text())
    description = dict(generator="tests/gen_cases.py", **dataclasses.asdict(case))
    description.update(stimulus=stimulus_settings(case), offset_hz=offset_hz(case), lane_bins=lane_bins(case),
                       fft_log2n=case.fft_log2n, loop=LOOP,
                       framer=dict(FRAMER, gap_abort=LaneFramer(case.fft_log2n).gap_abort,
                                   monitor_limit=case.monitor_limit),
                       average=AVERAGE, samples=int(record.samples.shape[1]),
                       commands=[[list(words), opcode, tag, status] for words, opcode, tag, status in script.commands])
    (directory / "case.json").write_text(json.dumps(description, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the top-level test cases")
    parser.add_argument("names", nargs="*", help="cases to write, every committed case by default")
    arguments = parser.parse_args()
    table = cases()
    for name in arguments.names or [name for name, case in table.items() if not case.long]:
        write_case(table[name])
        print(f"wrote {case_directory(table[name])}")


if __name__ == "__main__":
    main()
