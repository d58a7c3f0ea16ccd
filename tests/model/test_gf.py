import random

import pytest

from jrx_model import gf


def test_alpha_is_primitive():
    values = {gf.alpha_power(exponent) for exponent in range(gf.ORDER)}
    assert len(values) == gf.ORDER
    assert 0 not in values
    assert gf.alpha_power(gf.ORDER) == 1


def test_reduction_polynomial():
    assert gf.alpha_power(10) == 0x009
    assert gf.multiply(0x200, gf.ALPHA) == 0x009


def test_table_multiply_matches_bitwise():
    rng = random.Random(11)
    pairs = [(rng.randrange(gf.SIZE), rng.randrange(gf.SIZE)) for _ in range(5000)]
    pairs += [(0, 0x3FF), (0x3FF, 0x3FF), (1, 0x2A5), (0x200, 0x200)]
    for a, b in pairs:
        assert gf.multiply(a, b) == gf.multiply_bitwise(a, b)


def test_inverse_of_every_element():
    for a in range(1, gf.SIZE):
        assert gf.multiply(a, gf.inverse(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.inverse(0)


def test_power_against_repeated_multiply():
    rng = random.Random(12)
    for _ in range(50):
        a = rng.randrange(1, gf.SIZE)
        expected = 1
        for exponent in range(40):
            assert gf.power(a, exponent) == expected
            expected = gf.multiply(expected, a)
        assert gf.power(a, -1) == gf.inverse(a)
    assert gf.power(0, 0) == 1
    assert gf.power(0, 5) == 0


def test_evaluate_horner():
    coefficients = [3, 0, 7, 1]
    x = 0x155
    expected = 3 ^ gf.multiply(7, gf.power(x, 2)) ^ gf.power(x, 3)
    assert gf.evaluate(coefficients, x) == expected
