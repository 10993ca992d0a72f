"""Bit-accurate model of nsb_solver.

Only integers are used.  The order of operations inside a solve does not
matter for the result, so the model runs them loop by loop, while the RTL
interleaves them on a fixed schedule of SOLVE_CLOCKS clocks.
"""

import math

from model.nsb.cordic import Cordic, VECTOR, FOLLOW, ROTATE, wrap

ELEMENTS = 8
BEAMS = 4
PILOTS = 16

SAMPLE_SHIFT = 9
MANTISSA_BITS = 14
FACTOR_BITS = 23
FRACTION = 2
STEER_AMPLITUDE = 1 << 20
CONVERT_SHIFT = 2
GAIN_CONVENTIONAL = 0x1000
PERIOD_DIVIDEND = 1 << 32
NORM_DIVIDEND = (1 << 33) - 1
QUOTIENT_MAX = (1 << 34) - 1

# pilots of a gain below SMALL_GAIN also carry their weight as I and Q, in bits 23 to 16 and 31 to 24 of the
# gain word, signed 8 bits of LSB 2^-12 of the gain times the rotator's gain K = 39797 / 2^16; the quarter-wave
# table holds round(256 K sin(2 pi i / 256)) and is indexed by the angle rounded to 1/256 turn
SMALL_GAIN = 0x400
QUARTER_SINE = [round(256 * 39797 / 2 ** 16 * math.sin(2 * math.pi * i / 256)) for i in range(65)]


