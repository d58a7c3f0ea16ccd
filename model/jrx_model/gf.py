POLYNOMIAL = 0x409
WIDTH = 10
SIZE = 1 << WIDTH
ORDER = SIZE - 1
ALPHA = 0x002


def _build_tables():
    antilog = [0] * (2 * ORDER)
    log = [0] * SIZE
    value = 1
    for exponent in range(ORDER):
        antilog[exponent] = value
        antilog[exponent + ORDER] = value
        log[value] = exponent
        value <<= 1
        if value & SIZE:
            value ^= POLYNOMIAL
    return antilog, log


ANTILOG, LOG = _build_tables()


def add(a, b):
    return a ^ b


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return ANTILOG[LOG[a] + LOG[b]]


def multiply_bitwise(a, b):
    product = 0
    for bit in range(WIDTH):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * WIDTH - 2, WIDTH - 1, -1):
        if (product >> bit) & 1:
            product ^= POLYNOMIAL << (bit - WIDTH)
    return product


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return ANTILOG[(ORDER - LOG[a]) % ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


def power(a, exponent):
    if a == 0:
        if exponent == 0:
            return 1
        if exponent < 0:
            raise ZeroDivisionError("negative power of zero")
        return 0
    return ANTILOG[(LOG[a] * exponent) % ORDER]


def alpha_power(exponent):
    return ANTILOG[exponent % ORDER]


def evaluate(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result
