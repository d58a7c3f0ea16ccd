import random

import pytest

from jrx_model import gf, rs


def random_codeword(rng):
    return rs.encode([rng.randrange(gf.SIZE) for _ in range(rs.K)])


def add_errors(codeword, positions, rng):
    received = list(codeword)
    values = {}
    for position in positions:
        value = rng.randrange(1, gf.SIZE)
        received[rs.position_of(position)] ^= value
        values[position] = value
    return received, values


def direct_syndromes(received):
    result = []
    for i in range(rs.PARITY):
        total = 0
        for index, symbol in enumerate(received):
            total ^= gf.multiply(symbol, gf.alpha_power(i * rs.position_of(index)))
        result.append(total)
    return result


def polynomial_product(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= gf.multiply(x, y)
    return product


@pytest.fixture
def rng():
    return random.Random(20)


def test_generator_roots():
    assert len(rs.GENERATOR) == rs.PARITY + 1
    assert rs.GENERATOR[-1] == 1
    for i in range(rs.PARITY):
        assert gf.evaluate(rs.GENERATOR, gf.alpha_power(i)) == 0
    assert gf.evaluate(rs.GENERATOR, gf.alpha_power(rs.PARITY)) != 0


def test_encoder_is_systematic(rng):
    message = [rng.randrange(gf.SIZE) for _ in range(rs.K)]
    codeword = rs.encode(message)
    assert len(codeword) == rs.N
    assert codeword[:rs.K] == message
    assert rs.syndromes(codeword) == [0] * rs.PARITY
    assert direct_syndromes(codeword) == [0] * rs.PARITY


def test_encoder_is_linear(rng):
    first = [rng.randrange(gf.SIZE) for _ in range(rs.K)]
    second = [rng.randrange(gf.SIZE) for _ in range(rs.K)]
    total = [a ^ b for a, b in zip(first, second)]
    expected = [a ^ b for a, b in zip(rs.encode(first), rs.encode(second))]
    assert rs.encode(total) == expected


def test_encoder_rejects_wrong_length():
    with pytest.raises(ValueError):
        rs.encode([0] * (rs.K - 1))


def test_four_symbol_horner_matches_direct(rng):
    received = [rng.randrange(gf.SIZE) for _ in range(rs.N)]
    trace = rs.syndrome_trace(received)
    assert len(trace) == rs.N // rs.SYMBOLS_PER_STEP
    assert trace[-1] == direct_syndromes(received)


def test_single_error_syndromes(rng):
    codeword = random_codeword(rng)
    for position in (543, 0, 30, 29):
        received, values = add_errors(codeword, [position], rng)
        expected = [gf.multiply(values[position], gf.alpha_power(i * position)) for i in range(rs.PARITY)]
        assert rs.syndromes(received) == expected


def test_ribm_initial_values():
    syndrome_values = list(range(1, rs.PARITY + 1))
    state = rs.ribm_initial(syndrome_values)
    assert len(state.delta) == rs.POSITIONS == 46
    assert state.delta[:rs.PARITY] == syndrome_values
    assert state.delta[rs.PARITY:3 * rs.T] == [0] * (3 * rs.T - rs.PARITY)
    assert state.delta[3 * rs.T] == 1
    assert state.theta == state.delta
    assert (state.gamma, state.k) == (1, 0)


def test_degree():
    assert rs.degree([1, 0, 0]) == 0
    assert rs.degree([0, 0, 1, 0]) == 2
    assert rs.degree([5, 0, 0x3FF]) == 2
    assert rs.degree([0, 0]) == -1


def test_ribm_without_errors():
    states = rs.ribm([0] * rs.PARITY)
    assert len(states) == rs.PARITY + 1
    final = states[-1]
    assert rs.locator_of(final) == [1] + [0] * rs.T
    assert rs.evaluator_of(final) == [0] * rs.T
    assert final.k == rs.PARITY


@pytest.mark.parametrize("count", [1, 2, 7, 15])
def test_ribm_locator_and_evaluator(rng, count):
    for _ in range(4):
        positions = rng.sample(range(rs.N), count)
        received, _ = add_errors(random_codeword(rng), positions, rng)
        syndrome_values = rs.syndromes(received)
        final = rs.ribm(syndrome_values)[-1]
        locator = rs.locator_of(final)
        assert rs.locator_length(final) == count
        assert final.k == rs.PARITY - 2 * count
        assert rs.degree(locator) == count

        expected = [1]
        for position in positions:
            expected = polynomial_product(expected, [1, gf.alpha_power(position)])
        scale = locator[0]
        assert locator[:count + 1] == [gf.multiply(scale, c) for c in expected]

        # the evaluator is the upper half of the key equation product
        product = polynomial_product(locator, syndrome_values)
        product += [0] * (rs.PARITY + rs.T - len(product))
        assert rs.evaluator_of(final) == product[rs.PARITY:rs.PARITY + rs.T]
        assert final.delta[2 * rs.T + 1:] == [0] * rs.T


@pytest.mark.parametrize("count", range(16))
def test_decoder_corrects_up_to_fifteen(rng, count):
    for trial in range(6):
        codeword = random_codeword(rng)
        if trial == 0:
            positions = rng.sample(range(rs.N), count)
        elif trial == 1:
            positions = ([543, 0] + rng.sample(range(1, 543), count))[:count]
        elif trial == 2:
            positions = rng.sample(range(rs.PARITY), count)
        elif trial == 3:
            positions = rng.sample(range(rs.PARITY, rs.N), count)
        elif trial == 4:
            start = rng.randrange(rs.N - count + 1)
            positions = list(range(start, start + count))
        else:
            positions = rng.sample(range(rs.N), count)
        received, values = add_errors(codeword, positions, rng)
        result = rs.decode(received)
        assert not result.fail
        assert result.corrected == count
        assert result.roots == sorted(positions, reverse=True)
        assert result.values == [values[position] for position in result.roots]
        assert result.output == codeword


def test_forney_formula_by_hand(rng):
    codeword = random_codeword(rng)
    positions = [543, 300, 0]
    received, values = add_errors(codeword, positions, rng)
    final = rs.ribm(rs.syndromes(received))[-1]
    locator = rs.locator_of(final)
    evaluator = rs.evaluator_of(final)
    for position in positions:
        x = gf.alpha_power(-position)
        derivative = gf.evaluate([locator[j] if j % 2 else 0 for j in range(1, len(locator))], x)
        value = gf.divide(gf.multiply(gf.power(x, 29), gf.evaluate(evaluator, x)), derivative)
        assert value == values[position]
        assert rs.forney(evaluator, locator, position) == values[position]


def test_more_than_fifteen_is_never_silently_wrong(rng):
    flagged = 0
    trials = 0
    for count in (16, 17, 20, 30, 60, 200):
        for _ in range(8):
            codeword = random_codeword(rng)
            received, _ = add_errors(codeword, rng.sample(range(rs.N), count), rng)
            result = rs.decode(received)
            trials += 1
            if result.fail:
                flagged += 1
                assert result.output == received
                assert result.corrected == 0
            else:
                assert result.output != codeword
                assert rs.syndromes(result.output) == [0] * rs.PARITY
    assert flagged == trials


def test_root_outside_the_shortened_code_fails(rng):
    syndrome_values = [0] * rs.PARITY
    for position, value in ((700, 0x123), (12, 0x0F0)):
        for i in range(rs.PARITY):
            syndrome_values[i] ^= gf.multiply(value, gf.alpha_power(i * position))
    solution = rs.solve(syndrome_values)
    assert solution.length == 2
    assert solution.roots == [12]
    assert solution.fail
    assert solution.corrected == 0


@pytest.mark.parametrize("cells, passes, cycles", [
    (12, 4, 120), (15, 4, 120), (16, 3, 90), (22, 3, 90), (23, 2, 60), (24, 2, 60),
])
def test_kes_schedule(cells, passes, cycles):
    row = rs.kes_schedule(cells)
    assert (row["passes"], row["cycles"]) == (passes, cycles)
    assert row["fits"]


def test_kes_schedule_limits():
    assert rs.kes_schedule(12)["cycles_with_setup"] == 124
    for cells in (11, 25):
        with pytest.raises(ValueError):
            rs.kes_schedule(cells)


@pytest.mark.parametrize("cells, span, needed", [
    (12, rs.LINE_RATE_SPAN, 419), (12, rs.FULL_RATE_SPAN, 403),
    (24, rs.LINE_RATE_SPAN, 359), (24, rs.FULL_RATE_SPAN, 343),
])
def test_buffer_delay_needed(cells, span, needed):
    assert rs.buffer_delay_needed(cells, span) == needed


def test_buffer_delay_covers_every_array():
    worst = max(rs.buffer_delay_needed(cells, span)
                for cells in range(12, 25) for span in (rs.LINE_RATE_SPAN, rs.FULL_RATE_SPAN))
    assert rs.BUFFER_DELAY == worst + rs.BUFFER_MARGIN
    assert rs.BUFFER_DELAY < rs.BUFFER_ENTRIES
    assert rs.DECODER_LATENCY == 426


def test_failed_codeword_with_roots_leaves_as_received(rng):
    found = 0
    for _ in range(200):
        codeword = random_codeword(rng)
        received, _ = add_errors(codeword, rng.sample(range(rs.N), 16), rng)
        result = rs.decode(received)
        assert result.fail
        assert result.output == received
        found += len(result.roots) > 0
        if found >= 3:
            break
    assert found >= 3
