import os
import pathlib
import random
import subprocess
import sys

import pytest

from jrx_model import search
from jrx_model.framing import FRAME_BITS

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"


def frame_stream(rng, frames, lead=""):
    return lead + search.random_frame_stream(rng, frames, 0)


def replace(stream, position, text):
    return stream[:position] + text + stream[position + len(text):]


# frames after a 40-bit lead, with the listed headers turned to zeros
def stream_with_bad_headers(seed, frames, bad_headers):
    stream = frame_stream(random.Random(seed), frames, "0" * 40)
    for n in bad_headers:
        stream = replace(stream, 40 + n * FRAME_BITS, "0" * 10)
    return stream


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


def test_loss_rates():
    assert search.LOSS_MISSES == 8
    assert search.header_miss_probability(2.4e-4) == pytest.approx(2.397e-3, rel=1e-3)
    four = search.loss_rate(4)
    eight = search.loss_rate(8)
    assert 1 / four / 60 == pytest.approx(67.9, abs=0.05)
    assert 1 / search.loss_rate(4, lanes=16) / 60 == pytest.approx(4.24, abs=0.005)
    assert eight == pytest.approx(8.11e-15, rel=1e-3)
    assert search.loss_rate(8, lanes=16) == pytest.approx(16 * eight)


def test_loss_rates_are_printed():
    printed = subprocess.run([sys.executable, "-m", "jrx_model", "loss-rates"], check=True, capture_output=True,
                             text=True, env={**os.environ, "PYTHONPATH": str(MODEL)}).stdout
    rows = {}
    for line in printed.splitlines():
        fields = line.split()
        if fields and fields[0] in ("4", "8"):
            rows[int(fields[0])] = fields
    assert rows[4][1:4] == ["2.455e-04/s", "67.9", "minutes"]
    assert rows[4][4:7] == ["3.928e-03/s", "4.24", "minutes"]
    assert rows[8][1] == "8.110e-15/s"
    assert rows[8][4] == "1.298e-13/s"
    assert "8 misses in a row" in printed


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


def test_eight_misses_lose_lock():
    stream = stream_with_bad_headers(52, 21, (7, 8, 10, 11, 12, 13, 14, 15, 16))
    assert search.track(stream).losses == []
    stream = replace(stream, 40 + 17 * FRAME_BITS, "1" * 10)
    result = search.track(stream)
    assert result.losses == [40 + 17 * FRAME_BITS]
    matched = [flag for _, flag in result.headers]
    assert matched == [True, True, False, False, True] + [False] * 8


def test_seven_bad_headers_keep_lock():
    stream = stream_with_bad_headers(54, 20, range(8, 15))
    result = search.track(stream)
    assert result.locks == [40 + 5 * FRAME_BITS]
    assert result.losses == []
    matched = [flag for _, flag in result.headers]
    assert matched == [True, True, True] + [False] * 7 + [True] * 5


def test_loss_resumes_the_hunt_and_relocks():
    stream = stream_with_bad_headers(55, 30, range(8, 16))
    result = search.track(stream)
    assert result.losses == [40 + 15 * FRAME_BITS]
    assert len(result.locks) == 2
    relock = result.locks[1]
    assert (relock - 40) % FRAME_BITS == 0
    assert relock >= 40 + 21 * FRAME_BITS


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
