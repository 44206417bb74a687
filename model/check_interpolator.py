#!/usr/bin/env python3
"""Checks the model's interpolator for every tap count, spacing and offset."""

import sys

from coefficients import coefficient_table, table_rows
from ofdmrx_model import SUBCARRIERS, interpolate, window_plan

# Pilots that lie exactly on a line across the full rotated-pilot range must
# come back within one LSB at every subcarrier. For pilots rounded to the LSB
# we allow that rounding too, weighted by the row (up to 2.9 at an edge row).
BOUND = 1.0
EXACT_RAMPS = [(-2800, 7), (2797, -7), (-1000, 3), (1234, 0), (0, 1)]
ROUNDED_RAMPS = [(-2897, 7.25), (0.5, 1.125), (-100.25, -0.3), (2000.5, -5.5)]


def ramp(base, slope, k):
    return base + slope * k


def check_linear(taps, spacing, offset, table):
    """Worst error in LSB beyond the allowance of each row."""
    pilots, plan = window_plan(spacing, offset, taps)
    worst = 0.0
    for ramps, exact in ((EXACT_RAMPS, True), (ROUNDED_RAMPS, False)):
        for (base_i, slope_i), (base_q, slope_q) in zip(ramps, ramps[1:] + ramps[:1]):
            rotated = [(round(ramp(base_i, slope_i, p)), round(ramp(base_q, slope_q, p))) for p in pilots]
            for k in range(SUBCARRIERS):
                first, row = plan[k]
                allowance = 0 if exact else 0.5 * sum(abs(w) for w in table[row]) / 1024
                h_i, h_q = interpolate(rotated, table, first, row, taps)
                error = max(abs(h_i - ramp(base_i, slope_i, k)), abs(h_q - ramp(base_q, slope_q, k)))
                worst = max(worst, error - allowance)
    return worst


def check_windows(taps, spacing, offset):
    pilots, plan = window_plan(spacing, offset, taps)
    for k, (first, row) in enumerate(plan):
        if not (0 <= first and first + taps <= len(pilots) and 0 <= row < table_rows(taps)):
            return f"subcarrier {k}: window {first} row {row} leaves the symbol's pilots"
        if pilots[first + taps - 1] > SUBCARRIERS - 1:
            return f"subcarrier {k}: window reaches past subcarrier 799"
    return None


def occupancy(taps, spacing, offsets):
    """Most entries in the delay line with symbols back to back at full rate."""
    arrival = 0
    last_exit = -1
    exits = []
    for offset in offsets:
        pilots, plan = window_plan(spacing, offset, taps)
        base = arrival
        for k in range(SUBCARRIERS):
            ready = base + max(k, pilots[plan[k][0] + taps - 1])
            last_exit = max(ready, last_exit + 1)
            exits.append(last_exit)
        arrival += SUBCARRIERS
    # entry n is in the line from its arrival (cycle n) to its exit, both included
    return max(exit_cycle - n + 1 for n, exit_cycle in enumerate(exits))


def main(argv):
    # The check must fail when the table is built for D + 1.
    wrong = "--wrong-spacing" in argv
    failures = 0
    for taps in range(2, 6):
        worst_error = 0.0
        worst_depth = 0
        for spacing in range(2, 13):
            table = coefficient_table(spacing + 1 if wrong else spacing, taps)
            for offset in range(spacing):
                problem = check_windows(taps, spacing, offset)
                error = check_linear(taps, spacing, offset, table)
                depth = occupancy(taps, spacing, [offset, spacing - 1, offset])
                worst_error = max(worst_error, error)
                worst_depth = max(worst_depth, depth)
                if problem:
                    print(f"N={taps} D={spacing} o={offset}: {problem}")
                if error > BOUND:
                    print(f"N={taps} D={spacing} o={offset}: linear channel off by {error:.2f} LSB beyond rounding")
                if depth > 12 * taps:
                    print(f"N={taps} D={spacing} o={offset}: delay line needs {depth} entries")
                failures += bool(problem) + (error > BOUND) + (depth > 12 * taps)
        print(f"N={taps}: worst linear error {worst_error:.2f} LSB beyond pilot rounding (bound {BOUND}), "
              f"delay line {worst_depth} entries (limit {12 * taps})")
    print("interpolator check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
