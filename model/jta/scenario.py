import dataclasses

import numpy as np

SAMPLE_RATE = 160e6
DAC_RATE = 50e6
SAMPLE_PERIOD = 1.0 / SAMPLE_RATE
SAMPLES_PER_BLOCK = 16          # 16 ADC samples span exactly 5 DAC samples
DAC_PER_BLOCK = 5
ADC_BITS = 10
CHANNELS = 4


# ANALOG PATH MODELS

@dataclasses.dataclass
class Modulator:
    """Phase modulator seen from the DAC code, in seconds of delay per code step."""
    seconds_per_code: float = 25e-15      # +-8192 codes give +-205 ps
    pole: float = 80e6
    delay: float = 2.5e-9

    def response(self, frequency):
        frequency = np.asarray(frequency, dtype=float)
        return (self.seconds_per_code / (1 + 1j * frequency / self.pole)
                * np.exp(-2j * np.pi * frequency * self.delay))


def hold_response(frequency):
    frequency = np.asarray(frequency, dtype=float)
    return np.sinc(frequency / DAC_RATE) * np.exp(-1j * np.pi * frequency / DAC_RATE)


def default_front_end():
    from jta import stimulus
    return stimulus.front_end_response


@dataclasses.dataclass
class Retimer:
    """Type-2 second-order loop with a jitter latency."""
    bandwidth: float = 4e6                # -3 dB point of the closed loop
    peaking_db: float = 0.8
    latency: float = 3.2e-9

    def __post_init__(self):
        self.damping = _damping_for_peaking(self.peaking_db)
        scale = _bandwidth_ratio(self.damping)
        self.natural = 2 * np.pi * self.bandwidth / scale

    def response(self, frequency):
        frequency = np.asarray(frequency, dtype=float)
        s = 2j * np.pi * frequency
        wn = self.natural
        zeta = self.damping
        loop = (2 * zeta * wn * s + wn * wn) / (s * s + 2 * zeta * wn * s + wn * wn)
        return loop * np.exp(-s * self.latency)


def _closed_loop_magnitude(zeta, x):
    numerator = 1 + (2 * zeta * x) ** 2
    denominator = (1 - x * x) ** 2 + (2 * zeta * x) ** 2
    return np.sqrt(numerator / denominator)


def _damping_for_peaking(peaking_db):
    x = np.linspace(0.01, 3, 30000)
    low, high = 0.3, 20.0
    for _ in range(60):
        zeta = 0.5 * (low + high)
        peak = 20 * np.log10(_closed_loop_magnitude(zeta, x).max())
        if peak > peaking_db:
            low = zeta
        else:
            high = zeta
    return 0.5 * (low + high)


def _bandwidth_ratio(zeta):
    x = np.linspace(0.01, 20, 400000)
    magnitude = _closed_loop_magnitude(zeta, x)
    return x[np.argmax(magnitude < 1 / np.sqrt(2))]


# SCENARIO SETTINGS

@dataclasses.dataclass
class ToneLoss:
    channel: int
    start: float                           # seconds
    stop: float


@dataclasses.dataclass
class LockLoss:
    lane: int
    start: float
    ppm: float


@dataclasses.dataclass
class DcoLoss:
    """A data clock that stops and returns. The samples go on, so only the pins change."""
    adc: int
    start: float
    stop: float


@dataclasses.dataclass
class Scenario:
    edge_rate: tuple = (40e6, 40e6)      # per lane, input and output tone share it
    channel_rate: tuple = None           # overrides per channel (out-of-range tones)
    samples: int = 65536
    amplitude: float = 0.8               # of ADC full scale
    offset_lsb: float = 1.5
    thermal_lsb: float = 0.35            # rms
    aperture_jitter: float = 0.3e-12     # rms, seconds
    harmonics_dbc: tuple = (-50.0, -55.0)  # per order from the second
    harmonic_phase: tuple = None         # [channel][order - 2], cycles; None draws them
    retimer: tuple = None                # per lane; None gives the default loop
    modulator: Modulator = dataclasses.field(default_factory=Modulator)
    front_end: object = None             # callable of frequency; None takes the stimulus model's
    dac_delay: float = 60e-9             # DAC code to modulator input
    preroll: float = 20e-6
    tone_losses: list = dataclasses.field(default_factory=list)
    lock_losses: list = dataclasses.field(default_factory=list)
    dco_losses: list = dataclasses.field(default_factory=list)
    phase: tuple = None                  # tone phase per channel at sample 0, cycles; None draws them
    seed: int = 1


