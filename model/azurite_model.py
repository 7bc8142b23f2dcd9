from dataclasses import dataclass, field

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
RECIPROCAL = (65536, 21845, 13107, 9362)
BLOCK_SYMBOLS = (32, 64, 128)
WINDOW_BLOCKS = (1, 3, 5, 7)


def wrap(value, modulus):
    half = modulus // 2
    return (value + half) % modulus - half


def sat(value, limit):
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class Block:
    first: int
    last: int
    om: tuple = (0, 0)
    tau: int = 0
    ut: int = 0
    tt: int = 0
    vv: tuple = (0, 0)
    phi: int = 0
    up: int = 0
    tp: int = 0


@dataclass
class Demodulation:
    soft: list
    blocks: list
    result0: int
    result1: int
    words: list
    overflows: list = field(default_factory=list)


class Registers:
    # hold a value in a register of the given width, and note any value that does not fit
    def __init__(self):
        self.overflows = []

    def hold(self, value, bits, name):
        held = to_signed(value, bits)
        if held != value:
            self.overflows.append((name, value, bits))
        return held


def unpack_words(words):
    samples = []
    for word in words:
        samples.append((to_signed(word, 8), to_signed(word >> 8, 8)))
        samples.append((to_signed(word >> 16, 8), to_signed(word >> 24, 8)))
    return samples


