import math
import random

import numpy as np

from model.nsb import beam, exact, interp_float, solver
from model.nsb.exact import DEPTH_MARGIN_DB
from model.nsb.scenario import MAIN_LOBE, SCENARIOS


def loaded(scenario, b):
    """A partition model holding beam b's exact weights at the pilots, as the solver writes them."""
    frequency = scenario.pilot_frequencies
    weights = exact.exact_weights(scenario, frequency)[b]
    gain, delay = interp_float.gain_delay(weights, frequency, scenario.look_delays()[b])
    model = beam.Beam()
    for p in range(beam.PILOTS):
        for e in range(beam.ELEMENTS):
            code = int(round(gain[p, e] * 2 ** 15))
            angle = int(round(-np.angle(weights[p, e]) / (2 * np.pi) * 2 ** 18))
            model.write(beam.address(p, e, 0), code | solver.cartesian(code, angle))
            model.write(beam.address(p, e, 1), int(round(delay[p, e] * 2 ** 32)))
        model.write(beam.PERIOD_BASE + p, int(round(2 ** 32 / frequency[p])))
    return model


def partition_weights(scenario, unwrapped=True):
    result = []
    for b in range(4):
        model = loaded(scenario, b)
        bank = model.fit(unwrapped)
        result.append(np.array(model.weights(bank, scenario.carrier_bin)) / 2 ** beam.WEIGHT_FRACTION)
    return result


# number formats

def test_rotation_table():
    assert beam.ATAN == [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18) for i in range(len(beam.ATAN))]
    gain = 1.0
    for i in range(len(beam.ATAN)):
        gain /= math.sqrt(1 + 2.0 ** (-2 * i))
    assert beam.GAIN_SCALE == round(gain * 2 ** 16)


def test_rotation_accuracy():
    """Within 6 LSB, from the floors of ten micro-rotations at the weight's LSB, plus their residual angle and
    table rounding, 2.1e-3 rad."""
    rng = random.Random(1)
    worst = 0.0
    for _ in range(4000):
        gain = rng.randrange(1 << 16)
        phase = rng.randrange(1 << 16)
        rounded = (beam.scaled_gain(gain) + (1 << (beam.ROTATOR_SHIFT - 1))) >> beam.ROTATOR_SHIFT
        i, q = beam.rotate(min(beam.GAIN_LIMIT, rounded), phase)
        expected = gain / 2 ** 15 * np.exp(-2j * np.pi * phase / 2 ** 16) * 2 ** beam.WEIGHT_FRACTION
        worst = max(worst, abs(complex(i, q) - expected) / (6 + 2.1e-3 * abs(expected)))
    print(f"rotation: worst error {worst:.2f} of the bound")
    assert worst <= 1.0


def test_rotation_range():
    """At the gain limit no rotated value leaves the 15-bit registers, whatever the phase."""
    largest = 0
    for phase in range(1 << 16):
        x = -beam.GAIN_LIMIT if ((phase >> 15) ^ (phase >> 14)) & 1 else beam.GAIN_LIMIT
        z = beam.signed(phase ^ 0x8000 if x < 0 else phase, 16) << 2
        y = 0
        for i, angle in enumerate(beam.ATAN):
            if z >= 0:
                x, y, z = x + (y >> i), y - (x >> i), z - angle
            else:
                x, y, z = x - (y >> i), y + (x >> i), z + angle
            largest = max(largest, abs(x), abs(y))
    print(f"rotation: largest value {largest} of {1 << (beam.CORDIC_WIDTH - 1)}")
    assert largest < 1 << (beam.CORDIC_WIDTH - 1)


def test_phase_product():
    """The digit rows' bits 31 to 16 with the bias stay within 4 phase LSB of the exact product, centred."""
    rng = random.Random(4)
    errors = []
    for _ in range(20000):
        frequency = rng.randrange(4096, 1 << beam.FREQUENCY_BITS)
        delay = rng.randrange(1 << 32)
        exact = ((frequency * delay) & beam.MASK32) / 2 ** 16
        errors.append((beam.phase_of(frequency, delay) - exact + 2 ** 15) % 2 ** 16 - 2 ** 15)
    mean = sum(errors) / len(errors)
    print(f"phase product: error {min(errors):.2f} to {max(errors):.2f} LSB, mean {mean:.2f}")
    assert max(abs(e) for e in errors) <= 4
    assert abs(mean) < 0.2


