"""Bit-accurate model of the beam partition nsb_beam: fit, weight generator and beamformer."""

BINS = 256
ELEMENTS = 8
PILOTS = 16
SEGMENT = 16
PERIOD_BASE = 256

MASK32 = (1 << 32) - 1
MASK35 = (1 << 35) - 1

# gain path: fitted values are gain * K in units of 2^-16, coefficients with 3 fraction bits
GAIN_SCALE = 39797
GAIN_BITS = 17
GAIN_FRACTION = 3
GAIN_FIRST_BITS = 18
GAIN_SECOND_BITS = 15

# pilot periods: at most 2^20 for a carrier of 4,096 bins or more, so the partition keeps 21 bits
PERIOD_BITS = 21

# delay path: values in the delay format, steps between pilots the whole signed 32-bit difference, coefficients
# with 3 fraction bits shifted right by an exponent that both differences of a word share, whose bit 4 the
# segment's gain word carries
DELAY_FRACTION = 3
DELAY_FIRST_BITS = 16
DELAY_SECOND_BITS = 12
DELAY_SHIFT_BITS = 5
GAIN_SHIFT_BIT = 50

# rotation: atan(2^-i) in units of 2^-18 turn, 10 micro-rotations whose gain 1/K the fit takes out, on
# values of LSB 2^-13 that are the weight; the gain is rounded from the generator's 2^-16 to that LSB, and
# the gain limit keeps every rotated value within 15 bits
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81]
CORDIC_WIDTH = 15
ROTATOR_SHIFT = 3
GAIN_LIMIT = 9947

# phase product: radix-4 digits of the 17-bit frequency select 0, 1 or 2 times the delay, each row keeps its
# bits 31 to 16 (inverted for a negative digit), and PRODUCT_BIAS of 3 phase LSB stands in for the mean
# of what is left out
FREQUENCY_BITS = 17
FREQUENCY_DIGITS = 9
PRODUCT_BIAS = 3

WEIGHT_FRACTION = 13
OUTPUT_SHIFT = 7

LAST_SEGMENT_METHODS = ("linear", "virtual", "quadratic")

# A segment whose pilots all have a gain below SMALL_GAIN is fitted on the weight's I and Q, which the solver
# gives with such a gain in bits 23 to 16 and 31 to 24 of the gain word, signed 8 bits of LSB 2^-12 of the
# scaled gain. Its gain word carries CARTESIAN_BIT, I takes the place of the scaled gain and Q that of the delay,
# and the rotator starts from (I, Q) at angle 0.
SMALL_GAIN = 0x400
IQ_SHIFT = 4
CARTESIAN_BIT = 51

# clocks, from the RTL (checked by the partition's unit testbench)
FIT_CLOCKS = 298
WRAP_LEAD = 38

# after an alignment fault, a start of frame that arrives fewer than REFILL clocks after the bin that
# faulted is ignored while the weights refill
REFILL = 29


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def length(value):
    """Smallest N such that value fits a signed N-bit field."""
    return (value if value >= 0 else ~value).bit_length() + 1


def address(p, e, quantity):
    """Pilot store and bank address of pilot (or segment) p, element e, quantity 0 gain or 1 delay."""
    return (p << 4) | (e << 1) | quantity


def unwrap(delays, periods, enabled=True):
    """Each delay after the first onto the branch within half a period of its lower neighbour, modulo 2^32."""
    result = [delays[0] & MASK32]
    for p in range(1, PILOTS):
        tau = delays[p] & MASK32
        difference = signed(result[-1] - tau, 32)
        period = periods[p]
        step = 0
        if enabled and 2 * difference >= period:
            step = 1
        elif enabled and 2 * difference < -period:
            step = -1
        result.append((tau + step * period) & MASK32)
    return result


def segment_pilots(s):
    """The pilots whose values segment s is fitted on."""
    if s == 0:
        return [0, 1, 2]
    if s < PILOTS - 2:
        return [s - 1, s, s + 1, s + 2]
    if s == PILOTS - 2:
        return [13, 14, 15]
    return [14, 15]


def segment_terms(steps, s, last="linear"):
    """(a, c) of segment s from the pilot steps, steps[p] = y[p] - y[p - 1].

    The segment is y[s] + a t + (c / 4) t (t - 1) for t = k / 16. Inner segments take the mean of the
    second differences on either side, the first and the fifteenth take the one of their three pilots,
    and the last carries on the line through pilots 14 and 15. The other methods of the last segment run
    to a virtual pilot at bin 256 on the cubic through pilots 12 to 15, or carry on the quadratic through
    pilots 13 to 15."""
    if s == 0:
        return steps[1], 2 * (steps[2] - steps[1])
    if s < PILOTS - 2:
        return steps[s + 1], steps[s + 2] - steps[s]
    if s == PILOTS - 2:
        return steps[15], 2 * (steps[15] - steps[14])
    if last == "linear":
        return steps[15], 0
    if last == "virtual":
        return 3 * steps[15] - 3 * steps[14] + steps[13], 2 * (2 * steps[15] - 3 * steps[14] + steps[13])
    if last == "quadratic":
        return 2 * steps[15] - steps[14], 2 * (steps[15] - steps[14])
    raise ValueError(f"unknown last-segment method {last}")


