"""Write the bench's case files into tests/cases/ from the reference model.

Each case is a list of input cells, with bench controls, run through the model to give the expected outputs.
The streams keep the upstream order rule of the specification: every pilot of symbol n+Dy-1 comes before any
data cell of symbol n, and every data cell of symbol n before any pilot of symbol n+Dy+1.
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mimo_model as model  # noqa: E402

CTL_CELL = 0
CTL_RESET = 1
CTL_IDLE = 2
CTL_END = 15

PILOT_AMPLITUDE = 600.0
DATA_AMPLITUDE = 500.0
GAIN = 512
NORM = [1 / math.sqrt(2), 1 / math.sqrt(10), 1 / math.sqrt(42), 1 / math.sqrt(170)]


class Channel:
    """A two-tap 2x2 channel that drifts slowly over symbols."""

    def __init__(self, rng, delay=3.0, drift=0.002, fft_size=8192, kind="fading"):
        self.kind = kind
        self.taps = [[[complex(rng.gauss(0, 0.45), rng.gauss(0, 0.45)) for _ in range(2)]
                      for _ in range(2)] for _ in range(2)]
        self.delay = delay
        self.drift = drift
        self.fft_size = fft_size

    def at(self, carrier, symbol):
        if self.kind == "zero":
            return [[0j, 0j], [0j, 0j]]
        phase = cmath.exp(-2j * math.pi * carrier * self.delay / self.fft_size)
        turn = cmath.exp(2j * math.pi * self.drift * symbol)
        h = [[self.taps[0][r][t] + 0.5 * self.taps[1][r][t] * phase * turn for t in range(2)]
             for r in range(2)]
        if self.kind == "rank_one":
            h = [[h[r][0], h[r][0]] for r in range(2)]
        if self.kind == "one_path":
            h = [[h[0][0], h[0][1]], [0j, 0j]]
        return h


def quantize(value, bits=12):
    return model.sat(int(math.floor(value + 0.5)), bits)


class Stream:
    """Builds the input cells of one case."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cells = []
        self.dx = 4
        self.dy = 2
        self.last_column = 1727
        self.sign_pattern = 0
        self.const = [3, 3]
        self.combine_angle = math.pi / 4
        self.hop_angles = [0.0]
        self.noise = 1.5
        self.hop_index = 0
        self.channel = Channel(self.rng)
        self.next_ctl = CTL_CELL

    def add(self, tag, data):
        self.cells.append((self.next_ctl, tag, data))
        self.next_ctl = CTL_CELL

    def control(self, ctl):
        self.next_ctl = ctl

    def write(self, address, value):
        self.add(model.pack_tag(model.KIND_CONFIG), model.pack_config(address, value))

    def configure_pilots(self, dx, dy, last_column, sign_pattern=0, gain=GAIN):
        self.dx, self.dy, self.last_column, self.sign_pattern = dx, dy, last_column, sign_pattern
        dx_code = {4: 0, 8: 1, 16: 2}[dx]
        self.write(model.ADDR_PILOT_CFG, dx_code | ((1 if dy == 4 else 0) << 2))
        self.write(model.ADDR_LAST_COLUMN, last_column)
        self.write(model.ADDR_SIGN_PATTERN, sign_pattern)
        self.write(model.ADDR_PILOT_GAIN, gain)

    def combine_values(self):
        theta = self.combine_angle
        mix = [[math.cos(theta), math.sin(theta)], [math.sin(theta), -math.cos(theta)]]
        factor = DATA_AMPLITUDE * 4096 / (PILOT_AMPLITUDE * GAIN)
        values = []
        for row in range(2):
            for stream in range(2):
                values.append(int(round(256 * mix[row][stream] * NORM[self.const[stream]] * factor)))
        return mix, values

    def configure_detection(self, const1, const2, scale1=None, scale2=None, angle=None, hops=None):
        self.const = [const1, const2]
        if angle is not None:
            self.combine_angle = angle
        self.write(model.ADDR_CONSTELLATION, const1 | (const2 << 2))
        scale = {0: 400, 1: 1200, 2: 3000, 3: 6000}
        self.write(model.ADDR_LLR_SCALE1, scale1 if scale1 is not None else scale[const1])
        self.write(model.ADDR_LLR_SCALE2, scale2 if scale2 is not None else scale[const2])
        _, values = self.combine_values()
        for n, value in enumerate(values):
            self.write(model.ADDR_COMBINE + n, value & 0xFFF)
        if hops is not None:
            self.hop_angles = hops
            self.write(model.ADDR_HOP_LENGTH, len(hops) - 1)
            for n, angle_n in enumerate(hops):
                cos = int(round(256 * math.cos(angle_n))) & 0x3FF
                sin = int(round(256 * math.sin(angle_n))) & 0x3FF
                self.write(model.ADDR_HOP + n, cos | (sin << 16))

    def pilot_columns(self, symbol):
        return [c for c in range(self.last_column + 1) if c % self.dy == symbol % self.dy]

    def pilot(self, symbol, column):
        carrier = column * self.dx
        h = self.channel.at(carrier, symbol)
        flip = ((column // self.dy) & 1) ^ ((self.sign_pattern >> (symbol & 3)) & 1)
        sign = -1 if flip else 1
        reference = self.rng.randrange(2)
        values = []
        for r in range(2):
            v = PILOT_AMPLITUDE * (h[r][0] + sign * h[r][1]) * (-1 if reference else 1)
            v += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            values += [quantize(v.real), quantize(v.imag)]
        self.add(model.pack_tag(model.KIND_PILOT, carrier, symbol, 0, reference),
                 model.pack_received(values))

    def pilots(self, symbol, columns=None):
        for column in (columns if columns is not None else self.pilot_columns(symbol)):
            self.pilot(symbol, column)

    def data(self, symbol, carrier, first=0, points=None):
        if first:
            self.hop_index = 0
        angle = self.hop_angles[self.hop_index]
        self.hop_index = (self.hop_index + 1) % len(self.hop_angles)
        h = self.channel.at(carrier, symbol)
        mix, _ = self.combine_values()
        streams = []
        for stream in range(2):
            levels = 2 << self.const[stream]
            if points is None:
                i, q = self.rng.randrange(levels), self.rng.randrange(levels)
            else:
                i, q = points[stream]
            streams.append(complex(2 * i - (levels - 1), 2 * q - (levels - 1)) * NORM[self.const[stream]])
        x0 = mix[0][0] * streams[0] + mix[0][1] * streams[1]
        x1 = cmath.exp(1j * angle) * (mix[1][0] * streams[0] + mix[1][1] * streams[1])
        values = []
        for r in range(2):
            v = DATA_AMPLITUDE * (h[r][0] * x0 + h[r][1] * x1)
            v += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            values += [quantize(v.real), quantize(v.imag)]
        self.add(model.pack_tag(model.KIND_DATA, carrier, symbol, first), model.pack_received(values))

    def data_carriers(self, count, low=0, high=None):
        high = self.last_column * self.dx if high is None else high
        return sorted(self.rng.sample(range(low, high + 1), count))

    def symbols(self, start, count, data_per_symbol, first_symbol=None):
        """Pilots of each symbol, each followed by data of the symbol Dy-1 earlier."""
        for n in range(count):
            symbol = (start + n) & 0xFF
            self.pilots(symbol)
            data_symbol = (symbol - self.dy + 1) & 0xFF
            for m, carrier in enumerate(self.data_carriers(data_per_symbol)):
                self.data(data_symbol, carrier, first=int(m == 0 and data_symbol == first_symbol))

    def interleaved(self, symbol, carriers):
        """Pilots of symbol+Dy merged in carrier order with data of symbol (the order rule allows it)."""
        pilot_symbol = (symbol + self.dy) & 0xFF
        events = [(column * self.dx, 0, column) for column in self.pilot_columns(pilot_symbol)]
        events += [(carrier, 1, carrier) for carrier in carriers]
        for _, kind, value in sorted(events):
            if kind == 0:
                self.pilot(pilot_symbol, value)
            else:
                self.data(symbol, value)


def run_model(cells):
    demod = model.Demodulator()
    outputs = []
    for ctl, tag, data in cells:
        if ctl == CTL_RESET:
            demod.reset()
            outputs.append(None)
        result = demod.cell(data, tag)
        if result is not None:
            outputs.append(result)
    return outputs


def write_case(directory, name, stream, title):
    outputs = run_model(stream.cells)
    with open(os.path.join(directory, name + ".in.hex"), "w") as handle:
        handle.write("// %s: input cells {ctl, fft_tag, fft_data}\n" % title)
        handle.write("// generated by model/make_cases.py from the reference model; do not edit\n")
        for ctl, tag, data in stream.cells:
            handle.write("%020x\n" % ((ctl << 75) | (tag << 48) | data))
        handle.write("%020x\n" % (CTL_END << 75))
    with open(os.path.join(directory, name + ".exp.hex"), "w") as handle:
        handle.write("// %s: expected output cells {ctl, llr_tag, llr_data}\n" % title)
        handle.write("// generated by model/make_cases.py from the reference model; do not edit\n")
        for result in outputs:
            if result is None:
                handle.write("%032x\n" % (1 << 124))
                continue
            tag_word, data_word = model.pack_output(*result)
            handle.write("%032x\n" % ((tag_word << 96) | data_word))
        handle.write("%032x\n" % (CTL_END << 124))
    erased = sum(1 for r in outputs if r is not None and r[0]["erased"])
    print("%-14s %6d cells in, %5d out, %4d erased" % (name, len(stream.cells),
                                                      sum(1 for r in outputs if r is not None), erased))


def prime(stream, start, symbols=None):
    symbols = 2 * stream.dy if symbols is None else symbols
    for n in range(symbols):
        stream.pilots((start + n) & 0xFF)
    return (start + symbols) & 0xFF


def case_workload():
    s = Stream(1)
    s.configure_pilots(4, 2, 15)
    s.configure_detection(3, 3, hops=[0.0, 0.9, 2.1, -1.3])
    nxt = prime(s, 0)
    # sustained 256QAM: 96 data cells back to back, with the pilots that the order rule needs between symbols
    for n in range(6):
        symbol = (nxt + n) & 0xFF
        s.pilots(symbol)
        for m, carrier in enumerate(s.data_carriers(16)):
            s.data((symbol - 1) & 0xFF, carrier, first=int(n == 0 and m == 0))
    return s


def case_constellations():
    s = Stream(2)
    s.configure_pilots(4, 2, 11)
    s.configure_detection(3, 3)
    nxt = prime(s, 10)
    for c1 in range(4):
        for c2 in range(4):
            s.configure_detection(c1, c2, angle=[math.pi / 4, 0.3, 1.1, 0.0][(c1 + c2) % 4])
            for carrier in s.data_carriers(5):
                s.data((nxt - 1) & 0xFF, carrier)
    return s


def case_mixed():
    s = Stream(3)
    s.configure_pilots(8, 4, 23, sign_pattern=0b0110)
    s.configure_detection(1, 2, hops=[0.1 * n for n in range(16)])
    nxt = prime(s, 100)
    for n in range(5):
        symbol = (nxt + n) & 0xFF
        s.pilots(symbol)
        data_symbol = (symbol - 3) & 0xFF
        for m, carrier in enumerate(s.data_carriers(8)):
            s.data(data_symbol, carrier, first=int(m == 3 and n == 1))
        if n == 2:
            s.configure_detection(2, 1)
    return s


def case_band(dx, name_seed):
    """Full band (last column 1727) at Dy 2 and then Dy 4, last columns and the symbol wrap."""
    s = Stream(name_seed)
    s.noise = 1.0
    for dy, start in ((2, 251), (4, 249)):
        s.configure_pilots(dx, dy, 1727, sign_pattern=0b1010)
        s.configure_detection(1, 1)
        nxt = prime(s, start)
        top = 1727 * dx
        for n in range(2):
            symbol = (nxt + n) & 0xFF
            s.pilots(symbol)
            data_symbol = (symbol - dy + 1) & 0xFF
            carriers = [0, 1, dx - 1, dx, top - dx - 1, top - dx, top - 1, top]
            for carrier in carriers:
                s.data(data_symbol, carrier)
        # data of symbol n interleaved with pilots of n+Dy in carrier order, near the band top
        symbol = (nxt + 2 - dy) & 0xFF
        s.interleaved(symbol, [8 * dx + 1, 9 * dx, 12 * dx + 2, top - 3 * dx + 1, top - 1])
    if dx == 4:
        # every one of the 2,048 columns, up to the last one the memory holds
        s.configure_pilots(dx, 4, 2047)
        nxt = prime(s, 17)
        s.pilots(nxt)
        for carrier in (255 * dx + 1, 256 * dx + 3, 1024 * dx + 2, 2046 * dx + 1, 2047 * dx, 2047 * dx + 3):
            s.data((nxt - 3) & 0xFF, carrier)
    return s


def case_channels():
    s = Stream(5)
    s.configure_pilots(4, 2, 11)
    s.configure_detection(2, 2)
    for kind in ("zero", "rank_one", "one_path", "fading"):
        s.channel = Channel(s.rng, kind=kind)
        s.configure_pilots(4, 2, 11)
        nxt = prime(s, 40)
        for carrier in s.data_carriers(4):
            s.data((nxt - 1) & 0xFF, carrier)
    return s


def case_config():
    s = Stream(6)
    s.configure_pilots(4, 4, 15)
    s.configure_detection(3, 3)
    nxt = prime(s, 0)
    data_symbol = (nxt - 4) & 0xFF
    # a single data cell into an empty block, then a configuration cell directly after it, at every pair
    for c1 in range(4):
        for c2 in range(4):
            s.control(CTL_IDLE)
            s.data(data_symbol, s.data_carriers(1)[0])
            s.configure_detection(c1, c2)
    # a configuration cell between the first and second pilot of a symbol: an LLR-scale write
    symbol = nxt
    columns = s.pilot_columns(symbol)
    s.pilots(symbol, columns[:1])
    s.write(model.ADDR_LLR_SCALE1, 2500)
    s.pilots(symbol, columns[1:])
    for carrier in s.data_carriers(3):
        s.data((symbol - 3) & 0xFF, carrier)
    # and a pilot-path write there: the held pilot is dropped and priming restarts
    symbol = (nxt + 1) & 0xFF
    columns = s.pilot_columns(symbol)
    s.pilots(symbol, columns[:1])
    s.write(model.ADDR_PILOT_GAIN, GAIN)
    s.pilots(symbol, columns[1:])
    for carrier in s.data_carriers(3):
        s.data((symbol - 3) & 0xFF, carrier)
    nxt = prime(s, (symbol + 1) & 0xFF)
    s.control(CTL_IDLE)
    for carrier in s.data_carriers(4):
        s.data((nxt - 4) & 0xFF, carrier)
    return s


def case_reset():
    s = Stream(7)
    s.configure_pilots(4, 2, 11)
    s.configure_detection(1, 3)
    nxt = prime(s, 0)
    for carrier in s.data_carriers(12):
        s.data((nxt - 1) & 0xFF, carrier)
    # reset in mid-traffic; the first cell after it is sent in the first cycle the block accepts
    s.control(CTL_RESET)
    s.configure_pilots(4, 2, 11)
    s.configure_detection(2, 0)
    nxt = prime(s, 7)
    for carrier in s.data_carriers(6):
        s.data((nxt - 1) & 0xFF, carrier)
    # resets among QPSK cells back to back, which keep preprocessing busy
    s.configure_detection(0, 0)
    for burst in range(8):
        for carrier in s.data_carriers(3 + burst):
            s.data((nxt - 1) & 0xFF, carrier)
        s.control(CTL_RESET)
        s.configure_pilots(4, 2, 11)
        s.configure_detection(0, 0)
        nxt = prime(s, (nxt + 3) & 0xFF)
    # reset right after a data cell, then a data cell first: it leaves erased
    s.control(CTL_RESET)
    s.data((nxt - 1) & 0xFF, 5)
    s.configure_pilots(4, 2, 11)
    s.configure_detection(0, 0)
    nxt = prime(s, 20)
    for carrier in s.data_carriers(4):
        s.data((nxt - 1) & 0xFF, carrier)
    return s


def case_priming():
    s = Stream(8)
    s.configure_pilots(4, 2, 15)
    s.configure_detection(0, 1)
    s.pilots(0)
    # restart halfway through symbol 1: its upper columns alone must not count
    columns = s.pilot_columns(1)
    s.pilots(1, columns[:4])
    s.write(model.ADDR_SIGN_PATTERN, 0)
    s.pilots(1, columns[4:])
    s.pilots(2)
    s.pilots(3)
    s.pilots(4)
    for carrier in s.data_carriers(4):
        s.data(2, carrier)
    s.pilots(5)
    for carrier in s.data_carriers(4):
        s.data(3, carrier)
    for n in range(6, 9):
        s.pilots(n)
        for carrier in s.data_carriers(3):
            s.data(n - 1, carrier)
    # a pilot symbol of which only the last column arrives (the sender broke the rule): the lone pilot
    # stands for both neighbours and is stored at its own column
    s.configure_pilots(4, 2, 301)
    nxt = prime(s, 20)
    columns = s.pilot_columns(nxt)
    s.pilots(nxt, columns[-1:])
    for carrier in (4 * 300 + 1, 4 * 300 + 2, 4 * 301):
        s.data((nxt - 1) & 0xFF, carrier)
    return s


def case_overwrite():
    """Dy 4: data cells of symbol n fill the block, the last one at the first refreshed column of symbol n+5, and every pilot of
    symbol n+5 follows it at once (the order rule allows it). Under back-pressure the last data cell is
    taken in before it can read its words, and the first pilot of n+5 rewrites a slot that it reads."""
    s = Stream(9)
    s.channel = Channel(s.rng, drift=0.04)
    s.configure_pilots(4, 4, 23)
    s.configure_detection(3, 3)
    prime(s, 0, symbols=10)
    for n in range(6, 10):
        s.pilots((n + 4) & 0xFF)
        # enough cells to fill every stage and queue behind the interpolator
        for carrier in sorted(s.rng.choice(range(40, 93)) for _ in range(34)):
            s.data(n, carrier)
        s.data(n, 4 * ((n + 1) % 4) + 1)
        s.pilots((n + 5) & 0xFF)
    return s


def case_numerics():
    """Pilots and data drawn over the whole input range, not from a physical channel, with random gains,
    combining and hop tables, so that the reciprocals, shifts and saturations of preprocessing meet tiny,
    huge, equal and opposite values."""
    s = Stream(10)
    rng = s.rng
    s.configure_pilots(4, 2, 9)
    s.configure_detection(0, 1)

    def raw(magnitude):
        return [model.sat(int(rng.gauss(0, magnitude)), 12) for _ in range(4)]

    def pilot_symbol(symbol, magnitude):
        for column in s.pilot_columns(symbol):
            values = raw(magnitude)
            if rng.random() < 0.2:
                values = [values[0], values[1], values[0], values[1]]
            if rng.random() < 0.1:
                values = [0, 0, 0, 0]
            s.add(model.pack_tag(model.KIND_PILOT, column * s.dx, symbol, 0, rng.randrange(2)),
                  model.pack_received(values))

    def steep_symbol(symbol, weak, strong):
        # second transmitter much stronger than the first and the two columns nearly aligned, so that
        # the slope of ordering A saturates or comes close to it
        for column in s.pilot_columns(symbol):
            sign = -1 if (((column // s.dy) & 1) ^ ((s.sign_pattern >> (symbol & 3)) & 1)) else 1
            values = []
            for path in range(2):
                v = strong[path] * (weak * cmath.exp(1j * (0.7 + path)) + sign)
                values += [model.sat(int(v.real), 12), model.sat(int(v.imag), 12)]
            s.add(model.pack_tag(model.KIND_PILOT, column * s.dx, symbol, 0, 0), model.pack_received(values))

    symbol = 0
    for weak, scale in ((0.02, 16), (0.05, 64), (0.085, 256), (0.1, 256), (0.12, 1024), (-0.03, 4096)):
        s.write(model.ADDR_PILOT_GAIN, 512)
        s.write(model.ADDR_CONSTELLATION, 1 | (2 << 2))
        s.write(model.ADDR_LLR_SCALE1, scale)
        s.write(model.ADDR_LLR_SCALE2, scale)
        for n, value in enumerate((256, 0, 0, 256)):
            s.write(model.ADDR_COMBINE + n, value)
        s.write(model.ADDR_HOP_LENGTH, 0)
        s.write(model.ADDR_HOP, 256)
        strong = [complex(rng.gauss(0, 300), rng.gauss(0, 300)) for _ in range(2)]
        for n in range(4):
            steep_symbol(symbol, weak, strong)
            symbol = (symbol + 1) & 0xFF
        # data sent through the same channel, in grid units (the stored entries are the pilots / 8)
        for n in range(16):
            s1 = complex(2 * rng.randrange(4) - 3, 2 * rng.randrange(4) - 3)
            s2 = complex(2 * rng.randrange(8) - 7, 2 * rng.randrange(8) - 7)
            values = []
            for path in range(2):
                v = strong[path] / 8 * (weak * cmath.exp(1j * (0.7 + path)) * s1 + s2)
                v += complex(rng.gauss(0, 2), rng.gauss(0, 2))
                values += [model.sat(int(round(v.real)), 12), model.sat(int(round(v.imag)), 12)]
            s.add(model.pack_tag(model.KIND_DATA, rng.randrange(0, s.last_column * s.dx + 1), (symbol - 1) & 0xFF, 0),
                  model.pack_received(values))
    for block in range(24):
        gain = rng.choice([1, 7, 64, 512, 2047, 4095])
        s.write(model.ADDR_PILOT_GAIN, gain)
        consts = (rng.randrange(3), rng.randrange(3))
        s.write(model.ADDR_CONSTELLATION, consts[0] | (consts[1] << 2))
        s.write(model.ADDR_LLR_SCALE1, rng.choice([1, 16, 300, 4096, 65535]))
        s.write(model.ADDR_LLR_SCALE2, rng.choice([1, 16, 300, 4096, 65535]))
        for n in range(4):
            s.write(model.ADDR_COMBINE + n, rng.choice([0, 1, -1, 256, -256, 2047, -2048,
                                                         rng.randrange(-2048, 2048)]) & 0xFFF)
        s.write(model.ADDR_HOP_LENGTH, 15)
        for n in range(16):
            cos = rng.randrange(-512, 512) & 0x3FF
            sin = rng.randrange(-512, 512) & 0x3FF
            s.write(model.ADDR_HOP + n, cos | (sin << 16))
        magnitude = rng.choice([0.6, 1.5, 4, 30, 300, 1500])
        for n in range(4):
            pilot_symbol(symbol, magnitude)
            symbol = (symbol + 1) & 0xFF
        for n in range(24):
            values = raw(rng.choice([1, 20, 400, 2047]))
            carrier = rng.randrange(0, s.last_column * s.dx + 1)
            s.add(model.pack_tag(model.KIND_DATA, carrier, (symbol - 1) & 0xFF, int(n == 0)),
                  model.pack_received(values))

    def flat_symbol(symbol, entries):
        # The same entries at every column.  With a gain of 512 each pilot is 8 (h_r0 + s h_r1), and
        # separation gives the entries back exactly at interior and edge columns alike.
        for column in s.pilot_columns(symbol):
            sign = -1 if (((column // s.dy) & 1) ^ ((s.sign_pattern >> (symbol & 3)) & 1)) else 1
            values = []
            for path in range(2):
                first = entries[2 * path]
                second = entries[2 * path + 1]
                values += [8 * (first[axis] + sign * second[axis]) for axis in range(2)]
            s.add(model.pack_tag(model.KIND_PILOT, column * s.dx, symbol, 0, 0), model.pack_received(values))

    # Flat channels stored exactly, for corners that drawn channels do not reach: a Gram column whose
    # four entries all saturate to -2048 (pivot 2^24), odd pivots with a small determinant, and a
    # slope whose Q part saturates high.
    flat_channels = (
        ([(-128, -128), (127, 127), (-128, -128), (70, 100)], (2047, 0, 2047, 256), (-512, 0), (0, 2), (4096, 16)),
        ([(-2, 4), (1, -8), (-6, -1), (1, 3)], (256, 0, 0, 256), (256, 0), (0, 1), (16000, 1000)),
        ([(12, 11), (-112, 122), (-6, -3), (32, -62)], (256, 0, 0, 256), (256, 0), (2, 2), (300, 4096)),
    )
    for entries, combine, hop, consts, scales in flat_channels:
        writes = [(model.ADDR_PILOT_GAIN, 512), (model.ADDR_CONSTELLATION, consts[0] | (consts[1] << 2)),
                  (model.ADDR_LLR_SCALE1, scales[0]), (model.ADDR_LLR_SCALE2, scales[1]),
                  (model.ADDR_HOP_LENGTH, 0), (model.ADDR_HOP, (hop[0] & 0x3FF) | ((hop[1] & 0x3FF) << 16))]
        writes += [(model.ADDR_COMBINE + n, value & 0xFFF) for n, value in enumerate(combine)]
        registers = model.Registers()
        for address, value in writes:
            s.write(address, value)
            registers.write(address, value)
        for n in range(4):
            flat_symbol(symbol, entries)
            symbol = (symbol + 1) & 0xFF

        # Data through the channel.  A pivot of 2^24 gives a lower weight of 65535, which saturates
        # nearly every metric, so there we draw received values until the upper layer's LLRs are not
        # all zero.
        channel = [(4 * i, 4 * q) for i, q in entries]
        heff = model.effective_channel(channel, hop[0], hop[1], registers.combine)
        levels = [2 << consts[0], 2 << consts[1]]
        saturated = combine[0] == 2047
        sent = 0
        while sent < 4:
            if saturated:
                values = raw(2047)
            else:
                points = [complex(2 * rng.randrange(n) - (n - 1), 2 * rng.randrange(n) - (n - 1)) for n in levels]
                values = []
                for path in range(2):
                    v = sum(complex(*heff[path][stream]) * points[stream] for stream in range(2))
                    v += complex(rng.randint(-2, 2), rng.randint(-2, 2))
                    values += [model.sat(int(round(v.real)), 12), model.sat(int(round(v.imag)), 12)]
            received = ((values[0], values[1]), (values[2], values[3]))
            if saturated and not any(model.detect(received, channel, 0, registers)[8:]):
                continue
            carrier = rng.randrange(0, s.last_column * s.dx + 1)
            s.add(model.pack_tag(model.KIND_DATA, carrier, (symbol - 1) & 0xFF, int(sent == 0)),
                  model.pack_received(values))
            sent += 1

    # LLRs at the clamp, from a well-conditioned flat channel at 256QAM on both streams, which fills all
    # four pair slots of both orderings.  Its minima differences cluster by bit (about 2,300 for the last
    # pair and 9,000 to 33,000 for the others), so each of CLAMP_SCALES brings one cluster near 32.  We
    # draw cells of symbols and noise at each scale and send the fewest that together round to every
    # clamp value in every rounding instance and slot.
    entries = [(40, 12), (-9, 25), (14, -20), (38, 7)]
    writes = [(model.ADDR_PILOT_GAIN, 512), (model.ADDR_CONSTELLATION, 3 | (3 << 2)),
              (model.ADDR_HOP_LENGTH, 0), (model.ADDR_HOP, 256)]
    writes += [(model.ADDR_COMBINE + n, value) for n, value in enumerate((256, 0, 0, 256))]
    registers = model.Registers()
    for address, value in writes:
        s.write(address, value)
        registers.write(address, value)
    for n in range(4):
        flat_symbol(symbol, entries)
        symbol = (symbol + 1) & 0xFF

    channel = [(4 * i, 4 * q) for i, q in entries]
    heff = model.effective_channel(channel, 256, 0, registers.combine)
    pool = []
    for scale in CLAMP_SCALES:
        registers.scale1 = registers.scale2 = scale
        for n in range(CLAMP_DRAWS):
            points = [complex(2 * rng.randrange(16) - 15, 2 * rng.randrange(16) - 15) for _ in range(2)]
            values = []
            for path in range(2):
                v = sum(complex(*heff[path][stream]) * points[stream] for stream in range(2))
                v += complex(rng.gauss(0, 2), rng.gauss(0, 2))
                values += [model.sat(int(round(v.real)), 12), model.sat(int(round(v.imag)), 12)]
            received = ((values[0], values[1]), (values[2], values[3]))
            rounded = model.rounded_llrs(received, channel, 0, registers)
            hits = {(value, index) for index, value in enumerate(rounded) if value in CLAMP_VALUES}
            pool.append((scale, values, hits))

    missing = {(value, index) for value in CLAMP_VALUES for index in range(16)}
    chosen = []
    while missing:
        best = max(pool, key=lambda drawn: len(drawn[2] & missing))
        if not best[2] & missing:
            raise model.ModelError("no drawn cell rounds to %s" % sorted(missing))
        chosen.append(best)
        missing -= best[2]
    for scale in CLAMP_SCALES:
        cells = [values for drawn_scale, values, _ in chosen if drawn_scale == scale]
        if not cells:
            continue
        s.write(model.ADDR_LLR_SCALE1, scale)
        s.write(model.ADDR_LLR_SCALE2, scale)
        for values in cells:
            carrier = rng.randrange(0, s.last_column * s.dx + 1)
            s.add(model.pack_tag(model.KIND_DATA, carrier, (symbol - 1) & 0xFF, 0),
                  model.pack_received(values))
    return s


CLAMP_VALUES = (-33, -32, -31, 31, 32)
CLAMP_SCALES = (900, 230, 64)
CLAMP_DRAWS = 400


def llr_place(index):
    """Rounding instance of llr_merge (ordering and even or odd LLR) and pair slot of output LLR `index`."""
    stream, j = divmod(index, 8)
    return ("B" if stream == 0 else "A") + (" even" if j % 2 == 0 else " odd"), j // 2


class RoundingProbe(model.Demodulator):
    """The model, keeping the LLRs of every data cell as they were before the clamp."""

    def __init__(self):
        super().__init__()
        self.rounded = []

    def data(self, data, tag):
        hop = 0 if tag["first"] else self.hop_index
        out_tag, llrs = super().data(data, tag)
        if out_tag["erased"]:
            return out_tag, llrs
        values = model.unpack_received(data)
        received = ((values[0], values[1]), (values[2], values[3]))
        channel = model.interpolate(self.memory, tag["symbol"], tag["carrier"], self.registers)
        rounded = model.rounded_llrs(received, channel, hop, self.registers)
        if [model.clamp_llr(value) for value in rounded] != llrs:
            raise model.ModelError("the probe's LLRs differ from the model's at %s" % tag)
        self.rounded.append(rounded)
        return out_tag, llrs


def clamp_hits(cells):
    """Count the LLRs of a case that round to each clamp value by instance and slot, and stop at a gap."""
    probe = RoundingProbe()
    for ctl, tag, data in cells:
        if ctl == CTL_RESET:
            probe.reset()
        probe.cell(data, tag)
    hits = {}
    for rounded in probe.rounded:
        for index, value in enumerate(rounded):
            if value in CLAMP_VALUES:
                place = (value,) + llr_place(index)
                hits[place] = hits.get(place, 0) + 1
    instances = ("A even", "A odd", "B even", "B odd")
    print("LLRs before the clamp, by value, rounding instance and pair slot")
    print("  value  instance  slot 0  slot 1  slot 2  slot 3")
    for value in CLAMP_VALUES:
        for instance in instances:
            counts = [hits.get((value, instance, slot), 0) for slot in range(4)]
            print("  %5d  %-8s  %s" % (value, instance, "  ".join("%6d" % count for count in counts)))
    gaps = [(value, instance, slot) for value in CLAMP_VALUES for instance in instances for slot in range(4)
            if (value, instance, slot) not in hits]
    if gaps:
        raise SystemExit("no LLR rounds to %d in %s, slot %d (and %d more)" % (gaps[0] + (len(gaps) - 1,)))
    return hits


CASES = [
    ("workload", case_workload, "sustained 256QAM workload"),
    ("constellations", case_constellations, "every constellation pair"),
    ("mixed", case_mixed, "mixed traffic for gaps and back-pressure"),
    ("dx4", lambda: case_band(4, 41), "8K band at Dx 4, Dy 2 and 4"),
    ("dx16", lambda: case_band(16, 42), "32K band at Dx 16, Dy 2 and 4"),
    ("channels", case_channels, "zero, rank-one, one-path and fading channels"),
    ("config", case_config, "configuration cells among data and pilots"),
    ("reset", case_reset, "resets in mid-traffic"),
    ("priming", case_priming, "restart inside a pilot symbol"),
    ("numerics", case_numerics, "preprocessing over the whole input range"),
    ("overwrite", case_overwrite, "pilots of n+Dy+1 right behind stalled data of n"),
]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for name, builder, title in CASES:
        stream = builder()
        if name == "numerics":
            clamp_hits(stream.cells)
        write_case(directory, name, stream, title)


if __name__ == "__main__":
    main()