@dataclasses.dataclass
class Record:
    scenario: Scenario
    samples: np.ndarray                  # int64 [4, n], 10-bit signed codes
    delay: np.ndarray                    # float [4, n], seconds, positive = edge late
    dac_codes: np.ndarray                # 14-bit offset binary, from DAC sample 0
    channel_rate: np.ndarray
    phase: np.ndarray                    # tone phase at sample 0, cycles
    harmonic_phase: np.ndarray = None    # [channel, order - 2], cycles

    def transfer(self, lane, frequency):
        return retimer_for(self.scenario, lane).response(frequency)

    def adc_words(self, adc):
        """Channel A and B samples of one ADC, as the lane capture stream carries them."""
        return self.samples[2 * adc], self.samples[2 * adc + 1]


def retimer_for(scenario, lane):
    if scenario.retimer is None:
        return Retimer()
    return scenario.retimer[lane]


def channel_rates(scenario):
    if scenario.channel_rate is not None:
        return np.array(scenario.channel_rate, dtype=float)
    return np.repeat(np.array(scenario.edge_rate, dtype=float), 2)


# JITTER WAVEFORMS

def _padded_length(samples):
    return -(-samples // SAMPLES_PER_BLOCK) * SAMPLES_PER_BLOCK


def modulator_delay(dac_codes, scenario, lanes=2, first_sample=0, samples=None):
    """Delay of the modulated clock at each ADC sample instant, and the retimer output
    delay of each lane, from a DAC code stream that starts at ADC sample zero.

    The hold, front end and modulator are applied in the frequency domain over every
    image up to 400 MHz, so the image folding onto the edge grid is exact. The record is
    treated as periodic, and a pre-roll absorbs the wrap of the filter transients."""
    if samples is None:
        samples = scenario.samples
    front_end = scenario.front_end if scenario.front_end is not None else default_front_end()
    preroll = _padded_length(int(scenario.preroll * SAMPLE_RATE))
    start = first_sample - preroll
    count = _padded_length(samples + preroll)
    dac_first = start * DAC_PER_BLOCK // SAMPLES_PER_BLOCK
    dac_count = count * DAC_PER_BLOCK // SAMPLES_PER_BLOCK
    if start % SAMPLES_PER_BLOCK:
        raise ValueError("first_sample must be a multiple of 16")

    index = np.arange(dac_first, dac_first + dac_count)
    codes = np.where((index >= 0) & (index < len(dac_codes)),
                     dac_codes[np.clip(index, 0, len(dac_codes) - 1)], 8192)
    deviation = codes.astype(float) - 8192.0
    spectrum = np.fft.fft(deviation)

    # every image of the DAC spectrum up to 400 MHz, folded onto the ADC grid
    spacing = DAC_RATE / dac_count
    images = int(np.ceil(400e6 / DAC_RATE))
    retimers = [retimer_for(scenario, lane) for lane in range(lanes)]
    folded_in = np.zeros(count, dtype=complex)
    folded_out = [np.zeros(count, dtype=complex) for _ in range(lanes)]
    bins = np.arange(dac_count)
    for image in range(-images, images):
        signed = bins + image * dac_count
        frequency = signed * spacing
        path = (hold_response(frequency) * _real_filter(front_end, frequency)
                * scenario.modulator.response(frequency)
                * np.exp(-2j * np.pi * frequency * scenario.dac_delay))
        component = spectrum * path
        target = signed % count
        folded_in += _fold(target, component, count)
        for lane in range(lanes):
            folded_out[lane] += _fold(target, component * retimers[lane].response(frequency), count)

    scale = count / dac_count
    delay_in = np.real(np.fft.ifft(folded_in)) * scale
    delay_out = [np.real(np.fft.ifft(values)) * scale for values in folded_out]
    keep = slice(preroll, preroll + samples)
    return delay_in[keep], [values[keep] for values in delay_out]


def _real_filter(response, frequency):
    # evaluated at |f| and conjugated below zero, as for any real filter
    value = np.asarray(response(np.abs(frequency)), dtype=complex)
    return np.where(frequency < 0, np.conj(value), value)


def _fold(target, values, count):
    return (np.bincount(target, values.real, minlength=count)
            + 1j * np.bincount(target, values.imag, minlength=count))


# SAMPLE GENERATION

def generate(scenario, dac_codes):
    rng = np.random.default_rng(scenario.seed)
    count = scenario.samples
    rates = channel_rates(scenario)
    time = np.arange(count) * SAMPLE_PERIOD

    delay_in, delay_out = modulator_delay(dac_codes, scenario)
    delay = np.zeros((CHANNELS, count))
    for lane in range(2):
        delay[2 * lane] = delay_in
        delay[2 * lane + 1] = delay_out[lane]

    for loss in scenario.lock_losses:
        channel = 2 * loss.lane + 1
        first = int(np.ceil(loss.start * SAMPLE_RATE))
        if first < count:
            held = delay[channel, first]
            delay[channel, first:] = held - loss.ppm * 1e-6 * (time[first:] - time[first])

    phase = rng.random(CHANNELS)
    if scenario.phase is not None:
        phase = np.array(scenario.phase, dtype=float)
    full_scale = 2 ** (ADC_BITS - 1)
    samples = np.zeros((CHANNELS, count), dtype=np.int64)
    harmonic_gain = [10 ** (value / 20) for value in scenario.harmonics_dbc]
    harmonic_phase = harmonic_phases(scenario, rng, len(harmonic_gain))
    for channel in range(CHANNELS):
        aperture = rng.normal(0.0, scenario.aperture_jitter, count)
        cycles = phase[channel] + rates[channel] * (time + aperture - delay[channel])
        cycles = np.mod(cycles, 1.0)
        wave = np.sin(2 * np.pi * cycles)
        for order, gain in enumerate(harmonic_gain, start=2):
            wave += gain * np.sin(2 * np.pi * (order * cycles + harmonic_phase[channel, order - 2]))
        amplitude = np.full(count, scenario.amplitude * full_scale)
        for loss in scenario.tone_losses:
            if loss.channel == channel:
                amplitude[(time >= loss.start) & (time < loss.stop)] = 0.0
        analog = amplitude * wave + scenario.offset_lsb + rng.normal(0.0, scenario.thermal_lsb, count)
        samples[channel] = np.clip(np.floor(analog + 0.5), -full_scale, full_scale - 1).astype(np.int64)

    return Record(scenario=scenario, samples=samples, delay=delay, dac_codes=np.asarray(dac_codes),
                  channel_rate=rates, phase=phase, harmonic_phase=harmonic_phase)


def harmonic_phases(scenario, rng, orders):
    # Orders above the third take their phases from a generator of their own. The record's generator
    # then draws exactly what it drew with two orders, so the noise stays the same when orders are added.
    phase = rng.random((CHANNELS, min(orders, 2)))
    if orders > 2:
        extra = np.random.default_rng((scenario.seed, 1)).random((CHANNELS, orders - 2))
        phase = np.hstack([phase, extra])
    if scenario.harmonic_phase is not None:
        phase = np.array(scenario.harmonic_phase, dtype=float).reshape(CHANNELS, orders)
    return phase


def dac_codes_for(stimulus_settings, samples, preroll=0):
    """DAC codes from the stimulus model for a record of ADC samples."""
    from jta import stimulus
    dac_count = _padded_length(samples) * DAC_PER_BLOCK // SAMPLES_PER_BLOCK + 16
    return np.asarray(stimulus.dac_stream(stimulus_settings, dac_count), dtype=np.int64)


# EXPECTED TRANSFER

def expected_transfer(scenario, lane, frequency):
    return retimer_for(scenario, lane).response(frequency)


def image_fold(edge_rate, offset, bin_width):
    """True when the hold image at 50 MHz - f folds within two bins of f on the edge grid."""
    image = DAC_RATE - offset
    folded = abs(((image + edge_rate / 2) % edge_rate) - edge_rate / 2)
    return abs(folded - offset) <= 2 * bin_width