def curve(values, last="linear"):
    """Floating-point value at every bin of the piecewise quadratic through the 16 pilot values."""
    steps = [0.0] + [values[p] - values[p - 1] for p in range(1, PILOTS)]
    result = []
    for s in range(PILOTS):
        a, c = segment_terms(steps, s, last)
        result.extend(values[s] + a * k / SEGMENT + c * k * (k - SEGMENT) / 1024.0 for k in range(SEGMENT))
    return result


def scaled_gain(gain):
    return (gain * GAIN_SCALE + (1 << 14)) >> 15


def gain_word(value, a, c, delay_shift=0, cartesian=False):
    first = saturate((64 * a - 15 * c + 64) >> 7, GAIN_FIRST_BITS)
    second = saturate((c + 32) >> 6, GAIN_SECOND_BITS)
    return ((value & ((1 << GAIN_BITS) - 1)) | (first & ((1 << GAIN_FIRST_BITS) - 1)) << GAIN_BITS
            | (second & ((1 << GAIN_SECOND_BITS) - 1)) << (GAIN_BITS + GAIN_FIRST_BITS)
            | (delay_shift >> 4) << GAIN_SHIFT_BIT | int(cartesian) << CARTESIAN_BIT)


def delay_terms(a, c):
    """(d1, d2, s) of a delay word: both rounded differences shifted right by the least s that fits them."""
    first = (64 * a - 15 * c + 64) >> 7
    second = (c + 32) >> 6
    shift = max(0, length(first) - DELAY_FIRST_BITS, length(second) - DELAY_SECOND_BITS)
    return first >> shift, second >> shift, shift


def delay_word(value, first, second, shift):
    """A delay word from its value and the terms that delay_terms gives."""
    return ((value & MASK32) | (first & ((1 << DELAY_FIRST_BITS) - 1)) << 32
            | (second & ((1 << DELAY_SECOND_BITS) - 1)) << (32 + DELAY_FIRST_BITS)
            | (shift & 15) << (32 + DELAY_FIRST_BITS + DELAY_SECOND_BITS))


def word_shift(gain, delay):
    """The delay word's exponent, bits 3 to 0 from the delay word and bit 4 from the gain word."""
    return (delay >> (32 + DELAY_FIRST_BITS + DELAY_SECOND_BITS)) & 15 | ((gain >> GAIN_SHIFT_BIT) & 1) << 4


def phase_of(frequency, delay):
    """Bits 31 to 16 of frequency times delay, from the rows of the frequency's radix-4 digits."""
    total = PRODUCT_BIAS
    for j in range(FREQUENCY_DIGITS):
        low = (frequency >> (2 * j - 1)) & 1 if j else 0
        digit = -2 * ((frequency >> (2 * j + 1)) & 1) + ((frequency >> (2 * j)) & 1) + low
        row = ((((abs(digit) * delay) & MASK32) << (2 * j)) >> 16) & 0xFFFF
        total += row ^ 0xFFFF if digit < 0 else row
    return total & 0xFFFF


def rotate(gain, phase, cartesian=False, quadrature=0):
    """CORDIC rotation of (gain, 0) by -2 pi phase / 2^16, gain and weight g exp(-j 2 pi phase) of LSB 2^-13.

    A Cartesian weight starts from (I, Q) = (gain, quadrature) at angle 0."""
    x = gain
    y = 0
    z = phase
    if cartesian:
        y = quadrature
        z = 0
    elif ((phase >> 15) ^ (phase >> 14)) & 1:
        x = -gain
        z = phase ^ 0x8000
    z = signed(z, 16) << 2
    for i, angle in enumerate(ATAN):
        if z >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z - angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z + angle
        x = signed(x, CORDIC_WIDTH)
        y = signed(y, CORDIC_WIDTH)
        z = signed(z, 18)
    return x, y