def round_shift(value, n):
    if n <= 0:
        return value
    return (value + (1 << (n - 1))) >> n


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def divide(dividend, divisor):
    if divisor == 0:
        return QUOTIENT_MAX
    return min(dividend // divisor, QUOTIENT_MAX)


def period(frequency):
    quotient = divide(PERIOD_DIVIDEND + (frequency >> 1), frequency)
    return min(quotient, 0xFFFFFFFF)


def pilot_frequency(carrier_bin, pilot):
    return (carrier_bin & 0x1FFFF) + 16 * pilot


def look_phase(frequency, delay):
    """Bits of frequency times delay below one turn, LSB 2^-18 turn."""
    return ((frequency * delay) & 0xFFFFFFFF) >> 14


def reciprocal(diagonal):
    """1/u as a mantissa in (2^15, 2^16] and the shift n, 1/u = m 2^-(16+n)."""
    u = max(diagonal, 1)
    n = u.bit_length() - 1
    if n >= 16:
        normal = u >> (n - 16)
    else:
        normal = u << (16 - n)
    return divide((1 << 32) + (normal >> 1), normal), n


def sine(index):
    """round(256 K sin(2 pi index / 256)) from the quarter-wave table, index modulo 256."""
    quadrant = (index >> 6) & 3
    offset = index & 63
    value = QUARTER_SINE[64 - offset] if quadrant & 1 else QUARTER_SINE[offset]
    return -value if quadrant & 2 else value


def cartesian(gain, angle):
    """Bits 31 to 16 of the gain word: for a gain below SMALL_GAIN, the weight g exp(-j 2 pi angle) as signed
    8-bit I and Q of LSB 2^-12 of the scaled gain, angle in units of 2^-18 turn; 0 otherwise."""
    if gain >= SMALL_GAIN:
        return 0
    index = ((angle + (1 << 9)) >> 10) & 0xFF
    i = (gain * sine(index + 64) + (1 << 10)) >> 11
    q = (-gain * sine(index) + (1 << 10)) >> 11
    return ((q & 0xFF) << 24) | ((i & 0xFF) << 16)


def pack(re, im):
    """Factor word: 4-bit exponent, then Q and I as 14-bit mantissas."""
    length = max((re ^ (re >> 40)).bit_length(), (im ^ (im >> 40)).bit_length())
    exponent = max(0, length - (MANTISSA_BITS - 1))
    return (saturate(round_shift(re, exponent), MANTISSA_BITS),
            saturate(round_shift(im, exponent), MANTISSA_BITS), exponent)


def unpack(entry):
    re, im, exponent = entry
    return re << exponent, im << exponent


# loading bounds: floats (exponent, mantissa) of value mantissa * 2^exponent, 11-bit mantissas, rounded down
BOUND_MANTISSA = 11
BOUND_EMPTY = (31, (1 << BOUND_MANTISSA) - 1)


def bound_encode(value):
    length = value.bit_length()
    if length <= BOUND_MANTISSA:
        return (0, value)
    if length > 31 + BOUND_MANTISSA:
        return BOUND_EMPTY
    exponent = length - BOUND_MANTISSA
    return (exponent, value >> exponent)


def bound_value(code):
    exponent, mantissa = code
    return mantissa << exponent


def bound_scaled(code, factor):
    exponent, mantissa = code
    return bound_encode(((mantissa * factor) << exponent) >> 16)


def bound_square(value):
    """value^2 from value's float, rounded down."""
    exponent, mantissa = bound_encode(value)
    return bound_encode((mantissa * mantissa) << (2 * exponent))


def bound_sum(first, second):
    """first + second, the term of the smaller exponent cut to the other's exponent."""
    big, small = (first, second) if first[0] >= second[0] else (second, first)
    return bound_encode((big[1] + (small[1] >> (big[0] - small[0]))) << big[0])


class Solver:
    SOLVE_CLOCKS = 988

    def __init__(self):
        self.cordic = Cordic()
        self.factors = [self.identity(0) for _ in range(PILOTS)]
        self.bounds = [((0, 0), BOUND_EMPTY) for _ in range(PILOTS)]
        self.skipped = [False] * PILOTS

    @staticmethod
    def identity(diagonal):
        return [[pack(diagonal if j == k else 0, 0) for j in range(ELEMENTS)] for k in range(ELEMENTS)]

    # initialization

    def initialize(self, cfg):
        diagonal = cfg['LOAD_INIT'] & 0xFFFF
        self.factors = [self.identity(diagonal) for _ in range(PILOTS)]
        self.bounds = [(bound_square(diagonal), BOUND_EMPTY) for _ in range(PILOTS)]
        self.skipped = [False] * PILOTS
        look = [d & 0xFFFFFFFF for d in cfg['LOOK_DELAY']]
        writes = []
        for e in range(ELEMENTS):
            for p in range(PILOTS):
                writes.append(((p << 4) | (e << 1) | 1, [look[8 * b + e] for b in range(BEAMS)]))
            writes.append((256 + 2 * e, [period(pilot_frequency(cfg['CARRIER_BIN'], 2 * e))] * BEAMS))
            for p in range(PILOTS):
                writes.append(((p << 4) | (e << 1), [GAIN_CONVENTIONAL] * BEAMS))
            writes.append((256 + 2 * e + 1, [period(pilot_frequency(cfg['CARRIER_BIN'], 2 * e + 1))] * BEAMS))
        return writes

    def reinitialize(self, cfg):
        return self.initialize(cfg)

    # factor update

    def update(self, factor, row, forget):
        for k in range(ELEMENTS):
            scaled = []
            for j in range(k, ELEMENTS):
                re, im, exponent = factor[k][j]
                if forget is None:
                    scaled.append((re << (exponent + FRACTION), im << (exponent + FRACTION)))
                else:
                    scaled.append((round_shift(re * forget, 16 - FRACTION - exponent),
                                   round_shift(im * forget, 16 - FRACTION - exponent)))

            magnitude, _, _ = self.cordic.run(VECTOR, row[k][0], row[k][1], 0, 0)
            for j in range(k + 1, ELEMENTS):
                x, y, _ = self.cordic.run(FOLLOW, row[j][0], row[j][1], 0, 0)
                row[j] = (x, y)

            diagonal, _, _ = self.cordic.run(VECTOR, scaled[0][0], magnitude, 0, 1)
            factor[k][k] = pack(saturate(round_shift(diagonal, FRACTION), FACTOR_BITS), 0)
            for j in range(k + 1, ELEMENTS):
                u_re, x_re, _ = self.cordic.run(FOLLOW, scaled[j - k][0], row[j][0], 0, 1)
                u_im, x_im, _ = self.cordic.run(FOLLOW, scaled[j - k][1], row[j][1], 0, 1)
                factor[k][j] = pack(saturate(round_shift(u_re, FRACTION), FACTOR_BITS),
                                    saturate(round_shift(u_im, FRACTION), FACTOR_BITS))
                row[j] = (x_re, x_im)

    # substitution and conversion

    def steering(self, frequency, delay):
        theta = look_phase(frequency, delay)
        x, y, _ = self.cordic.run(ROTATE, STEER_AMPLITUDE, 0, -theta, 0)
        return x, y

    def update_bound(self, p, loading, cfg, held):
        """Lower bounds on the loading of pilot p's elements not yet loaded in this cycle of eight updates
        and of those loaded in it; returns the substitution's scale, half the bit length of the smaller."""
        open_bound, loaded = self.bounds[p]
        forget = cfg['FORGET'] & 0xFFFF
        step = cfg['LOAD_STEP'] & 0xFFFF
        if not held:
            open_bound = bound_scaled(bound_scaled(open_bound, forget), forget)
            loaded = bound_scaled(bound_scaled(loaded, forget), forget)
            loaded = min(loaded, bound_sum(open_bound, bound_square(step)))
        skipped = self.skipped[p] or held
        if loading == ELEMENTS - 1:
            open_bound = min(open_bound, loaded) if skipped else loaded
            loaded = BOUND_EMPTY
            skipped = False
        self.bounds[p] = (open_bound, loaded)
        self.skipped[p] = skipped
        length = bound_value(min(open_bound, loaded)).bit_length()
        return (length - 1) >> 1 if length else 0

    def solve_factor(self, factor, frequency, look, exponent):
        recips = [reciprocal(unpack(factor[k][k])[0]) for k in range(ELEMENTS)]
        pilot_period = period(frequency)
        gains = [[0] * BEAMS for _ in range(ELEMENTS)]
        delays = [[0] * BEAMS for _ in range(ELEMENTS)]
        for b in range(BEAMS):
            y = [None] * ELEMENTS
            norm = 0
            for k in range(ELEMENTS):
                acc_re = 0
                acc_im = 0
                for j in range(k):
                    u_re, u_im, shift = factor[j][k]
                    acc_re += (u_re * y[j][0] + u_im * y[j][1]) << shift
                    acc_im += (u_re * y[j][1] - u_im * y[j][0]) << shift
                a_re, a_im = self.steering(frequency, look[8 * b + k])
                y[k] = self.divide_row((a_re << (1 + exponent)) - acc_re,
                                       (a_im << (1 + exponent)) - acc_im, recips[k])
                norm += (y[k][0] >> 6) * y[k][0] + (y[k][1] >> 6) * y[k][1]

            z = [None] * ELEMENTS
            for k in reversed(range(ELEMENTS)):
                acc_re = 0
                acc_im = 0
                for j in range(k + 1, ELEMENTS):
                    u_re, u_im, shift = factor[k][j]
                    acc_re += (u_re * z[j][0] - u_im * z[j][1]) << shift
                    acc_im += (u_re * z[j][1] + u_im * z[j][0]) << shift
                z[k] = self.divide_row((y[k][0] << exponent) - acc_re,
                                       (y[k][1] << exponent) - acc_im, recips[k])

            norm_shift = max(norm, 1).bit_length() - 17
            if norm_shift >= 0:
                mantissa = norm >> norm_shift
            else:
                mantissa = norm << -norm_shift
            inverse = min(divide(NORM_DIVIDEND, mantissa), 0x1FFFF)

            for e in range(ELEMENTS):
                magnitude, _, phase = self.cordic.run(VECTOR, round_shift(z[e][0], CONVERT_SHIFT),
                                                      -round_shift(z[e][1], CONVERT_SHIFT), 0, 0)
                gain = round_shift((magnitude * inverse) << 16, norm_shift + 19 - CONVERT_SHIFT)
                gains[e][b] = max(0, min(0xFFFF, gain))
                gains[e][b] |= cartesian(gains[e][b], phase)
                difference = wrap(phase - look_phase(frequency, look[8 * b + e]), 18)
                delay = look[8 * b + e] + round_shift(pilot_period * difference, 18)
                delays[e][b] = delay & 0xFFFFFFFF
        return gains, delays

    @staticmethod
    def divide_row(re, im, recip):
        mantissa, shift = recip
        m_re = saturate(round_shift(re, shift), 25)
        m_im = saturate(round_shift(im, shift), 25)
        return (saturate(round_shift(m_re * mantissa, 16), 24), saturate(round_shift(m_im * mantissa, 16), 24))

    def solve(self, s, snapshot, cfg, carrier_changed):
        p = s % PILOTS
        loading = (s // PILOTS) % ELEMENTS
        frequency = pilot_frequency(cfg['CARRIER_BIN'], p)
        look = [wrap(d, 32) for d in cfg['LOOK_DELAY']]
        factor = self.factors[p]
        held = cfg.get('HOLD', 0) & 1
        if held:
            factor = [list(entries) for entries in factor]

        row = [(wrap(i, 10) << (SAMPLE_SHIFT + FRACTION), -(wrap(q, 10) << (SAMPLE_SHIFT + FRACTION))) for i, q in snapshot]
        self.update(factor, row, cfg['FORGET'] & 0xFFFF)
        row = [((cfg['LOAD_STEP'] & 0xFFFF) << FRACTION if e == loading else 0, 0) for e in range(ELEMENTS)]
        self.update(factor, row, None)

        exponent = self.update_bound(p, loading, cfg, held)
        gains, delays = self.solve_factor(factor, frequency, look, exponent)

        writes = []
        if carrier_changed:
            for q in range(PILOTS):
                writes.append((256 + q, [period(pilot_frequency(cfg['CARRIER_BIN'], q))] * BEAMS))
        if held:
            return writes
        for e in range(ELEMENTS):
            writes.append(((p << 4) | (e << 1) | 1, delays[e]))
            writes.append(((p << 4) | (e << 1), gains[e]))
        return writes
