SHORT_TAP = 39
LONG_TAP = 58
MASK = (1 << LONG_TAP) - 1


class _History:
    def __init__(self, history=0):
        self.history = history & MASK

    def taps(self):
        return ((self.history >> (SHORT_TAP - 1)) ^ (self.history >> (LONG_TAP - 1))) & 1

    def shift(self, line_bit):
        self.history = ((self.history << 1) | line_bit) & MASK


class Scrambler(_History):
    def scramble(self, bits):
        output = []
        for bit in bits:
            output.append(bit ^ self.taps())
            self.shift(output[-1])
        return output


class Descrambler(_History):
    def descramble(self, bits):
        output = []
        for bit in bits:
            output.append(bit ^ self.taps())
            self.shift(bit)
        return output
