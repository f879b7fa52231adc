"""Bit-exact reference model of the Chrysolite-MIMO demodulator (mimo_demod).

The model takes the input cells in order, as the block sees them at fft_data and fft_tag, and returns the
output cells that leave on llr_data and llr_tag.  All arithmetic is on Python integers, so every rounding and
saturation is the one that the RTL must reproduce.  The block reorders nothing, so a sequential model is exact.
"""

LANE_METRIC_MAX = (1 << 18) - 1
LLR_MAX = 31
LLR_MIN = -31

KIND_DATA = 0
KIND_PILOT = 1
KIND_CONFIG = 2
KIND_IGNORED = 3

ADDR_PILOT_CFG = 0x00
ADDR_LAST_COLUMN = 0x01
ADDR_SIGN_PATTERN = 0x02
ADDR_PILOT_GAIN = 0x03
ADDR_CONSTELLATION = 0x04
ADDR_LLR_SCALE1 = 0x05
ADDR_LLR_SCALE2 = 0x06
ADDR_COMBINE = 0x08
ADDR_HOP_LENGTH = 0x0C
ADDR_HOP = 0x10

PILOT_PATH_ADDRESSES = (ADDR_PILOT_CFG, ADDR_LAST_COLUMN, ADDR_SIGN_PATTERN, ADDR_PILOT_GAIN)


# rounding and saturation

def rhu(value, shift):
    """Round half up and drop `shift` fractional bits (arithmetic shift)."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Saturate to a signed field of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    """Saturate to an unsigned field of `bits` bits."""
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    """Read a two's complement field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_llr(value):
    """Limit a rounded LLR to [LLR_MIN, LLR_MAX].

    The range is symmetric for the LLR alone, and every other narrowing keeps the two's complement range
    of sat().
    """
    return clamp(value, LLR_MIN, LLR_MAX)


# configuration registers

class Registers:
    def __init__(self):
        self.dx_code = 0
        self.dy4 = 0
        self.last_column = 1727
        self.sign_pattern = 0
        self.pilot_gain = 256
        self.const1 = 3
        self.const2 = 3
        self.scale1 = 4096
        self.scale2 = 4096
        self.combine = [256, 0, 0, 256]
        self.hop_length = 0
        self.hop_cos = [256] * 16
        self.hop_sin = [0] * 16

    @property
    def dx(self):
        return 4 << min(self.dx_code, 2)

    @property
    def dx_shift(self):
        return 2 + min(self.dx_code, 2)

    @property
    def dy(self):
        return 4 if self.dy4 else 2

    def write(self, address, value):
        """Apply one configuration write; return True for a pilot-path register."""
        if address == ADDR_PILOT_CFG:
            self.dx_code = value & 3
            self.dy4 = (value >> 2) & 1
        elif address == ADDR_LAST_COLUMN:
            self.last_column = value & 0x7FF
        elif address == ADDR_SIGN_PATTERN:
            self.sign_pattern = value & 0xF
        elif address == ADDR_PILOT_GAIN:
            self.pilot_gain = value & 0xFFF
        elif address == ADDR_CONSTELLATION:
            self.const1 = value & 3
            self.const2 = (value >> 2) & 3
        elif address == ADDR_LLR_SCALE1:
            self.scale1 = value & 0xFFFF
        elif address == ADDR_LLR_SCALE2:
            self.scale2 = value & 0xFFFF
        elif ADDR_COMBINE <= address < ADDR_COMBINE + 4:
            self.combine[address - ADDR_COMBINE] = signed(value, 12)
        elif address == ADDR_HOP_LENGTH:
            self.hop_length = value & 0xF
        elif ADDR_HOP <= address < ADDR_HOP + 16:
            self.hop_cos[address - ADDR_HOP] = signed(value, 10)
            self.hop_sin[address - ADDR_HOP] = signed(value >> 16, 10)
        return address in PILOT_PATH_ADDRESSES


# pilot separation

