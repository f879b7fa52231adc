"""Checks of the reference model against the transmitter's equations."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import mimo_model as model  # noqa: E402


def transmit(streams, mix, hop_angle):
    """ATSC 3.0 precoding order: combine the streams, then rotate the second transmit output."""
    x0 = mix[0][0] * streams[0] + mix[0][1] * streams[1]
    x1 = cmath.exp(1j * hop_angle) * (mix[1][0] * streams[0] + mix[1][1] * streams[1])
    return x0, x1


def registers_for(mix, hop_angle, const, factor):
    registers = model.Registers()
    registers.const1, registers.const2 = const
    registers.combine = [int(round(256 * mix[row][stream] * factor)) for row in range(2) for stream in range(2)]
    registers.hop_cos[0] = int(round(256 * math.cos(hop_angle)))
    registers.hop_sin[0] = int(round(256 * math.sin(hop_angle)))
    registers.scale1 = registers.scale2 = 4000
    return registers


def decide(llrs, const):
    """Hard decisions from the LLR signs of both streams."""
    bits = []
    for stream in range(2):
        width = 2 * (const[stream] + 1)
        bits.append([1 if llr < 0 else 0 for llr in llrs[8 * stream:8 * stream + width]])
    return bits


def test_precoding_order():
    # H = I, C = [1 1; 1 -1]/sqrt(2), a 90 degree hop and streams (1+j, 1+j): the transmitter sends
    # (sqrt(2)(1+j), 0), and detection must return both points, not stream 2 turned by 90 degrees
    mix = [[1 / math.sqrt(2), 1 / math.sqrt(2)], [1 / math.sqrt(2), -1 / math.sqrt(2)]]
    hop = math.pi / 2
    amplitude = 100.0
    x0, x1 = transmit([1 + 1j, 1 + 1j], mix, hop)
    assert abs(x0 - math.sqrt(2) * (1 + 1j)) < 1e-9 and abs(x1) < 1e-9
    received = [(int(round(amplitude * v.real)), int(round(amplitude * v.imag))) for v in (x0, x1)]
    channel = [(4 * 64, 0), (0, 0), (0, 0), (4 * 64, 0)]
    registers = registers_for(mix, hop, (0, 0), amplitude / 64)
    llrs = model.detect(tuple(received), channel, 0, registers)
    # QPSK point +1 on an axis is level index 1, Gray bit 1
    assert decide(llrs, (0, 0)) == [[1, 1], [1, 1]]


def test_decisions_follow_transmitted_bits():
    rng = random.Random(11)
    norm = [1 / math.sqrt(2), 1 / math.sqrt(10), 1 / math.sqrt(42), 1 / math.sqrt(170)]
    errors = 0
    total = 0
    for trial in range(400):
        const = (rng.randrange(4), rng.randrange(4))
        theta = rng.uniform(0, math.pi)
        hop = rng.uniform(-math.pi, math.pi)
        mix = [[math.cos(theta), math.sin(theta)], [math.sin(theta), -math.cos(theta)]]
        h = [[complex(rng.gauss(0, 0.5), rng.gauss(0, 0.5)) for _ in range(2)] for _ in range(2)]
        if abs(h[0][0] * h[1][1] - h[0][1] * h[1][0]) < 0.3:
            continue
        indices = [(rng.randrange(2 << c), rng.randrange(2 << c)) for c in const]
        points = [complex(2 * i - (2 << c) + 1, 2 * q - (2 << c) + 1) * norm[c]
                  for (i, q), c in zip(indices, const)]
        x0, x1 = transmit(points, mix, hop)
        received = tuple((model.sat(round(500 * (h[r][0] * x0 + h[r][1] * x1).real), 12),
                          model.sat(round(500 * (h[r][0] * x0 + h[r][1] * x1).imag), 12)) for r in range(2))
        channel = [(model.sat(round(4 * 75 * h[r][t].real), 10), model.sat(round(4 * 75 * h[r][t].imag), 10))
                   for r in range(2) for t in range(2)]
        registers = model.Registers()
        registers.const1, registers.const2 = const
        factor = 500 / 75
        registers.combine = [int(round(256 * mix[row][s] * norm[const[s]] * factor))
                             for row in range(2) for s in range(2)]
        registers.hop_cos[0] = int(round(256 * math.cos(hop)))
        registers.hop_sin[0] = int(round(256 * math.sin(hop)))
        llrs = model.detect(received, channel, 0, registers)
        for stream, bits in enumerate(decide(llrs, const)):
            expected = model.candidate_bits(indices[stream][0], indices[stream][1], const[stream] + 1)
            total += len(bits)
            errors += sum(1 for a, b in zip(bits, expected) if a != b)
    assert total > 2000
    assert errors <= total // 200


RECIPROCAL_ERROR = 1.1e-4


def reciprocal_error(value):
    inverse, power, _ = model.reciprocal(value)
    return abs(inverse * 2.0 ** (-30 - 2 * power) * value - 1)


def test_reciprocal_accuracy():
    # each mantissa at p = 3, one below the step at which it rounds up, where its error peaks
    for mantissa in range(1 << 14, 1 << 16):
        assert reciprocal_error(mantissa * 64 + 31) < RECIPROCAL_ERROR
    rng = random.Random(3)
    for _ in range(2000):
        assert reciprocal_error(rng.randrange(1, 1 << rng.randrange(1, 51))) < RECIPROCAL_ERROR
    assert reciprocal_error(67426058239) < RECIPROCAL_ERROR
    assert model.reciprocal(0) == (0, 0, 0)


def test_three_tap_separation_is_centred():
    # one path with a linear phase across the band and h01 = 0: the three-tap estimate has no offset and no
    # false second-transmitter entry, where a pair average would be rotated by half the pair spacing
    registers = model.Registers()
    registers.pilot_gain = 4096
    step = 2 * math.pi * 16 / 8192 * 16
    pilots = [100 * cmath.exp(1j * step * n) for n in range(3)]
    values = [(int(round(p.real)), int(round(p.imag))) for p in pilots]
    h0_i, h1_i = model.separate(values[0][0], values[1][0], values[2][0], 1, 1024)
    h0_q, h1_q = model.separate(values[0][1], values[1][1], values[2][1], 1, 1024)
    centre = pilots[1] / 4
    assert abs(complex(h0_i, h0_q) - centre) < 1.5
    assert abs(complex(h1_i, h1_q)) < 1.5
    # the same check on the pair form (the last-pilot edge rule) shows the offset it is there to catch
    pair_i, false_i = model.separate(values[0][0], values[1][0], None, 1, 1024)
    pair_q, false_q = model.separate(values[0][1], values[1][1], None, 1, 1024)
    assert abs(complex(pair_i, pair_q) - centre) > 1.5
    assert abs(complex(false_i, false_q)) > 1.5


def test_llr_clamp_is_symmetric():
    for rounded, expected in ((-40, -31), (-33, -31), (-32, -31), (-31, -31), (-30, -30), (0, 0), (30, 30),
                              (31, 31), (32, 31), (40, 31)):
        assert model.clamp_llr(rounded) == expected

    # Real cells through a flat channel at 256QAM, with a scale that brings the last pair near 32. Every
    # LLR must be its rounded value clamped, and the values around both ends must all occur.
    rng = random.Random(5)
    registers = model.Registers()
    registers.scale1 = registers.scale2 = 900
    channel = [(160, 48), (-36, 100), (56, -80), (152, 28)]
    heff = model.effective_channel(channel, 256, 0, registers.combine)
    seen = set()
    for trial in range(300):
        points = [complex(2 * rng.randrange(16) - 15, 2 * rng.randrange(16) - 15) for _ in range(2)]
        received = []
        for path in range(2):
            v = sum(complex(*heff[path][stream]) * points[stream] for stream in range(2))
            v += complex(rng.gauss(0, 2), rng.gauss(0, 2))
            received.append((int(round(v.real)), int(round(v.imag))))
        rounded = model.rounded_llrs(tuple(received), channel, 0, registers)
        llrs = model.detect(tuple(received), channel, 0, registers)
        assert llrs == [min(31, max(-31, value)) for value in rounded]
        assert -32 not in llrs
        seen.update(value for value in rounded if value in (-33, -32, -31, 31, 32))
    assert seen == {-33, -32, -31, 31, 32}


def test_sat_keeps_twos_complement_range():
    assert model.sat(-33, 6) == -32
    assert model.sat(-32, 6) == -32
    assert model.sat(32, 6) == 31
    assert model.sat(-200, 8) == -128
    # pilot separation still reaches the most negative 8-bit entry
    assert model.separate(None, -4095, None, 1, 4095) == (-128, 0)
