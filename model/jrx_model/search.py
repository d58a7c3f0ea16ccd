import random
from dataclasses import dataclass, field

from .framing import FRAME_BITS, HEADER_BITS, SYMBOL_BITS

PATTERN = "".join(str(bit) for bit in HEADER_BITS)
LOCK_MATCHES = 6
LOSS_MISSES = 8
FORMER_LOSS_MISSES = 4
LINE_RATE = 40.5e9
RATED_BIT_ERROR_RATIO = 2.4e-4
DIE_LANES = 16


def bit_string(bits):
    return "".join("1" if bit else "0" for bit in bits)


@dataclass
class SearchResult:
    candidates: list = field(default_factory=list)
    locks: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    headers: list = field(default_factory=list)


def track(stream):
    if not isinstance(stream, str):
        stream = bit_string(stream)
    result = SearchResult()
    resume = 0
    while True:
        candidate = stream.find(PATTERN, resume)
        if candidate < 0:
            return result
        result.candidates.append(candidate)

        # a failed check resumes the hunt after the position that failed
        position = candidate
        matches = 1
        while matches < LOCK_MATCHES:
            position += FRAME_BITS
            if position + SYMBOL_BITS > len(stream):
                return result
            if stream[position:position + SYMBOL_BITS] != PATTERN:
                break
            matches += 1
        if matches < LOCK_MATCHES:
            resume = position + 1
            continue

        result.locks.append(position)
        result.headers.append((position, True))
        misses = 0
        while misses < LOSS_MISSES:
            position += FRAME_BITS
            if position + SYMBOL_BITS > len(stream):
                return result
            matched = stream[position:position + SYMBOL_BITS] == PATTERN
            misses = 0 if matched else misses + 1
            result.headers.append((position, matched))
        result.losses.append(position)
        resume = position + 1


def false_lock_probability():
    return 2.0 ** (-SYMBOL_BITS * (LOCK_MATCHES - 1))


def candidates_per_frame():
    return FRAME_BITS / 2 ** SYMBOL_BITS


def frames_per_second(line_rate=LINE_RATE):
    return line_rate / FRAME_BITS


def false_lock_rate(line_rate=LINE_RATE):
    return candidates_per_frame() * frames_per_second(line_rate) * false_lock_probability()


def header_miss_probability(bit_error_ratio=RATED_BIT_ERROR_RATIO):
    return 1 - (1 - bit_error_ratio) ** SYMBOL_BITS


# Each header position closes a run of n misses with probability q^n. The match that opens the run, a
# factor of 1 - q, is left out, which overstates the rate by 0.24% at the rated bit error ratio.
def loss_rate(misses=LOSS_MISSES, bit_error_ratio=RATED_BIT_ERROR_RATIO, lanes=1, line_rate=LINE_RATE):
    return lanes * frames_per_second(line_rate) * header_miss_probability(bit_error_ratio) ** misses


def expected_hunt_frames():
    match = 2.0 ** -SYMBOL_BITS
    mean_distance = (FRAME_BITS - 1) / 2
    false_candidates = mean_distance * match
    rejection_bits = FRAME_BITS / (1 - match)
    bits = mean_distance + false_candidates * rejection_bits + (LOCK_MATCHES - 1) * FRAME_BITS + SYMBOL_BITS
    return bits / FRAME_BITS


def random_frame_stream(rng, frames, phase):
    body_bits = FRAME_BITS - SYMBOL_BITS
    parts = []
    for _ in range(frames):
        parts.append(PATTERN)
        parts.append(format(rng.getrandbits(body_bits), f"0{body_bits}b"))
    stream = "".join(parts)
    return stream[phase:]


def simulate_hunt_frames(trials=2000, seed=1, frames=40):
    rng = random.Random(seed)
    total = 0
    for _ in range(trials):
        phase = rng.randrange(FRAME_BITS)
        stream = random_frame_stream(rng, frames, phase)
        result = track(stream)
        if not result.locks:
            raise RuntimeError("no lock within the simulated stream")
        total += (result.locks[0] + SYMBOL_BITS) / FRAME_BITS
    return total / trials