def test_look_direction_gain():
    """Conventional weights pass a plane wave from the look direction at 64 times its amplitude."""
    rng = random.Random(2)
    carrier = 68000
    looks = [rng.randrange(-200000, 200000) for _ in range(beam.ELEMENTS)]
    model = beam.Beam()
    for p in range(beam.PILOTS):
        for e in range(beam.ELEMENTS):
            model.write(beam.address(p, e, 0), 0x1000)
            model.write(beam.address(p, e, 1), looks[e])
        model.write(beam.PERIOD_BASE + p, round(2 ** 32 / (carrier + 16 * p)))
    bank = model.fit()
    bins = []
    for k in range(beam.BINS):
        f = carrier + k
        bins.append([(round(300 * math.cos(-2 * math.pi * f * tau / 2 ** 32)),
                      round(300 * math.sin(-2 * math.pi * f * tau / 2 ** 32))) for tau in looks])
    out = model.frame(bank, carrier, bins)
    worst = max(abs(complex(*y) - 64 * 300) for y in out)
    print(f"look direction: worst output error {worst:.1f} LSB of {64 * 300}")
    assert worst < 64 * 2


# interpolation

def smooth_pilots(rng):
    """Gains and delays of one element that follow a cubic across the band, with the delays unwrapped."""
    base_gain = rng.uniform(0.05, 0.3)
    base_delay = rng.uniform(-2e5, 2e5)
    gains = [base_gain * (1 + 0.3 * math.sin(0.2 * p + 0.5)) for p in range(beam.PILOTS)]
    delays = [base_delay + 9000 * math.sin(0.25 * p) + 300 * p for p in range(beam.PILOTS)]
    return gains, delays


def test_interpolation_error():
    """With 3 fraction bits the forward differences stay within 7.5 LSB of the floating-point quadratics over
    every segment, plus the rounding of the gain and the truncation of the delay."""
    rng = random.Random(3)
    carrier = 68000
    worst_gain = worst_delay = 0.0
    for _ in range(20):
        model = beam.Beam()
        element_curves = []
        for e in range(beam.ELEMENTS):
            gains, delays = smooth_pilots(rng)
            for p in range(beam.PILOTS):
                model.write(beam.address(p, e, 0), round(gains[p] * 2 ** 15))
                model.write(beam.address(p, e, 1), round(delays[p]))
            scaled, unwrapped = model.pilot_values(e)
            element_curves.append((beam.curve([float(v) for v in scaled]),
                                   beam.curve([float(beam.signed(v, 32)) for v in unwrapped])))
        for p in range(beam.PILOTS):
            model.write(beam.PERIOD_BASE + p, round(2 ** 32 / (carrier + 16 * p)))
        values = model.evaluate(model.fit())
        for k in range(beam.BINS):
            for e in range(beam.ELEMENTS):
                _, gain, delay = values[k][e]
                worst_gain = max(worst_gain, abs(gain - element_curves[e][0][k] / 2 ** beam.ROTATOR_SHIFT))
                worst_delay = max(worst_delay, abs(beam.signed(delay, 32) - element_curves[e][1][k]))
    print(f"forward differences: worst gain error {worst_gain:.2f} rotator LSB, worst delay error {worst_delay:.2f} LSB")
    assert worst_gain <= 1.5
    assert worst_delay <= 8.5


def large_step_cases():
    """(carrier, raw pilot delays of the eight elements) with steps far beyond the fields of a plain word."""
    rng = random.Random(8)
    cases = []

    # a quarter period a pilot at carrier 8,192
    carrier = 8192
    delays = []
    for e in range(beam.ELEMENTS):
        start = rng.randrange(1 << 32)
        delays.append([start + p * round(2 ** 32 / (carrier + 16 * p)) // 4 * (1 if e % 2 else -1)
                       for p in range(beam.PILOTS)])
    cases.append((carrier, delays))

    # new look delays between pilots 5 and 6 and between 10 and 11 that the unwrap leaves as steps of about
    # 1.9 and -2.1 periods
    carrier = 68000
    period = 2 ** 32 / carrier
    delays = []
    for e in range(beam.ELEMENTS):
        look = rng.randrange(-200000, 200000)
        row = []
        for p in range(beam.PILOTS):
            jump = 2.9 * (p > 5) - 4.1 * (p > 10)
            row.append(round(look + (jump + rng.uniform(-0.05, 0.05)) * period))
        delays.append(row)
    cases.append((carrier, delays))

    # random steps up to four periods
    for _ in range(4):
        carrier = rng.randrange(4096, 130816)
        delays = []
        for e in range(beam.ELEMENTS):
            delay = rng.randrange(1 << 32)
            row = []
            for p in range(beam.PILOTS):
                delay += round(rng.uniform(-4, 4) * 2 ** 32 / (carrier + 16 * p))
                row.append(delay)
            delays.append(row)
        cases.append((carrier, delays))

    # arbitrary delays at both ends of the carrier range
    for carrier in (4096, 130815):
        for _ in range(3):
            cases.append((carrier, [[rng.randrange(1 << 32) for _ in range(beam.PILOTS)] for _ in range(beam.ELEMENTS)]))
    return cases


def delay_bound(shift):
    """Error of the evaluated delay against the quadratic, in LSB, for a word of exponent shift: the rounded
    differences are within 1/2 of the exact ones in units of 2^-3, the shift takes up to 2^shift - 1 more off
    each, at most 15 first and 105 second differences are summed, and the integer part takes up to 7/8."""
    return -(15 * 2 ** shift - 6.625), 7.5


