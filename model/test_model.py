#!/usr/bin/env python3
"""Unit checks of the model's arithmetic helpers and map checks."""

import math
import random

from ofdmrx_model import (MapTable, ST_MAP_EARLY, ST_MAP_FULL, ST_MAP_LATE, ST_MAP_MALFORMED, ST_MAP_ORDER,
                          phasor, reference_signs, rnd, s16, sat, usat, vector_angle)

TURN = 65536


def test_rounding():
    assert rnd(5, 0) == 5 and rnd(-5, 0) == -5
    assert rnd(6, 2) == 2 and rnd(5, 2) == 1 and rnd(-6, 2) == -1 and rnd(-7, 2) == -2
    assert rnd(-1, 1) == 0 and rnd(1, 1) == 1
    assert sat(2048, 12) == 2047 and sat(-2049, 12) == -2048 and sat(-2048, 12) == -2048
    assert sat(16, 5) == 15 and sat(-17, 5) == -16
    assert usat(256, 8) == 255 and usat(-1, 8) == 0 and usat(255, 8) == 255
    assert s16(0x8000) == -32768 and s16(0x17FFF) == 32767 and s16(-1) == -1


def test_vectoring_cordic():
    # The last angle step is one unit and the shifts truncate, so the error
    # grows as the correlation gets small: we allow 4 + 40,000 / |C| units.
    generator = random.Random(7)
    for _ in range(5000):
        magnitude = generator.uniform(4096, 46000)
        angle = generator.uniform(-math.pi, math.pi)
        ci, cq = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
        expected = math.atan2(cq, ci) * TURN / (2 * math.pi)
        error = (vector_angle(ci, cq) - expected + TURN / 2) % TURN - TURN / 2
        assert abs(error) <= 4 + 40000 / magnitude, (ci, cq, error)
    assert vector_angle(65535, -65536) == 57345 and vector_angle(-65536, -65536) == 40959


def test_rotation_cordic():
    for phase in range(0, TURN, 7):
        c, s = phasor(phase)
        angle = phase * 2 * math.pi / TURN
        assert abs(c - 1024 * math.cos(angle)) <= 2.5 and abs(s - 1024 * math.sin(angle)) <= 2.5, phase
    assert phasor(0) == (1024, 0) and phasor(16384) == (0, 1024)
    assert phasor(32768) == (-1024, 0) and phasor(49152) == (0, -1024)


def test_prbs():
    # x^11 + x^9 + 1 from all ones: eleven ones, then bit n is bit n-11 xor bit n-9
    bits = [1 if sign < 0 else 0 for sign in reference_signs(0x7FF)]
    assert bits[:20] == [1] * 11 + [0] * 9
    for n in range(11, 200):
        assert bits[n] == bits[n - 11] ^ bits[n - 9]


def send(table, number, codes=(2,) * 50, last_at=7, first_at=0, beats=8):
    faults = []
    words = [number] + [sum(codes[8 * b + g] << (4 * g) for g in range(8)) for b in range(6)]
    words.append(codes[48] | codes[49] << 4)
    for index in range(beats):
        faults += table.beat(index == first_at, index == last_at, words[index])
    return faults


def test_map_checks():
    table = MapTable(10)
    assert send(table, 9) == [(ST_MAP_LATE, True)]
    assert send(table, 26) == [(ST_MAP_EARLY, True)]
    assert send(table, 12) == []
    assert send(table, 12) == [(ST_MAP_ORDER, True)]
    assert send(table, 11) == [(ST_MAP_ORDER, True)]
    assert send(table, 13) == [] and send(table, 14) == [] and send(table, 15) == []
    assert send(table, 16) == [(ST_MAP_FULL, True)]
    assert send(table, 17, last_at=5, beats=6) == [(ST_MAP_MALFORMED, True)]
    assert table.beat(0, 0, 0) == []
    assert send(table, 17, codes=(9,) * 50) == [(ST_MAP_MALFORMED, True)]

    table.swap(13)
    assert [number for number, _ in table.pending] == [14, 15] and table.active == [2] * 50
    assert table.next == 14
    assert send(table, 16) == []
    assert table.beat(0, 0, 0) == [(ST_MAP_MALFORMED, True)]
    assert table.beat(0, 1, 0) == []
    assert send(table, 20, beats=3) == []
    assert send(table, 17) == [(ST_MAP_MALFORMED, True)]
    assert [number for number, _ in table.pending] == [14, 15, 16, 17]

    wrap = MapTable(254)
    assert send(wrap, 1) == [] and send(wrap, 255) == [(ST_MAP_ORDER, True)]
    wrap.swap(255)
    assert wrap.pending and wrap.next == 0


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_"):
            test()
            print(f"{name}: ok")