def pack_words(samples):
    words = []
    for w in range(len(samples) // 2):
        (i0, q0), (i1, q1) = samples[2 * w], samples[2 * w + 1]
        words.append((i0 & 255) | (q0 & 255) << 8 | (i1 & 255) << 16 | (q1 & 255) << 24)
    return words


def block_bounds(length, block_code):
    size = BLOCK_SYMBOLS[block_code]
    count = max(1, length // size)
    bounds = [(j * size, j * size + size - 1) for j in range(count)]
    bounds[-1] = (bounds[-1][0], length - 1)
    return bounds


def om_sum(samples, first, last):
    powers = [0, 0, 0, 0]
    for n in range(4 * first, 4 * last + 4):
        i, q = samples[n]
        powers[n % 4] += i * i + q * q
    return powers[0] - powers[2], powers[3] - powers[1]


def vector_angle(x, y, registers):
    x = registers.hold(x, 28, "cordic x")
    y = registers.hold(y, 28, "cordic y")
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768

    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        x = registers.hold(x, 28, "cordic x")
        y = registers.hold(y, 28, "cordic y")
    return angle % 65536


def farrow(previous, current, following, after, mu):
    a = -previous + 3 * current - 3 * following + after
    b = 3 * previous - 6 * current + 3 * following
    c = -2 * previous - 3 * current + 6 * following - after
    d = 6 * current
    t1 = ((a * mu) >> 10) + b
    t2 = ((t1 * mu) >> 10) + c
    return ((t2 * mu) >> 10) + d


def interpolate(samples, t, registers):
    n = t >> 10
    mu = t % 1024
    taps = []
    for m in range(n - 1, n + 3):
        taps.append(samples[m] if 0 <= m < len(samples) else (0, 0))
    y_i = farrow(taps[0][0], taps[1][0], taps[2][0], taps[3][0], mu)
    y_q = farrow(taps[0][1], taps[1][1], taps[2][1], taps[3][1], mu)
    return registers.hold(y_i, 14, "y6"), registers.hold(y_q, 14, "y6")


def square(u, v):
    return u * u - v * v, 2 * u * v


def vv_power(y_i, y_q, psk8):
    a = sat((y_i * 43 + 128) >> 8, 127)
    b = sat((y_q * 43 + 128) >> 8, 127)
    real, imag = square(a, b)
    p1 = (real >> 6, imag >> 6)
    real, imag = square(*p1)
    p2 = (sat(real >> 7, 2047), sat(imag >> 7, 2047))
    if not psk8:
        return p2
    real, imag = square(*p2)
    return sat(real >> 7, 2047), sat(imag >> 7, 2047)


def derotate(x, y, z, registers):
    if z > 16384:
        x, y, z = -y, x, z - 16384
    elif z < -16384:
        x, y, z = y, -x, z + 16384

    for i in range(12):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x = registers.hold(x, 16, "rotation x")
        y = registers.hold(y, 16, "rotation y")
    return x, y


def soft_value(value):
    return sat((value * 26 + 128) >> 8, 127)


def half_windows(count, window_code):
    h = (WINDOW_BLOCKS[window_code] - 1) // 2
    return [min(h, j, count - 1 - j) for j in range(count)]


def smooth_timing(ut, half, registers):
    tt = []
    for j, hj in enumerate(half):
        total = sum(ut[j - hj:j + hj + 1])
        tt.append(registers.hold((total * RECIPROCAL[hj] + 32768) >> 16, 18, "Tt"))
    return tt


def smooth_phase(up, half):
    tp = []
    for j, hj in enumerate(half):
        total = sum(wrap(up[i] - up[j], 1 << 20) for i in range(j - hj, j + hj + 1))
        tp.append((up[j] + ((total * RECIPROCAL[hj] + 32768) >> 16)) % 65536)
    return tp


def result_record(burst_id, length, blocks, kind, psk8):
    result0 = (burst_id & 0x1FFF) | length << 13 | (len(blocks) - 1) << 24 | kind << 29 | psk8 << 30 | 1 << 31
    result1 = (blocks[0].tt & 0xFFFF) | blocks[0].tp << 16
    return result0, result1


def symbol_words(soft, burst_id, psk8):
    words = []
    last = len(soft) - 1
    for k, (soft_i, soft_q) in enumerate(soft):
        word = (soft_i & 255) | (soft_q & 255) << 8 | (burst_id & 0x1FFF) << 16
        word |= (k == 0) << 29 | (k == last) << 30 | psk8 << 31
        words.append(word)
    return words


def demodulate(data, length, psk8, block_code, window_code, burst_id=0, kind=0):
    if not 1 <= length <= 1024:
        raise ValueError("burst length must be 1 to 1024 symbols")
    samples = list(data) if data and isinstance(data[0], tuple) else unpack_words(data)
    if len(samples) != 4 * length:
        raise ValueError(f"expected {4 * length} samples, got {len(samples)}")
    registers = Registers()
    blocks = [Block(first, last) for first, last in block_bounds(length, block_code)]
    half = half_windows(len(blocks), window_code)

    # timing per block
    for j, block in enumerate(blocks):
        real, imag = om_sum(samples, block.first, block.last)
        block.om = (registers.hold(real, 26, "om re"), registers.hold(imag, 26, "om im"))
        theta = vector_angle(*block.om, registers)
        block.tau = ((-theta) % 65536) >> 4
        if j == 0:
            block.ut = block.tau
        else:
            previous = blocks[j - 1].ut
            block.ut = registers.hold(previous + wrap(block.tau - previous, 4096), 18, "ut")
    for block, tt in zip(blocks, smooth_timing([b.ut for b in blocks], half, registers)):
        block.tt = tt

    # lane 1 and the phase per block
    symbols = []
    for block in blocks:
        total_i = total_q = 0
        for k in range(block.first, block.last + 1):
            y = interpolate(samples, 4096 * k + block.tt, registers)
            symbols.append(y)
            p_i, p_q = vv_power(*y, psk8)
            total_i += p_i
            total_q += p_q
        if not psk8:
            total_i, total_q = -total_i, -total_q
        block.vv = (registers.hold(total_i, 24, "vv re"), registers.hold(total_q, 24, "vv im"))
        theta = to_signed(vector_angle(*block.vv, registers), 16)
        block.phi = theta >> 3 if psk8 else theta >> 2

    period = 8192 if psk8 else 16384
    for j, block in enumerate(blocks):
        if j == 0:
            block.up = block.phi % (1 << 20)
        else:
            previous = blocks[j - 1].up
            block.up = (previous + wrap(block.phi - previous, period)) % (1 << 20)
    for block, tp in zip(blocks, smooth_phase([b.up for b in blocks], half)):
        block.tp = tp

    # lane 2
    soft = []
    for block in blocks:
        z = wrap(-block.tp, 65536)
        for k in range(block.first, block.last + 1):
            x, y = derotate(*symbols[k], z, registers)
            soft.append((soft_value(x), soft_value(y)))

    result0, result1 = result_record(burst_id, length, blocks, kind, psk8)
    words = symbol_words(soft, burst_id, psk8)
    return Demodulation(soft, blocks, result0, result1, words, registers.overflows)