def test_large_delay_steps():
    """Every delay step that the unwrap leaves is followed by the quadratic through the unwrapped pilots within
    the bound of its word's exponent, at carriers from 4,096 to 130,815 bins."""
    worst = 0.0
    shifts = set()
    for carrier, delays in large_step_cases():
        model = beam.Beam()
        for p in range(beam.PILOTS):
            model.write(beam.PERIOD_BASE + p, round(2 ** 32 / (carrier + 16 * p)))
            for e in range(beam.ELEMENTS):
                model.write(beam.address(p, e, 0), 0x1000)
                model.write(beam.address(p, e, 1), delays[e][p])
        bank = model.fit()
        values = model.evaluate(bank)
        for e in range(beam.ELEMENTS):
            unwrapped = model.pilot_values(e)[1]
            steps = [beam.signed(unwrapped[p] - unwrapped[p - 1], 32) for p in range(1, beam.PILOTS)]
            pilots = [float(beam.signed(unwrapped[0], 32))]
            for step in steps:
                pilots.append(pilots[-1] + step)
            expected = beam.curve(pilots)
            for k in range(beam.BINS):
                s = k // beam.SEGMENT
                shift = beam.word_shift(bank[beam.address(s, e, 0)], bank[beam.address(s, e, 1)])
                shifts.add(shift)
                error = (values[k][e][2] - expected[k] + 2 ** 31) % 2 ** 32 - 2 ** 31
                low, high = delay_bound(shift)
                assert low < error <= high, (carrier, e, k, shift, error)
                worst = max(worst, error / low if error < 0 else error / high)
    print(f"large delay steps: exponents {sorted(shifts)}, worst error {worst:.2f} of the bound")
    assert max(shifts) <= 16


def test_delay_steps_reach():
    """The 1.9 and 2.1 periods of the look delay case are left by the unwrap as they are meant to be."""
    carrier, delays = large_step_cases()[1]
    model = beam.Beam()
    for p in range(beam.PILOTS):
        model.write(beam.PERIOD_BASE + p, round(2 ** 32 / (carrier + 16 * p)))
        for e in range(beam.ELEMENTS):
            model.write(beam.address(p, e, 1), delays[e][p])
    for e in range(beam.ELEMENTS):
        unwrapped = model.pilot_values(e)[1]
        periods = [beam.signed(unwrapped[p] - unwrapped[p - 1], 32) / model.periods[p] for p in (6, 11)]
        assert 1.8 < periods[0] < 2.0 and -2.2 < periods[1] < -2.0, periods


def test_last_segment_methods():
    """The line through pilots 14 and 15 enlarges independent errors of the pilot values least past pilot 15."""
    x = np.arange(beam.BINS) / 16.0
    truth = np.exp(0.15 * x) + 0.4 * np.sin(0.7 * x)
    pilots = list(truth[::16])
    gains = {}
    for method in beam.LAST_SEGMENT_METHODS:
        error = np.abs(np.array(beam.curve(pilots, method)) - truth)
        unit = [beam.curve([float(p == q) for q in range(beam.PILOTS)], method)[beam.BINS - 1] for p in range(beam.PILOTS)]
        gains[method] = math.sqrt(sum(u * u for u in unit))
        print(f"{method}: smooth course, bins 241-255 {error[241:].max() / error[16:240].max():.1f} x inner error; "
              f"independent pilot errors x {gains[method]:.2f} at bin 255")
    assert gains["linear"] < gains["quadratic"] < gains["virtual"]
    assert gains["linear"] < 2.2


def test_null_fixed_point():
    for scenario in SCENARIOS:
        weights = partition_weights(scenario)
        worst, per_beam = interp_float.shortfall(scenario, weights)
        last, _ = interp_float.shortfall(scenario, weights, bins=np.arange(241, beam.BINS))
        print(f"{scenario.name}: shortfall {worst:.1f} dB, bins 241-255 {last:.1f} dB")
        assert worst <= DEPTH_MARGIN_DB
        assert last <= DEPTH_MARGIN_DB


def test_null_fails_without_unwrap():
    """Beam 0 of the main-lobe case has an element that crosses half a turn between two pilots."""
    weights = partition_weights(MAIN_LOBE, unwrapped=False)
    worst, _ = interp_float.shortfall(MAIN_LOBE, weights)
    print(f"{MAIN_LOBE.name} without unwrap: shortfall {worst:.1f} dB")
    assert worst > DEPTH_MARGIN_DB


def test_unwrap_steps():
    periods = [1000] * beam.PILOTS
    delays = [0, 480, -490, 20, 499, -499] + [0] * 10
    result = [beam.signed(v, 32) for v in beam.unwrap(delays, periods)]
    assert result[:6] == [0, 480, 510, 20, 499, 501]
