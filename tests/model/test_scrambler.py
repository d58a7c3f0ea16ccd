import random

from jrx_model.framing import PAYLOAD_BITS
from jrx_model.scrambler import MASK, Descrambler, Scrambler


def random_bits(rng, count):
    return [rng.randrange(2) for _ in range(count)]


def test_descrambler_inverts_scrambler():
    rng = random.Random(30)
    history = rng.getrandbits(58)
    data = random_bits(rng, 3 * PAYLOAD_BITS)
    scrambled = Scrambler(history).scramble(data)
    assert scrambled != data
    assert Descrambler(history).descramble(scrambled) == data


def test_scrambler_recurrence():
    rng = random.Random(31)
    data = random_bits(rng, 500)
    scrambled = Scrambler().scramble(data)
    for n in range(58, len(data)):
        assert scrambled[n] == data[n] ^ scrambled[n - 39] ^ scrambled[n - 58]
    assert Scrambler().scramble([1] + [0] * 120)[39] == 1
    assert Scrambler().scramble([1] + [0] * 120)[58] == 1


def test_self_synchronisation_after_58_bits():
    rng = random.Random(32)
    data = random_bits(rng, 400)
    scrambled = Scrambler(rng.getrandbits(58)).scramble(data)
    recovered = Descrambler(0).descramble(scrambled)
    assert recovered[58:] == data[58:]
    assert recovered[:58] != data[:58]
    late = Descrambler(MASK).descramble(scrambled[100:])
    assert late[58:] == data[158:]


def test_stream_is_continuous_across_codewords():
    rng = random.Random(33)
    data = random_bits(rng, 3 * PAYLOAD_BITS)
    whole = Scrambler(5).scramble(data)
    scrambler = Scrambler(5)
    pieces = []
    for start in range(0, len(data), PAYLOAD_BITS):
        pieces += scrambler.scramble(data[start:start + PAYLOAD_BITS])
    assert pieces == whole
