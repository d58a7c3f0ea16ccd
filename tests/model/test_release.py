import math
from fractions import Fraction

import pytest

from jrx_model import release


def test_periods_follow_the_line_rate():
    assert release.LINE_PERIOD == 2725
    assert 18 * 5450 == 36 * 2725
    assert release.PACING_BEATS == 2313 == 9 * 257
    assert release.FULL_RATE_PERIOD == 2457
    assert release.FULL_RATE_FRAME_CYCLES == Fraction(273, 2)


@pytest.mark.parametrize("period", [2725, 2457])
def test_pacing_reads_exactly_the_programmed_beats(period):
    reads, remainder = release.pacing(period, 2313)
    assert len(reads) == 2313
    assert remainder == 0
    expected = [n for n in range(period) if (2313 * (n + 1)) // period > (2313 * n) // period]
    assert reads == expected
    assert reads[0] == 1
    assert reads[-1] == period - 1


def test_pacing_repeats_every_period():
    reads, _ = release.pacing(2725, 2313, cycles=3 * 2725)
    assert len(reads) == 3 * 2313
    first = [cycle for cycle in reads if cycle < 2725]
    third = [cycle - 2 * 2725 for cycle in reads if cycle >= 2 * 2725]
    assert first == third


@pytest.mark.parametrize("period, beats", [(2725, 2000), (1000, 999), (256, 256)])
def test_pacing_with_other_settings(period, beats):
    reads, remainder = release.pacing(period, beats)
    assert len(reads) == beats
    assert remainder == 0


def test_young_start_rule():
    assert release.is_young(0)
    assert release.is_young(63)
    assert not release.is_young(64)


def test_ages_grow_at_the_group_rate():
    assert release.age_rate(2725) == Fraction(36, 40)
    assert release.GROUPS_PER_PERIOD == Fraction(4905, 2)


@pytest.mark.parametrize("period, cycles", [(2725, 71.11), (2457, 64.12)])
def test_skew_window(period, cycles):
    beats, window = release.skew_window(period)
    assert beats == 64
    assert float(window) == pytest.approx(cycles, abs=0.01)


def test_drift_of_the_start_age():
    ppm = release.offset_ppm(0.8889, 1.580)
    assert ppm == pytest.approx(168.8, abs=0.1)
    assert release.drift_beats(ppm) == pytest.approx(0.414, abs=0.001)
    assert release.periods_to_flag(32, ppm) == pytest.approx(77.3, abs=0.1)
    assert release.periods_to_flag(32, -ppm) == pytest.approx(79.7, abs=0.1)


@pytest.mark.parametrize("period, interval", [(2725, Fraction(2725, 18)), (2457, Fraction(273, 2))])
def test_mean_cycles_between_frame_starts(period, interval):
    assert release.mean_frame_interval(period, 2313, codewords=18) == interval
    cycles = release.frame_start_cycles(period, 2313, codewords=18)
    gaps = [later - earlier for earlier, later in zip(cycles, cycles[1:])]
    assert max(gaps) - min(gaps) <= 2


def test_full_rate_stays_below_gearbox_saturation():
    core = release.CORE_CLOCK
    rx = 5450 / float(release.FULL_RATE_FRAME_CYCLES) * core / 64
    saturation = core * 40 / 64
    assert rx < saturation
    assert math.isclose(rx / 1e6, 701.8, abs_tol=0.1)