class Beam:
    def __init__(self):
        self.store = [0] * BINS
        self.periods = [0] * PILOTS

    def write(self, addr, data):
        data &= MASK32
        if addr < BINS:
            self.store[addr] = data
        elif addr < PERIOD_BASE + PILOTS:
            self.periods[addr - PERIOD_BASE] = data & ((1 << PERIOD_BITS) - 1)

    def pilot_values(self, e, unwrapped=True):
        """Scaled gains and unwrapped delays of element e at the 16 pilots."""
        gains = [scaled_gain(self.store[address(p, e, 0)] & 0xFFFF) for p in range(PILOTS)]
        delays = unwrap([self.store[address(p, e, 1)] for p in range(PILOTS)], self.periods, unwrapped)
        return gains, delays

    def cartesian_values(self, e):
        """Small-gain flags and the scaled I and Q (LSB 2^-16) of element e at the 16 pilots."""
        words = [self.store[address(p, e, 0)] for p in range(PILOTS)]
        small = [(word & 0xFFFF) < SMALL_GAIN for word in words]
        real = [signed(word >> 16, 8) << IQ_SHIFT for word in words]
        imaginary = [signed(word >> 24, 8) << IQ_SHIFT for word in words]
        return small, real, imaginary

    def fit(self, unwrapped=True, cartesian=True):
        bank = [0] * BINS
        for e in range(ELEMENTS):
            gains, delays = self.pilot_values(e, unwrapped)
            small, real, imaginary = self.cartesian_values(e)
            gain_steps = [0] + [gains[p] - gains[p - 1] for p in range(1, PILOTS)]
            delay_steps = [0] + [signed(delays[p] - delays[p - 1], 32) for p in range(1, PILOTS)]
            real_steps = [0] + [real[p] - real[p - 1] for p in range(1, PILOTS)]
            imaginary_steps = [0] + [imaginary[p] - imaginary[p - 1] for p in range(1, PILOTS)]
            for s in range(PILOTS):
                if cartesian and all(small[p] for p in segment_pilots(s)):
                    first, second, delay_shift = delay_terms(*segment_terms(imaginary_steps, s))
                    bank[address(s, e, 1)] = delay_word(imaginary[s], first, second, delay_shift)
                    a, c = segment_terms(real_steps, s)
                    bank[address(s, e, 0)] = gain_word(real[s], a, c, delay_shift, True)
                    continue
                first, second, delay_shift = delay_terms(*segment_terms(delay_steps, s))
                bank[address(s, e, 1)] = delay_word(delays[s], first, second, delay_shift)
                a, c = segment_terms(gain_steps, s)
                bank[address(s, e, 0)] = gain_word(gains[s], a, c, delay_shift)
        return bank

    def evaluate(self, bank):
        """(Cartesian, rounded gain or I, delay or Q) of every bin and element, as the generator's forward
        differences give them."""
        result = [[None] * ELEMENTS for _ in range(BINS)]
        for s in range(PILOTS):
            for e in range(ELEMENTS):
                word = bank[address(s, e, 0)]
                cartesian = bool((word >> CARTESIAN_BIT) & 1)
                delay_shift = word_shift(word, bank[address(s, e, 1)])
                value = word & ((1 << GAIN_BITS) - 1)
                gain = (signed(value, GAIN_BITS) if cartesian else value) << GAIN_FRACTION
                gain_first = signed(word >> GAIN_BITS, GAIN_FIRST_BITS)
                gain_second = signed(word >> (GAIN_BITS + GAIN_FIRST_BITS), GAIN_SECOND_BITS)
                word = bank[address(s, e, 1)]
                delay = (word & MASK32) << DELAY_FRACTION
                delay_first = signed(word >> 32, DELAY_FIRST_BITS)
                delay_second = signed(word >> (32 + DELAY_FIRST_BITS), DELAY_SECOND_BITS)
                for k in range(SEGMENT):
                    shift = GAIN_FRACTION + ROTATOR_SHIFT
                    rounded = min(GAIN_LIMIT, (gain + (1 << (shift - 1))) >> shift)
                    if cartesian:
                        quadrature = (signed(delay, 35) + (1 << (shift - 1))) >> shift
                        result[s * SEGMENT + k][e] = (True, max(-GAIN_LIMIT, rounded),
                                                      max(-GAIN_LIMIT, min(GAIN_LIMIT, quadrature)))
                    else:
                        result[s * SEGMENT + k][e] = (False, max(0, rounded), (delay >> DELAY_FRACTION) & MASK32)
                    gain = signed(gain + gain_first, 25)
                    gain_first = signed(gain_first + gain_second, 20)
                    delay = (delay + (delay_first << delay_shift)) & MASK35
                    delay_first = signed(delay_first + delay_second, 17)
        return result

    def phases(self, bank, carrier_bin):
        """(Cartesian, gain or I, phase or Q) of every bin and element, the phase in units of 2^-16 turn."""
        values = self.evaluate(bank)
        result = []
        for k in range(BINS):
            frequency = (carrier_bin + k) & ((1 << FREQUENCY_BITS) - 1)
            result.append([(cartesian, gain, other if cartesian else phase_of(frequency, other))
                           for cartesian, gain, other in values[k]])
        return result

    def weights(self, bank, carrier_bin):
        """The lane operands w (I + jQ, LSB 2^-13) of every bin and element; the lanes use conj(w)."""
        return [[complex(*(rotate(gain, 0, True, other) if cartesian else rotate(gain, other)))
                 for cartesian, gain, other in row] for row in self.phases(bank, carrier_bin)]

    def frame(self, bank, carrier_bin, bins):
        weights = self.weights(bank, carrier_bin)
        result = []
        for k in range(BINS):
            real = 0
            imaginary = 0
            for w, (i, q) in zip(weights[k], bins[k]):
                wi = int(w.real)
                wq = int(w.imag)
                real += wi * i + wq * q
                imaginary += wi * q - wq * i
            bias = 1 << (OUTPUT_SHIFT - 1)
            result.append((saturate((real + bias) >> OUTPUT_SHIFT, 16), saturate((imaginary + bias) >> OUTPUT_SHIFT, 16)))
        return result
