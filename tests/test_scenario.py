import numpy as np
import pytest

from jta import scenario


def tone_codes(offset, count, amplitude=4000):
    index = np.arange(count)
    return 8192 + np.round(amplitude * np.sin(2 * np.pi * offset * index / scenario.DAC_RATE)).astype(np.int64)


def phasor(values, offset):
    time = np.arange(len(values)) / scenario.SAMPLE_RATE
    return 2 * np.mean(values * np.exp(-2j * np.pi * offset * time))


def steep_front_end(frequency):
    return 1 / (1 + 1j * frequency / 20e6) ** 6


def test_retimer_loop_figures():
    retimer = scenario.Retimer(bandwidth=4e6, peaking_db=0.8)
    frequency = np.linspace(1e3, 40e6, 400001)
    magnitude = np.abs(retimer.response(frequency))
    assert 20 * np.log10(magnitude.max()) == pytest.approx(0.8, abs=0.01)
    assert frequency[np.argmax(magnitude < 1 / np.sqrt(2))] == pytest.approx(4e6, rel=1e-3)


def test_retimer_latency_is_pure_delay():
    retimer = scenario.Retimer(latency=3.2e-9)
    plain = scenario.Retimer(latency=0.0)
    ratio = retimer.response(5e6) / plain.response(5e6)
    assert abs(ratio) == pytest.approx(1.0)
    assert np.degrees(np.angle(ratio)) == pytest.approx(-360 * 5e6 * 3.2e-9)


@pytest.mark.parametrize("offset", [1.25e6, 5e6, 10e6])
def test_jitter_path_matches_analytic(offset):
    settings = scenario.Scenario(samples=65536, front_end=steep_front_end)
    delay_in, delay_out = scenario.modulator_delay(tone_codes(offset, 40000), settings)
    expected = (4000 * scenario.hold_response(offset) * steep_front_end(offset)
                * settings.modulator.response(offset) * np.exp(-2j * np.pi * offset * settings.dac_delay))
    measured = phasor(delay_in, offset) / -1j
    assert abs(measured / expected - 1) < 2e-3
    transfer = phasor(delay_out[0], offset) / phasor(delay_in, offset)
    error = transfer / scenario.Retimer().response(offset)
    assert abs(20 * np.log10(abs(error))) < 0.01
    assert abs(np.degrees(np.angle(error))) < 0.05


def test_samples_are_ten_bit_and_locked_tone_repeats():
    settings = scenario.Scenario(samples=8192, edge_rate=(40e6, 20e6), thermal_lsb=0.0, aperture_jitter=0.0,
                                 front_end=steep_front_end)
    record = scenario.generate(settings, np.full(4000, 8192))
    assert record.samples.min() >= -512 and record.samples.max() <= 511
    assert np.array_equal(record.samples[0, 4:100], record.samples[0, :96])
    assert np.array_equal(record.samples[2, 8:100], record.samples[2, :92])


def test_tone_loss_and_lock_loss():
    loss = scenario.ToneLoss(channel=1, start=20e-6, stop=30e-6)
    lock = scenario.LockLoss(lane=1, start=10e-6, ppm=20.0)
    settings = scenario.Scenario(samples=8192, tone_losses=[loss], lock_losses=[lock], front_end=steep_front_end)
    record = scenario.generate(settings, tone_codes(5e6, 4000))
    quiet = record.samples[1, 3300:4700]
    assert np.abs(quiet - settings.offset_lsb).max() < 5
    assert np.abs(record.samples[1, 3000:3100]).max() > 300
    slope = np.diff(record.delay[3, 2000:8000]) * scenario.SAMPLE_RATE
    assert np.allclose(slope, -20e-6)


def test_image_fold_rule():
    assert scenario.image_fold(20e6, 5e6, 20e6 / 4096)
    assert scenario.image_fold(25e6, 3e6, 25e6 / 4096)
    assert not scenario.image_fold(31.25e6, 5e6, 31.25e6 / 4096)
