import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import accuracy  # noqa: E402
from jta import chain, scenario, stimulus  # noqa: E402

# Model results that miss today stay listed here with their reason until they pass.
MISSES = {
    "random_retimer_offset": "with an ideal retimer but other tone phases on the two channels, H over bins 10 "
                             "to 999 is 0.21 dB rms and 1.49 dB at worst after 19 kept frames, against 0.01 dB. Noise "
                             "that both channels see at different edge phases does not cancel (likely the stimulus "
                             "above f_e/2 and its DAC images folding onto the edge grid, not isolated)",
}


def expect_miss(name):
    return pytest.mark.xfail(reason=MISSES[name], strict=True) if name in MISSES else []


@pytest.mark.parametrize("edge_rate, offset", [(20e6, 1e6), (30e6, 2e6), (40e6, 3.5e6), (31.25e6, 1e6)],
                         ids=["20.000", "30.000", "40.000", "31.25"])
def test_locked_tone_transfer(edge_rate, offset):
    result = accuracy.run_case(accuracy.Case("locked", edge_rate, offset, frames=12))
    assert result["frames"] >= 4
    assert abs(result["gain_db"][0]) < accuracy.GAIN_LIMIT_DB
    assert abs(result["phase_deg"][0]) < accuracy.PHASE_LIMIT_DEGREES


def test_random_ideal_retimer():
    result = accuracy.run_case(accuracy.Case("random", 40e6, mode=stimulus.MODE_RANDOM, frames=8, ideal=True))
    assert result["frames"] >= 8
    assert np.max(np.abs(result["gain_db"])) < 0.01
    assert np.max(np.abs(result["phase_deg"])) < 0.06


@pytest.mark.parametrize("name", [pytest.param("random_retimer_offset", marks=expect_miss("random_retimer_offset"))])
def test_random_ideal_retimer_offset_phase(name):
    case = accuracy.Case("random", 40e6, mode=stimulus.MODE_RANDOM, frames=16, ideal=True)
    sc, record, settings = accuracy.record_for(case, case.frames)
    shifted = scenario.Scenario(**{**sc.__dict__, "phase": (0.3, 0.6, 0.7, 0.1)})
    record = scenario.generate(shifted, record.dac_codes)
    lane = chain.run_lane(record.samples[0], record.samples[1], settings)
    (cross_in, _, frames), (cross_out, _, _) = accuracy.kept_sums(lane)
    bins = np.arange(10, 1000)
    gain = 20 * np.log10(np.abs(cross_out[bins - 1] / cross_in[bins - 1]))
    assert frames >= 8
    assert np.max(np.abs(gain)) < 0.01


@pytest.mark.parametrize("edge_rate, offset", [(25e6, 3e6), (25e6, 6e6)], ids=["3 MHz", "6 MHz"])
def test_image_fold(edge_rate, offset):
    plain = accuracy.run_case(accuracy.Case("hold only", edge_rate, offset, front_end="none", frames=12))
    filtered = accuracy.run_case(accuracy.Case("front end", edge_rate, offset, frames=12))
    assert abs(plain["gain_db"][0]) > accuracy.GAIN_LIMIT_DB or abs(plain["phase_deg"][0]) > 1.0
    assert abs(filtered["gain_db"][0]) < accuracy.GAIN_LIMIT_DB
    assert abs(filtered["phase_deg"][0]) < accuracy.PHASE_LIMIT_DEGREES


def test_lock_loss_flagged():
    size = 4096
    edge_rate = 40e6
    settings_stimulus = {"mode": stimulus.MODE_SINE, "amplitude": 32767,
                         "frequency": stimulus.frequency_word(100 * edge_rate / size)}
    frame = size / edge_rate
    samples = int(14 * frame * scenario.SAMPLE_RATE)
    step = 9.5 * frame
    sc = scenario.Scenario(edge_rate=(edge_rate, edge_rate), samples=samples,
                           lock_losses=[scenario.LockLoss(lane=0, start=step, ppm=20.0)])
    record = scenario.generate(sc, scenario.dac_codes_for(settings_stimulus, samples))
    settings = chain.ChainSettings(fft_log2n=12, stimulus=settings_stimulus,
                                   recovery=accuracy.loop_settings(edge_rate))
    lane = chain.run_lane(record.samples[0], record.samples[1], settings)
    reasons = [pair["reason"] for pair in lane.pairs]
    starts = np.unwrap(np.array([pair["start"] for pair in lane.pairs], dtype=float), period=65536)
    span = size * scenario.SAMPLE_RATE / edge_rate
    step_sample = step * scenario.SAMPLE_RATE
    covering = int(np.nonzero((starts <= step_sample) & (step_sample < starts + span))[0][0])
    assert all(pair["keep"] for pair in lane.pairs[2:covering]), reasons
    assert not lane.pairs[covering]["keep"], reasons
    assert all(not pair["keep"] for pair in lane.pairs[covering:]), reasons
