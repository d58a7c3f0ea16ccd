import math
from dataclasses import dataclass, field

from . import gf

N = 544
K = 514
PARITY = N - K
T = PARITY // 2
POSITIONS = 3 * T + 1
SYMBOLS_PER_STEP = 4
KES_BUDGET = 137
KES_SETUP = 4

# symbol buffer and corrector timing, in core cycles
GROUPS = N // SYMBOLS_PER_STEP
LINE_RATE_SPAN = 152
FULL_RATE_SPAN = GROUPS
SEARCH_PIPELINE = 7
CHIEN_LEAD = GROUPS + SEARCH_PIPELINE
BUFFER_MARGIN = 5
BUFFER_DELAY = 424
BUFFER_ENTRIES = 512
DECODER_LATENCY = BUFFER_DELAY + 2


def position_of(index):
    return N - 1 - index


def _generator():
    polynomial = [1]
    for i in range(PARITY):
        root = gf.alpha_power(i)
        product = [0] * (len(polynomial) + 1)
        for degree, coefficient in enumerate(polynomial):
            product[degree] ^= gf.multiply(coefficient, root)
            product[degree + 1] ^= coefficient
        polynomial = product
    return polynomial


GENERATOR = _generator()


def encode(message):
    if len(message) != K:
        raise ValueError(f"message must hold {K} symbols, not {len(message)}")
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for degree in range(PARITY - 1, 0, -1):
            remainder[degree] = remainder[degree - 1] ^ gf.multiply(feedback, GENERATOR[degree])
        remainder[0] = gf.multiply(feedback, GENERATOR[0])
    return list(message) + remainder[::-1]


def syndrome_trace(received):
    if len(received) != N:
        raise ValueError(f"codeword must hold {N} symbols, not {len(received)}")
    trace = []
    accumulators = [0] * PARITY
    for start in range(0, N, SYMBOLS_PER_STEP):
        group = received[start:start + SYMBOLS_PER_STEP]
        for i in range(PARITY):
            value = gf.multiply(accumulators[i], gf.alpha_power(SYMBOLS_PER_STEP * i))
            for offset, symbol in enumerate(group):
                weight = gf.alpha_power(i * (SYMBOLS_PER_STEP - 1 - offset))
                value ^= gf.multiply(symbol, weight)
            accumulators[i] = value
        trace.append(list(accumulators))
    return trace


def syndromes(received):
    return syndrome_trace(received)[-1]


@dataclass
class KeyEquationState:
    delta: list
    theta: list
    gamma: int
    k: int


def ribm_initial(syndrome_values):
    delta = list(syndrome_values) + [0] * (POSITIONS - PARITY)
    delta[3 * T] = 1
    return KeyEquationState(delta=delta, theta=list(delta), gamma=1, k=0)


def ribm_step(state):
    discrepancy = state.delta[0]
    shifted = state.delta[1:] + [0]
    delta = [
        gf.multiply(state.gamma, shifted[i]) ^ gf.multiply(discrepancy, state.theta[i])
        for i in range(POSITIONS)
    ]
    if discrepancy != 0 and state.k >= 0:
        return KeyEquationState(delta=delta, theta=shifted, gamma=discrepancy, k=-state.k - 1)
    return KeyEquationState(delta=delta, theta=list(state.theta), gamma=state.gamma, k=state.k + 1)


def ribm(syndrome_values):
    states = [ribm_initial(syndrome_values)]
    for _ in range(PARITY):
        states.append(ribm_step(states[-1]))
    return states


def locator_of(state):
    return state.delta[T:2 * T + 1]


def evaluator_of(state):
    return state.delta[0:T]


def locator_length(state):
    return (PARITY - state.k) // 2


def degree(polynomial):
    for index in range(len(polynomial) - 1, -1, -1):
        if polynomial[index]:
            return index
    return -1


def chien(locator):
    return [position for position in range(N - 1, -1, -1)
            if gf.evaluate(locator, gf.alpha_power(-position)) == 0]


def odd_part(locator, x):
    return gf.evaluate([c if j % 2 else 0 for j, c in enumerate(locator)], x)


def forney(evaluator, locator, position):
    x = gf.alpha_power(-position)
    denominator = odd_part(locator, x)
    if denominator == 0:
        return 0
    numerator = gf.multiply(gf.power(x, PARITY), gf.evaluate(evaluator, x))
    return gf.divide(numerator, denominator)


@dataclass
class Solution:
    syndromes: list
    states: list
    locator: list
    evaluator: list
    k: int
    length: int
    roots: list
    values: list
    corrected: int
    fail: bool


@dataclass
class DecodeResult(Solution):
    output: list = field(default_factory=list, repr=False)


def solve(syndrome_values):
    states = ribm(syndrome_values)
    final = states[-1]
    locator = locator_of(final)
    evaluator = evaluator_of(final)
    length = locator_length(final)
    roots = chien(locator)
    values = [forney(evaluator, locator, position) for position in roots]

    # the locator length from k stands for the degree, so a locator that outgrows
    # its 16 coefficients is caught although their highest one is not
    fail = length > T or len(roots) != length

    return Solution(
        syndromes=list(syndrome_values),
        states=states,
        locator=locator,
        evaluator=evaluator,
        k=final.k,
        length=length,
        roots=roots,
        values=values,
        corrected=0 if fail else len(roots),
        fail=fail,
    )


def decode(received):
    solution = solve(syndromes(received))
    output = list(received)
    # a failed codeword leaves exactly as received, even where roots were found
    if not solution.fail:
        for position, value in zip(solution.roots, solution.values):
            output[position_of(position)] ^= value
    return DecodeResult(**vars(solution), output=output)


def kes_schedule(cells, setup=KES_SETUP):
    if not 12 <= cells <= 24:
        raise ValueError(f"KES_CELLS must lie in 12..24, not {cells}")
    passes = math.ceil(POSITIONS / cells)
    cycles = PARITY * passes
    return {
        "cells": cells,
        "passes": passes,
        "cycles": cycles,
        "cycles_with_setup": cycles + setup,
        "fits": cycles + setup <= KES_BUDGET,
    }


def buffer_delay_needed(cells, span):
    """Least symbol buffer delay at which the search of a codeword whose groups span
    the given cycles ends before its first group is read."""
    return span + kes_schedule(cells)["cycles_with_setup"] + CHIEN_LEAD
