from fractions import Fraction

from .framing import BEAT_BITS, BEATS_PER_PAIR, FRAME_BITS, GROUP_BITS, PAYLOAD_BITS, WORD_BITS

CORE_CLOCK = 1.125e9
BITS_PER_CYCLE = 36
FRAMES_PER_PERIOD = 18
LINE_PERIOD = FRAMES_PER_PERIOD * FRAME_BITS // BITS_PER_CYCLE
FULL_RATE_FRAME_CYCLES = Fraction(273, 2)
FULL_RATE_PERIOD = int(FRAMES_PER_PERIOD * FULL_RATE_FRAME_CYCLES)
PACING_BEATS = FRAMES_PER_PERIOD // 2 * BEATS_PER_PAIR
YOUNG_BEATS = 64
BUFFER_BEATS = 128
GROUPS_PER_PERIOD = Fraction(FRAMES_PER_PERIOD * FRAME_BITS, GROUP_BITS)


def pacing(period=LINE_PERIOD, beats=PACING_BEATS, cycles=None):
    if cycles is None:
        cycles = period
    reads = []
    accumulator = 0
    for cycle in range(cycles):
        if cycle % period == 0:
            accumulator = 0
        accumulator += beats
        if accumulator >= period:
            accumulator -= period
            reads.append(cycle)
    return reads, accumulator


def is_young(age):
    return 0 <= age < YOUNG_BEATS


def beats_per_codeword():
    return Fraction(PAYLOAD_BITS, BEAT_BITS)


# The 64 beats after a start are message beats, one per gearbox group, so an age grows at the group
# rate. The paced rate is lower, because it averages over the parity gap of each codeword.
def age_rate(period=LINE_PERIOD):
    return GROUPS_PER_PERIOD / period


def skew_window(period=LINE_PERIOD):
    return YOUNG_BEATS, YOUNG_BEATS / age_rate(period)


def offset_ppm(core_period, rx_period):
    return (WORD_BITS * core_period / rx_period / BITS_PER_CYCLE - 1) * 1e6


def drift_beats(ppm):
    return float(GROUPS_PER_PERIOD) * ppm * 1e-6


def periods_to_flag(age, ppm):
    beats = drift_beats(ppm)
    if beats > 0:
        return (YOUNG_BEATS - age) / beats
    return (age + 1) / -beats


def frame_start_beats(codewords):
    return [int(index * beats_per_codeword()) for index in range(codewords)]


def frame_start_cycles(period=LINE_PERIOD, beats=PACING_BEATS, codewords=18):
    starts = frame_start_beats(codewords + 1)
    periods = starts[-1] // beats + 2
    reads, _ = pacing(period, beats, periods * period)
    return [reads[beat] for beat in starts]


def mean_frame_interval(period=LINE_PERIOD, beats=PACING_BEATS, codewords=18):
    cycles = frame_start_cycles(period, beats, codewords)
    return Fraction(cycles[-1] - cycles[0], len(cycles) - 1)


def summary(period, beats):
    reads, remainder = pacing(period, beats)
    idle = sorted(set(range(period)) - set(reads))
    gaps = [later - earlier for earlier, later in zip(reads, reads[1:])]
    window_beats, window_cycles = skew_window(period)
    return {
        "period": period,
        "beats": beats,
        "reads": len(reads),
        "remainder": remainder,
        "idle_cycles": len(idle),
        "first_read": reads[0],
        "last_read": reads[-1],
        "longest_gap": max(gaps),
        "frame_cycles": Fraction(period, FRAMES_PER_PERIOD),
        "skew_beats": window_beats,
        "skew_cycles": window_cycles,
        "age_rate": age_rate(period),
    }
