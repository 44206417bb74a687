"""Lagrange coefficient tables for the ofdmrx interpolator."""

import itertools
from fractions import Fraction

ONE = 1024
COEF_MIN = -2048
COEF_MAX = 2047
ROW_BIAS = 11


def table_rows(taps):
    return 12 * taps + 11


def lagrange(x, nodes):
    weights = {}
    for i in nodes:
        weight = Fraction(1)
        for m in nodes:
            if m != i:
                weight *= Fraction(x - m, i - m)
        weights[i] = weight
    return weights


def quantize(weights, x):
    # Among floor and ceiling choices, keep the sum at exactly 1.0 and then the
    # first moment as close to x as we can, so linear channels come out right.
    nodes = sorted(weights)
    choices = []
    for i in nodes:
        scaled = weights[i] * ONE
        low = scaled.numerator // scaled.denominator
        choices.append((low,) if low == scaled else (low, low + 1))
    best = None
    for values in itertools.product(*choices):
        if sum(values) != ONE:
            continue
        moment = abs(sum(v * i for v, i in zip(values, nodes)) - x * ONE)
        spread = sum((v - weights[i] * ONE) ** 2 for v, i in zip(values, nodes))
        key = (moment, spread)
        if best is None or key < best[0]:
            best = (key, values)
    return dict(zip(nodes, best[1]))


def row_weights(t, spacing, taps):
    # Far outside the window, at the band edges, full-order weights grow past
    # s12 (2.8 for three taps at t = -11, D = 12). We then drop the pilot
    # farthest from the subcarrier until the row fits.
    # Rows that this spacing never selects are left at zero.
    if not -(spacing - 1) <= t <= taps * spacing - 1:
        return [0] * taps
    x = Fraction(t, spacing)
    nodes = list(range(taps))
    while True:
        quantized = quantize(lagrange(x, nodes), x)
        if all(COEF_MIN <= v <= COEF_MAX for v in quantized.values()):
            break
        nodes.remove(max(nodes, key=lambda i: (abs(x - i), i)))
    return [quantized.get(i, 0) for i in range(taps)]


def coefficient_table(spacing, taps):
    return [row_weights(row - ROW_BIAS, spacing, taps) for row in range(table_rows(taps))]


def coefficient_writes(spacing, taps, base=0x400):
    writes = []
    for row, weights in enumerate(coefficient_table(spacing, taps)):
        for tap, weight in enumerate(weights):
            writes.append((base + 32 * row + 4 * tap, weight & 0xFFF))
    return writes


if __name__ == "__main__":
    import sys

    spacing = int(sys.argv[1]) if len(sys.argv) > 1 else 12
    taps = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    for row, weights in enumerate(coefficient_table(spacing, taps)):
        print(f"{row:3d} t={row - ROW_BIAS:4d} " + " ".join(f"{w:6d}" for w in weights))
