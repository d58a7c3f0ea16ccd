import random

import pytest

from jrx_model import search
from jrx_model.framing import FRAME_BITS


def frame_stream(rng, frames, lead=""):
    return lead + search.random_frame_stream(rng, frames, 0)


def replace(stream, position, text):
    return stream[:position] + text + stream[position + len(text):]


def test_pattern_does_not_overlap_itself():
    pattern = search.PATTERN
    assert pattern == "1111100000"
    for shift in range(1, len(pattern)):
        assert pattern[shift:] != pattern[:-shift]


def test_figures():
    assert search.false_lock_probability() == 2.0 ** -50
    assert search.candidates_per_frame() == pytest.approx(5.322, abs=1e-3)
    assert search.frames_per_second() == pytest.approx(7.4312e6, rel=1e-4)
    assert search.false_lock_rate() == pytest.approx(3.513e-8, rel=1e-3)
    assert search.expected_hunt_frames() == pytest.approx(8.165, abs=1e-3)


def test_simulated_hunt_agrees_with_formula():
    simulated = search.simulate_hunt_frames(trials=3000, seed=5)
    assert simulated == pytest.approx(search.expected_hunt_frames(), rel=0.03)


def test_lock_on_sixth_header():
    rng = random.Random(50)
    lead = "0" * 123
    stream = frame_stream(rng, 8, lead)
    result = search.track(stream)
    assert result.candidates[0] == 123
    assert result.locks == [123 + 5 * FRAME_BITS]
    assert [position for position, _ in result.headers] == [123 + n * FRAME_BITS for n in (5, 6, 7)]
    assert result.losses == []


def test_five_headers_do_not_lock():
    rng = random.Random(51)
    stream = frame_stream(rng, 7, "0" * 40)
    stream = replace(stream, 40 + 5 * FRAME_BITS, "0" * 10)
    result = search.track(stream[:40 + 6 * FRAME_BITS])
    assert result.locks == []


def test_four_misses_lose_lock():
    rng = random.Random(52)
    stream = frame_stream(rng, 16, "0" * 40)
    for n in (7, 8, 10, 11, 12):
        stream = replace(stream, 40 + n * FRAME_BITS, "0" * 10)
    assert search.track(stream).losses == []
    stream = replace(stream, 40 + 13 * FRAME_BITS, "1" * 10)
    result = search.track(stream)
    assert result.losses == [40 + 13 * FRAME_BITS]
    matched = [flag for _, flag in result.headers]
    assert matched == [True, True, False, False, True, False, False, False, False]


def test_false_candidate_costs_one_frame():
    rng = random.Random(53)
    lead = "0" * 20 + search.PATTERN + "0" * 20
    stream = frame_stream(rng, 10, lead)
    stream = replace(stream, 20 + FRAME_BITS, "0" * 10)
    result = search.track(stream)
    assert result.candidates[0] == 20
    assert result.locks
    true_start = len(lead)
    lock = result.locks[0]
    assert (lock - true_start) % FRAME_BITS == 0
    assert lock >= true_start + 6 * FRAME_BITS
