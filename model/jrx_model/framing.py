from dataclasses import dataclass

from . import rs

SYMBOL_BITS = 10
HEADER_VALUE = 0x01F
HEADER_BITS = [(HEADER_VALUE >> j) & 1 for j in range(SYMBOL_BITS)]
FRAME_BITS = SYMBOL_BITS * (rs.N + 1)
PAYLOAD_BITS = SYMBOL_BITS * rs.K
WORD_BITS = 64
GROUP_BITS = 40
SYMBOLS_PER_GROUP = GROUP_BITS // SYMBOL_BITS
GROUPS_PER_CODEWORD = rs.N // SYMBOLS_PER_GROUP
MESSAGE_GROUPS = -(-rs.K // SYMBOLS_PER_GROUP)
HALF_GROUP = MESSAGE_GROUPS - 1
BEAT_BITS = 40
BEATS_PER_PAIR = 2 * PAYLOAD_BITS // BEAT_BITS


def symbol_bits(value):
    return [(value >> j) & 1 for j in range(SYMBOL_BITS)]


def bits_value(bits):
    value = 0
    for j, bit in enumerate(bits):
        value |= bit << j
    return value


def payload_to_message(bits):
    if len(bits) != PAYLOAD_BITS:
        raise ValueError(f"payload must hold {PAYLOAD_BITS} bits, not {len(bits)}")
    return [bits_value(bits[SYMBOL_BITS * m:SYMBOL_BITS * (m + 1)]) for m in range(rs.K)]


def message_to_payload(message):
    bits = []
    for symbol in message:
        bits.extend(symbol_bits(symbol))
    return bits


def frame_bits(codeword):
    bits = list(HEADER_BITS)
    for symbol in codeword:
        bits.extend(symbol_bits(symbol))
    return bits


class Transmitter:
    def __init__(self, scrambler):
        self.scrambler = scrambler

    def codeword(self, payload):
        scrambled = self.scrambler.scramble(payload)
        return rs.encode(payload_to_message(scrambled))


def serialize(bits, offset=0, lead=None, fill=0):
    if lead is None:
        lead = [fill] * offset
    if len(lead) != offset:
        raise ValueError("lead bits must match the offset")
    stream = list(lead) + list(bits)
    stream += [fill] * (-len(stream) % WORD_BITS)
    return [bits_value(stream[start:start + WORD_BITS]) for start in range(0, len(stream), WORD_BITS)]


def reverse_word(word, width=WORD_BITS):
    return int(format(word, f"0{width}b")[::-1], 2)


def word_bits(words, width=WORD_BITS):
    bits = []
    for word in words:
        bits.extend((word >> j) & 1 for j in range(width))
    return bits


def gearbox(words, reverse=False):
    if reverse:
        words = [reverse_word(word) for word in words]
    bits = word_bits(words)
    whole = len(bits) - len(bits) % GROUP_BITS
    return [bits_value(bits[start:start + GROUP_BITS]) for start in range(0, whole, GROUP_BITS)]


def symbol_groups(symbols):
    groups = []
    for start in range(0, len(symbols), SYMBOLS_PER_GROUP):
        value = 0
        for slot, symbol in enumerate(symbols[start:start + SYMBOLS_PER_GROUP]):
            value |= symbol << (SYMBOL_BITS * slot)
        groups.append(value)
    return groups


def codeword_groups(codeword):
    if len(codeword) != rs.N:
        raise ValueError(f"codeword must hold {rs.N} symbols, not {len(codeword)}")
    return symbol_groups(codeword)


def groups_to_codeword(groups):
    mask = (1 << SYMBOL_BITS) - 1
    return [(group >> (SYMBOL_BITS * slot)) & mask for group in groups for slot in range(SYMBOLS_PER_GROUP)]


def message_groups(codeword):
    return symbol_groups(codeword[:rs.K])


@dataclass
class Beat:
    data: int
    frame_start: bool
    frame_half: bool


def pack_beats(payloads):
    bits = []
    starts = {}
    for payload in payloads:
        offset = len(bits)
        starts[offset // BEAT_BITS] = offset % BEAT_BITS != 0
        bits.extend(payload)
    beats = []
    for index in range(len(bits) // BEAT_BITS):
        data = bits_value(bits[BEAT_BITS * index:BEAT_BITS * (index + 1)])
        beats.append(Beat(data=data, frame_start=index in starts, frame_half=starts.get(index, False)))
    return beats


def lane_beats(codewords, descrambler):
    payloads = [descrambler.descramble(message_to_payload(codeword[:rs.K])) for codeword in codewords]
    return pack_beats(payloads[1:])