def pilot_sign(column, symbol, registers):
    """Sign of the second transmitter's pilot at a column, relative to the first transmitter's."""
    flip = ((column // registers.dy) & 1) ^ ((registers.sign_pattern >> (symbol & 3)) & 1)
    return -1 if flip else 1


def separate(previous, current, following, sign, gain):
    """Channel entries (h_r0, h_r1) of one receive path and one axis from up to three pilots.

    `current` is the pilot of the column being produced; `previous` and `following` are the pilots
    Dy columns below and above it in the same symbol, or None at the band edges.
    """
    if previous is not None and following is not None:
        h0 = rhu((previous + 2 * current + following) * gain, 14)
        h1 = rhu(sign * (2 * current - previous - following) * gain, 14)
    elif following is not None:
        h0 = rhu((current + following) * gain, 13)
        h1 = rhu(sign * (current - following) * gain, 13)
    elif previous is not None:
        h0 = rhu((previous + current) * gain, 13)
        h1 = rhu(sign * (current - previous) * gain, 13)
    else:
        h0 = rhu(current * gain, 12)
        h1 = 0
    return sat(h0, 8), sat(h1, 8)


def pilot_entries(previous, current, following, column, symbol, registers):
    """Four complex entries h00, h01, h10, h11 for one column.

    Each pilot argument is a tuple (rx0_i, rx0_q, rx1_i, rx1_q) with the reference sign removed, or None.
    """
    sign = pilot_sign(column, symbol, registers)
    entries = [None] * 4
    for path in range(2):
        parts = []
        for axis in range(2):
            index = 2 * path + axis
            a = None if previous is None else previous[index]
            d = None if following is None else following[index]
            parts.append(separate(a, current[index], d, sign, registers.pilot_gain))
        entries[2 * path] = (parts[0][0], parts[1][0])
        entries[2 * path + 1] = (parts[0][1], parts[1][1])
    return entries


# interpolation

def time_interpolate(memory, entry, column, symbol, registers):
    """Time-interpolated entry of one column for a data symbol, complex with 2 fractional bits."""
    dy = registers.dy
    age = (symbol - column) % dy
    newest = (symbol - age) & 0xFF
    weight = age * (4 // dy)
    bank = (newest // dy) & 1
    older = memory.read(entry, bank, column)
    if weight == 0:
        return (4 * older[0], 4 * older[1])
    newer = memory.read(entry, bank ^ 1, column)
    return tuple((4 - weight) * older[axis] + weight * newer[axis] for axis in range(2))


def interpolate(memory, symbol, carrier, registers):
    """Channel matrix of a data cell: four complex entries, 10-bit signed, 2 fractional bits."""
    column = carrier >> registers.dx_shift
    fraction = (carrier & (registers.dx - 1)) * (16 // registers.dx)
    channel = []
    for entry in range(4):
        low = time_interpolate(memory, entry, column, symbol, registers)
        if fraction == 0 or column >= registers.last_column:
            channel.append(low)
            continue
        high = time_interpolate(memory, entry, column + 1, symbol, registers)
        channel.append(tuple(
            sat(rhu((16 - fraction) * low[axis] + fraction * high[axis], 4), 10) for axis in range(2)))
    return channel


# reciprocal square root

def rsqrt_seed_table():
    """Seed of 1/sqrt(m) * 2^23 at the centre of each of the 48 intervals of m >> 10 (16 to 63)."""
    table = []
    for index in range(16, 64):
        centre = (2 * index + 1) * 512
        # round(2^23 / sqrt(centre)), computed exactly
        twice = isqrt_floor((1 << 48) // centre)
        while (twice + 1) * (twice + 1) * centre <= (1 << 48):
            twice += 1
        while twice * twice * centre > (1 << 48):
            twice -= 1
        table.append((twice + 1) >> 1)
    return table


def isqrt_floor(value):
    import math
    return math.isqrt(value)


RSQRT_SEED = rsqrt_seed_table()


def normalize(value):
    """Mantissa m in [2^14, 2^16) and even exponent 2p with value ~= m * 4^p; (0, 0) for zero."""
    if value == 0:
        return 0, 0
    length = value.bit_length()
    power = -((16 - length) // 2)
    if power > 0:
        mantissa = rhu(value, 2 * power)
        if mantissa == 1 << 16:
            mantissa = 1 << 14
            power += 1
    else:
        mantissa = value << (-2 * power)
    return mantissa, power


def newton_step(estimate, mantissa):
    square = rhu(estimate * estimate, 16)
    product = rhu(mantissa * square, 14)
    correction = 3 * (1 << 16) - product
    return usat(rhu(estimate * correction, 17), 16)


def reciprocal(value):
    """1/value ~= q * 2^(-30-2p) from the reciprocal square root of the normalized value.

    Returns (q, p, m), where m and p are the normalized mantissa and exponent of the value.
    A zero value gives q = 0.
    """
    mantissa, power = normalize(value)
    if mantissa == 0:
        return 0, 0, 0
    estimate = RSQRT_SEED[(mantissa >> 10) - 16]
    estimate = newton_step(estimate, mantissa)
    estimate = newton_step(estimate, mantissa)
    inverse = usat(rhu(estimate * estimate, 16), 16)
    return inverse, power, mantissa


# preprocessing

def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate_multiply(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def effective_channel(channel, hop_cos, hop_sin, combine):
    """Heff = H R C: rotation of the second transmit output, then the combining matrix.

    channel: [h00, h01, h10, h11] with 2 fractional bits.  Returns Heff[r][k] as 12-bit integers.
    """
    rotated = []
    for path in range(2):
        first = channel[2 * path]
        second = complex_multiply(channel[2 * path + 1], (hop_cos, hop_sin))
        second = (sat(rhu(second[0], 8), 11), sat(rhu(second[1], 8), 11))
        rotated.append((first, second))
    heff = []
    for path in range(2):
        row = []
        for stream in range(2):
            value = []
            for axis in range(2):
                total = rotated[path][0][axis] * combine[stream] + rotated[path][1][axis] * combine[2 + stream]
                value.append(sat(rhu(total, 10), 12))
            row.append(tuple(value))
        heff.append(row)
    return heff


def gram(heff, received):
    """g00, g11, g01, z0, z1 and det, all exact."""
    g00 = sum(heff[r][0][0] ** 2 + heff[r][0][1] ** 2 for r in range(2))
    g11 = sum(heff[r][1][0] ** 2 + heff[r][1][1] ** 2 for r in range(2))
    g01 = [0, 0]
    z = [[0, 0], [0, 0]]
    for r in range(2):
        term = conjugate_multiply(heff[r][0], heff[r][1])
        g01[0] += term[0]
        g01[1] += term[1]
        for stream in range(2):
            term = conjugate_multiply(heff[r][stream], received[r])
            z[stream][0] += term[0]
            z[stream][1] += term[1]
    det = g00 * g11 - g01[0] ** 2 - g01[1] ** 2
    return g00, g11, tuple(g01), tuple(z[0]), tuple(z[1]), det


def scaled(value, inverse, power, fraction):
    """value * inverse * 2^(-30-2p) with `fraction` fractional bits, rounded half up."""
    return rhu(value * inverse, 30 + 2 * power - fraction)


def ordering_parameters(pivot, pivot_inverse, det_inverse, cross, z_lower, z_upper):
    """Lane parameters of one ordering.

    pivot: the Gram diagonal entry of the lower layer; cross: G[lower][upper]; z_lower, z_upper: matched
    filter outputs.  pivot_inverse and det_inverse are (q, p, m) from reciprocal().
    """
    q_pivot, p_pivot, m_pivot = pivot_inverse
    q_det, p_det, m_det = det_inverse
    centre_lower = tuple(sat(scaled(z_lower[axis], q_pivot, p_pivot, 8), 14) for axis in range(2))
    slope = tuple(sat(scaled(cross[axis], q_pivot, p_pivot, 8), 12) for axis in range(2))
    weight_lower = usat(rhu(pivot, 6), 16)
    weight_upper = usat(rhu(m_det * q_pivot, 36 + 2 * p_pivot - 2 * p_det), 16)
    # upper centre (pivot * z_upper - conj(cross) * z_lower) / det, through the lower centre
    correction = conjugate_multiply(cross, centre_lower)
    numerator = (z_upper[0] - rhu(correction[0], 8), z_upper[1] - rhu(correction[1], 8))
    ratio = rhu(m_pivot * q_det, 16)
    centre_upper = tuple(
        sat(rhu(numerator[axis] * ratio, 6 + 2 * p_det - 2 * p_pivot), 14) for axis in range(2))
    return {
        "cu": centre_upper,
        "wu": weight_upper,
        "cl": centre_lower,
        "k": slope,
        "wl": weight_lower,
    }


def preprocess(received, channel, hop_cos, hop_sin, combine):
    """Lane parameters of orderings A (upper stream 2) and B (upper stream 1)."""
    heff = effective_channel(channel, hop_cos, hop_sin, combine)
    g00, g11, g01, z0, z1, det = gram(heff, received)
    inverse00 = reciprocal(g00)
    inverse11 = reciprocal(g11)
    inverse_det = reciprocal(det)
    g10 = (g01[0], -g01[1])
    order_a = ordering_parameters(g00, inverse00, inverse_det, g01, z0, z1)
    order_b = ordering_parameters(g11, inverse11, inverse_det, g10, z1, z0)
    return order_a, order_b


# candidate lanes and merge

def gray(index):
    return index ^ (index >> 1)


def slice_axis(value, levels):
    point = 2 * (value >> 9) + 1
    return clamp(point, -(levels - 1), levels - 1)


def candidate_metric(params, point_i, point_q, lower_levels):
    """Metric of one candidate of the upper layer, with the lower layer sliced (18-bit, saturated)."""
    cu_i, cu_q = params["cu"]
    cl_i, cl_q = params["cl"]
    k_i, k_q = params["k"]
    du_i = clamp(point_i * 256 - cu_i, -2047, 2047)
    du_q = clamp(point_q * 256 - cu_q, -2047, 2047)
    upper_square = du_i * du_i + du_q * du_q
    v_i = cl_i - (k_i * point_i - k_q * point_q)
    v_q = cl_q - (k_i * point_q + k_q * point_i)
    s_i = slice_axis(v_i, lower_levels)
    s_q = slice_axis(v_q, lower_levels)
    dl_i = clamp(s_i * 256 - v_i, -2047, 2047)
    dl_q = clamp(s_q * 256 - v_q, -2047, 2047)
    lower_square = dl_i * dl_i + dl_q * dl_q
    metric = rhu(params["wu"] * upper_square, 10) + rhu(params["wl"] * lower_square, 10)
    return min(LANE_METRIC_MAX, metric)


def candidate_bits(index_i, index_q, bits):
    """Label bits of a point: LLR index j < bits from the I axis, bits + j from the Q axis."""
    label = []
    gray_i = gray(index_i)
    gray_q = gray(index_q)
    for j in range(bits):
        label.append((gray_i >> (bits - 1 - j)) & 1)
    for j in range(bits):
        label.append((gray_q >> (bits - 1 - j)) & 1)
    return label


def ordering_llrs(params, upper_code, lower_code, scale):
    """Eight LLRs of the upper stream of one ordering, rounded but not yet clamped."""
    bits = upper_code + 1
    levels = 1 << bits
    lower_levels = 2 << lower_code
    minima = [[LANE_METRIC_MAX, LANE_METRIC_MAX] for _ in range(8)]
    for point in range(levels * levels):
        index_i = point >> bits
        index_q = point & (levels - 1)
        metric = candidate_metric(params, 2 * index_i - (levels - 1), 2 * index_q - (levels - 1),
                                  lower_levels)
        for j, bit in enumerate(candidate_bits(index_i, index_q, bits)):
            if metric < minima[j][bit]:
                minima[j][bit] = metric
    llrs = []
    for j in range(8):
        if j < 2 * bits:
            llrs.append(rhu((minima[j][1] - minima[j][0]) * scale, 16))
        else:
            llrs.append(0)
    return llrs


def rounded_llrs(received, channel, hop_index, registers):
    """Sixteen LLRs of a data cell before the clamp: stream 1's eight, then stream 2's eight."""
    order_a, order_b = preprocess(received, channel, registers.hop_cos[hop_index],
                                  registers.hop_sin[hop_index], registers.combine)
    stream2 = ordering_llrs(order_a, registers.const2, registers.const1, registers.scale2)
    stream1 = ordering_llrs(order_b, registers.const1, registers.const2, registers.scale1)
    return stream1 + stream2


def detect(received, channel, hop_index, registers):
    """Sixteen LLRs of a data cell: stream 1's eight, then stream 2's eight."""
    return [clamp_llr(value) for value in rounded_llrs(received, channel, hop_index, registers)]


# channel memory

class ChannelMemory:
    """Eight SRAMs of 256 words x 8 columns; remembers which slots were written since the last restart."""

    def __init__(self):
        self.slots = {}
        self.fresh = set()

    def write(self, entry, bank, column, value):
        self.slots[(entry, bank, column)] = value
        self.fresh.add((entry, bank, column))

    def read(self, entry, bank, column):
        key = (entry, bank, column)
        if key not in self.fresh:
            raise ModelError("data cell uses slot %s, not written since the restart" % (key,))
        return self.slots[key]

    def restart(self):
        self.fresh = set()


class ModelError(Exception):
    pass


# the block

class Demodulator:
    def __init__(self):
        self.memory = ChannelMemory()
        self.reset()

    def reset(self):
        self.registers = Registers()
        self.restart_pilots()
        self.hop_index = 0

    def restart_pilots(self):
        self.held = []          # [(column, pilot)] of the current pilot symbol, at most two
        self.held_symbol = None
        self.complete_symbols = 0
        self.clean_start = False
        self.memory.restart()

    def emit(self, column, symbol, previous, current, following):
        entries = pilot_entries(previous, current, following, column, symbol, self.registers)
        bank = (symbol // self.registers.dy) & 1
        for entry in range(4):
            self.memory.write(entry, bank, column, entries[entry])

    def pilot(self, data, tag):
        registers = self.registers
        symbol = tag["symbol"]
        column = tag["carrier"] >> registers.dx_shift
        values = unpack_received(data)
        if tag["pilot_ref"]:
            values = tuple(-v for v in values)
        if symbol != self.held_symbol:
            self.held = []
            self.held_symbol = symbol
            self.clean_start = column < registers.dy
        last = column + registers.dy > registers.last_column
        if self.held:
            held_column, held_pilot = self.held[-1]
            before = self.held[-2][1] if len(self.held) == 2 else None
            self.emit(held_column, symbol, before, held_pilot, values)
        self.held = (self.held + [(column, values)])[-2:]
        if last:
            before = self.held[-2][1] if len(self.held) == 2 else None
            self.emit(column, symbol, before, values, None)
            if self.clean_start:
                self.complete_symbols = min(self.complete_symbols + 1, 2 * registers.dy)
            self.held = []
            self.held_symbol = None
            self.clean_start = False

    def data(self, data, tag):
        registers = self.registers
        if tag["first"]:
            self.hop_index = 0
        hop = self.hop_index
        self.hop_index = 0 if hop >= registers.hop_length else hop + 1
        erased = self.complete_symbols < 2 * registers.dy
        out_tag = {"erased": int(erased), "first": tag["first"], "symbol": tag["symbol"],
                   "carrier": tag["carrier"]}
        if erased:
            return out_tag, [0] * 16
        values = unpack_received(data)
        received = ((values[0], values[1]), (values[2], values[3]))
        channel = interpolate(self.memory, tag["symbol"], tag["carrier"], registers)
        return out_tag, detect(received, channel, hop, registers)

    def config(self, data):
        address = (data >> 32) & 0xFF
        value = data & 0xFFFFFFFF
        if self.registers.write(address, value):
            self.restart_pilots()

    def cell(self, data, tag_word):
        """Process one input cell; return the output cell (tag, llrs) of a data cell, else None."""
        tag = unpack_tag(tag_word)
        if tag["kind"] == KIND_DATA:
            return self.data(data, tag)
        if tag["kind"] == KIND_PILOT:
            self.pilot(data, tag)
        elif tag["kind"] == KIND_CONFIG:
            self.config(data)
        return None


# port formats

def unpack_received(data):
    """fft_data -> (rx0_i, rx0_q, rx1_i, rx1_q), 12-bit signed."""
    return tuple(signed(data >> (12 * n), 12) for n in range(4))


def pack_received(values):
    word = 0
    for n, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * n)
    return word


def unpack_tag(tag):
    return {
        "carrier": tag & 0x7FFF,
        "symbol": (tag >> 15) & 0xFF,
        "pilot_ref": (tag >> 23) & 1,
        "first": (tag >> 24) & 1,
        "kind": (tag >> 25) & 3,
    }


def pack_tag(kind, carrier=0, symbol=0, first=0, pilot_ref=0):
    return (kind << 25) | (first << 24) | (pilot_ref << 23) | ((symbol & 0xFF) << 15) | (carrier & 0x7FFF)


def pack_config(address, value):
    return ((address & 0xFF) << 32) | (value & 0xFFFFFFFF)


def pack_output(tag, llrs):
    """(llr_tag, llr_data) words."""
    tag_word = (tag["erased"] << 24) | (tag["first"] << 23) | ((tag["symbol"] & 0xFF) << 15) | tag["carrier"]
    data_word = 0
    for n, llr in enumerate(llrs):
        data_word |= (llr & 0x3F) << (6 * n)
    return tag_word, data_word
