import random

import pytest

from jrx_model import framing, gf, rs, search
from jrx_model.scrambler import Descrambler, Scrambler


def random_payload(rng):
    return [rng.randrange(2) for _ in range(framing.PAYLOAD_BITS)]


@pytest.fixture
def rng():
    return random.Random(40)


def test_sizes():
    assert framing.FRAME_BITS == 5450
    assert framing.PAYLOAD_BITS == 5140
    assert framing.GROUPS_PER_CODEWORD == 136
    assert framing.MESSAGE_GROUPS == 129
    assert framing.HALF_GROUP == 128
    assert framing.BEATS_PER_PAIR == 257


def test_header_line_order():
    assert framing.HEADER_BITS == [1, 1, 1, 1, 1, 0, 0, 0, 0, 0]
    assert framing.bits_value(framing.HEADER_BITS) == 0x01F


def test_frame_bits_send_symbols_lsb_first(rng):
    codeword = [rng.randrange(gf.SIZE) for _ in range(rs.N)]
    codeword[0] = 0x001
    codeword[-1] = 0x200
    bits = framing.frame_bits(codeword)
    assert len(bits) == framing.FRAME_BITS
    assert bits[:10] == framing.HEADER_BITS
    assert bits[10:20] == [1] + [0] * 9
    assert bits[-10:] == [0] * 9 + [1]
    for index in (5, 300, 543):
        start = 10 + 10 * index
        assert framing.bits_value(bits[start:start + 10]) == codeword[index]


def test_payload_bit_order(rng):
    payload = random_payload(rng)
    message = framing.payload_to_message(payload)
    assert len(message) == rs.K
    for m in (0, 1, 513):
        for j in range(10):
            assert (message[m] >> j) & 1 == payload[10 * m + j]
    assert framing.message_to_payload(message) == payload


def test_serializer_puts_bit_zero_first(rng):
    bits = [rng.randrange(2) for _ in range(300)]
    words = framing.serialize(bits, offset=13)
    assert len(words) == 5
    stream = framing.word_bits(words)
    assert stream[:13] == [0] * 13
    assert stream[13:313] == bits
    assert (words[0] >> 13) & 1 == bits[0]
    assert (words[1] >> 0) & 1 == bits[64 - 13]
    lead = [1] * 7
    assert framing.word_bits(framing.serialize(bits, offset=7, lead=lead))[:7] == lead


def test_bit_reversal():
    assert framing.reverse_word(1) == 1 << 63
    assert framing.reverse_word(0x3) == 0xC000_0000_0000_0000
    rng = random.Random(41)
    for _ in range(20):
        word = rng.getrandbits(64)
        assert framing.reverse_word(framing.reverse_word(word)) == word


def test_gearbox_keeps_line_order(rng):
    bits = [rng.randrange(2) for _ in range(640)]
    words = framing.serialize(bits)
    groups = framing.gearbox(words)
    assert len(groups) == 16
    for g, group in enumerate(groups):
        assert group == framing.bits_value(bits[40 * g:40 * g + 40])
    reversed_words = [framing.reverse_word(word) for word in words]
    assert framing.gearbox(reversed_words, reverse=True) == groups


def test_codeword_group_layout(rng):
    codeword = rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.K)])
    groups = framing.codeword_groups(codeword)
    assert len(groups) == 136
    assert groups[0] & 0x3FF == codeword[rs.position_of(543)]
    assert (groups[0] >> 30) & 0x3FF == codeword[rs.position_of(540)]
    half = groups[128]
    assert [(half >> (10 * slot)) & 0x3FF for slot in range(4)] == [
        codeword[rs.position_of(position)] for position in (31, 30, 29, 28)
    ]
    assert rs.position_of(rs.K - 1) == 30
    assert framing.groups_to_codeword(groups) == codeword
    message = framing.message_groups(codeword)
    assert len(message) == 129
    assert message[128] == half & 0xFFFFF


def test_packing_of_257_beats(rng):
    payloads = [random_payload(rng) for _ in range(4)]
    beats = framing.pack_beats(payloads)
    assert len(beats) == 514
    starts = [(index, beat.frame_half) for index, beat in enumerate(beats) if beat.frame_start]
    assert starts == [(0, False), (128, True), (257, False), (385, True)]
    assert not any(beat.frame_half for beat in beats if not beat.frame_start)
    middle = beats[128].data
    assert middle & 0xFFFFF == framing.bits_value(payloads[0][5120:])
    assert middle >> 20 == framing.bits_value(payloads[1][:20])
    assert beats[257].data == framing.bits_value(payloads[2][:40])


def test_packing_stops_at_last_whole_beat(rng):
    beats = framing.pack_beats([random_payload(rng) for _ in range(3)])
    assert len(beats) == 385


def test_lane_drops_the_first_codeword(rng):
    payloads = [random_payload(rng) for _ in range(3)]
    transmitter = framing.Transmitter(Scrambler(rng.getrandbits(58)))
    codewords = [transmitter.codeword(payload) for payload in payloads]
    beats = framing.lane_beats(codewords, Descrambler())
    assert len(beats) == 257
    assert beats[0].frame_start and not beats[0].frame_half
    assert beats[0].data == framing.bits_value(payloads[1][:40])
    assert beats[256].data == framing.bits_value(payloads[2][-40:])


def test_line_to_lane_round_trip(rng):
    frames = 10
    payloads = [random_payload(rng) for _ in range(frames)]
    transmitter = framing.Transmitter(Scrambler(rng.getrandbits(58)))
    codewords = [transmitter.codeword(payload) for payload in payloads]
    line = []
    for codeword in codewords:
        line += framing.frame_bits(codeword)
    offset = 37
    words = framing.serialize(line, offset=offset, lead=[0, 1] * 18 + [0])
    groups = framing.gearbox([framing.reverse_word(word) for word in words], reverse=True)
    stream = framing.word_bits(groups, framing.GROUP_BITS)

    result = search.track(stream)
    assert result.locks == [offset + 5 * framing.FRAME_BITS]
    received = []
    for header, _ in result.headers:
        start = header + 10
        if start + 5440 <= len(stream):
            received.append(framing.groups_to_codeword(
                [framing.bits_value(stream[start + 40 * g:start + 40 * g + 40]) for g in range(136)]))
    assert received == codewords[5:]

    damaged = []
    for codeword in received:
        codeword = list(codeword)
        for index in rng.sample(range(rs.N), 15):
            codeword[index] ^= rng.randrange(1, gf.SIZE)
        damaged.append(codeword)
    decoded = [rs.decode(codeword).output for codeword in damaged]
    beats = framing.lane_beats(decoded, Descrambler())
    expected = framing.pack_beats(payloads[6:])
    assert [beat.data for beat in beats] == [beat.data for beat in expected]
